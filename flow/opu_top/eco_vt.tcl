# opu_top setup and slew by threshold voltage on the routed ECO database
# The ECO's passes judge the cells that they add with estimated wire, and the
# route then gives those cells their own, so an endpoint can come out of the
# last pass's route under the setup margin, and a pin within the slew margin
# of the limit. Such endpoints are mended without routing: a cell on the worst
# path to each, swapped in place to the next faster threshold voltage of the
# kit (RVT to LVT, LVT to SLVT), keeps its footprint and pin shapes, so its
# wires stay as routed. The cells with the longest delay on the path go first.
# A swap stays only where the endpoint gains and the worst hold slack at every
# corner does not fall below the lower of its value before this stage and the
# hold margin. The driver of a slow pin is swapped the same way, since a
# faster flavour drives the same wire harder; where that is not enough, the
# driver gets a twin for its farther loads, and only the nets that the twin
# changes are routed again. Clock tree cells, clock gates, registers and
# macros are left as they are. It writes the ECO variant's 6_1_fill.odb, from
# which ORFS writes the final views.
set base $::env(OPU_VT_BASE)
set results $::env(RESULTS_DIR)
set margin $::env(OPU_VT_SETUP_MARGIN)
set hold_margin $::env(OPU_VT_HOLD_MARGIN)
set slew_limit $::env(OPU_VT_SLEW_LIMIT)
set slew_margin $::env(OPU_VT_SLEW_MARGIN)

# libraries, routed database, constraints and parasitics at three corners, as
# the ECO reads them (flow/opu_top/eco.tcl)
source $::env(PLATFORM_TCL)
set ::opu_corners {slow fast typical}
define_corners {*}$::opu_corners
set typical_libs $::env(TC_NLDM_LIB_FILES)
foreach lib $::env(SLOW_LIB_FILES) {
  if {[lsearch -exact $::env(WC_NLDM_LIB_FILES) $lib] < 0} {
    lappend typical_libs [string map {_slow.lib _typical.lib} $lib]
  }
}
set ::env(TYPICAL_LIB_FILES) $typical_libs
foreach corner $::opu_corners {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db $base/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(OPU_FLOW_DIR)/final_report_pre.tcl
set ::clock_tree_built 1
# The parasitics go in before the constraints, so that the port delays count
# from the register that sign-off chooses, and once more after them, so that
# the constraints' port loads reach the reduced nets.
foreach corner $::opu_corners {
  read_spef -corner $corner $base/6_final.spef
}
read_sdc $::env(OPU_TOP_SDC)
foreach corner $::opu_corners {
  read_spef -corner $corner $base/6_final.spef
}
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

proc opu_report {label} {
  set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
  set tns [expr {[sta::total_negative_slack_cmd max] * 1e12}]
  set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
  utl::info FLW 954 "$label: setup [format %.1f $setup] ps (TNS [format %.1f $tns] ps), hold [format %.1f $hold] ps"
  return [list $setup $hold]
}
# the next faster flavour of a kit cell, or nothing
proc opu_faster {master} {
  if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master -> stem flavour]} {
    return ""
  }
  set next [dict get {R L L SL SL {}} $flavour]
  if {$next eq "" || [[ord::get_db] findMaster $stem$next] eq "NULL"} {
    return ""
  }
  foreach pattern $::env(DONT_USE_CELLS) {
    if {[string match $pattern $stem$next]} {
      return ""
    }
  }
  return $stem$next
}
# cells that this stage leaves alone
proc opu_fixed {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isSequential] || [$inst isDoNotTouch]
      || [string match ICG* [$master getName]]} {
    return 1
  }
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal] && [$term getNet] ne "NULL" && [[$term getNet] getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}
# the cells of the worst path to an endpoint, longest delay first
proc opu_path_cells {end} {
  set path [lindex [find_timing_paths -path_delay max -to $end -group_path_count 1 -endpoint_path_count 1] 0]
  set cells {}
  set last ""
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {[get_property $pin direction] eq "output" && $last ne ""} {
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      if {$inst ne "NULL" && ![opu_fixed $inst]} {
        lappend cells [list [$inst getName] [expr {$arrival - $last}]]
      }
    }
    set last $arrival
  }
  return [lmap entry [lsort -real -decreasing -index 1 $cells] {lindex $entry 0}]
}

