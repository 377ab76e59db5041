# ============================================================================
# settings_l3.tcl : layout settings of the three-lane derivative
# ============================================================================
# Read after flow/settings.tcl. Only what differs from the 1.0 GHz grade.

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# The outline is fixed from the synthesis of the lane-sharing RTL: 52% of
# its 9,660 um2 of cells and 3,090 um2 of macros at 1.6:1, on whole rows,
# and one site narrower than whole sites give. At 198.072 um the register
# files, once set between the tracks, left the row 0.112 um short of the
# east edge, and one site wider widened the channels to 11.112 um.
set floorplan_core_size    {198.018 123.930}

# The third lane needs the room west of the corner-turn pair, so the pair
# stands east of the middle of the core, and a little lower than in the
# two-lane layouts, where the station band has room to spare.
set corner_turn_center_x   0.52
set corner_turn_bottom_y   0.10

# ----------------------------------------------------------------------------
# Regions
# ----------------------------------------------------------------------------

# Lane 0 takes the box west of the corner-turn pair and lanes 1 and 2 the
# band above it, from the west edge to the transpose row. The corner turn
# reads for three lanes, so its channel is extended by a box at each end,
# the southern one cut out of the station band. The transpose feet reach
# further down than in the two-lane layouts, because each transpose holds
# a write queue for each of the three lanes.
#
# The control region lies across the east side between the dump region and
# the cross-multiply array, so that the accumulators' 672 wires to the dump
# shadow spread over the array's whole width. The inverters behind those
# registers feed both units, and join the unit of their register.
set transpose_foot_y       0.52
set region_join_driven     1

set regions {
  ring        {^(u_ring_node|u_ring_reset_sync)[.]}
              {{0.00 0.00 0.125 0.10}}
  stations    {^g_station\\?\[[0-5]\\?\][.]u_port[.]}
              {{0.125 0.00 0.66 0.06} {0.125 0.06 0.47 0.10} {0.57 0.06 0.66 0.10}}
  corner_turn {^u_corner_turn[.]}
              {corner_turn {0.47 0.06 0.57 0.10} {0.46 0.445 0.60 0.50}}
  control     {^(u_scheduler|u_config|u_core_reset_sync)[.]}
              {{0.67 0.15 0.99 0.30}}
  lanes       {^g_lane\\?\[[0-2]\\?\][.]u_lane[.]}
              {{0.00 0.10 0.379 0.445} {0.00 0.445 0.46 0.50} {0.00 0.50 0.563 1.00}}
  transpose01 {^g_transpose\\?\[[01]\\?\][.]u_transpose[.]}
              {transpose_pair_0 transpose_foot_0}
  transpose23 {^g_transpose\\?\[[23]\\?\][.]u_transpose[.]}
              {transpose_pair_1 transpose_foot_1}
  transpose45 {^g_transpose\\?\[[45]\\?\][.]u_transpose[.]}
              {transpose_pair_2 transpose_foot_2}
  xmac        {^u_xmac_array[.]}
              {{0.67 0.30 0.99 0.52}}
  dump        {^(u_dump_packer|u_clip_flags|u_config_tag)[.]}
              {{0.66 0.00 0.96 0.15}}
}

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# The lattice keeps the pitch of the two-lane layouts, about 22 x 25 um,
# so that every cell stays within the 25 um reach in the larger core.
set spare_lattice          {9 5}
set spare_extra_sites {
  {0.027 0.025}      {0.080 0.025}      {0.134 0.025}      {0.027 0.080}
  {0.080 0.080}      {0.134 0.080 gate} {0.190 0.055}
  {transpose01 0}  {transpose23 0}  {transpose45 0}
  {control 0 gate} {dump 0 gate}   {corner_turn 0}
}

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

# The derivative draws about as much as the 1.25 GHz grade, so its grid
# starts from that grade's M7 straps and SRAM straps.
set pdn_m7_width           0.640
set pdn_m7_spacing         0.448
set pdn_macro_m5_pitch     1.488

# ----------------------------------------------------------------------------
# Slicing
# ----------------------------------------------------------------------------

# One box per lane: lane 0 west of the corner-turn pair, lanes 1 and 2
# side by side in the band above, lane 2 next to the transposes.
set slice_lane_boxes {
  {0.01 0.11 0.37 0.43}
  {0.01 0.50 0.27 0.98}
  {0.29 0.50 0.55 0.98}
}
set slice_xmac_box         {0.68 0.31 0.98 0.51}

# ----------------------------------------------------------------------------
# Scan and clock tree
# ----------------------------------------------------------------------------

# The regions of this layout leave no gaps, so cells that are in no group
# would be legalized far from where they were put. The scan-enable buffers
# join the regions that they stand in before the spares are legalized, and
# the regions are taken off while the clock trees are built and while the
# repairs add cells.
set spare_adopt_free_cells 1
set region_lift            1
