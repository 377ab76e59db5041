# ============================================================================
# layout_hooks.tcl : place-and-route tool's own steps in the layout flow
# ============================================================================

# Timing at placement foretells sign-off's reading of the same design, so
# placement repairs aim at the slack that sign-off will report.
proc hook_global_place {} {
  set_signoff_aim -placed
}

proc hook_detail_place {} {
  set_signoff_aim -placed
}

# The tree builder takes its slew aim and skew bound as options of its own.
proc hook_clock_tree {} {
  set_signoff_aim -placed
  set ::cts_tool_options [list -max_slew $::cts_max_slew -max_skew $::cts_max_skew]
}

# Only this tool keeps a net to a range of layers down to its leaves, so the
# clock nets are held to the clock layers here.
proc hook_clock_routing {} {
  set names {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "CLOCK"} {
      lappend names [string map {[ \\[ ] \\]} [$net getName]]
    }
  }
  puts "clock nets held to $::cts_clock_layers: [llength $names]"
  if {[llength $names]} {
    set_net_routing -layers $::cts_clock_layers [get_nets $names]
  }
}

proc hook_global_route {} {
  set_signoff_aim -placed
}

proc hook_detail_route {} {
  set_signoff_aim -placed
}

# Hold at the fast corner moves by a few ps once the wires are extracted,
# so the routed design gets its own rounds of repair, each routed again.
proc hook_routed_repair {} {
  repair_routed_timing -rounds 2 -hold_margin $::cts_hold_margin \
    -extract_args [list -ext_model_file $::extraction_rules]
}

# The router recounts the markers of the finished route into the report
# that the flow reads.
proc hook_route_check {} {
  detailed_route -check_only -output_drc $::drc_report
}

# Extraction hands its result to the timer straight, without a SPEF file.
proc hook_extract {} {
  extract_parasitics -for_timing -ext_model_file $::extraction_rules
}
