# ===========================================================================
# handoff_resets.sdc : xeng reset pins at the chip's top
# ===========================================================================
# Times are in ps, the unit of the block's timing models.
#
# The models give rst_n and ring_rst_n setup arcs to clk and ring_clk that
# hold the block's delay from the pin to the first synchronizer stages with
# no clock latency, and no hold arc. The block bounds that delay to one clk
# period with the clock latency ignored, and the chip's timing reads the
# same bound from the procedure below, called once the chip's clocks exist
# with the instance names of the block.

proc xeng_reset_constraints {instances} {
  foreach instance $instances {
    set pins [get_pins [list $instance/rst_n $instance/ring_rst_n]]

    # One clk period to every synchronizer, clock latency ignored
    set_max_delay 1000 -ignore_clock_latency -to $pins

    # A synchronizer accepts the pin at any time.
    set_false_path -hold -to $pins
  }
}
