# Power grid

source flow/stacks.tcl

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
# the signal tracks under the straps free. The pads take one cut on V4 to V7, 57 ohm in the whole stack.
# The 0.114 um cut pitch keeps V6 and V8 cuts apart, as the rule deck asks.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -max_columns 2 -cut_pitch 0.114 -min_width_layers {M5 M6 M7 M8}

# Join each macro to the grid through M8 stripes over some of its own supply rows
# A stack on every M4 supply row left M6, the only signal layer that crosses a macro column, a few tracks
# a gcell. The stripes lie over one VDD and one VSS row every 13 rows in a 256x128 macro and every 9 rows
# in a 256x64 one, which joins 8 and 6 rows of each net (see the back-end document, Power grid). Each stripe joins its row through a via array of 64 cuts a
# layer, 7.2 um long in the middle of the macro, so that vertical wires still pass over the outer 4.7 um on
# each side. The kit's M5 to M6 via rule gives one cut, so the array uses its fixed via. The cuts on M5 and
# M7 stand apart at twice the cut pitch, because a merged pad 7.2 um wide breaks the deck's limit of
# 0.64 um on the width of a vertical layer. The rows lie at other heights in a macro that is mirrored about
# x, so each master and mirror has its own grid.
set row_pitch 0.768
set stripe_width 0.288
foreach master {fakeram_256x128 fakeram_256x64} stripe_rows {13 9} {
  set stripe_pitch [expr {$stripe_rows * $row_pitch}]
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
      -spacing [expr {$row_pitch / 2 - $stripe_width}] -offset [expr {$row + ($stripe_rows / 2) * $row_pitch}] -starts_with POWER
    add_pdn_connect -grid $grid -layers {M4 M8} -cut_pitch 0.114 -max_columns 64 -fixed_vias {VIA56} \
      -split_cuts {M5 0.228 M7 0.228}
    add_pdn_connect -grid $grid -layers {M8 M9} -cut_pitch 0.114
  }
}
pdngen

# Find the middle channel between the lower and the upper macros
set core_middle [expr {([[$block getCoreArea] yMin] + [[$block getCoreArea] yMax]) / 2}]
set channel_low [[$block getCoreArea] yMin]
set channel_high [[$block getCoreArea] yMax]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$box yMax] <= $core_middle} { set channel_low [expr {max($channel_low, [$box yMax])}] }
  if {[$box yMin] >= $core_middle} { set channel_high [expr {min($channel_high, [$box yMin])}] }
}

set stagger_step [expr {round(1.0 * $dbu)}]

# Add the M8 straps by hand
# pdngen treats M8 straps, which run along the rails, as a layer that the rails must reach and then fails
# its channel repair. A strap is drawn instead on the track of every rail of either net, as wide as the
# 0.27 um rail pitch allows, right across the core and over the macro columns, so that M8 carries the
# grid's current east to west. It joins M9 through the stacks on its own rail, and through a V8 array at
# every other crossing of an M9 strap of its net, over the macros and their halos. It stops short of the
# macro stripes, which join the macros' own rows.
set m8 [[$db getTech] findLayer M8]
set m9 [[$db getTech] findLayer M9]
set m8_width 0.23
set m8_half [expr {round($m8_width * $dbu / 2)}]
set stripe_clear [expr {round(0.08 * $dbu)}]
set cuts {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $m8 || [$box getDX] < 2 * $dbu} continue
      lappend cuts [list [expr {[$box xMin] - $stripe_clear}] [expr {[$box yMin] - $stripe_clear}] \
        [expr {[$box xMax] + $stripe_clear}] [expr {[$box yMax] + $stripe_clear}]]
    }
  }
}

# Make a V8 array for the crossings of the straps with M9
set v8_via [odb::dbVia_create $block grid_v8_array]
set params [odb::dbViaParams]
$params setBottomLayer $m8
$params setCutLayer [[$db getTech] findLayer V8]
$params setTopLayer $m9
$params setXCutSize 40
$params setYCutSize 40
$params setXCutSpacing 74
$params setYCutSpacing 74
set strap_dbu [expr {round($strap_width * $dbu)}]
set cut_cols [expr {int(($strap_dbu - 40 - 2 * 20) / 114) + 1}]
set cut_rows [expr {int((2 * $m8_half - 40 - 2 * 20) / 114) + 1}]
$params setNumCutRows $cut_rows
$params setNumCutCols $cut_cols
$params setXBottomEnclosure [expr {($strap_dbu - 40 - ($cut_cols - 1) * 114) / 2}]
$params setYBottomEnclosure [expr {(2 * $m8_half - 40 - ($cut_rows - 1) * 114) / 2}]
$params setXTopEnclosure [expr {($strap_dbu - 40 - ($cut_cols - 1) * 114) / 2}]
$params setYTopEnclosure [expr {(2 * $m8_half - 40 - ($cut_rows - 1) * 114) / 2}]
$v8_via setViaParams $params

