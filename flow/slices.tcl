# Bit-sliced registers

# Place each histogram macro's capture register beside its read pins, and each lane's histogram register in
# a column of its channel, then fix them. Every register goes to the row nearest its pin, so the 0.288 um pin
# pitch against the 0.27 um rows leaves one empty row in 17. Each site is written to slices.tsv for the check.
set site_width_dbu [expr {round($site_width * $dbu)}]
set row_height_dbu [expr {round($row_height * $dbu)}]
set core_box [$block getCoreArea]

# Find the lane channels between the macro columns, and the middle of the columns
set channel_edges {lanes0 {u_hist_ram0 u_hist_ram1} lanes1 {u_hist_ram1 u_state_ram0} \
  lanes2 {u_state_ram2 u_hist_ram2} lanes3 {u_hist_ram2 u_hist_ram3}}
dict for {channel pair} $channel_edges {
  set west [[$block findInst [lindex $pair 0].u_macro] getBBox]
  set east [[$block findInst [lindex $pair 1].u_macro] getBBox]
  dict set channel_span $channel [list [expr {[$west xMax] + round($halo_x * $dbu)}] [expr {[$east xMin] - round($halo_x * $dbu)}]]
}
set column_middle [expr {([[[$block findInst u_hist_ram0.u_macro] getBBox] yMax] + [[[$block findInst u_hist_ram4.u_macro] getBBox] yMin]) / 2}]

# Note the orientation of each row
foreach row [$block getRows] { dict set row_orient [lindex [$row getOrigin] 1] [$row getOrient] }

# Find the registers by name and check that each bit is there exactly once
set capture_regs {}
set lane_regs {}
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  if {[regexp {^hist_capture_q\[(\d+)\]\[(\d+)\](\$.*)?$} $name -> macro bit]} {
    if {[dict exists $capture_regs $macro,$bit]} { error "slices: two registers for hist_capture_q\[$macro\]\[$bit\]" }
    dict set capture_regs $macro,$bit $inst
  } elseif {[regexp {^g_lane\[(\d+)\]\.u_lane\.histogram_q\[(\d+)\](\$.*)?$} $name -> lane bit]} {
    if {[dict exists $lane_regs $lane,$bit]} { error "slices: two registers for lane $lane histogram_q\[$bit\]" }
    dict set lane_regs $lane,$bit $inst
  }
}
if {[dict size $capture_regs] != 1024} { error "slices: [dict size $capture_regs] of 1024 capture registers found" }
if {[dict size $lane_regs] != 64 * $lanes} { error "slices: [dict size $lane_regs] of [expr {64 * $lanes}] lane histogram registers found" }
for {set macro 0} {$macro < 8} {incr macro} {
  for {set bit 0} {$bit < 128} {incr bit} {
    if {![dict exists $capture_regs $macro,$bit]} { error "slices: hist_capture_q\[$macro\]\[$bit\] is missing" }
  }
}
for {set lane 0} {$lane < $lanes} {incr lane} {
  for {set bit 0} {$bit < 64} {incr bit} {
    if {![dict exists $lane_regs $lane,$bit]} { error "slices: lane $lane histogram_q\[$bit\] is missing" }
  }
}

# Mark the sites that taps and macros already take, row by row
set taken {}
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} continue
  set box [$inst getBBox]
  for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height_dbu} {
    dict lappend taken $y [list [$box xMin] [$box xMax]]
  }
}

# Put a register at the free site nearest x in the row nearest y, stepping away from the macro (-1 or +1)
proc place_register {inst x y direction} {
  global block core_box site_width_dbu row_height_dbu taken layout_sites row_orient
  set row [expr {round(double($y - [$core_box yMin]) / $row_height_dbu - 0.5)}]
  set row_y [expr {[$core_box yMin] + $row * $row_height_dbu}]
  set width [[$inst getMaster] getWidth]
  set site [expr {round(double($x - [$core_box xMin]) / $site_width_dbu)}]
  if {$direction < 0} { set site [expr {int(floor(double($x - $width - [$core_box xMin]) / $site_width_dbu))}] }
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
  $inst setLocationOrient [dict get $row_orient $row_y]
  $inst setLocation $x1 $row_y
  $inst setPlacementStatus FIRM
  dict lappend taken $row_y [list $x1 $x2]
  puts $layout_sites [format "%s\t%.3f\t%.3f" [string map {\\ ""} [$inst getName]] \
    [expr {double($x1) / [$block getDbUnitsPerMicron]}] [expr {double($row_y) / [$block getDbUnitsPerMicron]}]]
}

