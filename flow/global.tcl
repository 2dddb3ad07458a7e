# Global placement stage

set stage_input floorplan
source flow/setup.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

source flow/slices.tcl
source flow/regions.tcl

# Spread the cells, weighting late nets
global_placement -timing_driven -routability_driven -density 0.80

# Drop the regions once the units stand in their channels
# Repair and clock buffers join no group, and the legalizer keeps every cell outside a group out of its
# region, so the regions guide global placement alone.
dict for {name group} $region_groups {
  set region [$group getRegion]
  odb::dbGroup_destroy $group
  odb::dbRegion_destroy $region
}

source flow/chains.tcl

write_db $layout_dir/global.odb
write_def $layout_dir/global.def