set core_box [$block getCoreArea]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]

  # Find the rails and the M9 straps of this net
  set rails [supply_rails $net]
  set columns {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $m9} { lappend columns [expr {([$box xMin] + [$box xMax]) / 2}] }
    }
  }
  foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] {
        if {[$box getTechLayer] eq $m9} { lappend columns [expr {([$box xMin] + [$box xMax]) / 2}] }
      }
    }
  }
  set columns [lsort -integer -unique $columns]

  # Draw a strap on each rail track, cut at the macro stripes
  set swire [odb::dbSWire_create $net ROUTED]
  set segments 0
  set arrays 0
  foreach rail [lsort -integer [dict keys $rails]] {
    set low [expr {$rail - $m8_half}]
    set high [expr {$rail + $m8_half}]
    set gaps {}
    foreach cut $cuts {
      lassign $cut x1 y1 x2 y2
      if {$y2 > $low && $y1 < $high} { lappend gaps [list $x1 $x2] }
    }
    set pieces {}
    set x [$core_box xMin]
    foreach gap [lsort -integer -index 0 $gaps] {
      lassign $gap gap_low gap_high
      if {$gap_low > $x} { lappend pieces [list $x $gap_low] }
      set x [expr {max($x, $gap_high)}]
    }
    if {$x < [$core_box xMax]} { lappend pieces [list $x [$core_box xMax]] }
    foreach piece $pieces {
      lassign $piece piece_low piece_high
      set crossed {}
      foreach column $columns {
        if {$column - $strap_dbu / 2 >= $piece_low && $column + $strap_dbu / 2 <= $piece_high} { lappend crossed $column }
      }
      if {$crossed eq {}} continue
      odb::dbSBox_create $swire $m8 $piece_low $low $piece_high $high STRIPE
      incr segments

      # Join M9 where no stack stands, that is where the rail is absent
      foreach column $crossed {
        set stacked 0
        foreach span [dict get $rails $rail] {
          if {[lindex $span 0] <= $column && [lindex $span 1] >= $column} { set stacked 1 }
        }
        if {!$stacked} {
          odb::dbSBox_create $swire $v8_via $column $rail STRIPE
          incr arrays
        }
      }
    }
  }
  puts "pdn: [dict size $rails] M8 straps of $net_name in $segments pieces, $arrays V8 arrays where no stack stands"
}
# Add stacks at the ends of the rails beside the macros
# The rails are 18 nm wide, so a cell far from a stack drops several millivolts on them alone, and the
# rail ends beside the macros lie far from the nearest M9 strap, which may lie over the macro itself. Each
# rail end with no stack within 4 um gets a copy of a stack of its own net, the VSS
# copies 0.3 um further in than the VDD ones, so that the stacks of the two nets never stand one above the
# other on neighbouring rails. In the middle channel these copies step inwards by 0 to 2 um, rail by rail,
# so that they make no line across it. The rails within 1 um of the height where the column clock pins
# meet, where the clock trunk stands, get a stack every 5 um and at both ends, unless a
# stack of their own net stands within 1 um, whose vias the copy would break the spacing rules with.
# No copy stands within 3 um of a macro's pin edge. There every wire to the pins crosses the rail ends,
# and the copies there left global routing one track short at three such edges. The macro clock gates
# stand beyond that band and get stacks of their own there at the clock tree stage.
set heights {}
set pin_edges {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [[$inst findITerm clk] getBBox]
    lappend heights [expr {([$box yMin] + [$box yMax]) / 2}]
    set outline [$inst getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    if {$pin_x - [$outline xMin] < [$outline xMax] - $pin_x} {
      lappend pin_edges [list [$outline xMin] -1 [$outline yMin] [$outline yMax]]
    } else {
      lappend pin_edges [list [$outline xMax] 1 [$outline yMin] [$outline yMax]]
    }
  }
}
set pin_zone [expr {round(3.0 * $dbu)}]
set rail_pitch [expr {round($row_height * $dbu)}]
set trunk_y [expr {([tcl::mathfunc::min {*}$heights] + [tcl::mathfunc::max {*}$heights]) / 2}]
set trunk_band [expr {round(1.0 * $dbu)}]
set trunk_step [expr {round(5.0 * $dbu)}]
set rail_reach [expr {round(4.0 * $dbu)}]
set end_clear [expr {round(1.0 * $dbu)}]
foreach net_name {VDD VSS} inset {0.6 0.9} {
  set end_inset [expr {round($inset * $dbu)}]
  set net [$block findNet $net_name]

  # Find the stacks on each rail and one stack to copy
  set stacks [rail_stacks $net]
  set template [stack_template $net $stacks]

  # Copy it to each rail end that lies far from a stack
  set swire [odb::dbSWire_create $net ROUTED]
  set added 0
  foreach old_swire [$net getSWires] {
    if {$old_swire eq $swire} continue
    foreach box [$old_swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M2"} continue
      set rail [expr {([$box yMin] + [$box yMax]) / 2}]
      set near [expr {[dict exists $stacks $rail] ? [dict get $stacks $rail] : {}}]
      set in_channel [expr {$rail > $channel_low && $rail < $channel_high}]
      set stagger [expr {$in_channel ? (($rail - $channel_low) / $rail_pitch) % 5 * $stagger_step / 2 : 0}]
      if {[$box xMax] - [$box xMin] < 2 * ($end_inset + $stagger)} continue
      set places [list [expr {[$box xMin] + $end_inset + $stagger}] [expr {[$box xMax] - $end_inset - $stagger}]]
      if {abs($rail - $trunk_y) <= $trunk_band} {
        for {set x [expr {[$box xMin] + $end_inset + $trunk_step + 2 * $stagger}]} {$x < [$box xMax] - $end_inset} {incr x $trunk_step} {
          lappend places $x
        }
      }
      foreach x $places {
        set covered 0
        foreach edge $pin_edges {
          lassign $edge edge_x side edge_low edge_high
          set depth [expr {($x - $edge_x) * $side}]
          if {$rail >= $edge_low && $rail <= $edge_high && $depth > 0 && $depth < $pin_zone} { set covered 1 }
        }
        set reach [expr {abs($rail - $trunk_y) <= $trunk_band ? $trunk_step / 2 : $rail_reach}]
        if {abs($rail - $trunk_y) <= $trunk_band && ($x == [lindex $places 0] || $x == [lindex $places 1])} { set reach $end_clear }
        foreach stack $near { if {abs($stack - $x) <= $reach} { set covered 1 } }
        if {$covered} continue
        copy_stack $swire $template $x $rail
        lappend near $x
        incr added
      }
      dict set stacks $rail $near
    }
  }
  puts "pdn: $added stacks of $net_name added at rail ends and under the clock trunk"
}

