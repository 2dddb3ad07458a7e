# Placement stage

set stage_input global
source flow/setup.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Buffer the ports, as the sign-off's electrical check asks
# scan_en is under case analysis, so buffer_ports passes it over, and the repairs build its tree instead.
buffer_ports -inputs -outputs
estimate_parasitics -placement

# Repair slew, capacitance and fanout, then setup at the slow corner with ideal clocks
repair_design
repair_timing -setup -repair_tns 100

# Legalize
detailed_placement
improve_placement
check_placement -verbose
estimate_parasitics -placement

write_db $layout_dir/place.odb
write_def $layout_dir/place.def

source flow/reports.tcl
