# Holds a hand-off functional SDC to the mode that sign-off times
set sdc $::env(HANDOFF_SDC)
set file [open $sdc]
set text [read $file]
close $file

# write_sdc breaks long commands over lines
regsub -all {\\\n\s*} $text " " text

# test inputs tied off
set free {}
foreach port {scan_en test_mode} {
  if {![regexp -line "^set_case_analysis 0 \\\[get_ports \\{$port\\}\\\]\$" $text]} {
    lappend free $port
  }
}

# place-and-route multicycles
set multicycles [regexp -all -line {^set_multicycle_path .*\m(scan_en|test_mode)\M} $text]

set faults {}
if {[llength $free]} {
  lappend faults "no set_case_analysis 0 on [join $free { and }]"
}
if {$multicycles} {
  lappend faults "$multicycles multicycle paths from the test inputs"
}
if {[llength $faults]} {
  puts "HANDOFF FAIL [file tail $sdc] is not the functional mode: [join $faults {, }]"
  exit 1
}
puts "HANDOFF sdc [file tail $sdc] PASS: scan_en and test_mode at 0, no test-input multicycle paths"
