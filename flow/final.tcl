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

# Extract the routed wires once and read them at every corner
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $layout_dir/final.spef
foreach corner $corners {
  read_spef -corner $corner $layout_dir/final.spef
}

# Read both modes' constraints on the extracted wires
# The port budgets count from the register nearest the mean clock arrival, which the SDC picks as it is
# read. Read before the wires, it picked a register 20 ps early and put the flow's setup slack 15 ps
# above sign-off's. The first mode named takes over the set-up's scenes.
set ::clock_tree_built 1
read_sdc -mode func $::env(SDC_FILE)
read_sdc -mode shift $::env(SHIFT_SDC)
define_corner_scenes shift shift_
foreach corner $corners {
  read_spef -corner shift_$corner $layout_dir/final.spef
}

# Write a short timing report of each mode at each corner
set report $layout_dir/final_timing.rpt
file delete $report
foreach prefix {"" shift_} {
  foreach corner $corners {
    set scene $prefix$corner
    puts [format "final: %s%s setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" \
      [expr {$prefix eq "" ? "" : "shift "}] $corner \
      [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
      [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
    report_checks -scene $scene -path_delay max -group_path_count 5 -format end -digits 1 >> $report
    report_checks -scene $scene -path_delay min -group_path_count 5 -format end -digits 1 >> $report
    report_checks -scene $scene -path_delay max -digits 1 -fields {slew cap fanout} >> $report
    report_checks -scene $scene -path_delay min -digits 1 -fields {slew cap fanout} >> $report
  }
}
foreach corner $corners {
  report_clock_latency -scenes $corner -digits 1 >> $report
}
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 >> $report
puts [format "final: %d slew, %d capacitance and %d fanout violations" [sta::max_slew_violation_count] \
  [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
puts "final: report in $report"
