# opu_top macro placement: tiles, pyramid banks and intake macros by plan
source $::env(OPU_FLOW_DIR)/plan.tcl

set plan [opu_plan]

proc opu_place {inst location} {
  lassign $location x y orient
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
}

# tiles
dict for {index inst} [opu_indexed_insts opu_tile {g_tile\\?\[(\d+)} 8] {
  opu_place $inst [dict get $plan tile $index]
}

# pyramid banks, one per tile
dict for {index inst} [opu_indexed_insts fakeram7_256x256 {g_tile\\?\[(\d+)} 8] {
  opu_place $inst [dict get $plan bank $index]
}

# intake slices
dict for {index inst} [opu_indexed_insts fakeregfile_64x64 {g_slice\\?\[(\d+)} 8] {
  opu_place $inst [dict get $plan intake $index]
}

# Channels between tiles carry no cells, so that no bus is drawn into them.
set die_height [lindex [dict get $plan die] 1]
for {set column 1} {$column < 4} {incr column} {
  set x1 [lindex [dict get $plan tile $column] 0]
  set x0 [expr {$x1 - [dict get $plan tile_gap]}]
  foreach {y0 y1} [list 0 [lindex [dict get $plan spine] 0] [lindex [dict get $plan spine] 1] $die_height] {
    create_blockage -region [list $x0 $y0 $x1 $y1]
  }
}

# The SRAM inputs need about 50 ps of hold buffering each, which the clock tree
# stage adds beside their pins. Other cells may fill each bank's pin channel
# only to half its area, so that room stays for those buffers. The channel's
# limit reaches from tile to tile: with it ending at the bank's corners, the
# corner of bank 4's channel at the north tiles' edge was filled to 70% and
# kept TC5's detailed route at a few hundred violations there for hours.
lassign [dict get $plan spine] spine_bottom spine_top
dict for {index location} [dict get $plan bank] {
  lassign $location x y
  set x0 [expr {$x - [dict get $plan bank_channel]}]
  create_blockage -region [list $x0 $spine_bottom $x $spine_top] -max_density 50
}
