# opu_top after the clock tree: branches against the tiles at both corners, SRAMs, aclk, then repair
set block [ord::get_db_block]
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
set ::opu_corners {slow fast}

# tile insertion at each corner
# Midway between the min_clock_tree_path and max_clock_tree_path rise values
# of the tile's clk pin, from the view of that corner.
proc opu_tile_insertion {variable} {
  set lib ""
  foreach path $::env($variable) {
    if {[string match *opu_tile_*.lib $path]} {
      set lib $path
    }
  }
  if {$lib eq ""} {
    error "opu_top: no tile view in $variable"
  }
  set handle [open $lib]
  set text [read $handle]
  close $handle
  if {![regexp {time_unit\s*:\s*"1ps"} $text]} {
    error "opu_top: $lib is not in ps"
  }
  foreach side {min max} {
    set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $side]
    if {![regexp $pattern $text -> value]} {
      error "opu_top: no ${side}_clock_tree_path rise value in $lib"
    }
    set insertion($side) $value
  }
  return [expr {($insertion(min) + $insertion(max)) / 2.0}]
}
set ::opu_tile_insertion [dict create slow [opu_tile_insertion SLOW_LIB_FILES] fast [opu_tile_insertion FAST_LIB_FILES]]

# register clock pins by column and by gate
# Each register is traced up its branch through buffers to its clock gate
# and to the column buffer that heads its branch (trunk_pre.tcl).
proc opu_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc opu_trace {net} {
  set gate ""
  set column ""
  while {[set driver [opu_driver $net]] ne ""} {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^clk_column_(.*)$} [$inst getName] -> name]} {
      set column $name
      break
    }
    if {[string match ICG* $master]} {
      if {$gate eq ""} {
        set gate [$inst getName]
      }
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  return [list $gate $column]
}

set ::opu_groups {}
set ::opu_columns {}
foreach inst [$block getInsts] {
  if {![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} continue
  lassign [opu_trace $net] gate column
  if {$column eq ""} continue
  # timing names carry no escapes
  set pin [string map {\\ ""} "[$inst getName]/CLK"]
  dict lappend ::opu_columns $column $pin
  dict lappend ::opu_groups [expr {$gate eq "" ? "column $column" : $gate}] $pin
}

# mean clock arrival of pin groups at each corner (ps)
proc opu_measure {groups} {
  estimate_parasitics -placement
  set latencies [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk]
  set by_name {}
  dict for {pin corners} $latencies {
    dict set by_name [get_full_name $pin] $corners
  }
  set means {}
  dict for {name pins} $groups {
    foreach corner $::opu_corners {
      set sum 0.0
      set count 0
      foreach pin $pins {
        if {[dict exists $by_name $pin]} {
          set sum [expr {$sum + [dict get $by_name $pin $corner]}]
          incr count
        }
      }
      dict set means $name $corner [expr {$count ? [sta::time_sta_ui [expr {$sum / $count}]] : 0.0}]
    }
  }
  return $means
}

proc opu_pin_arrival {name} {
  set pin [get_pins $name]
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  set result {}
  foreach corner $::opu_corners {
    dict set result $corner [sta::time_sta_ui [dict get $times clk $corner]]
  }
  return $result
}

# A buffer in front of some loads of a net, made in the database, because
# insert_buffer crashes on SRAM pins here (in dbBlock::makeNewName).
proc opu_buffer_loads {net iterms master_name name location} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set buffer [odb::dbInst_create $block $master $name]
  set buffered [odb::dbNet_create $block ${name}_net]
  $buffered setSigType CLOCK
  lassign $location x y
  $buffer setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $buffer setPlacementStatus PLACED
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $buffered
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $buffered
  return $buffered
}

