# Global placement stage

set stage_input floorplan
source flow/setup.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

source flow/slices.tcl
source flow/macro_gates.tcl
source flow/regions.tcl
source flow/spares.tcl

# Keep the logic out of the corners of S2 and S3 at the middle channel while the cells are spread
# The nets along the channel turn there into the window channel, down to the state macros' pins, and with
# the result assembler's cells packed into the corner, global routing left one or two vertical tracks over.
# Repair buffers may still stand there, so the blockages go once the cells are spread.
set mouth_blockages {}
foreach name {u_state_ram2 u_state_ram3} {
  set box [[$block findInst $name.u_macro] getBBox]
  set right [expr {[$box xMin] - round($halo_x * $dbu)}]
  set left [expr {$right - round(4.0 * $dbu)}]
  if {[$box yMax] < ([[$block getCoreArea] yMin] + [[$block getCoreArea] yMax]) / 2} {
    set top [$box yMax]
    set bottom [expr {$top - round(10 * $row_height * $dbu)}]
  } else {
    set bottom [$box yMin]
    set top [expr {$bottom + round(10 * $row_height * $dbu)}]
  }
  lappend mouth_blockages [odb::dbBlockage_create $block $left $bottom $right $top]
  puts [format "global: no cells at %.3f .. %.3f, %.3f .. %.3f um during spreading" [expr {double($left) / $dbu}] \
    [expr {double($right) / $dbu}] [expr {double($bottom) / $dbu}] [expr {double($top) / $dbu}]]
}

# Spread the cells, weighting late nets and crowded gcells
# The channel regions fill 40 to 68% on average. At a target density of 0.8 the placer packed the window
# channel to 80% beside the middle of the state columns and global routing overflowed there, so the
# target is 0.7.
global_placement -timing_driven -routability_driven -density 0.70

foreach blockage $mouth_blockages { odb::dbBlockage_destroy $blockage }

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
