# opu_top ECO on the routed database
# Setup and hold repair at the extracted parasitics of the routed top, with the
# clock trees held, then legalization of the new and resized cells only and a
# detailed route of the nets whose pins changed or moved. It writes the ECO
# variant's 6_1_fill.odb, from which ORFS writes the final views.
set base $::env(OPU_ECO_BASE)
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

# libraries, routed database, constraints and parasitics at three corners
# Sign-off times hold at the typical corner too, and FS1 found one miss there
# (-0.2 ps) that the slow and fast corners did not show. The typical corner
# takes the kit's TT libraries and the typical views of the tile.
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
# the routed top with its grid built again (flow/opu_top/eco_grid.tcl)
read_db $::env(OPU_ECO_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(OPU_FLOW_DIR)/final_report_pre.tcl
set ::clock_tree_built 1
# The port delays count from the register nearest the mean clock arrival, which
# the constraints choose when they are read: with the parasitics in place, as in
# sign-off. Read before them (TE2), the choice fell on a register
# 62 ps later at the slow corner, which hid hold misses at the ports. A port
# load set by the constraints does not reach a net whose parasitics the timer
# has already reduced, so the parasitics are read once more after them.
foreach corner $::opu_corners {
  read_spef -corner $corner $base/6_final.spef
}
read_sdc $::env(OPU_TOP_SDC)
foreach corner $::opu_corners {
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
# A net whose pins change loses its extracted parasitics in the timer, which
# then times it as a bare wire. Read again, the parasitics file gives such a
# net its extracted wire back (a pin that it no longer has is passed over with
# a warning), which the router keeps where the net's pins stay in place.
proc opu_read_parasitics {} {
  foreach corner $::opu_corners {
    read_spef -corner $corner $::base/6_final.spef
  }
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
# The base route leaves a few overflowing gcell edges (TN7: 2 on M4), and by
# default the incremental router iterates until they are gone: TN7's ECO
# session was still in its maze routing at -end_incremental after 30 minutes
# (read from the process's stack; the log is written in 4 KB blocks and
# showed the setup repair as its last lines, as TN5's did when it was stopped
# after 72 minutes). The base route's own bound (flow/opu_top/grt_run.tcl)
# stops it, given at both ends of the incremental run: with it at the start
# only, the end stopped with GRT-0232 (TN7).
global_route -start_incremental -allow_congestion -congestion_iterations 10
opu_report "routed"

# Registers left on a branch net
# The tree builder can leave a register on a branch net beside the leaf buffers
# that the net drives, tens of um from the branch's driver: in TS2,
# u_update_path.spine_data[71] sat 65 um from its driver and had 179 ps of clock
# slew at the typical corner. Such a register moves to the output net of the
# nearest leaf buffer on the same branch, whose arrival its neighbours share.
proc opu_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc opu_apart {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}
# The place of a load pin, in microns, for a cell inserted in front of it.
# insert_buffer puts a cell at a standard cell's load pin by itself (tried on
# the tile's placement), and the place is given here so that a cell in front
# of a macro pin starts at the pin too, before legalization moves it out.
proc opu_pin_location {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  lassign [$iterm getAvgXY] ok x y
  if {!$ok} {
    lassign [opu_centre [$iterm getInst]] x y
  }
  return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}
# a flop's clock pin: clock gates hang on branch nets by design, and SRAMs get
# a buffer of their own
proc opu_is_flop {iterm} {
  set master [[$iterm getInst] getMaster]
  return [expr {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]
                && ![$iterm isOutputSignal]}]
}
proc opu_drives_flop {net} {
  foreach iterm [$net getITerms] {
    if {[opu_is_flop $iterm]} {
      return 1
    }
  }
  return 0
}
set far [ord::microns_to_dbu 20]
set rehung 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver ""
  set leaves {}
  set registers {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$iterm isOutputSignal]} {
      set driver $inst
    } elseif {[string match BUF* [$master getName]]} {
      set out [$inst findITerm Y]
      if {$out ne "NULL" && [$out getNet] ne "NULL" && [[$out getNet] getSigType] eq "CLOCK"
          && [opu_drives_flop [$out getNet]]} {
        lappend leaves [list $inst [$out getNet]]
      }
    } elseif {[opu_is_flop $iterm]} {
      lappend registers $iterm
    }
  }
  if {$driver eq "" || ![llength $leaves]} continue
  set from [opu_centre $driver]
  foreach iterm $registers {
    set at [opu_centre [$iterm getInst]]
    set distance [opu_apart $from $at]
    if {$distance <= $far} continue
    set best ""
    foreach leaf $leaves {
      set apart [opu_apart [opu_centre [lindex $leaf 0]] $at]
      if {$best eq "" || $apart < [lindex $best 0]} {
        set best [list $apart {*}$leaf]
      }
    }
    if {[lindex $best 0] * 2 >= $distance} continue
    $iterm disconnect
    $iterm connect [lindex $best 2]
    incr rehung
    utl::info FLW 967 "[[$iterm getInst] getName] moved from [$net getName] ([format %.1f [ord::dbu_to_microns $distance]] um from its driver) to [[lindex $best 2] getName] ([format %.1f [ord::dbu_to_microns [lindex $best 0]]] um)."
  }
}
utl::info FLW 968 "$rehung registers moved off branch nets."

# Hold buffers on paths that miss setup
# The flow's hold repair buffers a net at its driver, so that its delay reaches
# every load of the net, including loads whose paths miss setup: in TS2, box_valid
# reached u_box_input.used_q through the flow's hold buffer hold20410 (HB4xp67,
# 111 ps at the slow corner) and missed setup by 94.5 ps. Such a buffer is
# swapped in place for a plain BUFx2 ahead of setup repair, and the hold
# endpoints behind it get delay cells of their own below.
proc opu_hold_buffers_on_setup_misses {block cell} {
  set names {}
  foreach path [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 -slack_max 0] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[catch {sta::sta_to_db_pin $pin} term] || $term eq "NULL" || $term eq ""} continue
      set inst [$term getInst]
      if {[string match HB* [[$inst getMaster] getName]] && [string match hold* [$inst getName]]
          && [$inst getName] ni $names} {
        lappend names [$inst getName]
      }
    }
  }
  foreach name $names {
    replace_cell [get_cells $name] $cell
  }
  utl::info FLW 972 "[llength $names] hold buffers on paths that miss setup made plain buffers."
}
opu_hold_buffers_on_setup_misses $block BUFx2_ASAP7_75t_R
opu_report "after plain buffers for hold buffers on setup misses"

