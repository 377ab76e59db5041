# ============================================================================
# handoff_sdc.tcl : block constraints of one mode that read on their own
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] handoff_settings.tcl]

set source_sdc $::env(PNR_SDC)
set target     $::env(HANDOFF_TARGET)

# The port budgets count from the register nearest the mean clock arrival,
# which the sign-off helper finds on the routed block. It is found here
# with both corners' parasitics loaded, so that it lies near the mean at
# SS and at FF, and its name goes into the file in place of the helper.
load_clocked_stage $handoff_stage
foreach corner $liberty_corners {
  read_spef -corner $corner $handoff_dir/${handoff_cell}_$corner.spef
}

set channel [open $source_sdc]
set text [read $channel]
close $channel

set references {}
foreach clock {clk ring_clk} {
  if {![regexp "\\\[at_mean_arrival $clock\\\]" $text]} {
    continue
  }
  set words [at_mean_arrival $clock]
  set at [lsearch $words -reference_pin]
  if {$at < 0} {
    error "no reference register for $clock on the routed block"
  }
  set pin [get_full_name [lindex $words [expr {$at + 1}]]]
  set pattern [string map {[ \\[ ] \\]} $pin]
  dict set references $clock $pin
  set text [string map [list "\[at_mean_arrival $clock\]" \
    "\[list -clock $clock -reference_pin \[get_pins {$pattern}\]\]"] $text]
}

# The two-corner offsets serve the layout flow's sessions alone, and a
# session of one corner takes them as zero.
regsub {\n# With both corners in one session.*?\nproc reference_offsets \{clock outside\} \{.*?\n\}\n} $text "\n" text
regsub -all {lassign \[reference_offsets \S+ \S+\] (\S+) (\S+)} $text {lassign {0 0} \1 \2} text
regsub -all {\n[ \t]*source /opt/signoff/sdc\.tcl[ \t]*\n} $text "\n" text
regsub {(create_clock -name ring_clk[^\n]*\n)} $text "\\1set_propagated_clock \[get_clocks {clk ring_clk}\]\n" text

foreach word {source at_mean_arrival mean_clock_arrival reference_offsets clock_tree_built} {
  if {[regexp "(^|\n)\[^#\n\]*\\m$word\\M" $text]} {
    error "$word is left in the constraints written from $source_sdc"
  }
}

set note "# Written by flow/handoff_sdc.tcl from [file tail $source_sdc] on the routed block.\n"
append note "# Port budgets count from these registers, the nearest to the mean clock\n"
append note "# arrival at SS and FF:\n"
dict for {clock pin} $references {
  append note "#   $clock  $pin\n"
}
regsub {(# =+\n# [^\n]*\n# =+\n)} $text "\\1$note" text

file mkdir [file dirname $target]
set channel [open $target w]
puts -nonewline $channel $text
close $channel
puts "wrote $target with [dict size $references] reference registers"
