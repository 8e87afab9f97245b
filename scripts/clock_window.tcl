# Window of the aclk port edge against the clk port edge for the paths between the two clocks

proc fail {message} {
  puts "clock-window: FAIL $message"
  exit 1
}

proc input_file {name} {
  set path $::env(OPU_WINDOW_$name)
  if {$path eq "" || ![file readable $path]} {
    fail "OPU_WINDOW_$name: '$path' does not exist"
  }
  return $path
}

set db [input_file DB]
set spef [input_file SPEF]
set sdc [input_file SDC]
set out $::env(OPU_WINDOW_OUT)
set corners {slow typical fast}

# one session per corner
# A generated or forwarded clock's latency mixes the corners when several are
# loaded, so every corner is timed in an openroad session of its own.
if {![info exists ::env(OPU_WINDOW_CORNER)]} {
  file mkdir $out
  set failures 0
  set low -1e30
  set high 1e30
  foreach corner $corners {
    set ::env(OPU_WINDOW_CORNER) $corner
    file delete $out/$corner.window
    catch {exec [info nameofexecutable] -exit -no_init -threads 2 -log $out/$corner.log [info script] >& /dev/null}
    set log [open $out/$corner.log]
    foreach line [split [read $log] "\n"] {
      if {[regexp {^(clock-window|Error|\[ERROR)} $line]} {
        puts $line
      }
    }
    close $log
    if {![file exists $out/$corner.window]} {
      incr failures
      continue
    }
    set result [open $out/$corner.window]
    lassign [read $result] corner_low corner_high
    close $result
    set low [expr {max($low, $corner_low)}]
    set high [expr {min($high, $corner_high)}]
  }
  if {$failures} {
    fail "$failures of [llength $corners] corners gave no window"
  }
  puts [format "clock-window all corners: aclk edge from %+.1f to %+.1f ps after the clk edge" $low $high]
  if {$low > $high} {
    fail "the corners have no common window"
  }
  if {$low > 0.0 || $high < 0.0} {
    fail "the common window leaves out aligned edges"
  }
  puts "clock-window: PASS, aligned edges meet setup and hold at every corner"
  exit 0
}

# libraries
# The kit's cell libraries come first, so the session works in ps and fF as
# the SDC does.
set corner $::env(OPU_WINDOW_CORNER)
set kit [dict get {slow WC_NLDM_LIB_FILES typical TC_NLDM_LIB_FILES fast BC_NLDM_LIB_FILES} $corner]
set libs [concat $::env($kit) $::env(OPU_WINDOW_TILE_VIEWS)/opu_tile_$corner.lib $::env(OPU_WINDOW_SRAM_LIBS)]
foreach lib $libs {
  if {![file readable $lib]} {
    fail "$corner: Liberty file $lib does not exist"
  }
  read_liberty $lib
}

# design, parasitics and functional constraints
# The port delays count from a register near the mean clock arrival, which is
# chosen when the SDC is read, so the parasitics go in first. The SDC's port
# loads reach an already reduced net only when the parasitics are read again.
read_db $db
unset -nocomplain ::env(OPU_SCAN_FREE)
set ::clock_tree_built 1
read_spef $spef
read_sdc $sdc
read_spef $spef
set_propagated_clock [all_clocks]

# annotation
# A driver with no loads (a clock tree's dummy load, an unused input port) has
# no net to extract and is left out.
with_output_to_variable report {
  report_parasitic_annotation -report_unannotated
}
set section ""
set missing {}
foreach line [split $report "\n"] {
  if {[regexp {^Found \d+ unannotated drivers} $line]} {
    set section whole
  } elseif {[regexp {^Found \d+ partially unannotated drivers} $line]} {
    set section partial
  } elseif {$section ne "" && [regexp {^ (\S+)$} $line -> name]} {
    set pin [get_pins -quiet $name]
    if {$section eq "partial"} {
      lappend missing $name
    } elseif {[llength $pin] > 0} {
      set net [$pin net]
      if {$net ne "NULL" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
        lappend missing $name
      }
    } elseif {[llength [get_ports -quiet $name]] > 0} {
      if {[llength [get_pins -quiet -of_objects [get_nets -quiet $name] -filter "direction == input"]] > 0} {
        lappend missing $name
      }
    }
  }
}
if {$section ne "partial"} {
  fail "$corner: report_parasitic_annotation gave no counts"
}
if {[llength $missing] > 0} {
  fail "$corner: [llength $missing] loaded drivers have no or partial parasitics in $spef, for example [join [lrange $missing 0 4] {, }]"
}

# worst slack between the clocks
proc crossing {from to} {
  set found {}
  foreach {side check} {max setup min hold} {
    set paths [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $side \
      -group_path_count 1000000 -endpoint_path_count 1]
    set endpoints {}
    set worst 1e30
    foreach path $paths {
      dict set endpoints [get_full_name [get_property $path endpoint]] 1
      set worst [expr {min($worst, [get_property $path slack])}]
    }
    if {[dict size $endpoints] == 0} {
      fail "$::corner: no $check path from $from to $to is timed"
    }
    puts [format "clock-window %s: %-4s to %-4s %-5s worst slack %7.1f ps over %d endpoints" \
      $::corner $from $to $check $worst [dict size $endpoints]]
    lappend found $worst
  }
  return $found
}

# A later aclk edge (d > 0) gives paths into aclk more setup slack and less
# hold slack, and paths out of it the reverse.
lassign [crossing clk aclk] setup_into hold_into
lassign [crossing aclk clk] setup_out hold_out
set low [expr {max(-$setup_into, -$hold_out)}]
set high [expr {min($hold_into, $setup_out)}]
puts [format "clock-window %s: aclk edge from %+.1f to %+.1f ps after the clk edge%s" $corner $low $high \
  [expr {$low > $high ? ", empty" : ""}]]
set result [open $out/$corner.window w]
puts $result "$low $high"
close $result
