# Global placement stage

set stage_input floorplan
source flow/setup.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

source flow/slices.tcl
source flow/macro_gates.tcl

# Fix the reset synchronizer's output register at the middle of the window channel, in a derivative
# Its net reaches every channel through the buffer tree that repair builds later, and the placer, which
# leaves so wide a net out, drew the register to the reset pin in the southwest corner. Its path to the field
# stream's valid output at the east edge then missed setup by 93 ps after the clock tree.
if {[info exists ::env(FLOORPLAN_RESET_SITE)] && $::env(FLOORPLAN_RESET_SITE) eq "middle"} {
  set inst [$block findInst {u_reset_sync.reset_q$_DFF_P_}]
  if {$inst eq "NULL"} { error "global: no register u_reset_sync.reset_q" }
  set x [expr {([[[$block findInst u_state_ram0.u_macro] getBBox] xMax] + [[[$block findInst u_state_ram2.u_macro] getBBox] xMin]) / 2}]
  set y [expr {([[[$block findInst u_hist_ram0.u_macro] getBBox] yMax] + [[[$block findInst u_hist_ram4.u_macro] getBBox] yMin]) / 2}]
  set row [expr {round(double($y - [$core_box yMin]) / $row_height_dbu) + 2}]
  set row_y [expr {[$core_box yMin] + $row * $row_height_dbu}]
  set width [[$inst getMaster] getWidth]
  set site [expr {round(double($x - [$core_box xMin]) / $site_width_dbu)}]
  while 1 {
    set x1 [expr {[$core_box xMin] + $site * $site_width_dbu}]
    set free 1
    if {[dict exists $taken $row_y]} {
      foreach span [dict get $taken $row_y] {
        if {[lindex $span 0] < $x1 + $width && [lindex $span 1] > $x1} { set free 0; break }
      }
    }
    if {$free} break
    incr site
  }
  $inst setLocationOrient [dict get $row_orient $row_y]
  $inst setLocation $x1 $row_y
  $inst setPlacementStatus FIRM
  dict lappend taken $row_y [list $x1 [expr {$x1 + $width}]]
  puts [format "global: %s fixed at (%.3f, %.3f)" [$inst getName] [expr {double($x1) / $dbu}] [expr {double($row_y) / $dbu}]]
}
source flow/regions.tcl
source flow/spares.tcl

# Keep the logic out of the corners of S2 and S3 at the middle channel while the cells are spread
# The nets along the channel turn there into the window channel, down to the state macros' pins, and with
# the result assembler's cells packed into the corner, global routing left one or two vertical tracks over.
# Repair buffers may still stand there, so the blockages go once the cells are spread.
set mouth_blockages {}
set mouth_rows 10
if {[info exists ::env(FLOORPLAN_MOUTH_ROWS)] && $::env(FLOORPLAN_MOUTH_ROWS) ne ""} { set mouth_rows $::env(FLOORPLAN_MOUTH_ROWS) }
foreach name {u_state_ram2 u_state_ram3} {
  set box [[$block findInst $name.u_macro] getBBox]
  set right [expr {[$box xMin] - round($halo_x * $dbu)}]
  set left [expr {$right - round(4.0 * $dbu)}]
  if {[$box yMax] < ([[$block getCoreArea] yMin] + [[$block getCoreArea] yMax]) / 2} {
    set top [$box yMax]
    set bottom [expr {$top - round($mouth_rows * $row_height * $dbu)}]
  } else {
    set bottom [$box yMin]
    set top [expr {$bottom + round($mouth_rows * $row_height * $dbu)}]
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

# A derivative keeps them through the placement stage's repair and legalization
# In its narrower window channel, the inverters in front of S3's address and data pins and the repair
# buffers filled the corner once the blockages went, and global routing left a vertical track over there.
if {![info exists ::env(FLOORPLAN_MOUTHS)] || $::env(FLOORPLAN_MOUTHS) ne "place"} {
  foreach blockage $mouth_blockages { odb::dbBlockage_destroy $blockage }
}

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
