# Macro columns

set macro_width [expr {[[[ord::get_db] findMaster fakeram_256x128] getWidth] / double($dbu)}]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]

# Measure the cell area of the units that each channel holds
# Lanes go to their lane channel, the window, sequencer, result assembler, decoder, level streamer and
# state macro wrappers to the middle channel and the field streamer to the east channel. The rest
# (ingest, crossbar, glue) is shared out in proportion.
set channel_names {lanes0 lanes1 window lanes2 lanes3 east}
foreach name $channel_names { dict set channel_area $name 0.0 }
set shared_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set name [string map {\\ ""} [$inst getName]]
  if {[regexp $lane_unit_pattern $name -> lane]} {
    dict set channel_area lanes[lindex $lane_channel $lane] \
      [expr {[dict get $channel_area lanes[lindex $lane_channel $lane]] + $area}]
  } elseif {[regexp $window_unit_pattern $name] || [regexp $middle_unit_pattern $name]} {
    dict set channel_area window [expr {[dict get $channel_area window] + $area}]
  } elseif {[regexp $east_unit_pattern $name]} {
    dict set channel_area east [expr {[dict get $channel_area east] + $area}]
  } else {
    set shared_area [expr {$shared_area + $area}]
  }
}

# Give each channel a base width and share the rest out by area, in whole sites
# The base of 14.58 um holds the pin escape and the SRAM hold buffers, and lets a strap of each supply net
# cross the channel's rows (a 10 um strap step, 1.6 um straps and a 1.296 um halo on each side). The
# window channel gets two, since the pins of both state columns face it.
# The two columns that stand back to back are two sites apart, to keep the spacing of their M4 obstructions.
set column_gap [expr {2 * $site_width}]
set free_width [expr {$core_width - 7 * $macro_width - $column_gap}]
set base_width 14.58
set base_count {lanes0 1 lanes1 1 window 2 lanes2 1 lanes3 1 east 1}
set spread_width [expr {$free_width - [tcl::mathop::+ {*}[dict values $base_count]] * $base_width}]
set unit_area [tcl::mathop::+ {*}[dict values $channel_area]]
foreach name $channel_names {
  if {[dict get $channel_area $name] <= 0} { error "macros: no cells matched the units of channel $name" }
  set width [expr {[dict get $base_count $name] * $base_width + $spread_width * [dict get $channel_area $name] / $unit_area}]
  dict set channel_width $name [expr {round($width / $site_width) * $site_width}]
}

# Share the width of a derivative by equal density in the lane regions
# At 70% utilization the shares above leave the two-lane channels' regions at 104%, since the bases take
# three quarters of the free width. Each lane channel gets its halos and region margins and a width in
# proportion to its cells. The window channel keeps its two bases or the span of the histogram pins
# between the halos of the state columns, whichever is wider, and the east channel keeps one base.
if {[info exists ::env(FLOORPLAN_CHANNELS)] && $::env(FLOORPLAN_CHANNELS) eq "density"} {
  set region_margin [expr {[info exists ::env(FLOORPLAN_REGION_MARGIN)] && $::env(FLOORPLAN_REGION_MARGIN) ne "" ? $::env(FLOORPLAN_REGION_MARGIN) : 2.0}]
  set margin_sides [expr {[info exists ::env(FLOORPLAN_MARGIN_SIDES)] && $::env(FLOORPLAN_MARGIN_SIDES) eq "pins" ? 1 : 2}]
  set hist_pins [llength [lsearch -all -glob [lmap term [$block getBTerms] { $term getName }] hist_*]]
  set hist_span [expr {($hist_pins - 1) * $::env(FLOORPLAN_HIST_PITCH)}]
  dict set channel_floor window [expr {max(2 * $base_width, $hist_span + 2 * $halo_x)}]
  dict set channel_floor east $base_width
  if {[info exists ::env(FLOORPLAN_EAST)] && $::env(FLOORPLAN_EAST) eq "straps"} {
    dict set channel_floor east [expr {10.0 + 1.6 + $halo_x}]
  }
  set lane_area 0.0
  set lane_overhead 0.0
  foreach name {lanes0 lanes1 lanes2 lanes3} {
    set lane_area [expr {$lane_area + [dict get $channel_area $name]}]
    set lane_overhead [expr {$lane_overhead + 2 * $halo_x + $margin_sides * $region_margin}]
  }
  if {[info exists ::env(FLOORPLAN_EAST)] && $::env(FLOORPLAN_EAST) eq "straps"} {
    dict set channel_floor window [expr {[dict get $channel_floor window] + $base_width - [dict get $channel_floor east]}]
  }
  set lane_free [expr {$free_width - [dict get $channel_floor window] - [dict get $channel_floor east] - $lane_overhead}]
  foreach name $channel_names {
    if {[dict exists $channel_floor $name]} {
      set width [dict get $channel_floor $name]
    } else {
      set width [expr {2 * $halo_x + $margin_sides * $region_margin + $lane_free * [dict get $channel_area $name] / $lane_area}]
    }
    dict set channel_width $name [expr {round($width / $site_width) * $site_width}]
  }
  puts [format "macros: channels by density, %.2f um of lane regions for %.1f um2 of lane units (%.1f%% over the rows)" \
    $lane_free $lane_area [expr {100 * $lane_area / $lane_free / $core_height}]]
}
dict set channel_width east [expr {$free_width - [tcl::mathop::+ {*}[lrange [dict values $channel_width] 0 end-1]]}]
foreach name $channel_names {
  puts [format "macros: channel %-7s %7.1f um2 of units, %6.2f um wide" $name [dict get $channel_area $name] [dict get $channel_width $name]]
}
puts [format "macros: %.1f um2 of other cells shared out" $shared_area]

