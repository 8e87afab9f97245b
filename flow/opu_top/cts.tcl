# opu_top after the clock tree: SRAMs onto the register tree, aclk against clk,
# port budgets against the built tree, then repair
set block [ord::get_db_block]

# Name of the cell that a clock net's tree starts from, through buffers and
# inverters: the port's name, or the master of the first other cell.
proc opu_tree_source {net} {
  while {1} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[[$driver getInst] getMaster] getName]
    if {![regexp {^(BUF|INV|CKINV)} $master]} {
      return $master
    }
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
}

# nets of the free clk tree
# Nearly every top register sits behind a clock gate, so the free tree ends
# mostly at gate clock pins. Any net that reaches a gate or a register from clk
# through buffers only may take an SRAM.
set free_nets {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFF|SDF)} $master]} {
    set iterm [$inst findITerm CLK]
  } elseif {[string match ICG* $master]} {
    set iterm [$inst findITerm CLK]
  } else {
    continue
  }
  set net [$iterm getNet]
  if {$net eq "NULL" || [dict exists $free_nets [$net getName]]} continue
  if {[opu_tree_source $net] ne "clk"} continue
  lassign [$iterm getAvgXY] found x y
  dict set free_nets [$net getName] [list $net $x $y]
}
puts "opu_top: [dict size $free_nets] nets of the free clk tree reach registers or gates"

# clock arrival at the slow corner
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
set clk_mean [mean_clock_arrival clk slow]