proc opu_location {iterm} {
  lassign [$iterm getAvgXY] found x y
  return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# Delay stages in front of entry pins until each item meets its target at
# both corners. items: name -> entry iterms; measure: a script giving, for
# every item at once, name -> {now {slow ps fast ps} target {...}}. A stage
# delays the slow corner about twice as much as the fast one, while the
# tiles' insertion differs by a factor of 1.6 between the corners, so one
# count of stages cannot meet both: each item takes the count that leaves the
# larger of its two misses smallest, in rounds that measure again, because a
# stage also changes the load of the net before it.
set ::opu_stage_count 0
proc opu_fit_stages {items measure master} {
  set counts {}
  set steps {}
  set last {}
  dict for {name iterms} $items {
    dict set counts $name 0
    dict set steps $name {slow 22.0 fast 12.0}
  }
  for {set round 0} {$round < 5} {incr round} {
    set added 0
    set measured [uplevel #0 $measure]
    dict for {name iterms} $items {
      set now [dict get $measured $name now]
      set target [dict get $measured $name target]
      if {[dict exists $last $name]} {
        lassign [dict get $last $name] before count
        if {$count > 0} {
          foreach corner $::opu_corners {
            dict set steps $name $corner [expr {max(([dict get $now $corner] - [dict get $before $corner]) / $count, 3.0)}]
          }
        }
      }
      set best 0
      set best_miss 1e9
      for {set count 0} {$count <= 40} {incr count} {
        set miss 0.0
        foreach corner $::opu_corners {
          set left [expr {[dict get $target $corner] - [dict get $now $corner] - $count * [dict get $steps $name $corner]}]
          set miss [expr {max($miss, abs($left))}]
        }
        if {$miss < $best_miss - 1.0} {
          set best $count
          set best_miss $miss
        }
      }
      set count [expr {$best > 2 ? int(ceil(0.8 * $best)) : $best}]
      dict set last $name [list $now $count]
      set location [opu_location [lindex $iterms 0]]
      for {set stage 0} {$stage < $count} {incr stage} {
        opu_buffer_loads [[lindex $iterms 0] getNet] $iterms $master clock_delay_$::opu_stage_count $location
        incr ::opu_stage_count
      }
      dict incr counts $name $count
      incr added $count
    }
    if {!$added} break
  }
  return $counts
}

proc opu_show {label value} {
  return [format "%s slow %.1f fast %.1f" $label [dict get $value slow] [dict get $value fast]]
}

# gated branches within each column
# The tree builder, given its roots, balances no gated branch against another
# (trunk_pre.tcl). Branches of 8 registers or more, and the ungated ones,
# that arrive more than 15 ps before their column's mean get delay stages at
# their gate's clock pin, up to that mean. Bringing every branch up to the
# column's latest, as a first trial did, took 397 stages on 117 gates, and the
# tree builder's own balancing of the whole tree put the registers at 842 ps.
set means [opu_measure $::opu_groups]
set column_means [opu_measure $::opu_columns]
set ::opu_gate_targets {}
set items {}
dict for {group pins} $::opu_groups {
  if {[string match "column *" $group]} {
    # The tree builder drives a column's ungated registers (reset taps and
    # port registers among them) from a net of their own, balanced only
    # against the gates' clock pins. In the first trunk run they arrived
    # 190 ps before the column's mean, and box_ready missed setup by 243 ps,
    # so they are delayed at that net's buffer like a gated branch.
    set column [lindex $group 1]
    set regs_net [$block findNet clk_column_${column}_regs]
    if {$regs_net eq "NULL"} continue
    set entry [[opu_driver $regs_net] getInst]
    if {![regexp {^(BUF|INV)} [[$entry getMaster] getName]]} continue
    set entry [$entry findITerm A]
  } else {
    if {[llength $pins] < 8} continue
    set column [lindex [opu_trace [[[$block findInst $group] findITerm CLK] getNet]] 1]
    set entry [[$block findInst $group] findITerm CLK]
  }
  set target [dict get $column_means $column]
  if {[dict get $target slow] - [dict get $means $group slow] <= 15.0} continue
  dict set ::opu_gate_targets $group $target
  dict set items $group [list $entry]
}
proc opu_measure_gates {} {
  set groups {}
  dict for {group target} $::opu_gate_targets {
    dict set groups $group [dict get $::opu_groups $group]
  }
  set means [opu_measure $groups]
  set result {}
  dict for {group target} $::opu_gate_targets {
    dict set result $group [dict create now [dict get $means $group] target $target]
  }
  return $result
}
set counts [opu_fit_stages $items opu_measure_gates BUFx4_ASAP7_75t_L]
puts "opu_top: [dict size $items] gated branches brought to their column's mean, [tcl::mathop::+ 0 {*}[dict values $counts]] delay stages"

# columns against their tiles
# Each column's registers must arrive the tiles' insertion after the tiles'
# clock pins, at both corners. Delay stages go in front of the column buffer
# that heads the register branch; should the registers already be late, they
# go in front of the tile pins instead. The control column, which has no
# tiles, is then brought to the columns' mean.
set ::opu_tile_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "opu_tile"} continue
  regexp {^clk_tap_(.*)$} [[[$inst findITerm clk] getNet] getName] -> column
  dict lappend ::opu_tile_pins $column "[$inst getName]/clk"
}
proc opu_tile_flops {column} {
  set result {}
  foreach corner $::opu_corners {
    set sum 0.0
    foreach pin [dict get $::opu_tile_pins $column] {
      set sum [expr {$sum + [dict get [opu_pin_arrival $pin] $corner]}]
    }
    dict set result $corner [expr {$sum / [llength [dict get $::opu_tile_pins $column]] + [dict get $::opu_tile_insertion $corner]}]
  }
  return $result
}
proc opu_measure_columns {} {
  set means [opu_measure $::opu_columns]
  set result {}
  dict for {column pins} $::opu_tile_pins {
    set registers [dict get $means $column]
    set tiles [opu_tile_flops $column]
    dict set result $column [dict create now $registers target $tiles]
    dict set result "$column tiles" [dict create now $tiles target $registers]
  }
  set sum {slow 0.0 fast 0.0}
  dict for {column pins} $::opu_tile_pins {
    foreach corner $::opu_corners {
      dict set sum $corner [expr {[dict get $sum $corner] + [dict get $result "$column tiles" now $corner] / [dict size $::opu_tile_pins]}]
    }
  }
  dict set result control [dict create now [dict get $means control] target $sum]
  return $result
}
set measured [opu_measure_columns]
set items {}
dict for {column pins} $::opu_tile_pins {
  if {[dict get $measured $column now slow] <= [dict get $measured $column target slow]} {
    dict set items $column [list [[$block findInst clk_column_$column] findITerm A]]
  } else {
    dict set items "$column tiles" [lmap pin $pins {[$block findInst [lindex [split $pin /] 0]] findITerm clk}]
  }
}
dict set items control [list [[$block findInst clk_column_control] findITerm A]]
set counts [opu_fit_stages $items opu_measure_columns BUFx4_ASAP7_75t_L]
set measured [opu_measure_columns]
dict for {name count} $counts {
  set column [lindex $name 0]
  puts "opu_top: column $column [opu_show registers [dict get $measured $column now]],\
    [opu_show targets [dict get $measured $column target]], $count stages on [expr {[llength $name] > 1 ? {the tile pins} : {the registers}}]"
}

