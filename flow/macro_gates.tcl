# Macro clock gates

# Fix each macro's clock gate beside its clock pin, before the cells are spread
# The gate drives the 25 fF pin alone, so it is sized up to ICGx5, which gives the slew of a strong leaf
# buffer. It stands 3.5 um out from the macro's pin edge, beyond the 3 um band in which the grid has no
# rail-end stacks, so that the clock tree stage can give it stacks of its own. Fixed this early, it draws
# the logic of its enable to it, rather than leaving that logic where the placer first put the gate.
set gate_master [$db findMaster ICGx5_ASAP7_75t_L]
set gate_clear [expr {round(3.5 * $dbu)}]
if {[info exists ::env(FLOORPLAN_GATE_CLEAR)] && $::env(FLOORPLAN_GATE_CLEAR) ne ""} {
  set gate_clear [expr {round($::env(FLOORPLAN_GATE_CLEAR) * $dbu)}]
}

set placed_gates 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  set driver [[$pin getNet] getFirstOutput]
  if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
    error "macro_gates: the clock pin of [$inst getName] is driven by no clock gate"
  }
  set gate [$driver getInst]
  $gate swapMaster $gate_master
  set width [$gate_master getWidth]

  # Find the site beside the pin edge, in the pin's row, stepping outward while taken
  set box [$pin getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set outline [$inst getBBox]
  if {$pin_x - [$outline xMin] < [$outline xMax] - $pin_x} {
    set direction -1
    set x [expr {[$outline xMin] - $gate_clear - $width}]
  } else {
    set direction 1
    set x [expr {[$outline xMax] + $gate_clear}]
  }
  set row [expr {round(double($pin_y - [$core_box yMin]) / $row_height_dbu - 0.5)}]
  set row_y [expr {[$core_box yMin] + $row * $row_height_dbu}]
  set site [expr {round(double($x - [$core_box xMin]) / $site_width_dbu)}]
  while 1 {
    set x1 [expr {[$core_box xMin] + $site * $site_width_dbu}]
    set x2 [expr {$x1 + $width}]
    set free 1
    if {[dict exists $taken $row_y]} {
      foreach span [dict get $taken $row_y] {
        if {[lindex $span 0] < $x2 && [lindex $span 1] > $x1} { set free 0; break }
      }
    }
    if {$free} break
    incr site $direction
  }
  $gate setLocationOrient [dict get $row_orient $row_y]
  $gate setLocation $x1 $row_y
  $gate setPlacementStatus FIRM
  dict lappend taken $row_y [list $x1 $x2]
  incr placed_gates
  puts [format "macro_gates: %s at (%.3f, %.3f)" [$gate getName] [expr {double($x1) / $dbu}] [expr {double($row_y) / $dbu}]]
}
if {$placed_gates != 16} { error "macro_gates: $placed_gates macro clock gates placed, 16 expected" }
