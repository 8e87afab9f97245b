# opu_top before the clock tree: spine trunk, column taps, gates beside their registers
set_wire_rc -clock -layer M5
set block [ord::get_db_block]

proc opu_um {value} {
  return [ord::dbu_to_microns $value]
}

# A placed clock buffer on input_net, driving a new net of the given name.
proc opu_trunk_buffer {name master x y input_net} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set output [odb::dbNet_create $block $name]
  $output setSigType CLOCK
  $buffer setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm Y] connect $output
  return $output
}

# SRAM clock pins off the tree
# They go onto their column's register branch after the tree (trunk.tcl),
# clocked ahead of the registers for the hold of their inputs.
set ::opu_sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![string match fake* [[$inst getMaster] getName]]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni {clk rclk wclk}} continue
    lappend ::opu_sram_clock_pins $iterm
    $iterm disconnect
  }
}

# tile clock pins by column
set tile_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "opu_tile"} continue
  set iterm [$inst findITerm clk]
  lassign [$iterm getAvgXY] found x y
  dict lappend tile_pins [opu_um $x] $iterm
  $iterm disconnect
}
set column_pins [lsort -real [dict keys $tile_pins]]
if {[llength $column_pins] != 4} {
  error "opu_top: tile clock pins in [llength $column_pins] columns, expected 4"
}
set spine_bottom 0.0
set spine_top 1e9
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "opu_tile"} continue
  set box [$inst getBBox]
  if {[$inst getOrient] eq "R0"} {
    set spine_bottom [expr {max($spine_bottom, [opu_um [$box yMax]])}]
  } else {
    set spine_top [expr {min($spine_top, [opu_um [$box yMin]])}]
  }
}
set spine_y [expr {($spine_bottom + $spine_top) / 2}]

# clock gates beside their registers
# Placement leaves some gates far from the registers they clock (the last
# column's broadcast payload gate 80 um west of its 400 registers, the MBIST
# result gate 80 um below its registers). Each such gate moves next to the
# register nearest its registers' centre, and the tree's detailed placement
# legalizes it.
set moved 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set points {}
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [$iterm getAvgXY] found x y
    lappend points [list $x $y]
  }
  if {![llength $points]} continue
  set sum_x 0.0
  set sum_y 0.0
  foreach point $points {
    set sum_x [expr {$sum_x + [lindex $point 0]}]
    set sum_y [expr {$sum_y + [lindex $point 1]}]
  }
  set centre_x [expr {$sum_x / [llength $points]}]
  set centre_y [expr {$sum_y / [llength $points]}]
  set nearest ""
  set nearest_distance 1e18
  foreach point $points {
    lassign $point x y
    set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
    if {$distance < $nearest_distance} {
      set nearest $point
      set nearest_distance $distance
    }
  }
  lassign [$inst getLocation] gate_x gate_y
  if {abs($gate_x - $centre_x) + abs($gate_y - $centre_y) <= [ord::microns_to_dbu 20]} continue
  lassign $nearest x y
  $inst setLocation [expr {int($x) + [ord::microns_to_dbu 1]}] [expr {int($y)}]
  incr moved
}
puts "opu_top: $moved clock gates moved beside their registers"

# trunk
# Every tap sits at the same depth, five BUFx16f from the clk port, on equal
# lengths of wire, so that the taps agree at every corner without delay
# stages: the port drives a buffer in the channel between columns 0 and 1, that
# one the middle of the spine, and the middle the two branch points between
# columns 0 and 1 and between columns 2 and 3, each of which drives two taps.
# Buffers stand in the bank pin channels, at the spine's centre line.
set trunk_master BUFx16f_ASAP7_75t_L
set clk_net [$block findNet clk]
set clk_port [$block findBTerm clk]
set pin_box [[lindex [$clk_port getBPins] 0] getBBox]
set port_x [expr {[opu_um [$pin_box xCenter]] + 2.0}]
set port_y [opu_um [$pin_box yCenter]]
set tap_x [lmap x $column_pins {expr {$x + 5.5}}]
set west_x [expr {([lindex $tap_x 0] + [lindex $tap_x 1]) / 2}]
set east_x [expr {([lindex $tap_x 2] + [lindex $tap_x 3]) / 2}]
set middle_x [expr {($west_x + $east_x) / 2}]

set sinks {}
foreach iterm [$clk_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend sinks $iterm
  }
}
set root [opu_trunk_buffer clk_trunk_root $trunk_master $port_x $port_y $clk_net]
set feed [opu_trunk_buffer clk_trunk_feed $trunk_master $west_x $spine_y $root]
set middle [opu_trunk_buffer clk_trunk_middle $trunk_master $middle_x $spine_y $feed]
set west [opu_trunk_buffer clk_trunk_west $trunk_master $west_x $spine_y $middle]
set east [opu_trunk_buffer clk_trunk_east $trunk_master $east_x $spine_y $middle]

# taps
# A tap drives its two tiles' clock pins and a buffer that heads the column's
# register branch. The tree is built below that buffer, and delay stages go
# in front of it after the tree (trunk.tcl), so that the column's registers
# arrive the tiles' insertion after the tiles' clock pins.
set column_edges {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "opu_tile" && [$inst getOrient] eq "R0"} {
    lappend column_edges [expr {[opu_um [[$inst getBBox] xMin]] - 1.0}]
  }
}
set column_edges [lsort -real $column_edges]
set ::opu_column_nets {}
for {set column 0} {$column < 4} {incr column} {
  set trunk_net [expr {$column < 2 ? $west : $east}]
  set x [lindex $tap_x $column]
  set tap [opu_trunk_buffer clk_tap_$column $trunk_master $x $spine_y $trunk_net]
  foreach iterm [dict get $tile_pins [lindex $column_pins $column]] {
    $iterm connect $tap
  }
  dict set ::opu_column_nets $column [opu_trunk_buffer clk_column_$column BUFx12f_ASAP7_75t_L $x $spine_y $tap]
}

# The control column's tap is the first load of the root, as no tile hangs on it.
set control_x [expr {[lindex $column_edges 0] - 10.0}]
set tap [opu_trunk_buffer clk_tap_control $trunk_master $control_x $spine_y $root]
dict set ::opu_column_nets control [opu_trunk_buffer clk_column_control BUFx12f_ASAP7_75t_L $control_x $spine_y $tap]

# registers and gates to their column's branch
set counts {}
foreach iterm $sinks {
  lassign [$iterm getAvgXY] found x y
  set column control
  foreach edge $column_edges {
    if {[opu_um $x] >= $edge} {
      set column [lsearch -exact $column_edges $edge]
    }
  }
  $iterm disconnect
  $iterm connect [dict get $::opu_column_nets $column]
  dict incr counts $column
}
puts "opu_top: clk sinks by column: $counts"

# The tree is built below the column branches and for aclk only, so the trunk
# and the taps keep their buffers. With a list of roots the tree builder
# leaves the nets behind clock gates unbuffered unless they are listed too,
# and it does not balance them against each other (trunk.tcl does).
set roots [lmap net [dict values $::opu_column_nets] {$net getName}]
lappend roots aclk
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend roots [[[$inst findITerm GCLK] getNet] getName]
  }
}
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets -clk_nets [join $roots]]