# Add stacks at the outer edge of each pin band
# Where the nearest strap of a net lies over the macro, the rail ends in the band reached their first
# stack only after 6 to 8.5 um of 18 nm rail, which took 7 mV of the 14.9 mV VSS drop that sign-off read
# beside u_state_ram1 at 625 ps. Such a rail end gets a copy on the first M3 track outside the band,
# stepped away from the macro until no stack of the other net on a neighbouring rail stands within 0.3 um.
set m3_tracks [$block findTrackGrid [[$db getTech] findLayer M3]]
set m3_origin [lindex [$m3_tracks getGridX] 0]
set m3_pitch [expr {[lindex [$m3_tracks getGridX] 1] - $m3_origin}]
set stack_clear [expr {round(0.3 * $dbu)}]
set net_stacks [dict create VDD [rail_stacks [$block findNet VDD]] VSS [rail_stacks [$block findNet VSS]]]
foreach net_name {VDD VSS} other {VSS VDD} {
  set net [$block findNet $net_name]
  set template [stack_template $net [dict get $net_stacks $net_name]]
  set swire [odb::dbSWire_create $net ROUTED]
  set added 0
  dict for {rail spans} [supply_rails $net] {
    foreach span $spans {
      lassign $span rail_low rail_high
      foreach edge $pin_edges {
        lassign $edge edge_x side edge_low edge_high
        if {$rail < $edge_low || $rail > $edge_high} continue
        set rail_end [expr {$side > 0 ? $rail_low : $rail_high}]
        set depth [expr {($rail_end - $edge_x) * $side}]
        if {$depth <= 0 || $depth >= $pin_zone} continue

        # Find the first free track outside the band
        set track [expr {double($edge_x + $side * $pin_zone - $m3_origin) / $m3_pitch}]
        set x [expr {$m3_origin + int($side > 0 ? ceil($track) : floor($track)) * $m3_pitch}]
        set neighbours {}
        foreach y [list [expr {$rail - $rail_pitch}] [expr {$rail + $rail_pitch}]] {
          if {[dict exists $net_stacks $other $y]} { lappend neighbours {*}[dict get $net_stacks $other $y] }
        }
        for {set step 0} {$step < 40} {incr step} {
          set clear 1
          foreach stack $neighbours { if {abs($stack - $x) < $stack_clear} { set clear 0 } }
          if {$clear} break
          incr x [expr {$side * $m3_pitch}]
        }
        if {!$clear} { error [format "pdn: no place for a %s stack at the pin band of the rail at y %.3f" $net_name [expr {double($rail) / $dbu}]] }
        if {$x < $rail_low || $x > $rail_high} continue

        # Copy a stack there unless one of the net stands within reach
        set own [expr {[dict exists $net_stacks $net_name $rail] ? [dict get $net_stacks $net_name $rail] : {}}]
        set covered 0
        foreach stack $own { if {abs($stack - $x) <= $rail_reach} { set covered 1 } }
        if {$covered} continue
        copy_stack $swire $template $x $rail
        dict set net_stacks $net_name $rail [linsert $own end $x]
        incr added
      }
    }
  }
  puts "pdn: $added stacks of $net_name added at the edges of the pin bands"
}

puts [format "pdn: M9 straps from x %.3f, %.1f um wide, each net every %.1f um" \
  [expr {$core_x0 + $x_offset}] $strap_width $strap_pitch]

# Stop here if any supply shape is left unconnected
foreach net_name {VDD VSS} {
  if {![check_power_grid -net $net_name -error_file $layout_dir/grid_$net_name.rpt]} {
    error "pdn: $net_name has unconnected shapes, see grid_$net_name.rpt"
  }
}
