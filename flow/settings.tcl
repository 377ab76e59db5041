# ============================================================================
# settings.tcl : layout settings of xeng by flow stage
# ============================================================================

set platform_dir   $::env(FLOW_HOME)/platforms/asap7
set build_dir      [expr {[info exists ::env(PNR_BUILD)] ? $::env(PNR_BUILD) : "build/pnr"}]
set design_top     xeng
set thread_count   [expr {[info exists ::env(LAYOUT_THREADS)] ? $::env(LAYOUT_THREADS) : 8}]

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

set tech_lef       $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs      [list \
                     $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                     $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
                     $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_lefs     [list \
                     $platform_dir/lef/fakeram_256x64.lef \
                     $platform_dir/lef/fakeregfile_128x64.lef]

# LVT is read first, so that it sets the units and the cells that every
# query finds first. RVT is read for the threshold swap at placement and on
# the global routes.
set liberty_corners {SS FF}
set liberty_vts    {LVT RVT SLVT}
set macro_libs     [list \
                     $platform_dir/lib/NLDM/fakeram_256x64.lib \
                     $platform_dir/lib/NLDM/fakeregfile_128x64.lib]
set rc_script      $platform_dir/setRC.tcl

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# The outline followed the synthesized area until RTL freeze, and is now
# fixed: 52% of the frozen netlist's cells and macros at 1.6:1.
set floorplan_utilization  0.52
set floorplan_aspect       1.6
set floorplan_core_size    {176.148 110.160}
set floorplan_core_margin  1.08
set floorplan_site         asap7sc7p5t
set floorplan_tracks       $platform_dir/openRoad/make_tracks.tcl

# The SRAM pins sit on the M4 track pitch from their own origin, so every
# macro origin is kept on a multiple of that pitch from the die origin.
set macro_origin_pitch     0.048
set macro_halo_x           1.08
set macro_halo_y           0.54

# Corner-turn SRAMs: the pair centre and bottom edge as fractions of the core.
# The pair stands east of the middle, because the lanes need the room west
# of it to stay under the region density limit.
set corner_turn_master     fakeram_256x64
set corner_turn_channel    20.0
set corner_turn_center_x   0.45
set corner_turn_bottom_y   0.12

# Transpose register files: three mirrored pairs flush with the north-east
# corner. The pairs stand back to back with a gap that takes no rows.
set transpose_master       fakeregfile_128x64
set transpose_channel      11.0
set transpose_back_gap     1.08

# A register-file pin is a 0.024 um square on the macro edge. Where an M5
# track crosses it, the router drops a via straight onto the pin, and the
# M4 patch that the via needs runs into the macro's own supply bars. Each
# register file is therefore moved west until its pin column lies midway
# between two M5 tracks.
set transpose_pin_centre   0.012
set m5_track_offset        0.012
set m5_track_pitch         0.048

# The M3 tracks do not mirror with the macro. On a file whose pins face
# east the nearest M3 track outside the edge lies 9 nm from it, so a wire on
# it touches the pin. On a file whose pins face west that track lay 27 nm
# out, the router reached the pins through vias inside the macro, and their
# M4 patches hit the supply bars. Each file is moved west by whole M5
# pitches, which keeps the M5 rule above, until the nearest outside M3
# track is closest to the pin edge without its wire crossing into the
# macro.
set m3_track_offset        0.009
set m3_track_pitch         0.036
set m3_half_width          0.009

# ----------------------------------------------------------------------------
# Regions
# ----------------------------------------------------------------------------

# Each unit is found by a regular expression on its cells' full names, in
# which the database escapes the brackets (g_lane\[0\].u_lane). Boxes are
# fractions of the core {x0 y0 x1 y1}. A box named by a macro pair takes the
# channel between its two macros, and a foot box the strip under the pair
# down to transpose_foot_y.
set region_density_limit   0.65
set transpose_foot_y       0.60

set regions {
  ring        {^(u_ring_node|u_ring_reset_sync)[.]}
              {{0.00 0.00 0.14 0.12}}
  stations    {^g_station\\?\[[0-5]\\?\][.]u_port[.]}
              {{0.14 0.00 0.66 0.12}}
  corner_turn {^u_corner_turn[.]}
              {corner_turn}
  control     {^(u_scheduler|u_config|u_core_reset_sync)[.]}
              {{0.61 0.20 0.98 0.36}}
  lanes       {^g_lane\\?\[[0-2]\\?\][.]u_lane[.]}
              {{0.00 0.12 0.29 0.51} {0.00 0.51 0.515 1.00}}
  transpose01 {^g_transpose\\?\[[01]\\?\][.]u_transpose[.]}
              {transpose_pair_0 transpose_foot_0}
  transpose23 {^g_transpose\\?\[[23]\\?\][.]u_transpose[.]}
              {transpose_pair_1 transpose_foot_1}
  transpose45 {^g_transpose\\?\[[45]\\?\][.]u_transpose[.]}
              {transpose_pair_2 transpose_foot_2}
  xmac        {^u_xmac_array[.]}
              {{0.61 0.36 0.98 0.60}}
  dump        {^(u_dump_packer|u_clip_flags)[.]}
              {{0.66 0.00 0.96 0.20}}
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

set pin_south_layer        M5
set pin_side_layer         M4
set pin_length             0.24
set pin_station_span       {0.03 0.66}
set pin_dump_span          {0.66 0.96}
set pin_misc_span          {0.96 0.995}
set pin_ring_span          {0.01 0.11}
set pin_file               $build_dir/xeng_pins.tcl

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

set tap_master             TAPCELL_ASAP7_75t_L
set tap_distance           25

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

set scan_enable_port       scan_en
set scan_clocks(core)      clk
set scan_clocks(ring)      ring_clk
set scan_core_chains       7
set scan_band_height       5.4
set scan_flop_map {
  DFFHQNx1 SDFHx1
  DFFHQNx2 SDFHx2
  DFFHQNx3 SDFHx3
  DFFLQNx1 SDFLx1
  DFFLQNx2 SDFLx2
  DFFLQNx3 SDFLx3
}

# Scan-enable tree, built after the stitch: sinks by master and pin, buffer
# sizes from the smallest, the Liberty load (fF) and half perimeter (um) of
# a leaf, the fanout of a branch, the span (um) between trunk repeaters and
# the port buffer's distance (um) from the pin.
set scan_enable_sinks {
  SDF*  SE
  ICG*  SE
}
set scan_enable_buffers {
  BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L
  BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L
}
set scan_enable_leaf_load      40
set scan_enable_leaf_span      30
set scan_enable_branch_fanout  8
set scan_enable_trunk_span     60
set scan_enable_port_inset     1.0

# Slew aim in ps at every pin of the tree on placement estimates. The
# layout's timer has read this net about a quarter faster than sign-off,
# so the aim keeps a quarter of the 320 ps Liberty limit in hand.
set scan_enable_max_slew       240

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# Modules of spare cells for metal-only changes, inserted after the scan
# stitch and before the clock tree. Each module holds the kinds below (name,
# LVT master, count), and tie cells for its inputs at no more than
# spare_tie_loads each. The mix follows the release 1.2 ECO, about one flop
# for six gates. One module in four also holds a clock gate: on the lattice
# those whose column plus twice the row is a multiple of four, which
# staggers them from row to row, and the extra sites marked gate.
set spare_prefix           spare_
set spare_kinds {
  flop   SDFHx1_ASAP7_75t_L    2
  nand   NAND2xp5_ASAP7_75t_L  3
  nor    NOR2xp33_ASAP7_75t_L  3
  inv    INVx1_ASAP7_75t_L     2
  aoi    AOI22xp5_ASAP7_75t_L  2
  oai    OAI21xp5_ASAP7_75t_L  1
  xor    XOR2xp5_ASAP7_75t_L   1
  buf    BUFx4_ASAP7_75t_L     1
}
set spare_gate_master      ICGx3_ASAP7_75t_L
set spare_gate_every       4
set spare_tie_master       TIELOx1_ASAP7_75t_L
set spare_tie_count        5
set spare_tie_loads        8
set spare_module_rows      2

# A lattice of columns by rows over the core, and further sites where
# functional changes land: a point as fractions of the core, or the centre
# of a region's box by region name and box index. The ring corner takes
# seven, since only four lattice modules lie within 30 um of its region,
# each transpose channel takes one, and the corner-turn channel one, since
# nine modules lay within 30 um of it (18 flops).
set spare_lattice          {8 4}
set spare_extra_sites {
  {0.03 0.03}      {0.09 0.03}      {0.15 0.03}      {0.03 0.10}
  {0.09 0.10}      {0.15 0.10 gate} {0.21 0.07}
  {transpose01 0}  {transpose23 0}  {transpose45 0}
  {control 0 gate} {dump 0 gate}   {corner_turn 0}
}

# A module is kept off the sliced columns by this clearance around each
# sliced register (um), and moves from its site by at most this distance.
# The search for a site adds the legalize margin to the clearance, since
# the first legalizing may move a spare by a few sites or a row.
set spare_slice_clearance  {0.81 0.54}
set spare_legalize_margin  {1.08 0.54}
set spare_search_radius    12.0

# Limits of the spare check (um, and shares). Every placed cell must lie
# within spare_reach of a whole module. The modules within
# spare_capacity_distance of a region must hold an ECO the size of release
# 1.2's, and every module with flops must stand within spare_leaf_distance
# of a leaf buffer of the core tree.
set spare_reach              25.0
set spare_capacity_distance  30.0
set spare_capacity_flops     20
set spare_capacity_gates     1
set spare_capacity_logic     126
set spare_leaf_distance      15.0
set spare_core_share_max     0.01
set spare_cell_share_max     0.025

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

set pdn_rail_width         0.018
set pdn_rail_pitch         0.54
set pdn_m5_width           0.12
set pdn_m5_spacing         0.072
set pdn_m5_pitch           5.4
set pdn_m5_offset          0.300
set pdn_m6_width           0.288
set pdn_m6_spacing         0.096
set pdn_m6_pitch           5.4
set pdn_m6_offset          0.513
set pdn_m7_width           0.544
set pdn_m7_spacing         0.544
set pdn_m7_pitch           5.4
set pdn_m7_offset          2.0
set pdn_macro_m5_width     0.12
set pdn_macro_m5_spacing   0.072
set pdn_macro_m5_pitch     2.976
set pdn_macro_halo         0.5

# V6 cuts of pdngen's default arrays stand closer than the deck allows, so
# every M6 to M7 connection gets this cut pitch.
set pdn_m6_m7_cut_pitch    0.078

# ----------------------------------------------------------------------------
# Slicing
# ----------------------------------------------------------------------------

# Sliced words stand as columns, bit 0 at the bottom. Column pitch and band
# gap leave room between the columns for the logic that the words feed.
set slice_column_pitch     1.62
set slice_band_gap         0.54
set slice_margin           0.54

# One box per rechannelizer lane, fractions of the core. Three lanes need a
# new outline and new boxes.
set slice_lane_boxes {
  {0.01 0.13 0.28 0.50}
  {0.01 0.53 0.50 0.98}
}
set slice_xmac_box         {0.62 0.37 0.97 0.59}
set slice_site_file        $build_dir/slicing_sites.tsv

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set place_density          0.62
# RVT XOR2, XNOR2 and HAxp5 are kept out because their FF view, unlike the
# SS view, carries an arc without a condition beside the conditional ones.
# The flow times FF through the SS cell and drops that arc, while sign-off
# reads FF alone and keeps it, which put hold through an XOR2x1 10 ps lower
# there than here.
set vt_swap_dont_use       {XOR2*_ASAP7_75t_R XNOR2*_ASAP7_75t_R HAxp5_ASAP7_75t_R}

# Repair would otherwise move cells to RVT by the thousand wherever it
# finds slack, which cost 46 ps of setup at global route (run pnr_30).
# RVT cells therefore come only from the threshold swap behind the clock
# tree, which judges each one by its slack.
set place_dont_use_base    {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*}
set place_dont_use         [concat $place_dont_use_base {*_ASAP7_75t_R}]
set place_min_layer        M2
set place_max_layer        M7
set place_pad_left         1
set place_pad_right        1

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# Clock wires are estimated on M5, where they are routed, instead of the
# platform's mean clock wire, which has nearly three times its resistance.
set cts_wire_layer         M5

# Each tree is rooted at a buffer placed here before the tree is built, as
# fractions of the core: the core clock at the centre and the ring clock at
# the centre of the ring region. The tree builder buffers the trunk from
# the pin to the root.
set cts_roots {
  clk       {0.50 0.50}
  ring_clk  {0.06 0.06}
}
set cts_root_buffer        BUFx16f_ASAP7_75t_L
set cts_buffers            {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set cts_max_slew           50
set cts_max_skew           25
set cts_tool_options       {}
set cts_clock_layers       M5-M7
set cts_ndr                clock_double_space

# SRAM clock pins are left out of the tree and then hung on the branch of
# the registers of their own unit. Each SRAM gets a buffer of its own at its
# clock pins, fed from the nearest tree net above those registers that puts
# the pins inside this aim ahead of the unit's mean arrival at SS, in ps.
# The aim is the 0 to 50 ps window less the 10 ps margin that the
# specification keeps at both ends, less the change from estimated to
# extracted wires, which moved leads by -1 to +8 ps on the first layouts of
# release 1.5 (44.8 ps extracted where 37.4 ps was estimated). The buffer
# is the smallest of the tree's buffers whose slew at the pins meets the
# tree's slew aim, since each SRAM clock pin loads its net with 25 fF.
set cts_sram_clock_pins {
  fakeram_256x64      {clk}
  fakeregfile_128x64  {wclk rclk}
}
set cts_sram_early_aim     {12 31}
set cts_sram_strap_net     VDD
set cts_sram_strap_layer   M5

# Margins in ps, the unit of the constraints. The specification keeps 60 ps
# of setup at SS and 5 ps of hold at FF at sign-off. The repair on the
# global routes aims at 45 ps, since the routed layout then read 5 ps more
# and sign-off 6 ps more again (runs pnr_37 and pnr_38). Sign-off read hold
# at an SRAM input 3.6 ps below the flow's figure, 2.2 ps of it from the
# clock latency that a session of both corners gives the SRAM clock buffer
# (run pnr_35), so hold is repaired to 9 ps.
set cts_setup_margin       45
set cts_hold_margin        9

# Hold is repaired once, on the global routes. Repaired on placement
# estimates as well, the two rounds each met the margin on their own
# wires, so the first round's buffers overshot once the routes were known.
set cts_repair_hold        0

# Cells freed for the hold repair on the global routes alone. The HB
# delay cells cover a station input's hold need with one cell where
# buffers took three (run grade_02, section 4), and every other repair
# leaves them alone.
set route_hold_cells       {HB*xp67_ASAP7_75t_L HB*xp67_ASAP7_75t_SL}

# Threshold swap after the repair on the global routes, in ps of setup
# slack at SS: a cell moves up one threshold when every path through it has
# more than the swap slack, and the swaps on a path that ends below the
# floor are taken back, for at most this many rounds.
set vt_swap_slack          150
set vt_swap_floor          90
set vt_swap_rounds         4

# Flops swapped after the tree change its leaf loads and so the skew, so
# they move at placement, ahead of the tree, and the logic on the routes.
set vt_swap_place_classes  {sequential}
set vt_swap_route_classes  {combinational}

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

set route_min_layer        M2
set route_max_layer        M7
set route_layer_adjustment 0.25
set route_threads          $thread_count

# Detailed routing starts only from a global route whose setup at SS is no
# worse than this, in ps.
set route_setup_gate       -25

# ----------------------------------------------------------------------------
# Fill and final
# ----------------------------------------------------------------------------

# Fill goes in after routing, so decap cells, whose metal can break the
# spacing to wires already there, are left out. A gap takes the filler of
# the threshold voltage around it.
set fill_cells {
  FILLER_ASAP7_75t_L  FILLERxp5_ASAP7_75t_L
  FILLER_ASAP7_75t_R  FILLERxp5_ASAP7_75t_R
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
}
set extraction_rules       $platform_dir/rcx_patterns.rules
set final_def              $build_dir/final.def

# ----------------------------------------------------------------------------
# Metal-only change
# ----------------------------------------------------------------------------

# A spare flop is stitched at the nearest chain member where both new scan
# hops hold by this much at FF on the first round's extracted wires, else
# at the best hop if that holds by the repair margin. Hops into the gated
# tag groups of release 1.6 read up to 9 ps less on the final wires than at
# the stitch, since a gate's clock pin moves to its final tree net after
# the first round and is routed with the second.
set eco_scan_hold_margin   16

# A spare gate's clock pin joins no tree net above registers whose data
# pins hold by less than this at FF, where another net is in reach.
set eco_gate_hold_room     10

# Nor does it join a net with more register data pins than this below it.
set eco_gate_cone_pins     600