# late gated branches onto earlier nets
# Delay stages only bring early branches up. The branches behind the largest
# gates (the dispatch's hold and stage registers, 816 and 571 of them) came
# out up to 90 ps after their column's mean in the first trunk run, and the
# edge paths between them missed setup by 153 ps. Each gate whose registers
# arrive more than 15 ps after its column's mean therefore takes its clock
# from the buffer net up its own branch, no further up than its column's tap,
# that is earlier by about that amount; the columns are then balanced
# against their tiles again.
proc opu_move_late_gates {} {
  set block [ord::get_db_block]
  set column_means [opu_measure $::opu_columns]
  set means [opu_measure $::opu_groups]
  set moved 0
  dict for {group pins} $::opu_groups {
    if {[string match "column *" $group] || [llength $pins] < 8} continue
    set inst [$block findInst $group]
    set clock_pin [$inst findITerm CLK]
    set column [lindex [opu_trace [$clock_pin getNet]] 1]
    set late [expr {[dict get $means $group slow] - [dict get $column_means $column slow]}]
    if {$late <= 15.0} continue
    set here [dict get [opu_pin_arrival "[$inst getName]/CLK"] slow]
    set best ""
    set best_miss $late
    set net [$clock_pin getNet]
    while {[set driver [opu_driver $net]] ne ""} {
      set up_inst [$driver getInst]
      if {![string match BUF* [[$up_inst getMaster] getName]]} break
      set net [[$up_inst findITerm A] getNet]
      set arrival [dict get [opu_pin_arrival "[$up_inst getName]/A"] slow]
      set miss [expr {abs($here - $arrival - $late)}]
      if {$miss < $best_miss} {
        set best $net
        set best_miss $miss
      }
      if {[string match clk_tap_* [$net getName]]} break
    }
    if {$best eq ""} continue
    $clock_pin disconnect
    $clock_pin connect $best
    puts [format "opu_top: %s %.1f ps late, clock from %s" $group $late [$best getName]]
    incr moved
  }
  return $moved
}
if {[catch {opu_move_late_gates} moved]} {
  puts "opu_top: moving late gates failed: $moved"
} else {
  puts "opu_top: $moved late gates moved up their branches"
  set counts [opu_fit_stages $items opu_measure_columns BUFx4_ASAP7_75t_L]
  set measured [opu_measure_columns]
  dict for {name count} $counts {
    set column [lindex $name 0]
    puts "opu_top: column $column again [opu_show registers [dict get $measured $column now]],\
      [opu_show targets [dict get $measured $column target]], $count more stages"
  }
}

