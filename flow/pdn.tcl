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

# Stack vias from the M9 straps down to the rails, and to the macros' M4 supply pins
# Each stack carries only tens of microamps, so two cut columns and minimum-width pads on M5 to M8 leave
# the signal tracks under the straps free. The 0.114 um cut pitch keeps V6 and V8 cuts apart, as the
# rule deck asks.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -max_columns 2 -cut_pitch 0.114 -min_width_layers {M5 M6 M7 M8}
define_pdn_grid -name sram -macro -cells {fakeram_256x128 fakeram_256x64} -halo {0 0}
add_pdn_connect -grid sram -layers {M4 M9} -max_columns 2 -cut_pitch 0.114 -min_width_layers {M5 M6 M7 M8}
pdngen

# Add the M8 straps by hand
# pdngen treats M8 straps, which run along the rails, as a layer that the rails must reach and then fails
# its channel repair. Each strap is drawn instead over a rail of its own net, narrow enough to clear the
# other net's stacks on the rails beside it, and it joins M9 through the stacks on its own rail. Over the
# macros it is cut around the other net's stacks.
set m8 [[$db getTech] findLayer M8]
set m8_width 0.36
set m8_spacing 0.04
set m8_half [expr {round($m8_width * $dbu / 2)}]
set m8_clear [expr {round($m8_spacing * $dbu)}]
foreach net_name {VDD VSS} other_name {VSS VDD} first {0 1} {
  set net [$block findNet $net_name]
  set other [$block findNet $other_name]

  # Find the rails and stack pads of this net and the M8 shapes of the other
  set rails {}
  set pads {}
  set blocked {}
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
  foreach swire [$other getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        foreach shape [$box getViaBoxes] {
          if {[$shape getTechLayer] eq $m8} { lappend blocked [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] }
        }
      } elseif {[$box getTechLayer] eq $m8} {
        lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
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
    set cuts {}
    foreach shape $blocked {
      lassign $shape x1 y1 x2 y2
      if {$y2 + $m8_clear > $low && $y1 - $m8_clear < $high} { lappend cuts [list [expr {$x1 - $m8_clear}] [expr {$x2 + $m8_clear}]] }
    }
    set joins {}
    foreach shape $pads {
      lassign $shape x1 y1 x2 y2
      if {$y1 <= $best && $y2 >= $best} { lappend joins [list $x1 $x2] }
    }
    set pieces {}
    set x [$core_box xMin]
    foreach cut [lsort -integer -index 0 $cuts] {
      lassign $cut cut_low cut_high
      if {$cut_low > $x} { lappend pieces [list $x $cut_low] }
      set x [expr {max($x, $cut_high)}]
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
