# Placed design reports

set report_dir $layout_dir

# Timing at the slow corner, with the SDC's derates and uncertainty
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {slew cap fanout} \
  -digits 1 > $report_dir/place_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $report_dir/place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 > $report_dir/place_electrical.rpt
set wns [sta::worst_slack_cmd max]
set tns [sta::total_negative_slack_cmd max]
puts [format "report: setup WNS %.1f ps, TNS %.1f ps" [expr {min(0, $wns) * 1e12}] [expr {$tns * 1e12}]]
puts "report: [sta::endpoint_violation_count max] setup endpoints failing"

# Cells, area and utilization
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set cell_area 0.0
set macro_area 0.0
set cells 0
set slvt 0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[$master getType] in {CORE_WELLTAP ENDCAP}} continue
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
  if {[string match SDFH* [$master getName]] || [string match DFF* [$master getName]]} { incr flops }
}
puts [format "report: %d cells, %d flops, %.1f%% SLVT" $cells $flops [expr {100.0 * $slvt / $cells}]]
puts [format "report: cell area %.1f um2, macro area %.1f um2, core %.1f um2, utilization %.2f%%" \
  $cell_area $macro_area $core_area [expr {100 * ($cell_area + $macro_area) / $core_area}]]
puts [format "report: density of the free core %.2f%%" [expr {100 * $cell_area / ($core_area - $macro_area)}]]
