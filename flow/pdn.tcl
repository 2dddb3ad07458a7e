# Power grid

# Join every supply pin to its net
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Rails on M1 and M2, and M9 straps centred in the core as the block's supply pins
# The 10 um step puts a strap of each net over every macro and lines up with the 40 um bump pitch.
set strap_width 1.6
set strap_pitch 10.0
set step [expr {$strap_pitch / 2}]
set x_offset [expr {fmod($core_width - $strap_width, $step) / 2}]
define_pdn_grid -name core -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M9 -width $strap_width -pitch $strap_pitch -offset $x_offset

# Stack vias from the M9 straps down to the rails
# Each stack carries only tens of microamps, so two cut columns and minimum-width pads on M5 to M8 leave
# the signal tracks under the straps free. The 0.114 um cut pitch keeps V6 and V8 cuts apart, as the
# rule deck asks.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -max_columns 2 -cut_pitch 0.114 -min_width_layers {M5 M6 M7 M8}

# Join each macro to the M9 straps through M8 stripes over a few of its own supply rows
# A stack on every M4 supply row under every strap left M6, the only signal layer that crosses a macro
# column, a few tracks a gcell. The stripes instead lie over one VDD and one VSS row every 20.74 um
# (27 rows), and each joins its row through a via array of 64 cuts a layer, 7.2 um long in the middle of
# the macro, so that vertical wires still pass over the outer 4.7 um on each side. The kit's M5 to M6 via
# rule gives one cut, so the array uses its fixed via. The cuts on M5 and M7 stand apart at twice the cut
# pitch, because a merged pad 7.2 um wide breaks the deck's limit of 0.64 um on the width of a vertical
# layer. The rows lie at other heights in a macro that is mirrored about x, so each master and mirror has
# its own grid.
set row_pitch 0.768
set stripe_width 0.288
set stripe_pitch [expr {27 * $row_pitch}]
foreach master {fakeram_256x128 fakeram_256x64} {
  set height [expr {double([[$db findMaster $master] getHeight]) / $dbu}]
  set rows {}
  foreach mpin [[[$db findMaster $master] findMTerm VDD] getMPins] {
    foreach box [$mpin getGeometry] {
      lappend rows [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]
    }
  }
  set first_row [tcl::mathfunc::min {*}$rows]
  set last_row [tcl::mathfunc::max {*}$rows]
  foreach {group orients row} [list upright {R0 MY} $first_row mirrored {MX R180} [expr {$height - $last_row}]] {
    set grid ${master}_$group
    define_pdn_grid -name $grid -macro -cells $master -orient $orients -halo {0 0} -starts_with POWER
    add_pdn_stripe -grid $grid -layer M8 -width $stripe_width -pitch $stripe_pitch \
      -spacing [expr {$row_pitch / 2 - $stripe_width}] -offset [expr {$row + 13 * $row_pitch}] -starts_with POWER
    add_pdn_connect -grid $grid -layers {M4 M8} -cut_pitch 0.114 -max_columns 64 -fixed_vias {VIA56} \
      -split_cuts {M5 0.228 M7 0.228}
    add_pdn_connect -grid $grid -layers {M8 M9} -cut_pitch 0.114
  }
}
pdngen

# Add the M8 straps of the core by hand
# pdngen treats M8 straps, which run along the rails, as a layer that the rails must reach and then fails
# its channel repair. Each strap is drawn instead over a rail of its own net, narrow enough to clear the
# other net's stacks on the rails beside it, and it joins M9 through the stacks on its own rail. It stops
# at the macro halos and short of the macro stripes, which reach out to the nearest M9 strap, so that it
# never meets a stripe edge to edge.
set m8 [[$db getTech] findLayer M8]
set m8_width 0.36
set m8_half [expr {round($m8_width * $dbu / 2)}]
set macro_clear [expr {round($halo_x * $dbu)}]
set stripe_clear [expr {round(0.08 * $dbu)}]
set cuts {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend cuts [list [expr {[$box xMin] - $macro_clear}] [expr {[$box yMin] - $macro_clear}] \
    [expr {[$box xMax] + $macro_clear}] [expr {[$box yMax] + $macro_clear}]]
}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $m8 || [$box getDX] < 2 * $dbu} continue
      lappend cuts [list [expr {[$box xMin] - $stripe_clear}] [expr {[$box yMin] - $stripe_clear}] \
        [expr {[$box xMax] + $stripe_clear}] [expr {[$box yMax] + $stripe_clear}]]
    }
  }
}
foreach net_name {VDD VSS} first {0 1} {
  set net [$block findNet $net_name]

  # Find the rails and the stack pads of this net
  set rails {}
  set pads {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        foreach shape [$box getViaBoxes] {
          if {[$shape getTechLayer] eq $m8} { lappend pads [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] }
        }
      } elseif {[[$box getTechLayer] getName] eq "M2"} {
        lappend rails [expr {([$box yMin] + [$box yMax]) / 2}]
      }
    }
  }
  set rails [lsort -integer -unique $rails]

  # Draw one strap every 10 um on the nearest rail, the nets 5 um apart
  set swire [odb::dbSWire_create $net ROUTED]
  set segments 0
  set strap_count 0
  set core_box [$block getCoreArea]
  for {set target [expr {[$core_box yMin] + round(($first * $step + $step / 2) * $dbu)}]} \
      {$target < [$core_box yMax]} {incr target [expr {round($strap_pitch * $dbu)}]} {
    set best [lindex $rails 0]
    foreach rail $rails { if {abs($rail - $target) < abs($best - $target)} { set best $rail } }
    set low [expr {$best - $m8_half}]
    set high [expr {$best + $m8_half}]
    set gaps {}
    foreach cut $cuts {
      lassign $cut x1 y1 x2 y2
      if {$y2 > $low && $y1 < $high} { lappend gaps [list $x1 $x2] }
    }
    set joins {}
    foreach shape $pads {
      lassign $shape x1 y1 x2 y2
      if {$y1 <= $best && $y2 >= $best} { lappend joins [list $x1 $x2] }
    }
    set pieces {}
    set x [$core_box xMin]
    foreach gap [lsort -integer -index 0 $gaps] {
      lassign $gap gap_low gap_high
      if {$gap_low > $x} { lappend pieces [list $x $gap_low] }
      set x [expr {max($x, $gap_high)}]
    }
    if {$x < [$core_box xMax]} { lappend pieces [list $x [$core_box xMax]] }

    # Keep the pieces that reach a stack of their own net
    foreach piece $pieces {
      lassign $piece piece_low piece_high
      foreach join $joins {
        if {[lindex $join 1] > $piece_low && [lindex $join 0] < $piece_high} {
          odb::dbSBox_create $swire $m8 $piece_low $low $piece_high $high STRIPE
          incr segments
          break
        }
      }
    }
    incr strap_count
  }
  puts "pdn: $strap_count M8 straps of $net_name in $segments pieces"
}
puts [format "pdn: M9 straps from x %.3f, %.1f um wide, each net every %.1f um" \
  [expr {$core_x0 + $x_offset}] $strap_width $strap_pitch]

# Stop here if any supply shape is left unconnected
foreach net_name {VDD VSS} {
  if {![check_power_grid -net $net_name -error_file $layout_dir/grid_$net_name.rpt]} {
    error "pdn: $net_name has unconnected shapes, see grid_$net_name.rpt"
  }
}
