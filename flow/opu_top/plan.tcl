# opu_top floorplan geometry, worked out from the tile and SRAM outlines (um)

proc opu_master_size {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 940 "Floorplan needs the master $master_name, which is not loaded."
  }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

proc opu_round_up {value step} {
  return [expr {$step * ceil($value / $step - 1e-6)}]
}

# Instances of one master by the index in their name, e.g. g_tile[5].u_tile.
proc opu_indexed_insts {master_name pattern count} {
  set found [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} {
      continue
    }
    if {![regexp $pattern [$inst getName] -> index]} {
      utl::error FLW 941 "[$inst getName] ($master_name) has no index in its name."
    }
    dict set found $index $inst
  }
  if {[dict size $found] != $count} {
    utl::error FLW 942 "Expected $count instances of $master_name, found [dict size $found]."
  }
  return $found
}

proc opu_plan {} {
  lassign [opu_master_size opu_tile] tile_width tile_height
  lassign [opu_master_size fakeram7_256x256] bank_width bank_height
  lassign [opu_master_size fakeregfile_64x64] intake_width intake_height

  # Each tile column seats its two banks side by side, each behind a pin
  # channel of at least 10 um for the hold buffers of its 266 inputs. The gap
  # between tiles opens beyond 2 um only for a tile too narrow for that.
  set bank_channel_min 10.0
  set tile_gap [expr {max(2.0, 2 * ($bank_width + $bank_channel_min) - $tile_width)}]
  if {$tile_gap > 12.0} {
    utl::error FLW 943 "A $tile_width um tile leaves a $tile_gap um channel, above the 12 um limit."
  }
  set pitch [expr {$tile_width + $tile_gap}]
  set bank_channel [expr {$pitch / 2 - $bank_width}]

  # Die sides are multiples of 25 um, so that each rail has a bump row within
  # 25 um of every edge. Rounding up widens the control column and the spine.
  # The tiles stay half a micron inside the die's south, east and north edges,
  # because the core starts one row up and ends on the last whole site and row,
  # and place_macro may snap a tile outward onto the track grid.
  set margin 0.5
  set die_width [opu_round_up [expr {40.0 + 4 * $tile_width + 3 * $tile_gap + $margin}] 25.0]
  set die_height [opu_round_up [expr {2 * ($tile_height + $margin) + 100.0}] 25.0]
  set control [expr {$die_width - $margin - 4 * $tile_width - 3 * $tile_gap}]
  set spine_bottom [expr {$margin + $tile_height}]
  set spine_top [expr {$die_height - $margin - $tile_height}]
  set middle [expr {($spine_bottom + $spine_top) / 2}]
  set bank_y [expr {($spine_bottom + $spine_top - $bank_height) / 2}]

  dict set plan die [list $die_width $die_height]
  dict set plan control $control
  dict set plan spine [list $spine_bottom $spine_top]
  dict set plan tile_gap $tile_gap
  dict set plan bank_channel $bank_channel

  # tiles and banks
  # Column c holds tile c (R0) under the spine and tile c+4 (MX) over it. Its
  # bank pair starts in the gap west of the tile: the south tile's bank (R0,
  # read data at its foot) and then the north tile's bank (MX, read data at
  # its head), each with its pin channel on its west side.
  for {set column 0} {$column < 4} {incr column} {
    set x [expr {$control + $column * $pitch}]
    dict set plan tile $column [list $x $margin R0]
    dict set plan tile [expr {$column + 4}] [list $x $spine_top MX]
    dict set plan bank $column [list [expr {$x - $tile_gap + $bank_channel}] $bank_y R0]
    dict set plan bank [expr {$column + 4}] [list [expr {$x + $tile_width - $bank_width}] $bank_y MX]
  }

  # intake macros
  # Two stacks of four at spine level, slices 0 to 3 in the west stack. The
  # channel west of each stack takes the macros' pins and hold buffers, and the
  # west one also the box input pins and register. With 7 um there, the box
  # inputs and the west stack's pins left global routing over capacity and
  # detailed routing with shorts along the die's edge (TC3), so that channel
  # is 12 um. Half a micron between the macros of a stack leaves room for
  # snapping their pins onto the M4 tracks.
  set edge_channel 12.0
  set intake_channel 7.0
  set intake_pitch [expr {$intake_height + 0.5}]
  for {set slice 0} {$slice < 8} {incr slice} {
    set x [expr {$edge_channel + ($slice / 4) * ($intake_width + $intake_channel)}]
    set y [expr {$middle + ($slice % 4 - 2) * $intake_pitch}]
    dict set plan intake $slice [list $x $y R0]
  }

  return $plan
}
