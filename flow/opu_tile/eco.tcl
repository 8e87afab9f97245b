# opu_tile ECO on the routed database
set base $::env(OPU_ECO_BASE)
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

# libraries, routed database, constraints and parasitics
source $::env(PLATFORM_TCL)
define_corners slow fast
foreach corner {slow fast} {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db $base/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl

# The parasitics are read before the constraints, so that the port delays hang on
# the register nearest the mean arrival of the extracted tree, as in sign-off. They
# are read again after them, because a port load set later does not reach a net
# whose parasitics the timer has already reduced.
foreach corner {slow fast} {
  read_spef -corner $corner $base/6_final.spef
}
set ::clock_tree_built 1
read_sdc $::env(OPU_TILE_SDC)
foreach corner {slow fast} {
  read_spef -corner $corner $base/6_final.spef
}
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
source $::env(FASTROUTE_TCL)
set block [ord::get_db_block]

proc opu_driver {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return $term
    }
  }
  return NULL
}

proc opu_terms {net} {
  set terms [lmap term [$net getITerms] {list [[$term getInst] getName] [[$term getMTerm] getName]}]
  lappend terms {*}[lmap port [$net getBTerms] {$port getName}]
  return [lsort $terms]
}

proc opu_offset {corners means} {
  set offset 0
  dict for {corner time} $corners {
    set offset [expr {max($offset, abs($time - [dict get $means $corner]))}]
  }
  return $offset
}

# connections and places before the edits of a round
proc opu_snapshot {} {
  global block nets_before insts_before
  set nets_before {}
  foreach net [$block getNets] {
    dict set nets_before [$net getName] [opu_terms $net]
  }
  set insts_before {}
  foreach inst [$block getInsts] {
    dict set insts_before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }
}

remove_fillers
opu_snapshot
global_route -start_incremental

