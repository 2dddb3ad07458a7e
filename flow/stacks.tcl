# Supply stacks from the M2 rails up to the M8 straps, shared by the power grid and the clock tree stage

# Give the stacks of a net by rail: a dictionary from each rail's centre height to the x of its stacks
# A stack is found by its M2 to M3 via, which only the grid's stacks have.
proc rail_stacks {net} {
  set stacks {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} continue
      set via [$box getBlockVia]
      if {$via eq "NULL" || ![string match "VIA23*" [$via getName]]} continue
      dict lappend stacks [lindex [$box getViaXY] 1] [lindex [$box getViaXY] 0]
    }
  }
  return $stacks
}

# Give the rails of a net: a dictionary from each rail's centre height to the x spans of its M2 pieces
proc supply_rails {net} {
  set rails {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M2"} {
        dict lappend rails [expr {([$box yMin] + [$box yMax]) / 2}] [list [$box xMin] [$box xMax]]
      }
    }
  }
  return $rails
}

# Give one stack of a net as a list of parts relative to its via centre: its vias from M2 to M8 and its
# pads on M3 to M7
proc stack_template {net stacks} {
  set origin [lindex [dict keys $stacks] 0]
  set template_x [lindex [dict get $stacks $origin] 0]
  set template {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        lassign [$box getViaXY] x y
        set via [$box getBlockVia]
        if {$via eq "NULL"} { set via [$box getTechVia] }
        set bottom [[$via getBottomLayer] getName]
        if {$x == $template_x && $y == $origin && $bottom in {M2 M3 M4 M5 M6 M7}} {
          lappend template [list via $via 0 0]
        }
      } else {
        set layer [$box getTechLayer]
        if {[$layer getName] ni {M3 M4 M5 M6 M7}} continue
        if {[$box xMin] <= $template_x && [$box xMax] >= $template_x && [$box yMin] <= $origin && [$box yMax] >= $origin} {
          lappend template [list wire $layer [expr {[$box xMin] - $template_x}] [expr {[$box yMin] - $origin}] \
            [expr {[$box xMax] - $template_x}] [expr {[$box yMax] - $origin}]]
        }
      }
    }
  }
  return $template
}

# Draw a copy of a stack on a special wire, with its via centre at x on the rail at height y
proc copy_stack {swire template x y} {
  foreach part $template {
    if {[lindex $part 0] eq "via"} {
      odb::dbSBox_create $swire [lindex $part 1] $x $y STRIPE
    } else {
      lassign $part kind layer x1 y1 x2 y2
      odb::dbSBox_create $swire $layer [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}] STRIPE
    }
  }
}
