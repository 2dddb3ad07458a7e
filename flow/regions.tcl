# Channel regions

# Find the channels between the macro columns, from west to east
# They are the channels that the floorplan sized: four lane channels, the window channel and the east
# channel. The two columns that stand back to back leave no channel between them.
set core [$block getCoreArea]
set spans {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend spans [list [[$inst getBBox] xMin] [[$inst getBBox] xMax]] }
}
set region_boxes {}
set x [$core xMin]
foreach span [lsort -integer -index 0 -unique $spans] {
  lassign $span left right
  if {$left - $x > 2 * $dbu} { lappend region_boxes [list $x $left] }
  set x [expr {max($x, $right)}]
}
if {[$core xMax] - $x > 2 * $dbu} { lappend region_boxes [list $x [$core xMax]] }
set region_names {lanes0 lanes1 window lanes2 lanes3 east}
if {[llength $region_boxes] != [llength $region_names]} {
  error "regions: [llength $region_boxes] channels found, [llength $region_names] expected"
}

# Give each channel a region over its rows, from the core's south edge to its north edge
# The placer keeps every cell of no group out of a region. A region therefore keeps a margin of 2 um from
# the columns on both sides, where the capture registers, the crossbar and the write bus of the histogram
# macros stand beside the macro pins. The window and east channels have none, since only the state and
# field macros, which their own units read and write, face them. With margins there, crossbar cells
# settled in the east channel, and their nets crossed columns 6 and 7.
set halo [expr {round($halo_x * $dbu)}]
set region_margin 2.0
if {[info exists ::env(FLOORPLAN_REGION_MARGIN)] && $::env(FLOORPLAN_REGION_MARGIN) ne ""} {
  set region_margin $::env(FLOORPLAN_REGION_MARGIN)
}

# Find the side of each column that its macros' pins face, for a derivative that keeps margins there alone
# A lower macro in MY faces east and one in R0 faces west, and the upper ones are their mirror images.
set pin_side_margins [expr {[info exists ::env(FLOORPLAN_MARGIN_SIDES)] && $::env(FLOORPLAN_MARGIN_SIDES) eq "pins"}]
set pins_east_edges {}
set pins_west_edges {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  if {[$inst getOrient] in {MY R180}} { lappend pins_east_edges [[$inst getBBox] xMax] } else { lappend pins_west_edges [[$inst getBBox] xMin] }
}
foreach name $region_names span $region_boxes {
  lassign $span left right
  set margin [expr {$name in {window east} ? 0 : round($region_margin * $dbu)}]
  set left_margin $margin
  set right_margin $margin
  if {$pin_side_margins} {
    if {$left ni $pins_east_edges} { set left_margin 0 }
    if {$right ni $pins_west_edges} { set right_margin 0 }
  }
  if {$left > [$core xMin]} { incr left $halo }
  if {$right < [$core xMax]} { incr right -$halo }
  incr left $left_margin
  incr right -$right_margin
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $left [$core yMin] $right [$core yMax]
  dict set region_groups $name [odb::dbGroup_create $region $name]
}

# Put the cells of each unit into the group of its channel
set padded_cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst isFixed]} continue
  set name [string map {\\ ""} [$inst getName]]
  if {[regexp $lane_unit_pattern $name -> lane]} {
    set channel lanes[lindex $lane_channel $lane]
  } elseif {[regexp $window_unit_pattern $name] || [regexp $middle_unit_pattern $name]} {
    set channel window
  } elseif {[regexp $east_unit_pattern $name]} {
    set channel east
  } else {
    continue
  }
  [dict get $region_groups $channel] addInst $inst
  if {$channel eq "window"} { lappend padded_cells $inst }
}

# Keep a free site beside every cell of the window channel during global placement
# The read data of the two upper state macros runs down this channel to the multiplexers beside the lower
# macros' read pins, and global routing overflowed its vertical layers where the cells stood packed.
set_placement_padding -right 1 -instances [lmap inst $padded_cells { get_cells [$inst getName] }]

# Report the regions
dict for {name group} $region_groups {
  set box [lindex [[$group getRegion] getBoundaries] 0]
  puts [format "regions: %-7s x %7.3f .. %7.3f um, %d cells" $name [expr {double([$box xMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] [llength [$group getInsts]]]
}
