# opu_tile after the clock tree: port budgets against the built tree, then repair
set ::clock_tree_built 1
read_sdc $::env(OPU_TILE_SDC)
estimate_parasitics -placement
set_propagated_clock [all_clocks]

# gated branches toward the mean
# The tree builder balances the branches behind clock gates coarsely. On R11's
# tree the 256 depth registers behind the read gate arrived 20 to 25 ps after the
# mean, and 50.5 ps after it once extracted, outside the port-register window;
# no leaf net near them arrived any earlier. A gate whose registers arrive more
# than 10 ps from the mean on average therefore takes its clock from the net up
# its own branch that brings them nearest the mean, within 30 um of the gate.
set block [ord::get_db_block]
lassign [::clock_arrival::measure clk] clock_name pins means

proc opu_clock_driver {net} {
  set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
  if {[llength $driver] != 1} {
    return ""
  }
  return $driver
}

set branches {}
dict for {pin corners} $pins {
  set net [get_nets -of_objects $pin]
  while {[set driver [opu_clock_driver $net]] ne ""} {
    set cell [get_cells -of_objects $driver]
    if {![string match BUF* [get_property $cell ref_name]]} {
      break
    }
    set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction==input"]]
  }
  if {$driver ne "" && [string match ICG* [get_property [get_cells -of_objects $driver] ref_name]]} {
    dict lappend branches [get_full_name [get_cells -of_objects $driver]] $corners
  }
}

# A gate that clocks another gate moves that whole branch, so only the last
# gates on each path are moved.
set parents {}
foreach gate [get_cells -hierarchical -filter "ref_name=~ICG*"] {
  set net [get_nets -of_objects [get_pins -of_objects $gate -filter "name==CLK"]]
  while {[set driver [opu_clock_driver $net]] ne ""} {
    set cell [get_cells -of_objects $driver]
    if {![string match BUF* [get_property $cell ref_name]]} {
      dict set parents [get_full_name $cell] 1
      break
    }
    set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction==input"]]
  }
}

set gate_reach [ord::microns_to_dbu 30]
set moves {}
dict for {gate arrivals} $branches {
  if {[dict exists $parents $gate]} {
    continue
  }
  set late {}
  foreach corner {slow fast} {
    set times [lmap corners $arrivals {dict get $corners $corner}]
    dict set late $corner [expr {[tcl::mathop::+ {*}$times] / [llength $times] - [dict get $means $corner]}]
  }
  if {max(abs([dict get $late slow]), abs([dict get $late fast])) <= 10e-12} {
    continue
  }
  set clock_pin [get_pins $gate/CLK]
  set here [dict get [::clock_arrival::at_vertex [lindex [$clock_pin vertices] 0] rise] $clock_name]
  lassign [[sta::sta_to_db_inst [get_cells $gate]] getLocation] gate_x gate_y
  set best [list [expr {max(abs([dict get $late slow]), abs([dict get $late fast]))}] ""]
  set net [get_nets -of_objects $clock_pin]
  while {[set driver [opu_clock_driver $net]] ne ""} {
    set cell [get_cells -of_objects $driver]
    if {![string match BUF* [get_property $cell ref_name]]} {
      break
    }
    set up [get_nets -of_objects [get_pins -of_objects $cell -filter "direction==input"]]
    set up_driver [opu_clock_driver $up]
    if {$up_driver eq ""} {
      break
    }
    lassign [[sta::sta_to_db_inst [get_cells -of_objects $up_driver]] getLocation] x y
    set there [dict get [::clock_arrival::at_vertex [lindex [$up_driver vertices] 0] rise] $clock_name]
    set offset 0
    foreach corner {slow fast} {
      set shifted [expr {[dict get $late $corner] + [dict get $there $corner] - [dict get $here $corner]}]
      set offset [expr {max($offset, abs($shifted))}]
    }
    if {abs($x - $gate_x) + abs($y - $gate_y) <= $gate_reach && $offset < [lindex $best 0] - 3e-12} {
      set best [list $offset $up]
    }
    set net $up
  }
  utl::info FLW 960 "$gate: [llength $arrivals] registers [format %+.1f [expr {[dict get $late slow] * 1e12}]] ps from the mean at the slow corner."
  if {[lindex $best 1] ne ""} {
    lappend moves $gate [lindex $best 1] [lindex $best 0]
  }
}

foreach {gate net offset} $moves {
  set term [sta::sta_to_db_pin [get_pins $gate/CLK]]
  set old [$term getNet]
  $term disconnect
  $term connect [sta::sta_to_db_net $net]
  utl::info FLW 961 "$gate moves to [get_full_name $net], estimated [format %.1f [expr {$offset * 1e12}]] ps from the mean."

  # buffers left clocking nothing
  while {$old ne "NULL" && [llength [$old getITerms]] == 1} {
    set driver [lindex [$old getITerms] 0]
    set inst [$driver getInst]
    if {![$driver isOutputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
      break
    }
    set up [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $old
    set old $up
  }
}
estimate_parasitics -placement

# Hold repair may use the kit's delay cells, which the flow bars with every
# other xp cell. With plain buffers only, the 20 ps of hold margin on the
# spine inputs took 3,463 BUFx2 into the tile (run R7), most of them between
# the broadcast pins and the input registers, and global routing overflowed
# in 2,352 gcells along the pin edge.
unset_dont_use [get_lib_cells {HB1xp67_* HB2xp67_* HB3xp67_* HB4xp67_*}]
repair_timing_helper
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

# timing report after repair
set report $::env(REPORTS_DIR)/4_opu_timing.rpt
report_worst_slack -max -digits 1 > $report
report_worst_slack -min -digits 1 >> $report
report_tns -digits 1 >> $report
report_clock_skew -digits 1 >> $report
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -digits 1 >> $report
report_checks -path_delay min -group_path_count 5 -digits 1 >> $report