# Clock gates clocked early
# A clock gate sits upstream of its registers' last tree levels, so its clock
# pin is earlier than theirs, and an enable from an input port, whose delay
# counts from the registers' mean arrival, has the less time for it: in TS2,
# upd_done_draw into u_intake.u_done_gate missed setup by 97.8 ps with the gate
# clocked 233 ps before the register that the port delays count from. Buffers
# in front of such a gate's clock pin move the gate and its registers later, as
# far as the paths launched from those registers and the port registers' window
# around the mean arrival allow; the hold that their inputs then lose is
# repaired below.
proc opu_gated_registers {icg} {
  set registers {}
  set front [list [[$icg findITerm GCLK] getNet]]
  while {[llength $front]} {
    set net [lindex $front 0]
    set front [lrange $front 1 end]
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} continue
      set inst [$term getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master] || [string match INV* $master]} {
        set out [$inst findITerm Y]
        if {[$out getNet] ne "NULL"} {
          lappend front [$out getNet]
        }
      } elseif {[string match ICG* $master]} {
        set out [$inst findITerm GCLK]
        if {[$out getNet] ne "NULL"} {
          lappend front [$out getNet]
        }
      } elseif {[[$inst getMaster] isSequential] && [$inst findITerm CLK] ne "NULL"} {
        lappend registers $inst
      }
    }
  }
  return $registers
}
# Port registers, whose clock must stay within 5% of the period of the mean
# arrival (sign-off's port skew): the registers that a data input reaches, or
# that reach an output, through logic alone. The clock inputs and the test
# inputs, which the functional mode holds at 0, are left out.
proc opu_port_registers {block} {
  set registers {}
  set seen {}
  set nets {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] eq "INPUT" && [$bterm getName] ni {clk aclk scan_en test_mode}} {
      lappend nets [$bterm getNet]
    }
  }
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} continue
      set inst [$term getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || [string match ICG* [$master getName]]} continue
      if {[$master isSequential]} {
        dict set registers [$inst getName] 1
      } elseif {![dict exists $seen [$inst getName]]} {
        dict set seen [$inst getName] 1
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend nets [$out getNet]
          }
        }
      }
    }
  }
  set seen {}
  set nets {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend nets [$bterm getNet]
    }
  }
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    foreach term [$net getITerms] {
      if {![$term isOutputSignal]} continue
      set inst [$term getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} continue
      if {[$master isSequential]} {
        dict set registers [$inst getName] 1
      } elseif {![dict exists $seen [$inst getName]]} {
        dict set seen [$inst getName] 1
        foreach in [$inst getITerms] {
          if {[$in isInputSignal] && [$in getNet] ne "NULL"} {
            lappend nets [$in getNet]
          }
        }
      }
    }
  }
  return $registers
}
# a register clock pin's latency at the slow corner, as the port budgets measure it
proc opu_latency {pin} {
  # the arrivals are brought up to date first
  sta::worst_slack_cmd max
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  return [expr {[dict get $times clk slow] * 1e12}]
}
proc opu_delay_clock_gates {block cell step margin window} {
  set moved 0
  set ports [opu_port_registers $block]
  set mean [mean_clock_arrival clk slow]
  utl::info FLW 977 "[dict size $ports] port registers, mean clock arrival [format %.1f $mean] ps at the slow corner."
  # the gates whose enables miss setup, named before the netlist changes
  set gates {}
  foreach path [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max 0] {
    set pin [get_property $path endpoint]
    if {[get_property $pin direction] eq "input" && [get_property $pin lib_pin_name] eq "ENA"} {
      lappend gates [list [get_cells -of_objects $pin] [get_property $path slack]]
    }
  }
  foreach gate $gates {
    lassign $gate gate_cell slack
    set icg [sta::sta_to_db_inst $gate_cell]
    set name [get_full_name $gate_cell]
    set clocks {}
    # the room that the gate's port registers leave before the window's end
    set room 1e9
    foreach register [opu_gated_registers $icg] {
      set clock [get_pins "[$register getName]/CLK"]
      lappend clocks $clock
      if {[dict exists $ports [$register getName]]} {
        set room [expr {min($room, $mean + $window - [opu_latency $clock])}]
      }
    }
    if {![llength $clocks]} continue
    set paths [find_timing_paths -from $clocks -path_delay max -group_path_count 1]
    set launch [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : 1e9}]
    set count [expr {int(min(ceil((-$slack + $margin) / $step), floor(($launch - $margin) / $step),
                             floor(($room - $margin) / $step)))}]
    if {$count < 1} {
      utl::info FLW 974 "$name: enable [format %.1f $slack] ps, launch [format %.1f $launch] ps, port window [format %.1f $room] ps; left as it is."
      continue
    }
    for {set i 0} {$i < $count} {incr i} {
      set clock_pin [get_pins "[$icg getName]/CLK"]
      insert_buffer -buffer_cell $cell -load_pins $clock_pin -location [opu_pin_location $clock_pin] \
        -buffer_name eco_gate_delay_ -net_name eco_gate_delay_net_
    }
    incr moved
    utl::info FLW 975 "$name: enable [format %.1f $slack] ps, launch [format %.1f $launch] ps, port window [format %.1f $room] ps; $count buffers, enable now [format %.1f [get_property [get_pins "[$icg getName]/ENA"] slack_max]] ps."
  }
  utl::info FLW 976 "$moved clock gates clocked later."
}
# port registers within 5% of the period of the mean arrival
opu_delay_clock_gates $block BUFx4_ASAP7_75t_L 27 10 [expr {0.05 * 888.89}]
opu_report "after later clocks for clock gates"

