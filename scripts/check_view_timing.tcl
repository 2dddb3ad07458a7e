# Netlist, constraints and parasitics read-back

set views_dir $::env(VIEWS_DIR)
set sdc_file $::env(SDC_FILE)
set tolerance 1.0
set failures 0
proc check {ok text} {
  global failures
  if {$ok} {
    puts "check: ok   $text"
  } else {
    puts "check: FAIL $text"
    incr failures
  }
}

# Refuse constraints that need a file of this machine
set file [open $sdc_file]
set constraints [read $file]
close $file
set outside [regexp -all -inline -line {^.*(?:\msource\M|/opt/|::env|at_mean_arrival|mean_clock_arrival).*$} $constraints]
check [expr {![llength $outside]}] "[file tail $sdc_file] sources and calls nothing outside itself [lrange $outside 0 1]"

# Read the delivered netlist and constraints in a fresh session at the slow corner, with the flow's timer settings
source flow/setup.tcl
set corners {slow}
source flow/corners.tcl
read_spef -corner slow $views_dir/$top.spef

# Find every pin that the constraints name
set unmatched {}
foreach {call name} [regexp -all -inline {get_pins \{([^\}]*)\}} $constraints] {
  if {[llength [get_pins -quiet $name]] != 1} { lappend unmatched $name }
}
check [expr {![llength $unmatched]}] "every pin that the constraints name is found, [llength $unmatched] not [lrange $unmatched 0 1]"

# Time the netlist and hold setup to the final report when it gives a figure
set view_mode $::env(VIEW_MODE)
set setup [worst_slack -max -scene slow]
set hold [worst_slack -min -scene slow]
puts [format "check: %s mode, slow corner setup WNS %.2f ps, hold WNS %.2f ps" $view_mode $setup $hold]
if {[info exists ::env(FINAL_LOG)]} {
  set file [open $::env(FINAL_LOG)]
  set log [read $file]
  close $file
  set label [expr {$view_mode eq "func" ? "slow" : "$view_mode slow"}]
  if {![regexp "final: $label setup WNS (-?\[0-9.\]+) ps" $log -> reported]} {
    check 0 "the final log $::env(FINAL_LOG) gives the $view_mode mode's slow corner setup slack"
  } else {
    check [expr {abs($setup - $reported) <= $tolerance}] \
      [format "setup WNS %.2f ps against %.1f ps in the final report, %.1f ps allowed" $setup $reported $tolerance]
  }
}

if {$failures} {
  puts "FAIL: check_view_timing, $failures failed"
  exit 1
}
puts "PASS: check_view_timing"
