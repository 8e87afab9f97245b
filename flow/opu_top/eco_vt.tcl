# opu_top setup by threshold voltage on the routed ECO database
# The ECO's passes judge the cells that they add with estimated wire, and the
# route then gives those cells their own, so an endpoint can come out of the
# last pass's route under the setup margin. Here such endpoints are mended
# without routing: a cell on the worst path to each, swapped in place to the
# next faster threshold voltage of the kit (RVT to LVT, LVT to SLVT), keeps its
# footprint and pin shapes, so its wires stay as routed and only the final
# views and the GDS are written again. The cells with the longest delay on the
# path go first. A swap stays only where the endpoint gains and the worst hold
# slack at every corner does not fall below the lower of its value before
# this stage and the hold margin. Clock tree cells, clock gates, registers and
# macros are left as they are. It writes the ECO variant's 6_1_fill.odb, from
# which ORFS writes the final views.
set base $::env(OPU_VT_BASE)
set results $::env(RESULTS_DIR)
set margin $::env(OPU_VT_SETUP_MARGIN)
set hold_margin $::env(OPU_VT_HOLD_MARGIN)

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
lassign [opu_report "after $swaps threshold-voltage swaps"] setup_end hold_end
set left [llength [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max 0]]
utl::info FLW 957 "$swaps cells swapped to a faster threshold voltage; $left endpoints still miss setup."
write_db $results/6_1_fill.odb
