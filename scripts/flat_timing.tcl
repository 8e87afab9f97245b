# Flat timing of opu_top with every opu_tile copy, one mode and one corner a session

proc fail {message} {
  puts "flat_timing: FAIL $message"
  exit 1
}

proc input {name} {
  if {![info exists ::env(FLAT_$name)] || $::env(FLAT_$name) eq ""} {
    fail "FLAT_$name is not set"
  }
  return $::env(FLAT_$name)
}

proc input_file {name} {
  set path [input $name]
  if {![file readable $path]} {
    fail "FLAT_$name: $path does not exist"
  }
  return $path
}

proc ps {value} {
  return [format %.1f $value]
}

set start [clock seconds]
proc step {name} {
  puts "flat_timing: [expr {[clock seconds] - $::start}] s, $name"
}

proc level_of {pin} {
  return [expr {[regexp $::tile_pattern [get_full_name $pin]] ? "tile" : "top"}]
}

proc read_parasitics {} {
  read_spef $::top_spef
  foreach path $::spef_paths {
    read_spef -path $path $::tile_spef
  }
}

# Fails on a loaded driver without parasitics. A driver with no loads (a clock
# tree's dummy load, an unused input port) has no net to extract and is left out.
proc check_annotation {} {
  with_output_to_variable report {
    report_parasitic_annotation -report_unannotated
  }
  set section ""
  set unloaded 0
  set missing {}
  foreach line [split $report "\n"] {
    if {[regexp {^Found \d+ unannotated drivers} $line]} {
      set section whole
    } elseif {[regexp {^Found \d+ partially unannotated drivers} $line]} {
      set section partial
    } elseif {$section ne "" && [regexp {^ (\S+)$} $line -> name]} {
      if {$section eq "partial"} {
        lappend missing $name
        continue
      }
      set pin [get_pins -quiet $name]
      if {[llength $pin] > 0} {
        set net [$pin net]
      } elseif {[llength [get_ports -quiet $name]] > 0} {
        set net [get_nets -quiet $name]
      } else {
        fail "report_parasitic_annotation names $name, which is no pin or port"
      }
      if {$net eq "NULL" || [llength $net] == 0
          || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0} {
        incr unloaded
      } else {
        lappend missing $name
      }
    }
  }
  if {$section ne "partial"} {
    fail "report_parasitic_annotation gave no counts"
  }
  if {[llength $missing] > 0} {
    fail "[llength $missing] loaded drivers have no or partial parasitics, for example: [join [lrange $missing 0 9] {, }]"
  }
  return $unloaded
}

set mode [input MODE]
set corner [input CORNER]
set out [input OUT]
set expected_tiles [input TILES]
set top_netlist [input_file TOP_V]
set tile_netlist [input_file TILE_V]
set top_spef [input_file TOP_SPEF]
set tile_spef [input_file TILE_SPEF]
set sdc [input_file SDC]
file mkdir $out
set results [open $out/result.txt w]
fconfigure $results -buffering line
puts $results "mode $mode"
puts $results "corner $corner"

# libraries
# The kit's cell libraries come first, so the session works in ps and fF as the SDC does.
foreach lib [input LIBS] {
  if {![file readable $lib]} {
    fail "Liberty file $lib does not exist"
  }
  if {[catch {read_liberty $lib} message]} {
    fail "read_liberty $lib: $message"
  }
}
step "libraries read"

# netlists
read_verilog $tile_netlist
read_verilog $top_netlist
if {[catch {link_design -no_black_boxes opu_top} message] || !$message} {
  fail "link_design opu_top: $message"
}

set tiles [get_cells -hierarchical -filter "ref_name == opu_tile"]
set tile_names [lsort -dictionary [lmap tile $tiles { get_full_name $tile }]]
if {[llength $tile_names] != $expected_tiles} {
  fail "opu_top has [llength $tile_names] opu_tile instances, expected $expected_tiles"
}
puts $results "tiles [llength $tile_names]"
set tile_pattern "^(?:[join [lmap name $tile_names { string map {\[ \\[ \] \\] . \\.} $name }] |])/"
step "linked, tiles [join $tile_names {, }]"

# parasitics
set spef_paths $tile_names
# The bad case reads the last copy's parasitics onto the first copy, so one
# copy is annotated twice and another not at all.
if {[info exists ::env(FLAT_BAD_CASE)]} {
  if {$::env(FLAT_BAD_CASE) ne "wrong_path"} {
    fail "unknown bad case $::env(FLAT_BAD_CASE)"
  }
  lset spef_paths end [lindex $tile_names 0]
  puts "flat_timing: bad case, [lindex $tile_names end] is read with -path [lindex $tile_names 0]"
}
read_parasitics
check_annotation
step "parasitics read and every loaded net annotated"