set layout_sites [open $layout_dir/slices.tsv w]
puts $layout_sites "instance\tx\ty"

# Place the capture registers beside the rd_out pins of each histogram macro
for {set macro 0} {$macro < 8} {incr macro} {
  set ram [$block findInst u_hist_ram$macro.u_macro]
  set ram_box [$ram getBBox]
  set pins_east [expr {[$ram getOrient] in {MY R180}}]
  for {set bit 0} {$bit < 128} {incr bit} {
    set pin_box [[$ram findITerm rd_out\[$bit\]] getBBox]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set inst [dict get $capture_regs $macro,$bit]
    if {$pins_east} {
      place_register $inst [expr {[$ram_box xMax] + round($halo_x * $dbu)}] $pin_y 1
    } else {
      place_register $inst [expr {[$ram_box xMin] - round($halo_x * $dbu)}] $pin_y -1
    }
  }
}

# Find the gaps between the M9 straps, for a derivative that keeps the lane columns off the straps
# Under a strap every rail has a supply stack, and a lane column in the same gcells at the middle channel's
# height left the nets along the channel one horizontal track short at global routing.
set strap_gaps {}
if {[info exists ::env(FLOORPLAN_LANE_COLUMNS)] && $::env(FLOORPLAN_LANE_COLUMNS) eq "between_straps"} {
  set straps {}
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} { lappend straps [list [$box xMin] [$box xMax]] }
      }
    }
  }
  set straps [lsort -integer -index 0 -unique $straps]
  foreach left [lrange $straps 0 end-1] right [lrange $straps 1 end] {
    lappend strap_gaps [expr {([lindex $left 1] + [lindex $right 0]) / 2}]
  }
  if {[llength $strap_gaps] == 0} { error "slices: no M9 straps found to keep the lane columns off" }
}

# Split each column at the middle channel, in a derivative, with bits 0 to 31 below it and 32 to 63 above
# The nets between the channels cross the narrow lane channels at the middle channel's height, and the
# registers there took the horizontal tracks that global routing was one short of.
set split_columns [expr {[info exists ::env(FLOORPLAN_LANE_ROWS)] && $::env(FLOORPLAN_LANE_ROWS) eq "outside_middle"}]
set band_low [[[$block findInst u_hist_ram0.u_macro] getBBox] yMax]
set band_high [[[$block findInst u_hist_ram4.u_macro] getBBox] yMin]

# Place each lane's histogram register as one column, spread across the channel and centred on the middle
# of the columns
for {set lane 0} {$lane < $lanes} {incr lane} {
  lassign [dict get $channel_span lanes[lindex $lane_channel $lane]] west east
  set members [lsearch -all $lane_channel [lindex $lane_channel $lane]]
  set slot [lsearch $members $lane]
  set x [expr {round($west + ($slot + 1.0) / ([llength $members] + 1) * ($east - $west))}]
  if {[llength $strap_gaps] > 0} {
    set width [[[dict get $lane_regs $lane,0] getMaster] getWidth]
    set centre [expr {$x + $width / 2}]
    set nearest [lindex $strap_gaps 0]
    foreach gap $strap_gaps { if {abs($gap - $centre) < abs($nearest - $centre)} { set nearest $gap } }
    set x [expr {$nearest - $width / 2}]
    puts [format "slices: lane %d column moved %.3f um to the middle of the gap between M9 straps" $lane \
      [expr {double($nearest - $centre) / $dbu}]]
  }
  set bottom [expr {$column_middle - 32 * $row_height_dbu}]
  for {set bit 0} {$bit < 64} {incr bit} {
    set y [expr {$bottom + $bit * $row_height_dbu + $row_height_dbu / 2}]
    if {$split_columns} {
      set y [expr {$bit < 32 ? $band_low - (32 - $bit) * $row_height_dbu + $row_height_dbu / 2 : $band_high + ($bit - 32) * $row_height_dbu + $row_height_dbu / 2}]
    }
    place_register [dict get $lane_regs $lane,$bit] $x $y 1
  }
}
close $layout_sites
puts "slices: [dict size $capture_regs] capture and [dict size $lane_regs] lane histogram registers placed and fixed"