# load splits
# A net whose far loads see more than 300 ps of slew at either corner gets a
# second buffer, at the centre of the half of its loads farthest from its driver.
# Most of that slew is wire resistance along the net, so a larger driver would
# not help.
set slew_target 300
set slow_nets {}
foreach pin [get_pins -hierarchical * -filter "direction==input"] {
  if {[get_property $pin slew_max] > $slew_target} {
    set net [get_nets -of_objects $pin]
    if {[[sta::sta_to_db_net $net] getSigType] ne "CLOCK"} {
      dict set slow_nets $net 1
    }
  }
}
foreach net [dict keys $slow_nets] {
  lassign [[opu_driver [sta::sta_to_db_net $net]] getAvgXY] found driver_x driver_y
  set loads {}
  foreach pin [get_pins -of_objects $net -filter "direction==input"] {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    lappend loads [list [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $x $y $pin]
  }
  set far [lrange [lsort -integer -index 0 $loads] [expr {[llength $loads] / 2}] end]
  set x [expr {[tcl::mathop::+ {*}[lmap load $far {lindex $load 1}]] / [llength $far]}]
  set y [expr {[tcl::mathop::+ {*}[lmap load $far {lindex $load 2}]] / [llength $far]}]
  utl::info FLW 940 "[get_full_name $net] has [llength $loads] loads, and [llength $far] of them move to a new buffer."
  insert_buffer -buffer_cell BUFx10_ASAP7_75t_L -net $net -load_pins [lmap load $far {lindex $load 3}] \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name eco_split_ -net_name eco_split_net_
}

# scan-out port buffers
# Each chain ends on a scan flop's QN, which also feeds logic. A buffer placed
# under the port isolates the flop from the load outside.
set core_top [[$block getCoreArea] yMax]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
foreach port [get_ports scan_out*] {
  set bterm [sta::sta_to_db_port $port]
  set driver [opu_driver [$bterm getNet]]
  if {[string match BUF* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {min([$box yMin], $core_top) - $row_height}]
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins $port \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name eco_scan_out_ -net_name eco_scan_out_net_
}

# clock moves
# A port register more than 30 ps from the mean clock arrival at either corner
# moves up its own branch, to the buffered clock net within reach whose arrival
# is nearest the mean. Staying on the branch keeps its gating, and the ungated
# registers of the root gate's enable must stay ungated. Only port registers are
# held to the mean, because the port delays count from it; in R10 an internal
# register of the depth compare sat far from the mean with no branch in reach,
# and moving it would serve no check. scan_en and test_mode are left out: they
# reach every scan flop, but each mode holds them by case analysis, so they start
# no timed port path (with them in, every register counted as a port register).
set clock_window [expr {([info exists ::env(OPU_ECO_CLOCK_WINDOW_PS)] ? $::env(OPU_ECO_CLOCK_WINDOW_PS) : 30) * 1e-12}]
set clock_reach [ord::microns_to_dbu [expr {[info exists ::env(OPU_ECO_CLOCK_REACH_UM)] ? $::env(OPU_ECO_CLOCK_REACH_UM) : 10}]]
set registers {}
foreach cell [all_registers -cells] {
  dict set registers [[sta::sta_to_db_inst $cell] getName] 1
}

# OpenROAD has no all_fanin or all_fanout, so the cones are walked in the database,
# through the combinational cells, to the first register on each side.
proc opu_port_cone {nets direction} {
  global registers
  set found {}
  set seen {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {[dict exists $seen [$net getName]] || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    dict set seen [$net getName] 1
    foreach term [$net getITerms] {
      if {$direction eq "forward" ? ![$term isInputSignal] : ![$term isOutputSignal]} {
        continue
      }
      set inst [$term getInst]
      if {[dict exists $registers [$inst getName]]} {
        dict set found [$inst getName] 1
        continue
      }
      foreach next [$inst getITerms] {
        if {($direction eq "forward" ? [$next isOutputSignal] : [$next isInputSignal]) && [$next getNet] ne "NULL"} {
          lappend nets [$next getNet]
        }
      }
    }
  }
  return [dict keys $found]
}

set port_nets {input {} output {}}
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
  set net [[sta::sta_to_db_port $port] getNet]
  if {[get_full_name $port] ni {scan_en test_mode} && $net ne "NULL"} {
    dict lappend port_nets [get_property $port direction] $net
  }
}
set port_registers {}
foreach register [concat [opu_port_cone [dict get $port_nets input] forward] \
  [opu_port_cone [dict get $port_nets output] backward]] {
  dict set port_registers $register 1
}
set port_count [expr {[llength [dict get $port_nets input]] + [llength [dict get $port_nets output]]}]
utl::info FLW 949 "[dict size $port_registers] of [dict size $registers] registers are on paths of $port_count ports."
lassign [::clock_arrival::measure clk] clock_name pins means
set moved {}
set stuck {}
dict for {pin corners} $pins {
  if {[opu_offset $corners $means] <= $clock_window} {
    continue
  }
  if {![dict exists $port_registers [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getName]]} {
    continue
  }
  set register [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  lassign [$register getLocation] register_x register_y
  set best ""
  set net [get_nets -of_objects $pin]
  while {1} {
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {[llength $driver] != 1 || ![string match BUF* [get_property [get_cells -of_objects $driver] ref_name]]} {
      break
    }
    lassign [[sta::sta_to_db_inst [get_cells -of_objects $driver]] getLocation] x y
    set times [dict get [::clock_arrival::at_vertex [lindex [$driver vertices] 0] rise] $clock_name]
    set offset [opu_offset $times $means]
    if {abs($x - $register_x) + abs($y - $register_y) <= $clock_reach && ($best eq "" || $offset < [lindex $best 0])} {
      set best [list $offset $net]
    }
    set net [get_nets -of_objects [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction==input"]]
  }
  set label [get_full_name $pin]
  if {$best eq "" || [lindex $best 0] > 20e-12} {
    utl::warn FLW 950 "No clock net within reach of $label arrives within 20 ps of the mean."
    lappend stuck $label
    continue
  }
  set term [sta::sta_to_db_pin $pin]
  lappend moved $label [[$term getNet] getName]
  $term disconnect
  $term connect [sta::sta_to_db_net [lindex $best 1]]
  utl::info FLW 941 "$label moves to [get_full_name [lindex $best 1]], [format %.1f [expr {[lindex $best 0] * 1e12}]] ps from the mean."
}

# A register left far from the mean is sign-off's to judge, but when none could
# move the reach is wrong, and the session stops.
if {[llength $stuck] && ![llength $moved]} {
  utl::error FLW 946 "No clock net within reach of [llength $stuck] port registers arrives within 20 ps of the mean."
}

proc opu_reaches_sink {net} {
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} {
      continue
    }
    set inst [$term getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return 1
    }
    set output [[$inst findITerm Y] getNet]
    if {$output ne "NULL" && [opu_reaches_sink $output]} {
      return 1
    }
  }
  return 0
}

proc opu_remove_below {net} {
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} {
      continue
    }
    set inst [$term getInst]
    set output [[$inst findITerm Y] getNet]
    if {$output ne "NULL"} {
      opu_remove_below $output
      odb::dbNet_destroy $output
    }
    odb::dbInst_destroy $inst
  }
}

# Buffers left clocking nothing go, up to the net that still reaches a register.
foreach {label name} $moved {
  set net [$block findNet $name]
  while {$net ne "NULL" && ![opu_reaches_sink $net]} {
    set driver [opu_driver $net]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set inst [$driver getInst]
    set up [[$inst findITerm A] getNet]
    opu_remove_below $net
    utl::info FLW 942 "Removed [$inst getName] and the buffers below it, which no longer clocked a register."
    odb::dbNet_destroy $net
    odb::dbInst_destroy $inst
    set net $up
  }
}

# hold, with clock nets held
set clock_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    $net setDoNotTouch 1
    lappend clock_nets $net
  }
}
# Setup comes first, because detailed routing of the base took up to 26 ps from
# paths that met at global route (R11). The hold margin is 1 ps above the flow's,
# because the new wires also change the coupling of untouched paths.
set hold_margin [expr {$::env(HOLD_SLACK_MARGIN) + 1}]
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100
repair_timing -hold -hold_margin $hold_margin -setup_margin $::env(SETUP_SLACK_MARGIN)