# constraints
# Read as sign-off reads them: clocks propagated through the built trees and
# the test inputs held by case analysis.
if {[info exists ::env(OPU_SCAN_FREE)]} {
  fail "OPU_SCAN_FREE is set, which leaves the test inputs free"
}
set ::clock_tree_built 1
if {[catch {read_sdc $sdc} message]} {
  fail "read_sdc $sdc: $message"
}
step "constraints read"

# The SDC sets the port loads after the parasitics are read, and OpenSTA times
# such a load wrongly until they are read again. The top's parasitics alone
# can't be read again, because that drops the tile halves of the nets that
# cross a tile's edge.
read_parasitics
set unloaded [check_annotation]
puts $results "drivers_without_loads $unloaded"
step "parasitics read again, $unloaded drivers without loads"

# slack
foreach {side check} {max setup min hold} {
  set worst [worst_slack -$side]
  if {![string is double -strict $worst] || $worst > 1e20} {
    fail "no $check path was timed"
  }
  puts $results "${check}_wns_ps [ps $worst]"
  puts $results "${check}_tns_ps [ps [total_negative_slack -$side]]"

  set paths [find_timing_paths -path_delay $side -group_path_count 5 -endpoint_path_count 1 -sort_by_slack]
  foreach path [lrange $paths 0 4] {
    set from [get_full_name [get_property $path startpoint]]
    set to [get_full_name [get_property $path endpoint]]
    puts $results "${check}_path [ps [get_property $path slack]] $from $to"
  }

  report_checks -path_delay $side -group_path_count 5 -fields {slew cap fanout} -digits 1 > $out/${check}_paths.rpt
}
step "slack reported"

# slack by level
# Endpoints inside a tile copy are held against the tile's own figures, the
# rest against the top's.
foreach level {top tile} {
  set level_worst(max,$level) 1e30
  set level_worst(min,$level) 1e30
  set level_failing(max,$level) 0
  set level_failing(min,$level) 0
}
foreach pin [sta::endpoints] {
  set level [level_of $pin]
  foreach side {max min} {
    set slack [get_property $pin slack_$side]
    if {[string is double -strict $slack] && abs($slack) < 1e20 && $slack < $level_worst($side,$level)} {
      set level_worst($side,$level) $slack
    }
    if {[string is double -strict $slack] && abs($slack) < 1e20 && $slack < 0} {
      incr level_failing($side,$level)
    }
  }
}
foreach {side check} {max setup min hold} {
  foreach level {top tile} {
    if {$level_worst($side,$level) > 1e20} {
      fail "no $check path ends in the $level level"
    }
    puts $results "${check}_wns_${level}_ps [ps $level_worst($side,$level)]"
  }
  puts $results "${check}_failing_endpoints [expr {$level_failing($side,top) + $level_failing($side,tile)}]"
}
step "slack by level"

# clock arrival
# The SDC's port delays count from the mean arrival over every register that
# the session sees, the tiles' own included here, while sign-off's top run sees
# only the top's. Both means are recorded to show the shift in port budgets.
foreach clock {clk aclk} {
  foreach level {top tile} {
    set sum($level) 0.0
    set count($level) 0
  }
  foreach pin [all_registers -rise_clock $clock -clock_pins] {
    set level [level_of $pin]
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {[string is double -strict $early] && [string is double -strict $late]
        && abs($early) < 1e20 && abs($late) < 1e20} {
      set sum($level) [expr {$sum($level) + 0.5 * ($early + $late)}]
      incr count($level)
    }
  }
  set total [expr {$count(top) + $count(tile)}]
  if {$total > 0} {
    puts $results "${clock}_arrival_all_ps [ps [expr {($sum(top) + $sum(tile)) / $total}]] $total"
  }
  foreach level {top tile} {
    if {$count($level) > 0} {
      puts $results "${clock}_arrival_${level}_ps [ps [expr {$sum($level) / $count($level)}]] $count($level)"
    }
  }
}
step "clock arrival"

# unconstrained endpoints
check_setup -verbose -unconstrained_endpoints > $out/unconstrained.txt
set handle [open $out/unconstrained.txt]
set text [read $handle]
close $handle
set unconstrained 0
if {[string trim $text] ne ""
    && ![regexp {There (?:are|is) (\d+) unconstrained endpoints?} $text -> unconstrained]} {
  fail "check_setup printed no count of unconstrained endpoints: [string range $text 0 200]"
}
puts $results "unconstrained_endpoints $unconstrained"
step "unconstrained endpoints"

puts $results "status ok"
close $results
exit 0