proc opu_arrival {pin} {
  sta::worst_slack_cmd max
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  return [sta::time_sta_ui [dict get $times clk slow]]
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

# tiles onto chains of their own
# The tree above was built for the top's gates and registers alone (cts_pre.tcl).
# Each tile's clock pin now gets a chain of buffers from the clk port: along
# the spine to the west edge of the tile columns, into the logic band beside
# the tile row, along it to the pin. The tiles' flops must see the clock when
# the top's registers do, so each pin is timed to the registers' mean arrival
# less the tile's insertion from its slow view (midway between the
# min_clock_tree_path and max_clock_tree_path rise values of its clk pin).
# Where the farthest tile cannot be reached that early, buffers at the port
# delay the register tree instead.
proc opu_tile_insertion {} {
  set lib ""
  foreach path $::env(SLOW_LIB_FILES) {
    if {[string match *opu_tile_slow.lib $path]} {
      set lib $path
    }
  }
  if {$lib eq ""} {
    error "opu_top: no slow view of the tile in SLOW_LIB_FILES"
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

# Points at the start of a path of corners and every 65 um along it, ending on
# its last corner. Each stage is a BUFx16f driving 65 um of wire; the tree
# report below gives the clock slew that this leaves.
proc opu_path_points {corners {step 65.0}} {
  set points [list [lindex $corners 0]]
  set carried 0.0
  for {set i 1} {$i < [llength $corners]} {incr i} {
    lassign [lindex $corners [expr {$i - 1}]] x0 y0
    lassign [lindex $corners $i] x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set at [expr {$step - $carried}]
    while {$at < $length} {
      set f [expr {$at / $length}]
      lappend points [list [expr {$x0 + $f * ($x1 - $x0)}] [expr {$y0 + $f * ($y1 - $y0)}]]
      set at [expr {$at + $step}]
    }
    set carried [expr {$length - ($at - $step)}]
  }
  lappend points [lindex $corners end]
  return $points
}

set clk_net [$block findNet clk]
set register_roots {}
foreach iterm [$clk_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend register_roots $iterm
  }
}
set clk_port [$block findBTerm clk]
lassign [[lindex [$clk_port getBPins] 0] getBBox] pin_box
set clk_x [expr {[ord::dbu_to_microns [$pin_box xCenter]] + 2.0}]
set clk_y [ord::dbu_to_microns [$pin_box yCenter]]
set tile_insertion [opu_tile_insertion]

set column_x 1e9
foreach iterm $::opu_tile_clock_pins {
  set column_x [expr {min($column_x, [ord::dbu_to_microns [[[$iterm getInst] getBBox] xMin]] - 4.0)}]
}
set ::opu_tile_buffer_count 0
proc opu_tile_stage {net iterms master location} {
  set name tile_clock_$::opu_tile_buffer_count
  incr ::opu_tile_buffer_count
  return [opu_buffer_loads $net $iterms $master $name $location]
}
set tile_pins {}
foreach iterm $::opu_tile_clock_pins {
  set inst [$iterm getInst]
  lassign [$iterm getAvgXY] found x y
  set pin_x [ord::dbu_to_microns $x]
  set pin_y [ord::dbu_to_microns $y]
  # The pin is on the tile's spine edge; the band lies on its far side.
  set tile_box [$inst getBBox]
  set tile_y [ord::dbu_to_microns [expr {([$tile_box yMin] + [$tile_box yMax]) / 2}]]
  set side [expr {$pin_y > $tile_y ? 1.0 : -1.0}]
  set corners [list [list $clk_x $clk_y] [list $column_x $clk_y] \
    [list $column_x [expr {$pin_y + 6.0 * $side}]] [list $pin_x [expr {$pin_y + 6.0 * $side}]] \
    [list $pin_x [expr {$pin_y + 2.0 * $side}]]]
  set points [opu_path_points $corners]
  $iterm connect $clk_net
  set loads [list $iterm]
  foreach point [lreverse $points] {
    opu_tile_stage $clk_net $loads BUFx16f_ASAP7_75t_L $point
    set buffer [$block findInst tile_clock_[expr {$::opu_tile_buffer_count - 1}]]
    set loads [list [$buffer findITerm A]]
  }
  dict set tile_pins [$inst getName] [list $iterm [sta::find_pin "[$inst getName]/clk"] [lindex $points end] [llength $points]]
}
estimate_parasitics -placement
set tile_arrival {}
set latest 0.0
dict for {name entry} $tile_pins {
  set arrival [opu_arrival [lindex $entry 1]]
  dict set tile_arrival $name $arrival
  set latest [expr {max($latest, $arrival)}]
}
puts [format "opu_top: registers' mean %.1f ps, tile insertion %.1f ps, latest tile pin %.1f ps" \
  $clk_mean $tile_insertion $latest]

# register tree behind buffers at the port, until the farthest tile can keep up
set register_stages 0
set before $clk_mean
set target [expr {$latest + $tile_insertion}]
set step 20.0
set heads $register_roots
for {set round 0} {$round < 6 && $before < $target - 5} {incr round} {
  set count [expr {max(1, min(int(0.7 * ($target - $before) / $step), 40))}]
  for {set stage 0} {$stage < $count} {incr stage} {
    set master [expr {$register_stages == 0 ? "BUFx12f_ASAP7_75t_L" : "BUFx4_ASAP7_75t_L"}]
    opu_buffer_loads $clk_net $heads $master register_clock_delay_$register_stages \
      [list $clk_x $clk_y]
    set heads [list [[$block findInst register_clock_delay_$register_stages] findITerm A]]
    incr register_stages
  }
  estimate_parasitics -placement
  set after [mean_clock_arrival clk slow]
  set step [expr {max(($after - $before) / $count, 3.0)}]
  set before $after
}
set clk_mean [mean_clock_arrival clk slow]
puts [format "opu_top: registers' mean %.1f ps after %d delay buffers at the port" $clk_mean $register_stages]

# Delay stages in front of clock pins until each reaches its target at the
# slow corner. items: name -> {pin to measure, pins to drive, location,
# target}. Each round measures every pin again and makes up part of what is
# left, because a stage also changes the load and the wire of the nets before
# it (the first trial of this hook took each stage's delay from one
# measurement and overshot by up to 350 ps).
set ::opu_stage_count 0
proc opu_delay_to_targets {items master} {
  set counts {}
  set steps {}
  set last {}
  dict for {name item} $items {
    dict set counts $name 0
    dict set steps $name 20.0
  }
  for {set round 0} {$round < 8} {incr round} {
    estimate_parasitics -placement
    set added 0
    dict for {name item} $items {
      lassign $item pin iterms location target
      set now [opu_arrival $pin]
      if {[dict exists $last $name]} {
        lassign [dict get $last $name] before count
        if {$count > 0} {
          dict set steps $name [expr {max(($now - $before) / $count, 10.0)}]
        }
      }
      set count 0
      if {$now < $target - 5} {
        set count [expr {max(1, min(int(0.7 * ($target - $now) / [dict get $steps $name]), 20))}]
      }
      dict set last $name [list $now $count]
      for {set stage 0} {$stage < $count} {incr stage} {
        set stage_name clock_delay_$::opu_stage_count
        incr ::opu_stage_count
        opu_buffer_loads [[lindex $iterms 0] getNet] $iterms $master $stage_name $location
      }
      dict incr counts $name $count
      incr added $count
    }
    if {!$added} break
  }
  estimate_parasitics -placement
  return $counts
}

# gated branches toward the mean
# The tree builder balances the branches behind clock gates coarsely. In TN3 the
# dispatch's hold-data branch arrived well after its stage-data branch, and
# paths between them missed setup by up to 137 ps at global route. A leaf gate
# whose registers arrive on average more than 15 ps after the mean takes its
# clock from the net up its own branch that brings them nearest the mean,
# within 40 um of the gate; one whose registers arrive more than 15 ps before
# it gets delay stages in front of its clock pin.
proc opu_clock_driver {net} {
  set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
  if {[llength $driver] != 1} {
    return ""
  }
  return $driver
}

proc opu_branch_gate {pin} {
  set net [get_nets -of_objects $pin]
  while {[set driver [opu_clock_driver $net]] ne ""} {
    set cell [get_cells -of_objects $driver]
    if {![string match BUF* [get_property $cell ref_name]]} {
      if {[string match ICG* [get_property $cell ref_name]]} {
        return [get_full_name $cell]
      }
      return ""
    }
    set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction==input"]]
  }
  return ""
}

estimate_parasitics -placement
lassign [::clock_arrival::measure clk] clock_name pins means
set branch_times {}
dict for {pin corners} $pins {
  set gate [opu_branch_gate $pin]
  if {$gate ne ""} {
    dict lappend branch_times $gate [expr {[sta::time_sta_ui [dict get $corners slow]] - [sta::time_sta_ui [dict get $means slow]]}]
  }
}
set parents {}
foreach gate [get_cells -hierarchical -filter "ref_name=~ICG*"] {
  set parent [opu_branch_gate [get_pins -of_objects $gate -filter "name==CLK"]]
  if {$parent ne ""} {
    dict set parents $parent 1
  }
}

set gate_reach [ord::microns_to_dbu 40]
set late_moves {}
set early_items {}
dict for {gate offsets} $branch_times {
  if {[dict exists $parents $gate]} continue
  set offset [expr {[tcl::mathop::+ {*}$offsets] / [llength $offsets]}]
  if {abs($offset) <= 15.0} continue
  set clock_pin [get_pins $gate/CLK]
  set here [opu_arrival $clock_pin]
  set inst [sta::sta_to_db_inst [get_cells $gate]]
  lassign [$inst getLocation] gate_x gate_y
  if {$offset < 0} {
    set location [list [ord::dbu_to_microns $gate_x] [ord::dbu_to_microns $gate_y]]
    dict set early_items $gate [list $clock_pin [list [$inst findITerm CLK]] $location [expr {$here - $offset}]]
    puts [format "opu_top: %s, %d registers %.1f ps before the mean" $gate [llength $offsets] [expr {-$offset}]]
    continue
  }
  set best [list $offset ""]
  set net [get_nets -of_objects $clock_pin]
  while {[set driver [opu_clock_driver $net]] ne ""} {
    set cell [get_cells -of_objects $driver]
    if {![string match BUF* [get_property $cell ref_name]]} break
    set up [get_nets -of_objects [get_pins -of_objects $cell -filter "direction==input"]]
    set up_driver [opu_clock_driver $up]
    if {$up_driver eq ""} break
    lassign [[sta::sta_to_db_inst [get_cells -of_objects $up_driver]] getLocation] x y
    set shifted [expr {$offset + [opu_arrival $up_driver] - $here}]
    if {abs($x - $gate_x) + abs($y - $gate_y) <= $gate_reach && abs($shifted) < abs([lindex $best 0]) - 3.0} {
      set best [list $shifted $up]
    }
    set net $up
  }
  puts [format "opu_top: %s, %d registers %.1f ps after the mean" $gate [llength $offsets] $offset]
  if {[lindex $best 1] ne ""} {
    lappend late_moves $gate [lindex $best 1] [lindex $best 0]
  }
}

set left {}
foreach {gate net offset} $late_moves {
  set term [sta::sta_to_db_pin [get_pins $gate/CLK]]
  lappend left [[$term getNet] getName]
  $term disconnect
  $term connect [sta::sta_to_db_net $net]
  puts [format "opu_top: %s moves to %s, estimated %.1f ps from the mean" $gate [get_full_name $net] $offset]
}

# buffers left clocking nothing, once every gate has moved
foreach name [lsort -unique $left] {
  set old [$block findNet $name]
  while {$old ne "NULL" && [llength [$old getITerms]] == 1} {
    set driver [lindex [$old getITerms] 0]
    set inst [$driver getInst]
    if {![$driver isOutputSignal] || ![string match BUF* [[$inst getMaster] getName]]} break
    set up [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $old
    set old $up
  }
}
set counts [opu_delay_to_targets $early_items BUFx4_ASAP7_75t_L]
puts "opu_top: [expr {[llength $late_moves] / 3}] late gates moved, [tcl::mathop::+ 0 {*}[dict values $counts]] delay stages before [dict size $early_items] early gates"
set clk_mean [mean_clock_arrival clk slow]

# each tile pin up to the registers' mean less the tile's insertion
set tile_target [expr {$clk_mean - $tile_insertion}]
set items {}
dict for {name entry} $tile_pins {
  lassign $entry iterm pin point
  dict set items $name [list $pin [list $iterm] $point $tile_target]
}
set counts [opu_delay_to_targets $items BUFx4_ASAP7_75t_L]
dict for {name entry} $tile_pins {
  puts [format "opu_top: %s clock pin at %.1f ps against %.1f ps, %d delay buffers" $name \
    [opu_arrival [lindex $entry 1]] $tile_target [dict get $counts $name]]
}
puts "opu_top: $::opu_tile_buffer_count buffers on the tiles' clock chains, $::opu_stage_count delay buffers"

# SRAM clock pins onto the nearest free net that is early enough
# Each SRAM goes onto the nearest net of the register tree whose clock arrives
# at least 70 ps before the registers' mean, through a buffer placed at that
# net's sink, so that the net takes one buffer's load and no long wire (with
# the pins on the net itself, the first trial clocked register files up to
# 170 ps late, and the registers on that net with them). Delay stages beside
# the SRAM then bring it to 40 ps before the mean. The SRAMs' inputs need
# 50 ps of hold at every corner, and their registers sit at the mean, so the
# earlier clock takes most of the hold buffering off their pin channels (with
# the SRAMs at the mean, hold repair left 330 buffers that detailed placement
# could not place). Their inputs give up the 40 ps and their read paths gain
# it. The banks' inputs come from registers beside them; the intake register
# files' write data comes from the box record's registers through logic, and
# those paths pay the 40 ps in full. A register file's read and write clock
# pins share one chain.
set sram_target [expr {$clk_mean - 40.0}]
dict for {net_name entry} $free_nets {
  lassign $entry net x y
  set sink ""
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set sink [sta::find_pin [$iterm getName]]
      break
    }
  }
  dict lappend free_nets $net_name [opu_arrival $sink]
}
set sram_insts {}
foreach iterm $::opu_sram_clock_pins {
  dict lappend sram_insts [[$iterm getInst] getName] $iterm
}
set items {}
set sram_count 0
dict for {name iterms} $sram_insts {
  lassign [[lindex $iterms 0] getAvgXY] found pin_x pin_y
  set best ""
  set best_distance 1e18
  dict for {net_name entry} $free_nets {
    lassign $entry net x y arrival
    if {$arrival > $sram_target - 30} continue
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best $entry
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "opu_top: no net of the register tree arrives 70 ps before the mean for $name"
  }
  lassign $best net x y
  foreach iterm $iterms {
    $iterm connect $net
  }

  # A repeater every 40 um from the net's sink to the macro. With one buffer at
  # the sink, g_tile[7]'s bank hung on 136 um of wire, whose delay hardly
  # scales between the corners: the bank was clocked 88 ps before its MBIST
  # registers at the slow corner and 163 ps after them at the fast one, so hold
  # repair put delay cells on paths that then missed setup by 182 ps (TN2).
  set start [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  set end [list [expr {[ord::dbu_to_microns $pin_x] - 3.0}] [ord::dbu_to_microns $pin_y]]
  set points [opu_path_points [list $start [list [lindex $end 0] [lindex $start 1]] $end] 40.0]
  set loads $iterms
  foreach point [lreverse $points] {
    opu_buffer_loads $net $loads BUFx12f_ASAP7_75t_L sram_clock_$sram_count $point
    set loads [list [[$block findInst sram_clock_$sram_count] findITerm A]]
    incr sram_count
  }
  puts [format "opu_top: %s on %s, %.1f um away, %d repeaters" $name [$net getName] \
    [ord::dbu_to_microns $best_distance] [llength $points]]
  # The clock pins are on the macros' west edges, so the delay stages go 3 um
  # west of them, into the pin channel.
  set pin [sta::find_pin "$name/[[[lindex $iterms 0] getMTerm] getName]"]
  set location [list [expr {[ord::dbu_to_microns $pin_x] - 3.0}] [ord::dbu_to_microns $pin_y]]
  dict set items $name [list $pin $iterms $location $sram_target]
}
set counts [opu_delay_to_targets $items BUFx4_ASAP7_75t_L]
dict for {name item} $items {
  puts [format "opu_top: %s clocked at %.1f ps against %.1f ps (registers' mean %.1f ps), %d delay buffers" \
    $name [opu_arrival [lindex $item 0]] $sram_target $clk_mean [dict get $counts $name]]
}

# aclk against clk
# The delay stages here, beside the SRAMs and in front of the tiles are LVT,
# as the tree's own buffers are, so that they scale alike between the corners
# (an RVT chain on aclk left its registers 75 ps ahead of clk's at the fast
# corner in a trial of this hook).
# aclk comes from its own port with few registers, so its tree is far shorter
# than clk's, and delay stages at the aclk port make up the difference. A
# chain of buffers at one place scales more between the corners than clk's
# tree, part of whose delay is wire: in TN6, with 31 buffers at the port,
# aclk's registers sat 26 ps after clk's at the slow corner and 43 ps before
# them at the fast one, and hold repair then put delay cells on the crossings
# that cost them setup. Two kinds of stage are mixed here so that the means
# meet at both corners: buffers at the port, and BUFx12f stages that each drive
# 40 um of wire, into the die from the port and back.
set aclk_port [$block findBTerm aclk]
lassign [[lindex [$aclk_port getBPins] 0] getBBox] pin_box
set ::opu_port_location [list [ord::dbu_to_microns [$pin_box xCenter]] [ord::dbu_to_microns [$pin_box yCenter]]]
lassign $::opu_port_location port_x port_y
# the point 40 um inside the die from the port, across its edge
set die_box [$block getDieArea]
set depth 40.0
set far_x $port_x
set far_y $port_y
if {[$pin_box yCenter] >= [$die_box yMax] - [ord::microns_to_dbu 2.0]} {
  set far_y [expr {$port_y - $depth}]
} elseif {[$pin_box yCenter] <= [$die_box yMin] + [ord::microns_to_dbu 2.0]} {
  set far_y [expr {$port_y + $depth}]
} elseif {[$pin_box xCenter] <= [$die_box xMin] + [ord::microns_to_dbu 2.0]} {
  set far_x [expr {$port_x + $depth}]
} else {
  set far_x [expr {$port_x - $depth}]
}
set ::opu_far_location [list $far_x $far_y]
puts [format "opu_top: aclk port at (%.1f, %.1f) um, wire stages reach (%.1f, %.1f) um" $port_x $port_y $far_x $far_y]
set ::opu_aclk_first_far 0
proc opu_aclk_stage {port stage kind} {
  set net [$port getNet]
  set loads [$net getITerms]
  # a wire stage sits at the other end of the 40 um from the stage it drives
  if {$kind eq "wire"} {
    set far [expr {!$::opu_aclk_first_far}]
    set master BUFx12f_ASAP7_75t_L
  } else {
    set far $::opu_aclk_first_far
    set master BUFx2_ASAP7_75t_L
  }
  set ::opu_aclk_first_far $far
  opu_buffer_loads $net $loads $master aclk_delay_$stage [expr {$far ? $::opu_far_location : $::opu_port_location}]
}
proc opu_aclk_gap {} {
  estimate_parasitics -placement
  return [list [expr {$::opu_clk_mean_slow - [mean_clock_arrival aclk slow]}] \
    [expr {$::opu_clk_mean_fast - [mean_clock_arrival aclk fast]}]]
}
set ::opu_clk_mean_slow $clk_mean
set ::opu_clk_mean_fast [mean_clock_arrival clk fast]
set stages 0
# one stage of each kind, measured
set gap [opu_aclk_gap]
set step {}
foreach kind {stack wire} {
  opu_aclk_stage $aclk_port $stages $kind
  incr stages
  set after [opu_aclk_gap]
  dict set step $kind [list [expr {[lindex $gap 0] - [lindex $after 0]}] [expr {[lindex $gap 1] - [lindex $after 1]}]]
  set gap $after
}
lassign [dict get $step stack] stack_slow stack_fast
lassign [dict get $step wire] wire_slow wire_fast
puts [format "opu_top: aclk stage at the port %.1f / %.1f ps, wire stage %.1f / %.1f ps (slow / fast)" \
  $stack_slow $stack_fast $wire_slow $wire_fast]
# Each round solves for the counts of both kinds that close both gaps, makes
# up most of them, and measures again, because each stage also loads the one
# before it.
for {set round 0} {$round < 10 && $stages < 90 && max(abs([lindex $gap 0]), abs([lindex $gap 1])) > 8} {incr round} {
  lassign $gap slow fast
  set det [expr {$stack_slow * $wire_fast - $wire_slow * $stack_fast}]
  set stack [expr {($slow * $wire_fast - $wire_slow * $fast) / $det}]
  set wire [expr {($stack_slow * $fast - $slow * $stack_fast) / $det}]
  # Where no mix closes both gaps, one kind centres them: the count that
  # leaves the slow corner's gap as far below zero as the fast one's is above.
  if {$stack < 0} {
    set stack 0
    set wire [expr {($slow + $fast) / ($wire_slow + $wire_fast)}]
  } elseif {$wire < 0} {
    set wire 0
    set stack [expr {($slow + $fast) / ($stack_slow + $stack_fast)}]
  }
  set stack [expr {int(round(0.7 * $stack))}]
  set wire [expr {int(round(0.7 * $wire))}]
  if {$stack + $wire == 0} break
  for {set i 0} {$i < $wire} {incr i} {
    opu_aclk_stage $aclk_port $stages wire
    incr stages
  }
  for {set i 0} {$i < $stack} {incr i} {
    opu_aclk_stage $aclk_port $stages stack
    incr stages
  }
  set gap [opu_aclk_gap]
  puts [format "opu_top: aclk round %d, %d wire and %d port stages, clk less aclk %.1f / %.1f ps" \
    $round $wire $stack {*}$gap]
}
puts [format "opu_top: clk mean arrival %.1f / %.1f ps, aclk %.1f / %.1f ps after %d delay buffers" \
  $clk_mean $::opu_clk_mean_fast [mean_clock_arrival aclk slow] [mean_clock_arrival aclk fast] $stages]
detailed_placement

# port budgets against the built tree, then setup and hold repair
# With the tiles on the gates' macro tree, hold repair ran out of buffers here
# (RSZ-0060 at 9,148 buffers). Should it reach the buffer limit or stop, the
# stage goes on with the hold misses that are left, and the report below lists
# them. Hold repair may use the kit's delay cells (HB1xp67 to HB4xp67), which
# the flow's list of cells not to use bars with every other xp cell. With
# plain buffers only, hold repair needed 6,414 of them, 257 could not be placed
# near their pins, and global routing then overflowed in 2,472 gcells around
# the box inputs in the control column. With the delay cells it needed about
# 400, but chains of HB4xp67 on input ports (about 35 ps each at the fast
# corner and 140 to 190 ps at the slow one) cost setup up to 159 ps there.
read_sdc $::env(OPU_TOP_SDC)
# The tiles' views carry no slew limit on their inputs, so repair left the
# wires to the far tiles' test_mode and scan_in pins unbuffered (up to 2.35 ns
# of slew at global route in TC3). Every pin gets the kit's 320 ps here.
set_max_transition 320 [current_design]
estimate_parasitics -placement
# Slew and capacitance first: without it, the first trials of this stage left
# 32 pins over the 320 ps slew limit, up to 428 ps on a payload gate's enable.
# It runs before the tree's cells are protected, because it stops with
# RSZ-3006 where it would buffer a protected gate's enable.
repair_design_helper
# The tree's cells stay out of repair. Input ports count from a register's clock
# pin, so that register's clock path is part of every input path, and the first
# trial of this stage swapped 29 of the tree's buffers to SLVT to speed those
# paths up. That moved the registers on those branches against the rest by a
# different amount at each corner (91 ps at the fast one). Hold repair stops
# with RSZ-3009 where the only load it would buffer is a clock gate's enable
# on a cell it may not touch, so the gates are free again for hold repair,
# which adds delay on data pins and does not speed cells up.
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
# Hold repair delays every load of a net that is under its margin, and takes
# the buffer out again when a load's setup suffers. rst_n also feeds
# core_hold, which has no setup to spare at the slow corner, so in TC3 the tap
# kept its hold miss (-150 ps). A buffer of the tap's own lets repair delay it
# alone.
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
# Hold buffers crowd the SRAM pin channels; where they do not fit within the
# placer's default reach, they may move further.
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