# Early port registers
# Sign-off holds every port register within 5% of the period of its clock's
# mean arrival. In FS1, 8 of 833 were early, the worst u_control.span_y[0]
# at 675.9 ps against the mean 726.3 ps, behind a clock gate near the root in
# the control column. Each early register's clock goes later by delay buffers
# in front of the clock gate or clock buffer that drives it, where nothing but
# registers lies below that cell, or else in front of its own clock pin, as
# far as the latest port register below and the setup slack of the paths that
# the registers below launch allow. On the global-route database of F2 with
# estimated parasitics, the first form of this step, register by register,
# put 90 buffers on 74 registers, and this one 25 on 73.
proc opu_arrival {pin} {
  sta::worst_slack_cmd max
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  foreach clock {clk aclk} {
    if {[dict exists $times $clock slow]} {
      return [list $clock [expr {[dict get $times $clock slow] * 1e12}]]
    }
  }
  return {}
}
proc opu_clock_driver {iterm} {
  foreach term [[$iterm getNet] getITerms] {
    if {[$term isOutputSignal]} {
      return [$term getInst]
    }
  }
  return ""
}
# the registers on a clock net and behind the buffers and gates that it drives,
# or nothing where a macro's clock pin lies among them
proc opu_registers_below {net} {
  set registers {}
  set front [list $net]
  while {[llength $front]} {
    set net [lindex $front 0]
    set front [lrange $front 1 end]
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} continue
      set inst [$term getInst]
      set master [$inst getMaster]
      set name [$master getName]
      if {[$master isBlock]} {
        return {}
      } elseif {[string match BUF* $name] || [string match INV* $name]} {
        set out [$inst findITerm Y]
      } elseif {[string match ICG* $name]} {
        set out [$inst findITerm GCLK]
      } elseif {[$master isSequential] && [$inst findITerm CLK] ne "NULL"} {
        lappend registers [$inst getName]
        continue
      } else {
        continue
      }
      if {[$out getNet] ne "NULL"} {
        lappend front [$out getNet]
      }
    }
  }
  return $registers
}
# Buffers in front of the clock pin $at move the registers below it later,
# enough to bring the earliest port register among them into the window, as far
# as the latest one and the setup slack of their launches allow. Returns 1 if
# buffers went in.
proc opu_port_delay {ports means windows cell step margin key at registers} {
  set clock_pins [lmap register $registers {get_pins $register/CLK}]
  lassign [opu_arrival [lindex $clock_pins 0]] clock
  set mean [dict get $means $clock]
  set window [dict get $windows $clock]
  set need 0
  set room 1e9
  foreach register $registers pin $clock_pins {
    if {![dict exists $ports $register]} continue
    set latency [lindex [opu_arrival $pin] 1]
    set need [expr {max($need, $mean - $window + $margin - $latency)}]
    set room [expr {min($room, $mean + $window - $margin - $latency)}]
  }
  set paths [find_timing_paths -from $clock_pins -path_delay max -group_path_count 1]
  set launch [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : 1e9}]
  set count [expr {int(min(ceil($need / $step), floor($room / $step), floor(($launch - $margin) / $step)))}]
  if {$count < 1} {
    utl::info FLW 988 "$key: [llength $registers] registers, the earliest port register [format %.1f [expr {$need - $margin + $window}]] ps before the mean, room [format %.1f $room] ps, launch [format %.1f $launch] ps; left as it is."
    return 0
  }
  for {set i 0} {$i < $count} {incr i} {
    insert_buffer -buffer_cell $cell -load_pins $at -location [opu_pin_location $at] \
      -buffer_name eco_port_clock_ -net_name eco_port_clock_net_
  }
  set now [lindex [opu_arrival [lindex $clock_pins 0]] 1]
  utl::info FLW 989 "$key: [llength $registers] registers, $count buffers, [lindex $registers 0] now at [format %.1f $now] ps against the mean [format %.1f $mean] ps."
  return 1
}
proc opu_port_window {block cell step margin share} {
  set ports [opu_port_registers $block]
  set means {}
  set windows {}
  foreach clock [get_clocks -quiet {clk aclk}] {
    set clock_name [get_full_name $clock]
    dict set means $clock_name [mean_clock_arrival $clock_name slow]
    dict set windows $clock_name [expr {$share * [get_property $clock period]}]
  }
  # the early registers, grouped by the clock gate or register that takes the delay
  set groups {}
  foreach name [dict keys $ports] {
    set inst [$block findInst $name]
    set clock_term [$inst findITerm CLK]
    if {$clock_term eq "NULL" || [$clock_term getNet] eq "NULL"} continue
    set arrival [opu_arrival [get_pins $name/CLK]]
    if {![llength $arrival]} continue
    lassign $arrival clock latency
    if {$latency >= [dict get $means $clock] - [dict get $windows $clock] + $margin} continue
    # the clock gate or clock buffer that drives the register, where everything
    # below it is a register, else the register itself
    set key $name
    set driver [opu_clock_driver $clock_term]
    if {$driver ne "" && [regexp {^(ICG|BUF|INV)} [[$driver getMaster] getName]]
        && [llength [opu_registers_below [$clock_term getNet]]]} {
      set key [$driver getName]
    }
    dict lappend groups $key $name
  }
  set moved 0
  dict for {key early} $groups {
    set inst [$block findInst $key]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set done [opu_port_delay $ports $means $windows $cell $step $margin $key [get_pins $key/CLK] \
        [opu_registers_below [[$inst findITerm GCLK] getNet]]]
    } elseif {[regexp {^(BUF|INV)} $master]} {
      set done [opu_port_delay $ports $means $windows $cell $step $margin $key [get_pins $key/A] \
        [opu_registers_below [[$inst findITerm Y] getNet]]]
    } else {
      set done 0
    }
    # where the whole branch cannot move, each early register alone
    if {!$done} {
      foreach register $early {
        incr moved [opu_port_delay $ports $means $windows $cell $step $margin $register \
          [get_pins $register/CLK] [list $register]]
      }
    } else {
      incr moved [llength $early]
    }
  }
  utl::info FLW 990 "[dict size $groups] groups of early port registers, $moved registers clocked later."
}
opu_port_window $block BUFx4_ASAP7_75t_L 27 10 0.05
opu_report "after later clocks for early port registers"

# Wire on the new nets
# A net that the ECO makes has no extracted parasitics, and the timer times it
# as a bare wire. In FS1, chains of delay cells that the ECO read at +1.4 ps of
# setup missed by 181.1 ps once routed, where each cell drives wire (an HB1xp67
# at g_tile[3]'s addr_in[7] 5.17 fF, with 121.2 ps of slew), and legalization
# moves cells that stood at one pin apart. So the new and resized cells are
# legalized after each round, and each new net gets a load of its
# half-perimeter wire and a fifth more for the route's detours, at the
# platform's capacitance per um. Setup recovery then judges the cells with
# that wire.
proc opu_legalize {} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $::insts_before $name]
        && [opu_footprint [lindex [dict get $::insts_before $name] 1]] eq [opu_footprint [[$inst getMaster] getName]]} {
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
}
proc opu_wire_loads {block} {
  set corner [sta::find_scene slow]
  # farads per metre to femtofarads per micron
  set signal [expr {[est::wire_signal_capacitance $corner] * 1e9}]
  set clock [expr {[est::wire_clk_capacitance $corner] * 1e9}]
  set count 0
  set longest 0
  foreach net [$block getNets] {
    if {[dict exists $::nets_before [$net getName]] || [$net isSpecial]} continue
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] ok x y
      if {$ok} {
        lappend xs $x
        lappend ys $y
      }
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend xs [$box xMin]
      lappend ys [$box yMin]
    }
    set sta_net [get_nets -quiet [$net getName]]
    if {[llength $xs] < 2 || [llength $sta_net] != 1} continue
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set length [ord::dbu_to_microns [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]]
    set per_um [expr {[$net getSigType] eq "CLOCK" ? $clock : $signal}]
    set_load [expr {1.2 * $length * $per_um}] $sta_net
    set longest [expr {max($longest, $length)}]
    incr count
  }
  utl::info FLW 987 "$count new nets given their estimated wire ([format %.3f $signal] fF/um, clock [format %.3f $clock] fF/um), the longest [format %.1f $longest] um."
}
# Clock pins with slow edges
# Sign-off holds every clock pin to 60 ps of slew at the typical corner. At
# TN5's global route 76 pins were over it: MBIST registers beside the macros
# on leaves of the MBIST gate's tree up to 120 um long (175 ps), the intake
# register files behind a BUFx4 delay stage (86 ps), and gates and registers
# at the ends of long branch wires. A BUFx12f at the centre of each group of
# such pins on a net takes their wire and load off the net's driver. The slew
# is read at the slow corner, where it is as high as at the typical one where
# the wire sets it and up to 1.5 times as high where the driver does.
proc opu_is_clock_sink {iterm} {
  set master [[$iterm getInst] getMaster]
  if {[$iterm isOutputSignal]} { return 0 }
  if {[string match fake* [$master getName]]} { return 1 }
  if {[$master isBlock]} { return 0 }
  return [expr {[$master isSequential] || [string match ICG* [$master getName]]}]
}
proc opu_clock_slew_buffers {block cell limit reach} {
  set count 0
  set serial 0
  set pins 0
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
      lappend nets $net
    }
  }
  foreach net $nets {
    set slow {}
    foreach iterm [$net getITerms] {
      if {![opu_is_clock_sink $iterm]} continue
      set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      if {[llength $pin] != 1} continue
      set slew [get_property $pin slew_max]
      if {$slew ne "" && $slew > $limit} {
        lassign [$iterm getAvgXY] ok x y
        lappend slow [list $x $y $iterm $slew]
      }
    }
    if {![llength $slow]} continue
    # groups along x, each within the reach of its first pin
    set groups {}
    set group {}
    foreach entry [lsort -integer -index 0 $slow] {
      if {[llength $group] && [opu_apart [lrange [lindex $group 0] 0 1] [lrange $entry 0 1]] > $reach} {
        lappend groups $group
        set group {}
      }
      lappend group $entry
    }
    lappend groups $group
    foreach group $groups {
      set sx 0
      set sy 0
      set iterms {}
      set worst 0
      foreach entry $group {
        lassign $entry x y iterm slew
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
        lappend iterms $iterm
        set worst [expr {max($worst, $slew)}]
      }
      set n [llength $group]
      # a second pass finds the first pass's buffers in place
      while {[$block findInst eco_clock_slew_$serial] ne "NULL"} {
        incr serial
      }
      set name eco_clock_slew_$serial
      incr serial
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
      set buffered [odb::dbNet_create $block ${name}_net]
      $buffered setSigType CLOCK
      $buffer setLocation [expr {$sx / $n}] [expr {$sy / $n}]
      $buffer setPlacementStatus PLACED
      foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $buffered
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $buffered
      incr count
      incr pins $n
      utl::info FLW 981 "$name on [$net getName]: $n clock pins, up to [format %.1f $worst] ps at the slow corner."
    }
  }
  utl::info FLW 982 "$count clock buffers for $pins clock pins over [format %.0f $limit] ps."
}
opu_clock_slew_buffers $block BUFx12f_ASAP7_75t_L 55 [ord::microns_to_dbu 15]
opu_report "after clock slew buffers"

