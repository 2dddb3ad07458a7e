# Global placement stage

set stage_input floorplan
source flow/setup.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

source flow/slices.tcl
source flow/macro_gates.tcl
source flow/regions.tcl

# Spread the cells, weighting late nets and crowded gcells
# The channel regions fill 40 to 68% on average. At a target density of 0.8 the placer packed the window
# channel to 80% beside the middle of the state columns and global routing overflowed there, so the
# target is 0.7.
global_placement -timing_driven -routability_driven -density 0.70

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
