# Floorplan stage

source flow/setup.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Measure the cells that the core must hold, counting every flop as its scan twin
set cell_area 0.0
set macro_area 0.0
set scan_flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFFHQNx(\d)(_ASAP7_75t_L)$} [$master getName] -> strength suffix]} {
    set master [$db findMaster SDFHx$strength$suffix]
    incr scan_flops
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "floorplan: %d cells, %d flops to scan, cell area %.1f um2 after scan replacement, macro area %.1f um2" \
  [llength [$block getInsts]] $scan_flops $cell_area $macro_area]

# Keep the core of the specification's outline, 683 rows of 5,123 sites
# The outline was sized at RTL freeze for 63% utilization at 1.5:1. A later netlist keeps it, since
# the die is the integrator's, and sizing the core again from a smaller netlist moved every strap.
set rows 683
set sites 5123

# A derivative sets its own outline: FLOORPLAN_ROWS keeps or changes the height, and FLOORPLAN_UTILIZATION
# (in percent) takes the most whole sites per row at which the cells after scan replacement and the
# macros still fill at least that share of the core, by the same measure as the block's 63%
if {[info exists ::env(FLOORPLAN_ROWS)] && $::env(FLOORPLAN_ROWS) ne ""} {
  set rows $::env(FLOORPLAN_ROWS)
}
if {[info exists ::env(FLOORPLAN_UTILIZATION)] && $::env(FLOORPLAN_UTILIZATION) ne ""} {
  set wanted [expr {$::env(FLOORPLAN_UTILIZATION) / 100.0}]
  set sites [expr {int(floor(($cell_area + $macro_area) / $wanted / ($rows * $row_height) / $site_width))}]
  puts [format "floorplan: outline for at least %.1f%% utilization at %d rows: %d sites" \
    [expr {100 * $wanted}] $rows $sites]
}
set core_height [expr {$rows * $row_height}]
set core_width [expr {$sites * $site_width}]
puts [format "floorplan: core %.3f x %.3f um (%d rows of %d sites), utilization %.2f%%, aspect %.3f" \
  $core_width $core_height $rows $sites [expr {100 * ($cell_area + $macro_area) / $core_width / $core_height}] \
  [expr {$core_width / $core_height}]]

# Fail early if the macro columns cannot fit
set column_height 168.0
if {$core_height < $column_height + 2.0} {
  error "floorplan: the core is [format %.1f $core_height] um high, too low for the 168 um macro columns"
}

# Leave a margin for the pins, a whole number of rows and of M4 and M5 pitches
set margin 2.16
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

source flow/macros.tcl

# Cut every row across the columns' full width and halo, so that the middle channel over a column holds
# wires alone
# All nets between channels that cross at mid height take the middle channel. Over a column, its rows
# brought rails, supply stacks at every strap and cells, which took up to half of the channel's
# horizontal tracks, and global routing overflowed there. The channels on both sides hold the repeaters.
set column_spans {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend column_spans [list [expr {[[$inst getBBox] xMin] - round($halo_x * $dbu)}] [expr {[[$inst getBBox] xMax] + round($halo_x * $dbu)}]]
  }
}
set column_spans [lsort -integer -unique -index 0 $column_spans]

# Widen the cut by 3 um on each side in the middle channel, to keep its mouths free
# The nets along the channel turn into the channels beside each column, and where cells, rails and
# stacks stood at the mouth of S2 and S3, global routing left a track over at the macro corners.
set core_middle [expr {([[$block getCoreArea] yMin] + [[$block getCoreArea] yMax]) / 2}]
set channel_low [[$block getCoreArea] yMin]
set channel_high [[$block getCoreArea] yMax]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$box yMax] <= $core_middle} { set channel_low [expr {max($channel_low, [$box yMax])}] }
  if {[$box yMin] >= $core_middle} { set channel_high [expr {min($channel_high, [$box yMin])}] }
}
set mouth [expr {round(3.0 * $dbu)}]
set mouth_spans [lmap span $column_spans { list [expr {[lindex $span 0] - $mouth}] [expr {[lindex $span 1] + $mouth}] }]
set site [[lindex [$block getRows] 0] getSite]
set site_dbu [$site getWidth]
set row_pieces 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set pieces {}
  set x [$box xMin]
  set spans [expr {[$box yMin] >= $channel_low && [$box yMax] <= $channel_high ? $mouth_spans : $column_spans}]
  foreach span $spans {
    lassign $span low high
    if {$high <= $x || $low >= [$box xMax]} continue
    if {$low > $x} { lappend pieces [list $x $low] }
    set x [expr {max($x, $high)}]
  }
  if {$x == [$box xMin]} continue
  if {$x < [$box xMax]} { lappend pieces [list $x [$box xMax]] }
  set name [$row getName]
  set orient [$row getOrient]
  set y [$box yMin]
  odb::dbRow_destroy $row
  set index 0
  foreach piece $pieces {
    lassign $piece low high
    set low [expr {[$box xMin] + int(ceil(double($low - [$box xMin]) / $site_dbu)) * $site_dbu}]
    set sites [expr {($high - $low) / $site_dbu}]
    if {$sites < 10} continue
    odb::dbRow_create $block ${name}_$index $site $low $y $orient HORIZONTAL $sites $site_dbu
    incr index
    incr row_pieces
  }
}
puts "floorplan: rows cut at the [llength $column_spans] column spans, $row_pieces row pieces"

# Cut the rows around the macros and place the taps, ending every row piece with one
tapcell -tapcell_master $tap_master -endcap_master $tap_master -distance 25 \
  -halo_width_x $halo_x -halo_width_y $halo_y

source flow/pins.tcl
source flow/pdn.tcl
source flow/scan.tcl

write_db $layout_dir/floorplan.odb
write_def $layout_dir/floorplan.def