# Late port registers
# Sign-off holds every port register within 5% of the period of its clock's
# mean arrival, late as well as early. The tree builder's delay stages, the
# clock gates' delays and the clock slew buffers above can leave port
# registers after the window's end. Each late register's clock then comes
# earlier by one buffer less on its own branch: the lowest buffer above it
# that drives at most two pins and has only registers and clock gates below
# hands its loads to its own driver and goes. A buffer that this ECO made is
# kept, since it went in for slew or for a gate's enable. The step is taken
# only where the port registers below stay inside the window's start, the
# paths into the registers and gates below keep the setup margin, and the
# clock pins below stay within the slew limit; it repeats while a late
# register is left that such a step can move.
proc opu_clock_below {net} {
  set registers {}
  set gates {}
  set front [list $net]
  while {[llength $front]} {
    set net [lindex $front 0]
    set front [lrange $front 1 end]
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} continue
      set inst [$term getInst]
      set master [$inst getMaster]
      set name [$master getName]
      if {[$master isBlock]} {
        return {}
      } elseif {[string match BUF* $name] || [string match INV* $name]} {
        set out [$inst findITerm Y]
      } elseif {[string match ICG* $name]} {
        lappend gates [$inst getName]
        set out [$inst findITerm GCLK]
      } elseif {[$master isSequential] && [$inst findITerm CLK] ne "NULL"} {
        lappend registers [$inst getName]
        continue
      } else {
        continue
      }
      if {[$out getNet] ne "NULL"} {
        lappend front [$out getNet]
      }
    }
  }
  return [list $registers $gates]
}
# the worst setup slack into a register's or a gate's data pins, in ps
proc opu_data_slack {inst} {
  set worst 1e9
  foreach pin [get_pins -quiet $inst/*] {
    if {[get_property $pin direction] ne "input" || [get_property $pin lib_pin_name] in {CLK}} continue
    set slack [get_property $pin slack_max]
    if {$slack ne "INF" && $slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}
proc opu_late_candidate {ports mean window margin setup_margin slew_limit most buffer} {
  set inst [[ord::get_db_block] findInst $buffer]
  set in_net [[$inst findITerm A] getNet]
  set out_net [[$inst findITerm Y] getNet]
  if {$in_net eq "NULL" || $out_net eq "NULL"} { return 0 }
  set loads {}
  foreach term [$out_net getITerms] {
    if {![$term isOutputSignal]} {
      lappend loads "[[$term getInst] getName]/[[$term getMTerm] getName]"
    }
  }
  if {[llength $loads] < 1 || [llength $loads] > $most || [llength [$out_net getBTerms]]} { return 0 }
  set below [opu_clock_below $out_net]
  if {![llength $below]} { return 0 }
  lassign $below registers gates
  set step [expr {[lindex [opu_arrival [get_pins $buffer/Y]] 1] - [lindex [opu_arrival [get_pins $buffer/A]] 1]}]
  # before: the window's start and the setup margin with the buffer's delay
  set before {}
  foreach register $registers {
    set latency [lindex [opu_arrival [get_pins $register/CLK]] 1]
    dict set before $register $latency
    if {[dict exists $ports $register] && $latency - $step < $mean - $window + $margin} {
      utl::info FLW 993 "$buffer: [llength $registers] registers, $register would come [format %.1f [expr {$mean - $latency + $step}]] ps before the mean; kept."
      return 0
    }
  }
  foreach name [concat $registers $gates] {
    set slack [opu_data_slack $name]
    if {$slack < $step + $setup_margin} {
      utl::info FLW 993 "$buffer: [llength $registers] registers, setup into $name [format %.1f $slack] ps against a step of [format %.1f $step] ps; kept."
      return 0
    }
  }
  # the loads onto the buffer's input net, with its wire estimated
  set in_name [get_full_name [get_nets -of_objects [get_pins $buffer/A]]]
  set out_name [get_full_name [get_nets -of_objects [get_pins $buffer/Y]]]
  foreach load $loads {
    disconnect_pin $out_name [get_pins $load]
    connect_pin $in_name [get_pins $load]
  }
  set xs {}
  set ys {}
  foreach term [$in_net getITerms] {
    lassign [$term getAvgXY] ok x y
    if {$ok} {
      lappend xs $x
      lappend ys $y
    }
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set length [ord::dbu_to_microns [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]]
  set per_um [expr {[est::wire_clk_capacitance [sta::find_scene slow]] * 1e9}]
  set_load [expr {1.2 * $length * $per_um}] [get_nets $in_name]
  # after: the window's start, setup and the clock pins' slew
  set fault ""
  foreach register $registers {
    set pin [get_pins $register/CLK]
    set latency [lindex [opu_arrival $pin] 1]
    set slew [get_property $pin slew_max]
    if {[dict exists $ports $register] && $latency < $mean - $window + $margin} {
      set fault "$register [format %.1f [expr {$mean - $latency}]] ps before the mean"
    } elseif {$slew > $slew_limit} {
      set fault "$register's clock slew [format %.1f $slew] ps"
    } elseif {[opu_data_slack $register] < $setup_margin} {
      set fault "setup into $register [format %.1f [opu_data_slack $register]] ps"
    }
    if {$fault ne ""} break
  }
  foreach gate $gates {
    if {$fault ne ""} break
    set slew [get_property [get_pins $gate/CLK] slew_max]
    if {$slew > $slew_limit} {
      set fault "$gate's clock slew [format %.1f $slew] ps"
    } elseif {[opu_data_slack $gate] < $setup_margin} {
      set fault "setup into $gate [format %.1f [opu_data_slack $gate]] ps"
    }
  }
  foreach load $loads {
    if {$fault ne ""} break
    set slew [get_property [get_pins $load] slew_max]
    if {$slew > $slew_limit} {
      set fault "$load's slew [format %.1f $slew] ps"
    }
  }
  if {$fault ne ""} {
    foreach load $loads {
      disconnect_pin $in_name [get_pins $load]
      connect_pin $out_name [get_pins $load]
    }
    set_load 0 [get_nets $in_name]
    set ::opu_late_undone 1
    utl::info FLW 993 "$buffer: [llength $registers] registers, taken out it would leave $fault; kept."
    return 0
  }
  set register [lindex $registers 0]
  set now [lindex [opu_arrival [get_pins $register/CLK]] 1]
  utl::info FLW 992 "$buffer ([[$inst getMaster] getName], [format %.1f $step] ps) taken out: [llength $registers] registers and [llength $gates] gates below, $register from [format %.1f [dict get $before $register]] to [format %.1f $now] ps."
  delete_instance [get_cells $buffer]
  delete_net [get_nets $out_name]
  return 1
}
proc opu_late_port_window {block margin setup_margin slew_limit share} {
  set ports [opu_port_registers $block]
  set means {}
  set windows {}
  foreach clock [get_clocks -quiet {clk aclk}] {
    set clock_name [get_full_name $clock]
    dict set means $clock_name [mean_clock_arrival $clock_name slow]
    dict set windows $clock_name [expr {$share * [get_property $clock period]}]
  }
  set ::opu_late_undone 0
  set taken 0
  set tried {}
  for {set round 0} {$round < 6} {incr round} {
    set late {}
    foreach name [dict keys $ports] {
      set inst [$block findInst $name]
      set clock_term [$inst findITerm CLK]
      if {$clock_term eq "NULL" || [$clock_term getNet] eq "NULL"} continue
      set arrival [opu_arrival [get_pins $name/CLK]]
      if {![llength $arrival]} continue
      lassign $arrival clock latency
      if {$latency > [dict get $means $clock] + [dict get $windows $clock] - $margin} {
        lappend late [list $name $clock $latency]
      }
    }
    if {$round == 0} {
      utl::info FLW 994 "[llength $late] port registers within $margin ps of the window's end or after it."
    }
    set moved 0
    foreach entry [lsort -real -decreasing -index 2 $late] {
      lassign $entry name clock
      set latency [lindex [opu_arrival [get_pins $name/CLK]] 1]
      set mean [dict get $means $clock]
      set window [dict get $windows $clock]
      if {$latency <= $mean + $window - $margin} continue
      # up the register's own branch to the lowest buffer that may go: first
      # one that drives at most two pins, then one that drives more
      foreach most {2 1000000} {
        set net [[[$block findInst $name] findITerm CLK] getNet]
        set done 0
        while {[set driver [opu_clock_driver [lindex [$net getITerms] 0]]] ne ""} {
          set master [[$driver getMaster] getName]
          if {[string match ICG* $master]} {
            set net [[$driver findITerm CLK] getNet]
            continue
          }
          if {![string match BUF* $master]} break
          set buffer [$driver getName]
          if {![string match eco_* $buffer] && ![dict exists $tried $most,$buffer]} {
            dict set tried $most,$buffer 1
            if {[opu_late_candidate $ports $mean $window $margin $setup_margin $slew_limit $most $buffer]} {
              set done 1
              break
            }
          }
          set net [[$driver findITerm A] getNet]
        }
        if {$done} {
          incr moved
          break
        }
      }
    }
    incr taken $moved
    if {!$moved} break
  }
  if {$::opu_late_undone} {
    opu_read_parasitics
  }
  set left 0
  foreach name [dict keys $ports] {
    set arrival [opu_arrival [get_pins $name/CLK]]
    if {![llength $arrival]} continue
    lassign $arrival clock latency
    if {$latency > [dict get $means $clock] + [dict get $windows $clock]} {
      incr left
    }
  }
  utl::info FLW 995 "$taken clock buffers taken out for late port registers, $left port registers after the window's end."
}
opu_late_port_window $block 10 5 50 0.05
opu_report "after earlier clocks for late port registers"

# The buffers of the clock steps above are legalized now and their nets given
# their wire, so that setup and hold repair see the registers below them
# clocked as the route will clock them: with the new clock nets bare, the
# capture clock of those registers reads early, which hides hold misses.
opu_legalize
opu_wire_loads $block
opu_report "after the clock steps, legalized, new nets with estimated wire"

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


# Macro clock trims
# A macro's own clock buffers (those that serve no other sink) set its clock
# against the registers that feed it and those it feeds. Where the worse of its
# input and output setup slacks is under the margin, each such buffer, nearest
# the macro first, takes the threshold-voltage flavour that gives the better
# worse side, while the macro's clock pins stay within the slew limit at the
# slow corner. The flavours share a footprint, so nothing moves. In TN7 the
# intake register file of slice 7 was clocked about 90 ps before those of
# slices 0 to 2, and its read enable missed setup by 4.4 ps after setup repair
# with 13.2 ps to spare at its outputs.
proc opu_vt_variants {master} {
  set variants {}
  if {[regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master -> stem vt]} {
    foreach flavour {SL L R} {
      if {[llength [get_lib_cells -quiet */${stem}${flavour}]]} {
        lappend variants ${stem}${flavour}
      }
    }
  }
  return $variants
}
proc opu_macro_slacks {name clock_pins} {
  set in 1e9
  set out 1e9
  foreach pin [get_pins -of_objects [get_cells $name]] {
    if {[get_full_name $pin] in $clock_pins} continue
    set slack [get_property $pin slack_max]
    if {$slack eq "" || $slack > 1e8} continue
    if {[get_property $pin direction] eq "input"} {
      set in [expr {min($in, $slack)}]
    } elseif {[get_property $pin direction] eq "output"} {
      set out [expr {min($out, $slack)}]
    }
  }
  return [list $in $out]
}
proc opu_clock_slew_ok {clock_objects limit} {
  foreach pin $clock_objects {
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $limit} {
      return 0
    }
  }
  return 1
}
proc opu_trim_macro_clocks {block margin limit} {
  set swaps 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    # clock pins by the timer's names, and by the database's for the walk below
    set clock_pins {}
    set db_pins {}
    set nets {}
    set clock_objects {}
    foreach pin [get_pins -of_objects [get_cells $name]] {
      set iterm [sta::sta_to_db_pin $pin]
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
        lappend clock_pins [get_full_name $pin]
        lappend clock_objects $pin
        lappend db_pins "$name/[[$iterm getMTerm] getName]"
        lappend nets $net
      }
    }
    if {![llength $clock_pins] || [llength [lsort -unique $nets]] != 1} continue
    lassign [opu_macro_slacks $name $clock_pins] in out
    if {min($in, $out) >= $margin || $in > 1e8 || $out > 1e8} continue
    # the buffers that serve this macro alone, nearest first
    set chain {}
    set sinks $db_pins
    set net [lindex $nets 0]
    while {1} {
      set driver ""
      set alone 1
      foreach iterm [$net getITerms] {
        set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        } elseif {$pin ni $sinks} {
          set alone 0
        }
      }
      if {!$alone || $driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} break
      lappend chain $driver
      set sinks [list "[$driver getName]/A"]
      set net [[$driver findITerm A] getNet]
      if {$net eq "NULL"} break
    }
    set before [list $in $out]
    set changed {}
    foreach buffer $chain {
      set current [[$buffer getMaster] getName]
      set best $current
      set worst [expr {min($in, $out)}]
      set touch [$buffer isDoNotTouch]
      $buffer setDoNotTouch 0
      foreach variant [opu_vt_variants $current] {
        if {$variant eq $current} continue
        replace_cell [get_cells [$buffer getName]] $variant
        lassign [opu_macro_slacks $name $clock_pins] vin vout
        if {min($vin, $vout) > $worst + 0.5 && [opu_clock_slew_ok $clock_objects $limit]} {
          set best $variant
          set worst [expr {min($vin, $vout)}]
        }
      }
      if {[[$buffer getMaster] getName] ne $best} {
        replace_cell [get_cells [$buffer getName]] $best
      }
      $buffer setDoNotTouch $touch
      lassign [opu_macro_slacks $name $clock_pins] in out
      if {$best ne $current} {
        lappend changed "[$buffer getName] $current -> $best"
        incr swaps
      }
      if {min($in, $out) >= $margin} break
    }
    utl::info FLW 984 "$name clock trim: input/output setup [format %.1f [lindex $before 0]]/[format %.1f [lindex $before 1]] -> [format %.1f $in]/[format %.1f $out] ps over [llength $chain] buffers of its own[expr {[llength $changed] ? ": [join $changed {, }]" : ""}]."
  }
  utl::info FLW 985 "$swaps clock buffers of macros set to another threshold voltage."
}
# the nets cut by the steps above get their wire back before setup is judged
opu_read_parasitics
opu_report "after slew repair and port buffers, parasitics read again"
opu_trim_macro_clocks $block $::env(SETUP_SLACK_MARGIN) 55
opu_report "after macro clock trims"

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
# Hold at the endpoints
# repair_timing buffers a net at its driver, where the delay reaches every load
# of the net, and stops where one of those loads has no setup slack to give: in
# TE3 it left misses down to -32.3 ps at the update path's pin registers, whose
# input nets also feed the MBIST controller, and its buffers took setup's total
# negative slack from -626 to -1,679 ps. A delay cell at a hold endpoint's own
# input delays that endpoint alone. The cell grows until hold is met with the
# margin, and steps back where setup would then fail; up to three cells go in
# a row.
#
# A net that gains a cell loses its extracted parasitics in the timer, which
# then times it as a bare wire: on a TN7 checkpoint a chain of five HB4xp67
# and one HB2xp67 that a single-pass repair had placed behind a register whose
# output net carries 20 fF took 669.5 ps at the slow corner once the
# parasitics were read again (the first cell 167.4 ps, behind 191.6 ps of
# slew), and bank 5's write data missed setup by 112.2 ps. So the repair
# goes in rounds. After each, the parasitics are read again (a net that was cut
# keeps its extracted wire, which the router keeps too), the delay cells on
# paths that then miss setup step down in size or are taken out, and the
# parasitics are read once more before the next round.
#
# A delay cell that drives a macro pin sees the pin and its wire (an HB1xp67 at
# an intake register file's write data took 81 ps at the slow corner against
# 32 ps at the fast one), so it needs 90 ps of setup slack there, against 30 ps
# elsewhere. Where the endpoint has none to give, the delay goes upstream on
# the hold path instead, at the pin with the most setup slack: in TN7 the intake
# register files' read enables missed hold by up to 35.7 ps on paths from the
# MBIST controller's registers (clocked about 100 ps before the register files
# at the fast corner) through one AO21, whose other input carries dispatch's
# take decision, the path that binds setup at the same pin.
proc opu_hold_driver {pin} {
  foreach term [[[sta::sta_to_db_pin $pin] getNet] getITerms] {
    if {[$term isOutputSignal]} {
      return [[$term getInst] getName]
    }
  }
  return ""
}
proc opu_is_macro_pin {pin} {
  return [[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]
}
# A delay cell is taken out through the timer's own netlist edits. (The
# resizer's remove_buffers, tried for this, aborted OpenSTA with STA-2300 on a
# TN7 checkpoint.)
proc opu_hold_undo {buffer at} {
  set in_net [get_nets -of_objects [get_pins $buffer/A]]
  set out_net [get_nets -of_objects [get_pins $buffer/Y]]
  set at_name [get_full_name $at]
  disconnect_pin $out_net $at
  delete_instance [get_cells $buffer]
  delete_net $out_net
  connect_pin $in_net [get_pins $at_name]
}
# Delay cells in front of the load pin $at until the endpoint $end meets hold
# with the margin, keeping setup through $at at or above $floor, where the first
# cell needs $guard of setup slack. Returns the number of cells left in.
proc opu_hold_chain {end at margin floor guard cells} {
  set inserted 0
  for {set stage 0} {$stage < 3 && [get_property $end slack_min] < $margin} {incr stage} {
    if {[get_property $at slack_max] < $floor + $guard} break
    insert_buffer -buffer_cell [lindex $cells 0] -load_pins $at -location [opu_pin_location $at] \
      -buffer_name eco_hold_ -net_name eco_hold_net_
    set buffer [opu_hold_driver $at]
    if {![string match eco_hold_* $buffer]} {
      utl::error FLW 973 "No delay cell found in front of [get_full_name $at]."
    }
    if {[get_property $at slack_max] < $floor} {
      opu_hold_undo $buffer $at
      if {[string match eco_hold_* [opu_hold_driver $at]]} {
        utl::error FLW 983 "The delay cell $buffer in front of [get_full_name $at] was not taken out."
      }
      break
    }
    incr inserted
    set chosen [lindex $cells 0]
    foreach cell [lrange $cells 1 end] {
      if {[get_property $end slack_min] >= $margin} break
      replace_cell [get_cells $buffer] $cell
      if {[get_property $at slack_max] < $floor} {
        replace_cell [get_cells $buffer] $chosen
        break
      }
      set chosen $cell
    }
    if {$chosen ne [lindex $cells end]} break
  }
  return $inserted
}
# the cell input pins on an endpoint's worst hold path, without its startpoint
# and the endpoint itself
proc opu_hold_path_pins {end} {
  set pins {}
  set paths [find_timing_paths -path_delay min -to $end -group_path_count 1 -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    return {}
  }
  set points [get_property [lindex $paths 0] points]
  foreach point [lrange $points 1 end-1] {
    set pin [get_property $point pin]
    set name [get_full_name $pin]
    if {[get_property $pin direction] eq "input" && [string first / $name] >= 0} {
      lappend pins $name
    }
  }
  return $pins
}
# Registers clocked through a net that this ECO made (the port-window and
# clock-slew buffers) are clocked as the route will wire that net, which the
# estimate above only approaches: in FS1, scan-chain links into MBIST registers
# behind such buffers missed hold by 39.6 ps at the fast corner, where the ECO
# had read +3.9 ps. Their inputs get 20 ps more hold margin; a scan input has
# setup to spare for it.
proc opu_reclocked_registers {block} {
  set registers {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [dict exists $::nets_before [$net getName]]} continue
    foreach iterm [$net getITerms] {
      if {[opu_is_flop $iterm]} {
        dict set registers [[$iterm getInst] getName] 1
      }
    }
  }
  return $registers
}
proc opu_hold_round {margin setup_margin cells {guard_scale 1}} {
  set inserted 0
  set upstream 0
  set short {}
  set reclocked [opu_reclocked_registers [ord::get_db_block]]
  # The paths go stale once the netlist changes, so their endpoints are named first.
  set names {}
  foreach path [find_timing_paths -path_delay min -group_path_count 5000 -endpoint_path_count 1 -slack_max [expr {$margin + 20}]] {
    set pin [get_property $path endpoint]
    if {[get_property $pin direction] ne "input"} continue
    set need $margin
    if {[dict exists $reclocked [get_full_name [get_cells -of_objects $pin]]]} {
      set need [expr {$margin + 20}]
    }
    lappend names [get_full_name $pin] $need
  }
  foreach {name need} $names {
    set pin [get_pins $name]
    if {[get_property $pin slack_min] >= $need} continue
    set floor [expr {min($setup_margin, [get_property $pin slack_max])}]
    set guard [expr {$guard_scale * ([opu_is_macro_pin $pin] ? 90 : 30)}]
    incr inserted [opu_hold_chain $pin $pin $need $floor $guard $cells]
    if {[get_property $pin slack_min] < $need} {
      lappend short $name $need
    }
  }
  set left 0
  foreach {name need} $short {
    set end [get_pins $name]
    # the pins of the path are named before cells go in, as the path goes stale
    set ranked {}
    foreach at [opu_hold_path_pins $end] {
      lappend ranked [list $at [get_property [get_pins $at] slack_max]]
    }
    foreach entry [lsort -real -decreasing -index 1 $ranked] {
      if {[get_property $end slack_min] >= $need} break
      incr upstream [opu_hold_chain $end [get_pins [lindex $entry 0]] $need $setup_margin [expr {30 * $guard_scale}] $cells]
    }
    if {[get_property $end slack_min] < $need} {
      incr left
    }
  }
  utl::info FLW 971 "[expr {[llength $names] / 2}] endpoints under the hold margin ([dict size $reclocked] registers on clock nets of this ECO at 20 ps more): $inserted delay cells at the endpoints, $upstream upstream on the paths of [expr {[llength $short] / 2}] of them, $left still short."
}
# The delay cells on the worst path of each endpoint under $floor of setup
# slack step down in size, nearest the endpoint first, and the smallest is
# taken out, until the endpoint reaches $floor. The floor (5 ps) leaves room
# for the wire that the router gives each delay cell's output.
proc opu_setup_recover {cells floor} {
  set smaller 0
  set removed 0
  set names {}
  foreach path [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 -slack_max $floor] {
    lappend names [get_full_name [get_property $path endpoint]]
  }
  foreach name $names {
    set end [get_pins $name]
    if {[get_property $end slack_max] >= $floor} continue
    set path [lindex [find_timing_paths -path_delay max -to $end -group_path_count 1 -endpoint_path_count 1] 0]
    set buffers {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set inst [get_full_name [get_cells -of_objects $pin]]
      if {[string match eco_hold_* $inst] && [get_property $pin direction] eq "output"} {
        lappend buffers $inst
      }
    }
    foreach buffer [lreverse $buffers] {
      while {[get_property $end slack_max] < $floor} {
        set index [lsearch $cells [get_property [get_cells $buffer] ref_name]]
        if {$index > 0} {
          replace_cell [get_cells $buffer] [lindex $cells [expr {$index - 1}]]
          incr smaller
        } else {
          set load [get_pins -of_objects [get_nets -of_objects [get_pins $buffer/Y]] -filter "direction == input"]
          opu_hold_undo $buffer [lindex $load 0]
          incr removed
          break
        }
      }
      if {[get_property $end slack_max] >= $floor} break
    }
  }
  utl::info FLW 986 "[llength $names] endpoints under [format %.0f $floor] ps of setup: $smaller delay cells made smaller, $removed taken out."
}
unset_dont_use [get_lib_cells {HB1xp67_* HB2xp67_* HB3xp67_* HB4xp67_*}]
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# Each recovery takes out or shrinks delay cells that the wire has pushed over
# setup, and leaves their endpoints short of hold again (FE2: -43.0 ps after
# the first, -18.8 ps after the second). The third round places cells only
# where twice the usual setup slack is left, so that its cells keep setup once
# their wire is on.
for {set round 1} {$round <= 3} {incr round} {
  opu_hold_round $::env(HOLD_SLACK_MARGIN) $::env(SETUP_SLACK_MARGIN) $hold_cells [expr {$round == 3 ? 2 : 1}]
  opu_read_parasitics
  opu_legalize
  opu_wire_loads $block
  opu_report "after hold round $round, legalized, with the parasitics read again and the new nets' wire"
  opu_setup_recover $hold_cells 5
  opu_read_parasitics
  opu_legalize
  opu_wire_loads $block
  opu_report "after setup recovery $round, legalized, with the parasitics read again and the new nets' wire"
}
# slew behind the delay cells
# The delay cells load the nets that they split, and a net that gains one keeps
# its long wire: in FE2, 17 pins read over the limit after the rounds (the
# worst 353.5 ps, on the update path's data outputs and the repair buffers
# that feed delay cells). A second repair_design here (tried on the early
# global-route database) placed its new buffers at tile pins, from where
# legalization moved them up to 190 um away, and cost 56 ps of setup. The
# driver of each pin over 90% of the limit is made stronger instead, in steps
# of its own family (BUFx4 to BUFx4f, SDFHx1 to SDFHx2), up to three.
proc opu_drive_of {master} {
  if {![regexp {^(.+?)x(\d+)(p\d+)?(f?)_ASAP7_75t_(L|R|SL)$} $master -> family whole part fast vt]} {
    return ""
  }
  set value [expr {$whole + ($part eq "" ? 0 : "0.[string range $part 1 end]") + ($fast eq "f" ? 0.5 : 0)}]
  return [list $family $vt $value]
}
proc opu_stronger {master} {
  set drive [opu_drive_of $master]
  if {$drive eq ""} {
    return ""
  }
  lassign $drive family vt value
  set best ""
  foreach cell [get_lib_cells -quiet "*/${family}x*_ASAP7_75t_$vt"] {
    set name [get_name $cell]
    set other [opu_drive_of $name]
    if {$other eq "" || [lindex $other 0] ne $family || [lindex $other 2] <= $value} continue
    set barred 0
    foreach pattern $::env(DONT_USE_CELLS) {
      if {[string match $pattern $name]} {
        set barred 1
      }
    }
    if {$barred} continue
    if {$best eq "" || [lindex $other 2] < [lindex [opu_drive_of $best] 2]} {
      set best $name
    }
  }
  return $best
}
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
proc opu_slew_upsize {limit} {
  set_max_transition [expr {0.9 * $limit}] [current_design]
  # driver cell -> the pins over the limit on its net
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
  set resized 0
  set left 0
  dict for {cell pins} $drivers {
    set inst [sta::sta_to_db_inst [get_cells $cell]]
    if {[$inst isDoNotTouch] || [[$inst getMaster] isBlock]} continue
    for {set step 0} {$step < 3 && [opu_worst_slew $pins] > 0.9 * $limit} {incr step} {
      set stronger [opu_stronger [get_property [get_cells $cell] ref_name]]
      if {$stronger eq ""} break
      replace_cell [get_cells $cell] $stronger
      incr resized
    }
    if {[opu_worst_slew $pins] > 0.9 * $limit} {
      incr left
    }
  }
  set_max_transition $limit [current_design]
  utl::info FLW 991 "[dict size $drivers] drivers of pins over [format %.0f [expr {0.9 * $limit}]] ps of slew: $resized steps up, $left still over."
}
opu_slew_upsize 320
opu_read_parasitics
opu_legalize
opu_wire_loads $block
opu_report "after stronger drivers for slew"