lassign [opu_report "routed"] setup_start hold_start
set hold_floor [expr {min($hold_start, $hold_margin)}]
set swaps 0
set tried {}
for {set round 0} {$round < 10} {incr round} {
  set ends {}
  foreach path [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max $margin] {
    lappend ends [get_full_name [get_property $path endpoint]]
  }
  if {![llength $ends]} break
  set swapped 0
  foreach name $ends {
    set end [get_pins $name]
    set before [get_property $end slack_max]
    if {$before >= $margin} continue
    foreach cell [opu_path_cells $end] {
      if {[get_property $end slack_max] >= $margin} break
      set inst [$block findInst $cell]
      set current [[$inst getMaster] getName]
      set faster [opu_faster $current]
      if {$faster eq "" || [dict exists $tried $cell,$faster]} continue
      dict set tried $cell,$faster 1
      set slack [get_property $end slack_max]
      replace_cell [get_cells $cell] $faster
      set gained [expr {[get_property $end slack_max] - $slack}]
      set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
      if {$gained <= 0.1 || $hold < $hold_floor} {
        replace_cell [get_cells $cell] $current
        utl::info FLW 955 "$cell $current -> $faster: endpoint [format %+.1f $gained] ps, worst hold [format %.1f $hold] ps; kept at $current."
        continue
      }
      incr swaps
      incr swapped
      utl::info FLW 956 "$cell $current -> $faster: $name [format %.1f $slack] -> [format %.1f [get_property $end slack_max]] ps, worst hold [format %.1f $hold] ps."
    }
  }
  if {!$swapped} break
}
lassign [opu_report "after $swaps threshold-voltage swaps for setup"] setup_end hold_end
set left [llength [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max 0]]
utl::info FLW 957 "$swaps cells swapped to a faster threshold voltage; $left endpoints still miss setup."

# pins within the slew margin of the limit, as the timer lists them against a
# limit lowered by the margin
proc opu_slew_pins {} {
  with_output_to_variable report {
    report_check_types -max_slew -violators
  }
  set pins {}
  foreach line [split $report "\n"] {
    if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> name]} {
      lappend pins $name
    }
  }
  return [lsort -unique $pins]
}
proc opu_worst_slew {names} {
  set worst 0.0
  foreach name $names {
    set worst [expr {max($worst, [get_property [get_pins $name] slew_max])}]
  }
  return $worst
}
set target [expr {$slew_limit - $slew_margin}]
set_max_transition $target [current_design]
set drivers {}
foreach name [opu_slew_pins] {
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} continue
  set driver $pin
  if {[get_property $pin direction] ne "output"} {
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $driver] != 1} continue
  }
  dict lappend drivers [get_full_name [get_cells -of_objects $driver]] $name
}
set slew_swaps 0
dict for {cell pins} $drivers {
  set inst [$block findInst $cell]
  if {$inst eq "NULL" || [opu_fixed $inst]} continue
  while {[set worst [opu_worst_slew $pins]] > $target} {
    set current [[$inst getMaster] getName]
    set faster [opu_faster $current]
    if {$faster eq ""} break
    replace_cell [get_cells $cell] $faster
    set now [opu_worst_slew $pins]
    set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
    if {$now >= $worst || $hold < $hold_floor} {
      replace_cell [get_cells $cell] $current
      utl::info FLW 958 "$cell $current -> $faster: slew [format %.1f $worst] -> [format %.1f $now] ps on [llength $pins] pins, worst hold [format %.1f $hold] ps; kept at $current."
      break
    }
    incr slew_swaps
    utl::info FLW 959 "$cell $current -> $faster: slew [format %.1f $worst] -> [format %.1f $now] ps on [llength $pins] pins, worst hold [format %.1f $hold] ps."
  }
}
lassign [opu_report "after $slew_swaps threshold-voltage swaps for slew"] setup_end hold_end
utl::info FLW 997 "[dict size $drivers] drivers of pins over [format %.0f $target] ps of slew: $slew_swaps swaps."

