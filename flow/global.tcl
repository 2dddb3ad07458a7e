# Global placement stage

set stage_input floorplan
source flow/setup.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

source flow/slices.tcl

# Spread the cells, weighting late nets
global_placement -timing_driven -density 0.80

source flow/chains.tcl

write_db $layout_dir/global.odb
write_def $layout_dir/global.def
