# opu_top before pin placement: keep pins off the supply straps at the die's edges
# The grid's M5, M6 and M7 straps reach the die's edges, and the pin placer
# takes the free tracks beside them and even under them. In TC5 that left 13
# spacing violations between box input pins and M6 straps at the west edge
# (the pins' edges 0.001 to 0.063 um from the straps), which detailed routing
# could not mend, and two unread AXI inputs whose M5 pins touched a VSS strap
# at the north edge. Each stretch of an edge where a supply wire on a pin
# layer meets it, with three track pitches of that layer on either side, is
# left out of pin placement.
set block [ord::get_db_block]
set die [$block getDieArea]
set pin_layers [concat $::env(IO_PLACER_H) $::env(IO_PLACER_V)]
set excluded {}
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer eq "NULL" || [$layer getName] ni $pin_layers} continue
      set margin [expr {3 * [$layer getPitch]}]
      foreach {edge touches low high} [list \
        left [expr {[$box xMin] <= [$die xMin]}] [$box yMin] [$box yMax] \
        right [expr {[$box xMax] >= [$die xMax]}] [$box yMin] [$box yMax] \
        bottom [expr {[$box yMin] <= [$die yMin]}] [$box xMin] [$box xMax] \
        top [expr {[$box yMax] >= [$die yMax]}] [$box xMin] [$box xMax]] {
        if {$touches} {
          set low [ord::dbu_to_microns [expr {$low - $margin}]]
          set high [ord::dbu_to_microns [expr {$high + $margin}]]
          dict set excluded "$edge:$low-$high" 1
        }
      }
    }
  }
}
set arguments {}
foreach interval [dict keys $excluded] {
  lappend arguments -exclude $interval
}
utl::info FLW 950 "[llength [dict keys $excluded]] stretches of the die's edges beside supply straps are left out of pin placement."
if {[info exists ::env(PLACE_PINS_ARGS)]} {
  lappend arguments {*}$::env(PLACE_PINS_ARGS)
}
set ::env(PLACE_PINS_ARGS) $arguments
