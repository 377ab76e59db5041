# ============================================================================
# scan_swap.tcl : plain flops replaced by the kit's scan flops
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

load_stage 2_1_floorplan
set block [ord::get_db_block]
set db    [ord::get_db]

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------

# The scan twins keep the pin names D, CLK and QN, so the nets move across
# by name. SI stays open until the chains are stitched by location.
set scan_enable [[$block findBTerm $scan_enable_port] getNet]
set swapped 0
set unmapped {}

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential]} {
    continue
  }
  set master_name [$master getName]
  if {![regexp {^([A-Za-z0-9]+)(_ASAP7_75t_[A-Z]+)$} $master_name -> base suffix]} {
    continue
  }
  if {![dict exists $scan_flop_map $base]} {
    if {![string match SDF* $base] && ![string match ICG* $base] && ![string match D?Lx* $base]} {
      lappend unmapped "[$inst getName] ($master_name)"
    }
    continue
  }
  set scan_master [$db findMaster [dict get $scan_flop_map $base]$suffix]

  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] $net
    }
  }

  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}

puts "scan swap: $swapped flops replaced"
if {[llength $unmapped]} {
  error "[llength $unmapped] flops have no scan twin, first: [lrange $unmapped 0 9]"
}

run_hook scan_swap
save_stage 2_2_scan_swap