foreach inst $clock_buffers {
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    $net setDoNotTouch 0
  }
}

opu_legalize
opu_wire_loads $block
opu_report "after legalization, new nets with estimated wire"
report_check_types -max_slew -max_capacitance -violators
check_placement -verbose

# Ports on supply straps
# The pin placer can leave a port on a supply strap that ends at the die's
# edge: in TC6, scan_out[9] sat on the end of an M5 VSS strap at the north edge
# (11.04 um), a short in TS2 that no route removes. Such a port moves along the
# edge to the nearest track of its layer that keeps 0.2 um from every supply
# shape and 0.1 um from every other pin there, and its net is routed again.
proc opu_boxes_near {boxes box gap} {
  foreach other $boxes {
    lassign $other x0 y0 x1 y1
    if {$x1 > [lindex $box 0] - $gap && $x0 < [lindex $box 2] + $gap
        && $y1 > [lindex $box 1] - $gap && $y0 < [lindex $box 3] + $gap} {
      return 1
    }
  }
  return 0
}
proc opu_free_ports {block} {
  set supply {}
  foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} {
          dict lappend supply [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  set pins {}
  foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        dict lappend pins [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $bterm]
      }
    }
  }
  set die [$block getDieArea]
  set moved {}
  foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [$box getTechLayer]
        set lname [$layer getName]
        set here [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        set power [expr {[dict exists $supply $lname] ? [dict get $supply $lname] : {}}]
        if {![opu_boxes_near $power $here [ord::microns_to_dbu 0.1]]} continue
        set others {}
        foreach entry [dict get $pins $lname] {
          if {[lindex $entry 4] ne $bterm} {
            lappend others [lrange $entry 0 3]
          }
        }
        # along the north or south edge in x, along the east or west edge in y
        set across [expr {[$box yMax] == [$die yMax] || [$box yMin] == [$die yMin]}]
        set grid [$block findTrackGrid $layer]
        set tracks [expr {$across ? [$grid getGridX] : [$grid getGridY]}]
        set width [expr {$across ? [$box getDX] : [$box getDY]}]
        set centre [expr {$across ? ([$box xMin] + [$box xMax]) / 2 : ([$box yMin] + [$box yMax]) / 2}]
        set best ""
        foreach track $tracks {
          set low [expr {$track - $width / 2}]
          set candidate [expr {$across ? [list $low [$box yMin] [expr {$low + $width}] [$box yMax]]
                                       : [list [$box xMin] $low [$box xMax] [expr {$low + $width}]]}]
          if {[opu_boxes_near $power $candidate [ord::microns_to_dbu 0.2]]
              || [opu_boxes_near $others $candidate [ord::microns_to_dbu 0.1]]} continue
          if {$best eq "" || abs($track - $centre) < abs([lindex $best 0] - $centre)} {
            set best [list $track $candidate]
          }
        }
        if {$best eq ""} {
          utl::error FLW 979 "No free track for port [$bterm getName] on $lname."
        }
        odb::dbBox_destroy $box
        odb::dbBox_create $bpin $layer {*}[lindex $best 1]
        # connected again, so that incremental global routing takes the net up
        set net [$bterm getNet]
        $bterm disconnect
        $bterm connect $net
        lappend moved [$bterm getName]
        utl::info FLW 980 "Port [$bterm getName] moved off a supply shape on $lname, from [format %.3f [ord::dbu_to_microns $centre]] to [format %.3f [ord::dbu_to_microns [lindex $best 0]]] um along the edge."
      }
    }
  }
  return $moved
}
set moved_ports [opu_free_ports $block]