# SRAM clock pins onto their column's branch
# Each SRAM goes onto the nearest net of its own column's branch whose clock
# arrives at least 70 ps before that column's registers, through a buffer at
# that net's sink, and delay stages beside it bring it to 40 ps before them.
# The SRAMs' inputs need 50 ps of hold at every corner, and the earlier clock
# takes most of that off their pin channels, which could not place the hold
# buffers otherwise. Bank i belongs to column i mod 4, the intake register
# files to the control column; a register file's two clock pins share one
# chain.
set free_nets {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(DFF|SDF|ICG)} $master]} continue
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL" || [dict exists $free_nets [$net getName]]} continue
  lassign [opu_trace $net] gate column
  if {$gate ne "" || $column eq ""} continue
  lassign [[$inst findITerm CLK] getAvgXY] found x y
  dict set free_nets [$net getName] [list $net $x $y $column [opu_pin_arrival "[$inst getName]/CLK"]]
}
set items {}
set ::opu_sram_pins {}
set sram_count 0
set sram_insts {}
foreach iterm $::opu_sram_clock_pins {
  dict lappend sram_insts [[$iterm getInst] getName] $iterm
}
set means [opu_measure $::opu_columns]
dict for {name iterms} $sram_insts {
  if {[regexp {g_tile\\?\[([0-9]+)\\?\]} $name -> index]} {
    set column [expr {$index % 4}]
  } else {
    set column control
  }
  set latest [expr {[dict get $means $column slow] - 70.0}]
  lassign [[lindex $iterms 0] getAvgXY] found pin_x pin_y
  set best ""
  set best_distance 1e18
  dict for {net_name entry} $free_nets {
    lassign $entry net x y net_column arrival
    if {$net_column ne $column || [dict get $arrival slow] > $latest} continue
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best $entry
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "opu_top: no net of column $column arrives 70 ps before its registers for $name"
  }
  lassign $best net x y
  foreach iterm $iterms {
    $iterm connect $net
  }
  opu_buffer_loads $net $iterms BUFx12f_ASAP7_75t_L sram_clock_$sram_count \
    [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  incr sram_count
  puts [format "opu_top: %s on %s, %.1f um away" $name [$net getName] [ord::dbu_to_microns $best_distance]]
  dict set ::opu_sram_pins $name [list "$name/[[[lindex $iterms 0] getMTerm] getName]" $column]
  dict set items $name $iterms
}
proc opu_measure_srams {} {
  set means [opu_measure $::opu_columns]
  set result {}
  dict for {name entry} $::opu_sram_pins {
    lassign $entry pin column
    set target [dict map {corner value} [dict get $means $column] {expr {$value - 40.0}}]
    dict set result $name [dict create now [opu_pin_arrival $pin] target $target]
  }
  return $result
}
set counts [opu_fit_stages $items opu_measure_srams BUFx4_ASAP7_75t_L]
set measured [opu_measure_srams]
dict for {name count} $counts {
  puts "opu_top: $name [opu_show clocked [dict get $measured $name now]],\
    [opu_show {against} [dict get $measured $name target]], $count stages"
}

# aclk against clk
# aclk comes from its own port with few registers, so its tree is far
# shorter than clk's. Stages at the aclk port bring its registers' mean
# arrival to clk's, at both corners as far as one count allows.
set ::opu_clk_mean {}
foreach corner $::opu_corners {
  dict set ::opu_clk_mean $corner [mean_clock_arrival clk $corner]
}
proc opu_measure_aclk {} {
  estimate_parasitics -placement
  set now {}
  foreach corner $::opu_corners {
    dict set now $corner [mean_clock_arrival aclk $corner]
  }
  return [dict create aclk [dict create now $now target $::opu_clk_mean]]
}
set aclk_port [$block findBTerm aclk]
set port_loads {}
foreach iterm [[$aclk_port getNet] getITerms] {
  lappend port_loads $iterm
}
lassign [[lindex [$aclk_port getBPins] 0] getBBox] pin_box
set port_location [list [ord::dbu_to_microns [$pin_box xCenter]] [expr {[ord::dbu_to_microns [$pin_box yCenter]] - 2.0}]]
opu_buffer_loads [$aclk_port getNet] $port_loads BUFx4_ASAP7_75t_L aclk_root $port_location
set entry [[$block findInst aclk_root] findITerm A]
set counts [opu_fit_stages [dict create aclk [list $entry]] opu_measure_aclk BUFx4_ASAP7_75t_L]
set measured [opu_measure_aclk]
puts "opu_top: [opu_show {clk mean} $::opu_clk_mean], [opu_show aclk [dict get $measured aclk now]] after [dict get $counts aclk] stages"
puts "opu_top: $::opu_stage_count delay stages in the clock trees"
detailed_placement

# port budgets against the built tree, then setup and hold repair
# As in the flow's other tree hook: the SDC again now that the tree is built,
# slew and capacitance first, the tree's cells kept out of setup repair, and
# the kit's delay cells free for hold repair.
read_sdc $::env(OPU_TOP_SDC)
# The tiles' views carry no slew limit on their inputs, so every pin gets the
# kit's 320 ps here.
set_max_transition 320 [current_design]
estimate_parasitics -placement
repair_design_helper
set clock_buffers {}
set clock_gates {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] && ![$inst isDoNotTouch]} {
      if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend clock_gates $inst
      } else {
        lappend clock_buffers $inst
      }
      $inst setDoNotTouch 1
    }
  }
}
puts "opu_top: [llength $clock_buffers] buffers and [llength $clock_gates] gates of the clock trees kept out of setup repair"
if {[catch {repair_timing_helper -setup} message]} {
  puts "opu_top: setup repair stopped: $message"
}
foreach inst $clock_gates {
  $inst setDoNotTouch 0
}
unset_dont_use [get_lib_cells {HB1xp67_* HB2xp67_* HB3xp67_* HB4xp67_*}]

