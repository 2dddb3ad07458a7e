# Final stage

set stage_input eco
source flow/setup.tcl
set corners {slow typical fast}
source flow/corners.tcl
set block [ord::get_db_block]

# Write the layout, then the netlist without the cells that only fill rows
write_db $layout_dir/final.odb
write_def $layout_dir/final.def
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[string match {DECAP*} [$master getName]] || [string match {FILLER*} [$master getName]] ||
        [$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER}} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $layout_dir/final.v

# Extract the routed wires once and time them at every corner
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $layout_dir/final.spef
foreach corner $corners {
  read_spef -corner $corner $layout_dir/final.spef
}

# Write a short timing report at each corner
set report $layout_dir/final_timing.rpt
file delete $report
foreach corner $corners {
  puts [format "final: %s setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" $corner \
    [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner] \
    [worst_slack -min -scene $corner] [total_negative_slack -min -scene $corner]]
  report_checks -scene $corner -path_delay max -group_path_count 5 -format end -digits 1 >> $report
  report_checks -scene $corner -path_delay min -group_path_count 5 -format end -digits 1 >> $report
  report_checks -scene $corner -path_delay max -digits 1 -fields {slew cap fanout} >> $report
  report_clock_latency -scenes $corner -digits 1 >> $report
}
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 >> $report
puts [format "final: %d slew, %d capacitance and %d fanout violations" [sta::max_slew_violation_count] \
  [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
puts "final: report in $report"
