# opu_top power grid, from the cell rails up to the M9 straps on the bump columns

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# pdngen measures strap offsets from the core's corner, which sits one row up
# from the die's, and to a strap's centre line.
set core [[ord::get_db_block] getCoreArea]
set core_x [ord::dbu_to_microns [$core xMin]]
set core_y [ord::dbu_to_microns [$core yMin]]
set core_width [ord::dbu_to_microns [$core dx]]
set core_height [ord::dbu_to_microns [$core dy]]
set die [[ord::get_db_block] getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]

# top grid
# Rails and M5/M6 straps serve the top's own cells, and pdngen leaves them out
# over the tiles, whose abstract blocks M1 to M6. M7 runs over the whole die.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# Rail ends. A cell rail reaches the grid only where an M5 strap of its net lies
# wholly over the rail, and the strap pair repeats every 5.4 um, so a row that
# ends at a macro's halo or the control column's edge can leave up to a strap
# period of rail past its last via, fed from one side only. A cell on such an
# end draws its current along the M1 and M2 rail, about 29 ohm per um, which
# adds to the drop that the via and the straps above give it. Each row end
# whose rail of a net lies more than a quarter strap period from that net's
# nearest joined strap gets one more strap of that net just inside the end.
proc opu_rail_end_straps {period first width spacing clearance reach} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core_x [ord::dbu_to_microns [[$block getCoreArea] xMin]]
  # the regular straps' left edges, by net, within one period: VSS then VDD
  # (pdngen keeps a strap of its own only this far from any other strap)
  set pattern [dict create VSS $first VDD [expr {$first + $width + $spacing}]]
  set ends {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend ends [list [$box xMin] 1] [list [$box xMax] -1]
  }
  set taken {}
  set added {}
  foreach end [lsort -unique $ends] {
    lassign $end edge inward
    set x_end [expr {double($edge) / $dbu}]
    foreach net {VSS VDD} {
      # nearest regular strap of the net lying wholly inside the row from this end
      set base [expr {$core_x + [dict get $pattern $net]}]
      if {$inward > 0} {
        set k [expr {int(ceil(($x_end - $base) / $period - 1e-9))}]
      } else {
        set k [expr {int(floor(($x_end - $width - $base) / $period + 1e-9))}]
      }
      set left [expr {$base + $k * $period}]
      set reach_now [expr {$inward > 0 ? $left + $width / 2 - $x_end : $x_end - $left - $width / 2}]
      if {$reach_now <= $reach} continue
      # the first free place inward: clear of every regular strap and of straps added here
      set left [expr {$inward > 0 ? $x_end + 0.1 : $x_end - 0.1 - $width}]
      for {set step 0} {$step < 100} {incr step} {
        set clash 0
        foreach other [concat [dict values $pattern]] {
          set o [expr {$core_x + $other + round(($left - $core_x - $other) / $period) * $period}]
          foreach oo [list [expr {$o - $period}] $o [expr {$o + $period}]] {
            if {$left < $oo + $width + $clearance - 1e-6 && $left + $width > $oo - $clearance + 1e-6} { set clash 1 }
          }
        }
        foreach t $taken {
          if {$left < $t + $width + $clearance - 1e-6 && $left + $width > $t - $clearance + 1e-6} { set clash 1 }
        }
        if {!$clash} break
        set left [expr {$left + $inward * 0.024}]
      }
      lappend taken $left
      lappend added [list $net $left]
    }
  }
  return $added
}
set opu_rail_end_straps [opu_rail_end_straps 5.4 0.24 0.12 0.072 0.2 1.35]
foreach strap $opu_rail_end_straps {
  lassign $strap net left
  add_pdn_stripe -grid top -layer M5 -width 0.12 -nets $net \
    -offset [expr {$left + 0.06 - $core_x}] -pitch $core_width -number_of_straps 1
}
utl::info FLW 996 "[llength $opu_rail_end_straps] M5 straps added at row ends."

add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 4.576 -pitch 10.24 -offset 2.56 \
  -extend_to_boundary

# M8 and M9 follow the bumps: VDD at (50i, 50j) um and VSS at (50i + 25, 50j + 25)
# um from the die's corner. Each layer alternates VSS and VDD every 25/3 um, so
# that a strap of each rail runs through every bump and two more lie between
# bumps. With one strap a bump row (every 25 um), TS2 read 2.08% (VDD) and 1.93%
# (VSS) of drop at the control column's west edge against the top's 1.6%; with
# three, built again on TC6's routed database (run IR1), 1.24% and 1.42%.
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing [expr {25.0 / 3 - 1.6}] -pitch [expr {50.0 / 3}] \
  -offset [expr {25.0 / 3 - $core_x}] -starts_with GROUND -extend_to_boundary
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing [expr {25.0 / 3 - 1.6}] -pitch [expr {50.0 / 3}] \
  -offset [expr {25.0 / 3 - $core_y}] -starts_with GROUND -extend_to_boundary

# The bump rows on the die's edges get straps set just inside it: VDD on the
# west and south edges, and on the east and north edges whichever net's row
# falls there. pdngen wants a strap's offset plus its width inside the core,
# so the east and north straps sit 1.6 um inside it.
add_pdn_stripe -grid top -layer M9 -width 1.6 -nets VDD -offset [expr {0.8 - $core_x}] -pitch 50 \
  -number_of_straps 1 -extend_to_boundary -allow_out_of_core
add_pdn_stripe -grid top -layer M8 -width 1.6 -nets VDD -offset [expr {0.8 - $core_y}] -pitch 50 \
  -number_of_straps 1 -extend_to_boundary -allow_out_of_core
set east_net [expr {round($die_width) % 50 == 0 ? "VDD" : "VSS"}]
set north_net [expr {round($die_height) % 50 == 0 ? "VDD" : "VSS"}]
add_pdn_stripe -grid top -layer M9 -width 1.6 -nets $east_net -offset [expr {$core_width - 1.6}] \
  -pitch 50 -number_of_straps 1 -extend_to_boundary -allow_out_of_core
add_pdn_stripe -grid top -layer M8 -width 1.6 -nets $north_net -offset [expr {$core_height - 1.6}] \
  -pitch 50 -number_of_straps 1 -extend_to_boundary -allow_out_of_core

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# V6 cuts at 80 nm pitch keep the deck's 45 nm spacing; pdngen's default
# packs them at 34 nm. V8 arrays at its own pitch break the GDS wire check.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.08 0.08}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# SRAMs: their M4 supply bars meet the M5 straps above them.
define_pdn_grid -name sram -voltage_domains CORE -macro \
  -cells {fakeram7_256x256 fakeregfile_64x64} -halo {2 2 2 2}
add_pdn_connect -grid sram -layers {M4 M5}

# tiles: their M6 supply straps meet the M7 straps above them.
define_pdn_grid -name tile -voltage_domains CORE -macro -cells opu_tile -halo {0 0 0 0}
add_pdn_connect -grid tile -layers {M6 M7} -cut_pitch {0.08 0.08}