# first reset tap
# rst_n also feeds core_hold, which has no setup to spare at the slow corner,
# so a buffer of the tap's own lets hold repair delay the tap alone.
set tap_pin [get_pins {u_reset.tap_n[0]$_DFF_P_/D}]
if {[llength $tap_pin] != 1} {
  error "opu_top: the first reset tap's D pin is not in the netlist"
}
insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $tap_pin \
  -buffer_name opu_reset_tap_buffer -net_name opu_reset_tap
estimate_parasitics -placement

if {[catch {repair_timing_helper -hold -max_buffer_percent 30} message]} {
  puts "opu_top: hold repair stopped: $message"
}
foreach inst $clock_buffers {
  $inst setDoNotTouch 0
}
if {[catch {detailed_placement} message]} {
  puts "opu_top: detailed placement failed ($message), again with a larger reach"
  detailed_placement -max_displacement {2000 400}
}
check_placement -verbose
global_connect
estimate_parasitics -placement

# timing after repair
set report $::env(REPORTS_DIR)/4_opu_timing.rpt
report_worst_slack -max -digits 1 > $report
report_worst_slack -min -digits 1 >> $report
report_tns -digits 1 >> $report
report_clock_skew -digits 1 >> $report
report_check_types -max_slew -max_capacitance -violators >> $report
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -digits 1 >> $report
report_checks -path_delay min -group_path_count 5 -digits 1 >> $report
