# opu_top ECO on the routed database
# Setup and hold repair at the extracted parasitics of the routed top, with the
# clock trees held, then legalization of the new and resized cells only and a
# detailed route of the nets whose pins changed or moved. It writes the ECO
# variant's 6_1_fill.odb, from which ORFS writes the final views.
set base $::env(OPU_ECO_BASE)
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

# libraries, routed database, constraints and parasitics at both corners
source $::env(PLATFORM_TCL)
define_corners slow fast
foreach corner {slow fast} {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db $base/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(OPU_FLOW_DIR)/final_report_pre.tcl
set ::clock_tree_built 1
read_sdc $::env(OPU_TOP_SDC)
# A port load set by the SDC does not reach a net whose parasitics the timer
# has already reduced, so the parasitics are read after the constraints.
foreach corner {slow fast} {
  read_spef -corner $corner $base/6_final.spef
}
set_propagated_clock [all_clocks]
set_max_transition 320 [current_design]
set_dont_use $::env(DONT_USE_CELLS)
source $::env(FASTROUTE_TCL)
source $::env(OPU_FLOW_DIR)/global_route_pre.tcl
set block [ord::get_db_block]

proc opu_terms {net} {
  set terms [lmap term [$net getITerms] {list [[$term getInst] getName] [[$term getMTerm] getName]}]
  lappend terms {*}[lmap port [$net getBTerms] {$port getName}]
  return [lsort $terms]
}

# A cell swapped to another threshold voltage in place keeps its footprint and
# pin shapes (the kit's flavours differ only in the suffix), so it stays where it
# is and its wires stay.
proc opu_footprint {master} {
  regsub {_ASAP7_75t_(L|R|SL)$} $master {} base
  return $base
}

proc opu_report {label} {
  set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
  set tns [expr {[sta::total_negative_slack_cmd max] * 1e12}]
  set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
  utl::info FLW 960 "$label: setup [format %.1f $setup] ps (TNS [format %.1f $tns] ps), hold [format %.1f $hold] ps"
}

# connections and places before the edits
remove_fillers
set nets_before {}
foreach net [$block getNets] {
  dict set nets_before [$net getName] [opu_terms $net]
}
set insts_before {}
foreach inst [$block getInsts] {
  dict set insts_before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
global_route -start_incremental
opu_report "routed"

# The clock trees' nets and buffers stay as they are: their arrivals were
# balanced against the tiles' views, and a resized buffer would move a whole
# branch. The clock gates are held only during setup repair: slew repair stops
# with RSZ-3006 where it would buffer the test enable of a held gate, and hold
# repair where the only load it would delay is a held gate's enable.
set clock_buffers {}
set clock_gates {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  $net setDoNotTouch 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isOutputSignal] || [$inst isDoNotTouch] || [[$inst getMaster] isBlock]} continue
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend clock_gates $inst
    } else {
      $inst setDoNotTouch 1
      lappend clock_buffers $inst
    }
  }
}
utl::info FLW 965 "[llength $clock_buffers] clock buffers and [llength $clock_gates] clock gates held."

# slew and capacitance, then setup, then hold with the kit's delay cells
repair_design
opu_report "after slew repair"

# scan-out port buffers
# Each chain ends on a scan flop's QN, which also feeds logic. A buffer placed
# under the port keeps the load outside off that flop.
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
foreach port [get_ports scan_out*] {
  set bterm [sta::sta_to_db_port $port]
  set driver ""
  foreach term [[$bterm getNet] getITerms] {
    if {[$term isOutputSignal]} {
      set driver $term
    }
  }
  if {$driver eq "" || [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set box [$bterm getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax])}]
  set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - $row_height)}]
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins $port \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name eco_scan_out_ -net_name eco_scan_out_net_
}
foreach inst $clock_gates {
  $inst setDoNotTouch 1
}
# Setup repair sizes and swaps threshold voltage only. On a database read from
# disk, its buffering and cloning stopped incremental global routing (GRT-0228
# and GRT-0703, on the new nets) in trials on TC5's global-route database.
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 \
  -skip_buffering -skip_gate_cloning -skip_buffer_removal -skip_pin_swap
opu_report "after setup repair"
foreach inst $clock_gates {
  $inst setDoNotTouch 0
}
unset_dont_use [get_lib_cells {HB1xp67_* HB2xp67_* HB3xp67_* HB4xp67_*}]
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin 0 -max_buffer_percent 10
opu_report "after hold repair"
foreach inst $clock_buffers {
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    $net setDoNotTouch 0
  }
}

# legalize the new and resized cells only
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $insts_before $name]
      && [opu_footprint [lindex [dict get $insts_before $name] 1]] eq [opu_footprint [[$inst getMaster] getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
if {[catch {detailed_placement} message]} {
  utl::warn FLW 961 "Detailed placement failed ($message); again with a larger reach."
  detailed_placement -max_displacement {400 100}
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# wires of every net whose pins changed or moved
set changed {}
foreach net [$block getNets] {
  set name [$net getName]
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [opu_terms $net]} {
    dict set changed $name $net
  }
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $insts_before $name]} {
    lassign [dict get $insts_before $name] location master
    if {$location eq [$inst getLocation] && [opu_footprint $master] eq [opu_footprint [[$inst getMaster] getName]]} {
      continue
    }
  }
  foreach term [$inst getITerms] {
    if {[$term getNet] ne "NULL" && [[$term getNet] getSigType] in {SIGNAL CLOCK}} {
      dict set changed [[$term getNet] getName] [$term getNet]
    }
  }
}
# The router can stop with DRT-1231 on a pin of an untouched net, and the session
# is then run again with that pin listed here, so that its net is routed afresh.
if {[info exists ::env(OPU_ECO_REROUTE)] && [file exists $::env(OPU_ECO_REROUTE)]} {
  set handle [open $::env(OPU_ECO_REROUTE)]
  foreach name [split [string trim [read $handle]] "\n"] {
    set slash [string last / $name]
    set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
    if {$inst ne "NULL"} {
      set net [[$inst findITerm [string range $name [expr {$slash + 1}] end]] getNet]
      dict set changed [$net getName] $net
    }
  }
  close $handle
}
dict for {name net} $changed {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::info FLW 962 "[dict size $changed] nets to route again."
global_route -end_incremental -congestion_report_file $reports/congestion_eco.rpt

# detailed route
# The base route may leave violations that no rerouting removes (TC5 kept 13
# spacing violations between box input pins and the M6 straps at the die's
# edge from its 20th iteration to its 64th), so the ECO's route stops after 24
# iterations and must leave no more violations than the base.
set base_violations 0
set handle [open $::env(OPU_ECO_BASE_DRC)]
foreach line [split [read $handle] "\n"] {
  if {[string match "violation type:*" [string trim $line]]} {
    incr base_violations
  }
}
close $handle
detailed_route -output_drc $reports/5_route_drc.rpt -droute_end_iter 24 -verbose 1
set violations [drt::detailed_route_num_drvs]
utl::info FLW 966 "Detailed route left $violations violations, the base route $base_violations."
if {$violations > $base_violations} {
  utl::error FLW 963 "Detailed route left $violations violations, more than the base route's $base_violations."
}
if {![design_is_routed]} {
  utl::error FLW 964 "Nets are left unrouted."
}

# fill, supplies and results
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
write_db $results/6_1_fill.odb
write_sdc -no_timestamp $results/6_1_fill.sdc
file copy -force $results/6_1_fill.sdc $results/5_route.sdc
