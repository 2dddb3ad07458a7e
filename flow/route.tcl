# Detailed routing stage

set stage_input groute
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
    puts [format "route: %s, %s setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $label $corner \
      [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner] [worst_slack -min -scene $corner]]
  }
}
set_routing_layers -signal M2-M7 -clock M5-M7

# Route in detail and allow no violation
detailed_route -output_drc $layout_dir/route_drc.rpt -verbose 1
if {![file exists $layout_dir/route_drc.rpt]} { error "route: the router wrote no violation report" }
set report [open $layout_dir/route_drc.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $report]]
close $report
puts "route: $violations violations after detailed routing"
if {$violations > 0} {
  write_db $layout_dir/route_failed.odb
  error "route: $violations violations left, see $layout_dir/route_drc.rpt"
}
puts "route: [check_antennas] antenna violations on the detailed routes"

# Fill the rows, each with the cells of its own threshold flavour
filler_placement {DECAPx*_ASAP7_75t_* FILLER*_ASAP7_75t_*}
global_connect
check_placement

# Write the layout before any extraction, which drops the router's patches
write_db $layout_dir/route.odb
write_def $layout_dir/route.def

# Extract and time the routed layout at each corner
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $layout_dir/route.spef
foreach corner $corners {
  read_spef -corner $corner $layout_dir/route.spef
}
read_sdc $::env(SDC_FILE)
report_slack "routed"