# Input delays hang on the register nearest the mean at both corners in this
# session. Sign-off reads one corner a session, and at the fast corner alone it
# takes the register nearest that corner's mean, by the same rule, whose early
# arrival can be several ps earlier. Inputs get that difference on top of the
# hold margin.
proc opu_fast_early {pin clock_name} {
  set early [::clock_arrival::edges [lindex [$pin vertices] 0] rise min]
  return [dict get $early [list $clock_name fast rise]]
}
lassign [::clock_arrival::measure clk] clock_name pins means
set reference $::clock_arrival::chosen([lindex [array names ::clock_arrival::chosen $clock_name,*] 0])
set fast_reference ""
dict for {pin corners} $pins {
  set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {[dict exists $rising $clock_name fast]} {
    set offset [expr {abs([dict get $rising $clock_name fast] - [dict get $means fast])}]
    if {$fast_reference eq "" || $offset < [lindex $fast_reference 0]} {
      set fast_reference [list $offset $pin]
    }
  }
}
set difference [expr {[opu_fast_early $reference $clock_name] - [opu_fast_early [lindex $fast_reference 1] $clock_name]}]
set input_margin [expr {$hold_margin + max(0.0, $difference * 1e12)}]
utl::info FLW 943 "Fast corner reference [get_full_name [lindex $fast_reference 1]], input hold margin [format %.1f $input_margin] ps."

# Hold buffers go in front of each input's register, where setup has room. The
# endpoints are listed before any other query, because that deletes the paths.
set hold_count 0
for {set round 0} {$round < 3} {incr round} {
  set paths [find_timing_paths -from [all_inputs -no_clocks] -to [all_registers -data_pins] -path_delay min \
    -group_path_count 1000 -endpoint_path_count 1 -slack_max $input_margin]
  set endpoints {}
  foreach endpoint [lmap path $paths {get_property $path endpoint}] {
    if {[get_property $endpoint slack_max] >= 50} {
      lappend endpoints $endpoint
    }
  }
  if {[llength $endpoints] == 0} {
    break
  }
  foreach endpoint $endpoints {
    lassign [[sta::sta_to_db_pin $endpoint] getAvgXY] found x y
    insert_buffer -buffer_cell $::env(HOLD_BUF_CELL) -load_pins $endpoint \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name eco_hold_ -net_name eco_hold_net_
    incr hold_count
  }
}
utl::info FLW 944 "Inserted $hold_count input hold buffers."
foreach net $clock_nets {
  $net setDoNotTouch 0
}
report_worst_slack -max -digits 2
report_worst_slack -min -digits 2

# Legalizes the new and resized cells only, routes again every net whose pins
# changed or moved, and stops on any violation left.
proc opu_route_changes {round} {
  global block nets_before insts_before reports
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
  check_placement -verbose

  set changed {}
  foreach net [$block getNets] {
    set name [$net getName]
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [opu_terms $net]} {
      dict set changed $name $net
    }
  }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $insts_before $name] && [dict get $insts_before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
      continue
    }
    foreach term [$inst getITerms] {
      if {[$term getNet] ne "NULL" && [[$term getNet] getSigType] in {SIGNAL CLOCK}} {
        dict set changed [[$term getNet] getName] [$term getNet]
      }
    }
  }

  # The router can stop with DRT-1231 on a pin of an untouched net, and the
  # session is then run again with that pin listed here, so that its net is
  # routed afresh.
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
  utl::info FLW 945 "Round $round: [dict size $changed] nets to route again."
  global_route -end_incremental -congestion_report_file $reports/congestion_eco_$round.rpt

  detailed_route -output_drc $reports/5_route_drc.rpt -droute_end_iter 64 -verbose 1
  set violations [drt::detailed_route_num_drvs]
  if {$violations != 0} {
    utl::error FLW 947 "Detailed route left $violations violations."
  }
  if {![design_is_routed]} {
    utl::error FLW 948 "Nets are left unrouted."
  }
}

# Extracts the routed tile and reads the result at both corners, as the final
# report does.
proc opu_extract {round} {
  global results
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $results/eco_round_$round.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $results/eco_round_$round.spef
  }
}

opu_route_changes 1

# fill, supplies and results
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
write_db $results/6_1_fill.odb
write_sdc -no_timestamp $results/6_1_fill.sdc
file copy -force $results/6_1_fill.sdc $results/5_route.sdc

# timing of the extracted tile
# extract_parasitics drops the router's min-area patches from the wires (R12's
# first ECO lost all of them, 8,400 Min_Area and 2,300 Corner_Spacing misses at
# sign-off), so it runs only after the database is written, and a miss that it
# shows is reported for sign-off rather than repaired in this session.
define_process_corner -ext_model_index 0 X
opu_extract 1
set setup_slack [sta::worst_slack_cmd max]
set hold_slack [sta::worst_slack_cmd min]
utl::info FLW 951 "Extracted: setup [format %.1f [expr {$setup_slack * 1e12}]] ps, hold [format %.1f [expr {$hold_slack * 1e12}]] ps."
if {$setup_slack < 0 || $hold_slack < 0} {
  utl::warn FLW 953 "The extracted tile misses setup or hold; sign-off will judge it."
}
