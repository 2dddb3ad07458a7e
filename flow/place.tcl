# Placement stage

set stage_input global
source flow/setup.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Buffer the ports, as the sign-off's electrical check asks
# Free scan_en meanwhile, because buffer_ports passes over an input under case analysis, and the shift
# mode times scan_en as a switching input.
unset_case_analysis [get_ports scan_en]
buffer_ports -inputs -outputs
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement

# Repair slew, capacitance and fanout, then setup at the slow corner with ideal clocks
source tools/repair.tcl
repair_design
repair_timing -setup -repair_tns 100

# Legalize
detailed_placement
improve_placement

# Drop the blockages at the mouths of S2 and S3, where a derivative keeps them until now
# The taps and clock gates under them are fixed, and the placement check counts them as overlaps.
if {[info exists ::env(FLOORPLAN_MOUTHS)] && $::env(FLOORPLAN_MOUTHS) eq "place"} {
  foreach blockage [$block getBlockages] { odb::dbBlockage_destroy $blockage }
}
check_placement -verbose
estimate_parasitics -placement

write_db $layout_dir/place.odb
write_def $layout_dir/place.def

source flow/reports.tcl