# Where the faster flavour is not enough, the wire sets the slew: the driver
# gets a twin of the same master on the same input net, beside the half of its
# loads that lies farther from it, and that half moves to the twin's own net.
# The loads then see the same number of stages. The twin is legalized with
# every other cell held, and the two nets and the nets of the cells beside the
# twin are routed again, as in the ECO (flow/opu_top/eco.tcl).
set split {}
dict for {cell pins} $drivers {
  set inst [$block findInst $cell]
  if {$inst eq "NULL" || [opu_fixed $inst] || [opu_worst_slew $pins] <= $target} continue
  lappend split $cell
}
set_max_transition $slew_limit [current_design]
if {[llength $split]} {
  source $::env(FASTROUTE_TCL)
  source $::env(OPU_FLOW_DIR)/global_route_pre.tcl
  remove_fillers
  set insts_before {}
  foreach inst [$block getInsts] {
    dict set insts_before [$inst getName] 1
  }
  global_route -start_incremental -allow_congestion -congestion_iterations 10
  set changed {}
  set twins {}
  foreach cell $split {
    set inst [$block findInst $cell]
    set out [$inst findITerm Y]
    set net [$out getNet]
    lassign [$out getAvgXY] ok dx dy
    set loads {}
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} continue
      lassign [$term getAvgXY] ok x y
      lappend loads [list [expr {abs($x - $dx) + abs($y - $dy)}] $x $y $term]
    }
    set loads [lsort -integer -index 0 $loads]
    set far [lrange $loads [expr {[llength $loads] / 2}] end]
    set sx 0
    set sy 0
    foreach entry $far {
      set sx [expr {$sx + [lindex $entry 1]}]
      set sy [expr {$sy + [lindex $entry 2]}]
    }
    set name eco_slew_twin_[llength $twins]
    set twin [odb::dbInst_create $block [$inst getMaster] $name]
    set twin_net [odb::dbNet_create $block ${name}_net]
    $twin setLocation [expr {$sx / [llength $far]}] [expr {$sy / [llength $far]}]
    $twin setPlacementStatus PLACED
    foreach entry $far {
      set term [lindex $entry 3]
      $term disconnect
      $term connect $twin_net
    }
    [$twin findITerm A] connect [[$inst findITerm A] getNet]
    [$twin findITerm Y] connect $twin_net
    lappend twins $twin
    foreach n [list $net $twin_net [[$inst findITerm A] getNet]] {
      dict set changed [$n getName] $n
    }
    utl::info FLW 998 "$cell: [llength $far] of [llength $loads] loads onto its twin $name ([[$inst getMaster] getName])."
  }
  # legalize the twins alone
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $insts_before [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  global_connect
  # the twins' nets and the nets of the cells beside each twin
  set near [ord::microns_to_dbu 0.3]
  foreach twin $twins {
    set box [$twin getBBox]
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] eq "NONE"} continue
      set other [$inst getBBox]
      if {[$other yMin] != [$box yMin] || [$other xMax] < [$box xMin] - $near || [$other xMin] > [$box xMax] + $near} continue
      foreach term [$inst getITerms] {
        if {[$term getNet] ne "NULL" && [[$term getNet] getSigType] in {SIGNAL CLOCK}} {
          dict set changed [[$term getNet] getName] [$term getNet]
        }
      }
    }
  }
  dict for {name net} $changed {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  utl::info FLW 999 "[llength $twins] driver twins, [dict size $changed] nets to route again."
  global_route -end_incremental -allow_congestion -congestion_iterations 10
  set base_violations 0
  set handle [open $base/5_route_drc.rpt]
  foreach line [split [read $handle] "\n"] {
    if {[string match "violation type:*" [string trim $line]]} {
      incr base_violations
    }
  }
  close $handle
  detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -droute_end_iter 24 -verbose 1
  set violations [drt::detailed_route_num_drvs]
  if {$violations > $base_violations} {
    utl::error FLW 963 "Detailed route left $violations violations, more than the base route's $base_violations."
  }
  if {![design_is_routed]} {
    utl::error FLW 964 "Nets are left unrouted."
  }
  filler_placement $::env(FILL_CELLS)
  check_placement
  global_connect
}
write_db $results/6_1_fill.odb