# Column order from west to east, with the channel that follows each column
# Each column's lower macros stand on the core's south edge and its upper ones hang from the north edge, so a
# channel runs across the die at mid height for the nets between channels and the clock trunk. Lower macros
# face their channel (MY east, R0 west) with their clock pins on top, and the upper ones are their mirror
# images about x, so every clock pin faces the middle channel.
set columns {
  {{u_hist_ram0 MY}} {{u_hist_ram4 R180}} lanes0
  {{u_hist_ram1 MY}} {{u_hist_ram5 R180}} lanes1
  {{u_state_ram0 MY}} {{u_state_ram1 R180}} window
  {{u_state_ram2 R0}} {{u_state_ram3 MX}} lanes2
  {{u_hist_ram2 R0}} {{u_hist_ram6 MX}} lanes3
  {{u_hist_ram3 R0}} {{u_hist_ram7 MX}} {}
  {{u_field_ram0 MY} {u_field_ram1 MY}} {{u_field_ram3 R180} {u_field_ram2 R180}} east
}

# Find a macro by instance name and master
proc column_macro {unit} {
  set inst [[ord::get_db_block] findInst $unit.u_macro]
  if {$inst eq "NULL" || ![[$inst getMaster] isBlock]} { error "macros: no macro $unit.u_macro in the netlist" }
  if {![string match fakeram_256x* [[$inst getMaster] getName]]} { error "macros: $unit.u_macro is a [[$inst getMaster] getName]" }
  return $inst
}

# Place each column's lower macros upwards from the south edge and its upper ones downwards from the north edge
# A macro keeps the 0.072 um spacing of wide M4 from its neighbours, since its
# M4 obstruction fills the outline, and inside the core. place_macro moves a macro onto the M4 tracks, so each position is
# checked after it and moved by half a pitch until the spacing holds.
set macro_gap 0.072
set core_y1 [expr {[$core yMax] / double($dbu)}]
set x $core_x0
set placed 0
foreach {lower upper channel} $columns {
  set y $core_y0
  set below ""
  foreach entry $lower {
    lassign $entry unit orient
    set inst [column_macro $unit]
    place_macro -macro_name $unit.u_macro -location [list $x $y] -orientation $orient
    for {set step 1} {[[$inst getBBox] yMin] < [$core yMin] || ($below ne "" && [[$inst getBBox] yMin] - [[$below getBBox] yMax] < round($macro_gap * $dbu))} {incr step} {
      if {$step > 4} { error "macros: no legal position found for $unit.u_macro" }
      set y [expr {$y + 0.024}]
      $inst setPlacementStatus PLACED
      place_macro -macro_name $unit.u_macro -location [list $x $y] -orientation $orient
    }
    $inst setPlacementStatus FIRM
    set y [expr {[[$inst getBBox] yMax] / double($dbu) + $macro_gap}]
    set below $inst
    incr placed
  }
  set top_y $core_y1
  set above ""
  foreach entry $upper {
    lassign $entry unit orient
    set inst [column_macro $unit]
    set height [expr {[[$inst getMaster] getHeight] / double($dbu)}]
    set y [expr {$top_y - $height}]
    place_macro -macro_name $unit.u_macro -location [list $x $y] -orientation $orient
    for {set step 1} {[[$inst getBBox] yMax] > [$core yMax] || ($above ne "" && [[$above getBBox] yMin] - [[$inst getBBox] yMax] < round($macro_gap * $dbu))} {incr step} {
      if {$step > 4} { error "macros: no legal position found for $unit.u_macro" }
      set y [expr {$y - 0.024}]
      $inst setPlacementStatus PLACED
      place_macro -macro_name $unit.u_macro -location [list $x $y] -orientation $orient
    }
    $inst setPlacementStatus FIRM
    set top_y [expr {[[$inst getBBox] yMin] / double($dbu) - $macro_gap}]
    set above $inst
    incr placed
  }
  if {$below ne "" && $above ne ""} {
    puts [format "macros: middle channel of column at x %.3f, y %.3f .. %.3f um" $x \
      [expr {[[$below getBBox] yMax] / double($dbu)}] [expr {[[$above getBBox] yMin] / double($dbu)}]]
  }
  set x [expr {$x + $macro_width}]
  if {$channel ne ""} {
    set x [expr {$x + [dict get $channel_width $channel]}]
  } else {
    set x [expr {$x + $column_gap}]
  }
}
set macro_count 0
foreach inst [$block getInsts] { if {[[$inst getMaster] isBlock]} { incr macro_count } }
if {$placed != 16 || $macro_count != 16} { error "macros: placed $placed of $macro_count macros, expected 16" }

# Report the macros as placed
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  puts [format "macros: %-20s %-16s %-4s x %7.3f .. %7.3f  y %7.3f .. %7.3f" [$inst getName] [[$inst getMaster] getName] \
    [$inst getOrient] [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] \
    [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
