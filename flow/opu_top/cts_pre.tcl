# opu_top before the clock tree
# Clock wires are estimated with M5's resistance, as in the tile, because the
# tree is routed on M4 to M6.
set_wire_rc -clock -layer M5

# SRAM and tile clock pins off the tree
# The tree builder puts hard macros and clock gates on one macro tree and
# balances it against the macros' insertion. With the tiles on it, the gates
# were delayed to the tiles' 313 to 376 ps of internal insertion, and the top's
# registers came out at 790 ps (run record: Top clock tree). The tree is
# therefore built for the top's gates and registers alone: the 16 SRAMs' 24
# clock pins go onto the register tree after it, and the eight tile clock pins
# onto chains of their own, timed against the tiles' insertion (cts.tcl).
set ::opu_sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match fake* [[$inst getMaster] getName]]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni {clk rclk wclk}} continue
    lappend ::opu_sram_clock_pins $iterm
    $iterm disconnect
  }
}
puts "opu_top: [llength $::opu_sram_clock_pins] SRAM clock pins taken off the tree"
set ::opu_tile_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "opu_tile"} continue
  set iterm [$inst findITerm clk]
  lappend ::opu_tile_clock_pins $iterm
  $iterm disconnect
}
puts "opu_top: [llength $::opu_tile_clock_pins] tile clock pins taken off the tree"
