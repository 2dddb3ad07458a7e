# Global routing stage

set stage_input cts
source flow/setup.tcl
set corners {slow fast}
source flow/corners.tcl
set block [ord::get_db_block]

# Time the built tree, with the port budgets that count from it
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# Report setup and hold at each corner under one label
proc report_slack {label} {
  foreach corner $::corners {
    puts [format "groute: %s, %s setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $label $corner \
      [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner] [worst_slack -min -scene $corner]]
  }
}

# Route signals on M2 to M7, reaching M1 only at the pins, and the clock above its leaves on M5 to M7
set_routing_layers -signal M2-M7 -clock M5-M7

# Keep free a share of each layer's tracks for detailed routing, the most where the cell pins crowd
# M2 keeps 0.30, M3 0.20 and M4 0.20. With 0.45 on M2 or 0.25 on M3, global routing of the split
# columns left a track over at the upper corners of S2, where the nets along the middle channel turn
# down to its pins, while detailed routing of a layout that had passed ended clean in about a minute.
# M6 keeps all of its tracks. It is the only horizontal layer over the macro columns, and over the S2 and
# S3 column, which the traffic between the window channel and the east half crosses, it needs every
# track. M5 and M7 keep 0.05, since the read data of each upper state macro runs down the window channel
# on them to the multiplexers beside the lower macro's read pins, and they have no pin access.
set_global_routing_layer_adjustment M2 0.30
set_global_routing_layer_adjustment M3 0.20
if {[info exists ::env(GROUTE_M3_ADJUSTMENT)] && $::env(GROUTE_M3_ADJUSTMENT) ne ""} {
  set_global_routing_layer_adjustment M3 $::env(GROUTE_M3_ADJUSTMENT)
}
set_global_routing_layer_adjustment M4 0.20
set_global_routing_layer_adjustment M5 0.05
set_global_routing_layer_adjustment M6 0.0
set_global_routing_layer_adjustment M7 0.05
if {[info exists ::env(GROUTE_UPPER_ADJUSTMENT)] && $::env(GROUTE_UPPER_ADJUSTMENT) ne ""} {
  set_global_routing_layer_adjustment M5 $::env(GROUTE_UPPER_ADJUSTMENT)
  set_global_routing_layer_adjustment M7 $::env(GROUTE_UPPER_ADJUSTMENT)
}

# Route globally and stop on any overflow
# The router writes its congestion report only when routes are left over the adjusted capacity.
set congestion_report $layout_dir/groute_congestion.rpt
file delete $congestion_report
# The router's early end stopped one placement at round 26 of 50 with the overflow still falling (15 to
# 8 gcell edges of one track, at the M9 straps in the middle channel), so it gets 100 rounds and no early end.
global_route -congestion_report_file $congestion_report -verbose -allow_congestion -congestion_iterations 100
if {[file exists $congestion_report]} {
  set report [open $congestion_report]
  set text [read $report]
  close $report
  set edges [regexp -all -line {^violation type:} $text]
  set excess 0
  foreach {match congestion} [regexp -all -inline {congestion:(\d+)} $text] {
    set excess [expr {max($excess, $congestion)}]
  }
  write_db $layout_dir/groute_failed.odb
  error "groute: global routing left overflow at $edges places, up to $excess tracks, see $congestion_report"
}
puts "groute: no overflow after global routing"
estimate_parasitics -global_routing

# Read the constraints again on the estimated wires, so that the port budgets count from the register
# nearest the mean clock arrival of the routed tree
read_sdc $::env(SDC_FILE)
source flow/port_margin.tcl
report_slack "global route"

# Repair on the global routes, keeping a margin on slew and load for the detailed wires
# Aim at the ECO stage's targets of 10 ps setup and 15 ps hold, so that the ECO has little left to do. Hold is
# repaired to 12 ps here, and the ECO stage takes it to its target.
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 10
repair_timing -setup -repair_tns 100 -setup_margin 10
repair_timing -hold -hold_margin 12
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_slack "repaired"

# Stop when timing is too far from closure for detailed routing, which a route far from closure wastes
set period [get_property [get_clocks clk] period]
set slow_setup [worst_slack -max -scene slow]
set fast_hold [worst_slack -min -scene fast]
if {$slow_setup < -0.05 * $period || $fast_hold < -10} {
  write_db $layout_dir/groute_failed.odb
  error [format "groute: setup WNS %.1f ps or hold WNS %.1f ps is too far from closure for detailed routing" $slow_setup $fast_hold]
}

# Repair antennas on the global routes by layer jumps, since the kit has no diode cell
set antennas [check_antennas]
puts "groute: $antennas antenna violations on the global routes"
if {$antennas > 0} {
  repair_antennas -jumper_only
}

# Write the globally routed layout, with its guides, for detailed routing
write_db $layout_dir/groute.odb