# wires of every net whose pins changed or moved
set changed {}
foreach net [$block getNets] {
  set name [$net getName]
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [opu_terms $net]} {
    dict set changed $name $net
  }
}
proc opu_route_again {inst changed_name} {
  upvar $changed_name changed
  foreach term [$inst getITerms] {
    if {[$term getNet] ne "NULL" && [[$term getNet] getSigType] in {SIGNAL CLOCK}} {
      dict set changed [[$term getNet] getName] [$term getNet]
    }
  }
}
# The cells beside a new, moved or resized cell are routed again too: a wire
# kept to such a neighbour's pin can lose its access point once the cell beside
# it has changed, and the router then stops with DRT-1231 (TE3 to TE5, on
# dispatch's registers between new delay cells).
set near [ord::microns_to_dbu 0.3]
set rows {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] eq "NONE"} continue
  set box [$inst getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
}
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $insts_before $name]} {
    lassign [dict get $insts_before $name] location master
    if {$location eq [$inst getLocation] && [opu_footprint $master] eq [opu_footprint [[$inst getMaster] getName]]} {
      continue
    }
  }
  opu_route_again $inst changed
  lappend moved $inst
}
set neighbours 0
foreach inst $moved {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  foreach entry [dict get $rows [$box yMin]] {
    lassign $entry low high other
    if {$other ne $inst && $high >= [$box xMin] - $near && $low <= [$box xMax] + $near} {
      opu_route_again $other changed
      incr neighbours
    }
  }
}
utl::info FLW 978 "[llength $moved] new, moved or resized cells and $neighbours cells beside them."
foreach name $moved_ports {
  set net [[$block findBTerm $name] getNet]
  dict set changed [$net getName] $net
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
global_route -end_incremental -allow_congestion -congestion_iterations 10 -congestion_report_file $reports/congestion_eco.rpt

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
