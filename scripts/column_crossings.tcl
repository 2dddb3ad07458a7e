# Nets across the macro columns

# Stop with an error line that the make target shows
proc fail {text} {
  puts "crossings: ERROR $text"
  exit 1
}

# Find the database and the folder for the tables
if {[info exists ::env(CHECK_DB)]} {
  set checked_db $::env(CHECK_DB)
} elseif {[info exists ::env(LAYOUT_DIR)]} {
  set checked_db $::env(LAYOUT_DIR)/place.odb
} else {
  fail "neither CHECK_DB nor LAYOUT_DIR names a database"
}
if {![file isfile $checked_db]} { fail "no database at '$checked_db'" }
set out_dir [expr {[info exists ::env(CROSSINGS_DIR)] ? $::env(CROSSINGS_DIR) : [file dirname $checked_db]}]
file mkdir $out_dir

# Read the database
puts "crossings: reading $checked_db"
read_db $checked_db
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc microns {value} { return [expr {double($value) / $::dbu}] }

# Group the macros into columns by their placed x span
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
if {![llength $macros]} { fail "no macros in $checked_db" }
set spans {}
foreach inst $macros {
  if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
    fail "macro [$inst getName] is [$inst getPlacementStatus], not placed"
  }
  set box [$inst getBBox]
  dict lappend spans [list [$box xMin] [$box xMax]] $inst
}
set column_count [dict size $spans]
if {$column_count == 0} { fail "no macro columns found" }

# Describe each column by its x span, its macros from south to north and the y spans that no macro covers
# The free spans run over the die height, so a strip includes the pin margin outside the core.
set die [$block getDieArea]
set column 0
foreach span [lsort -integer -index 0 [dict keys $spans]] {
  incr column
  lassign $span x0 x1
  set members [lsort -command {apply {{a b} { expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]} }}} [dict get $spans $span]]
  set column_x0($column) $x0
  set column_x1($column) $x1
  set column_names($column) [join [lmap inst $members { string map {.u_macro ""} [$inst getName] }] ,]
  set places {}
  set y [$die yMin]
  foreach inst $members {
    set box [$inst getBBox]
    if {[$box yMin] > $y} { lappend places [list free $y [$box yMin]] }
    lappend places [list [string map {.u_macro ""} [$inst getName]] [$box yMin] [$box yMax]]
    set y [expr {max($y, [$box yMax])}]
  }
  if {$y < [$die yMax]} { lappend places [list free $y [$die yMax]] }

  # Name the free spans as strips at the edges, channels between macros, or gaps where under 1 um
  set named {}
  set below ""
  foreach place $places {
    lassign $place name y0 y1
    if {$name ne "free"} {
      set below $name
      set name "over $name"
    } elseif {$y0 == [$die yMin]} {
      set name "south strip"
    } elseif {$y1 == [$die yMax]} {
      set name "north strip"
    } elseif {$y1 - $y0 < $dbu} {
      set name "gap above $below"
    } else {
      set name "channel above $below"
    }
    lappend named [list $name $y0 $y1]
  }
  set column_places($column) $named
  set width [microns [expr {$x1 - $x0}]]
  puts [format "crossings: column %d x %.3f .. %.3f um (%.3f um wide): %s" $column [microns $x0] [microns $x1] $width $column_names($column)]
  foreach place $named {
    lassign $place name y0 y1
    puts [format "crossings:   %-27s y %7.3f .. %7.3f um" $name [microns $y0] [microns $y1]]
  }
}
for {set column 1} {$column < $column_count} {incr column} {
  if {$column_x1($column) > $column_x0([expr {$column + 1}])} {
    puts "crossings: note that columns $column and [expr {$column + 1}] overlap in x"
  }
}

# Name the unit of every instance from the path in its flat name
# Buffers and inverters that the flow inserted carry no unit. They are traced through, so that a net
# is counted once from its logic driver to its logic loads whatever repair did to it. Logic with no
# unit of its own (cells at the top of the netlist, cells remapped by repair, and the wrapper cells in
# front of each macro) takes the units that it connects, found through the logic around it.
proc unit_of {name} {
  if {[regexp {^(g_lane\[\d+\]\.u_\w+)} $name -> unit]} { return $unit }
  if {[regexp {^(u_\w+_ram\d+\.u_macro)$} $name -> unit]} { return $unit }
  if {[regexp {^(u_\w+)\.} $name -> unit]} { return $unit }
  if {[regexp {^(hist_capture_q|histogram_read_q)} $name -> unit]} { return $unit }
  if {[regexp {^_\d+_$} $name]} { return top_logic }
  if {[regexp {^(clock_|clkbuf_)} $name]} { return clock_tree }
  if {[regexp {^([A-Za-z_]*[A-Za-z])} $name -> unit]} { return $unit }
  return $name
}
set lane_indices {}
set cell_count 0
set pass_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [string map {\\ ""} [$inst getName]]
  set unit [unit_of $name]
  set inst_unit($inst) $unit
  if {[regexp {^g_lane\[(\d+)\]} $name -> lane]} { dict set lane_indices $lane 1 }
  set inst_inserted($inst) [expr {![string match *.* $name] && [regexp {^(BUF|HB|INV|CKINV|CKBUF)} [$master getName]]}]
  set inst_pass($inst) [expr {!$inst_inserted($inst) && [regexp {^(top_logic|remap|u_\w+_ram\d+)$} $unit]}]
  incr pass_count $inst_pass($inst)
  incr cell_count
}
puts "crossings: $cell_count instances, [llength $macros] macros in $column_count columns, [dict size $lane_indices] lanes"
puts "crossings: $pass_count logic cells without a unit of their own take the units around them"
if {[info exists ::env(LANES)] && [dict size $lane_indices] != $::env(LANES)} {
  fail "the netlist holds [dict size $lane_indices] lanes, LANES is $::env(LANES)"
}

# Count the standard cells that stand inside each column's span, in the strips
for {set column 1} {$column <= $column_count} {incr column} { set span_cells($column) 0 }
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced] || [[$inst getMaster] getType] ne "CORE"} continue
  set box [$inst getBBox]
  for {set column 1} {$column <= $column_count} {incr column} {
    if {[$box xMax] > $column_x0($column) && [$box xMin] < $column_x1($column)} { incr span_cells($column) }
  }
}
puts "crossings: standard cells inside the column spans: [join [lmap column [lsort -integer [array names span_cells]] { expr {"$column: $span_cells($column)"} }] {, }]"

# Find the column that holds each macro, to put its pins on the side of the edge they lie on
foreach inst $macros {
  for {set column 1} {$column <= $column_count} {incr column} {
    if {[[$inst getBBox] xMin] == $column_x0($column) && [[$inst getBBox] xMax] == $column_x1($column)} {
      set macro_column($inst) $column
    }
  }
}

# Collect the driver and loads of every signal net
# A pin is {x y unit class instance}, where class is clock, scan, buffer or data. A macro pin inside its own
# column's span is moved just past the nearer edge, so that it is on the side it faces.
set nets {}
set pin_count 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set driver {}
  set loads {}
  set children {}
  foreach iterm [$net getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set inst [$iterm getInst]
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      set box [$inst getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    if {[info exists macro_column($inst)]} {
      set column $macro_column($inst)
      if {$x >= $column_x0($column) && $x <= $column_x1($column)} {
        set x [expr {2 * $x < $column_x0($column) + $column_x1($column) ? $column_x0($column) - 1 : $column_x1($column) + 1}]
      }
    }
    set pin_name [$mterm getName]
    if {[$mterm getSigType] eq "CLOCK" || ([[$inst getMaster] isBlock] && $pin_name eq "clk")} {
      set class clock
    } elseif {$pin_name in {SI SE}} {
      set class scan
    } else {
      set class data
    }
    if {[$mterm getIoType] eq "OUTPUT"} {
      set driver [list $x $y $inst_unit($inst) $class $inst]
    } elseif {$inst_inserted($inst)} {
      set output [[$inst getFirstOutput] getNet]
      if {$output ne "NULL"} {
        lappend children $output
        lappend loads [list $x $y $inst_unit($inst) buffer $inst]
      }
    } else {
      lappend loads [list $x $y $inst_unit($inst) $class $inst]
    }
    incr pin_count
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    regsub {\[.*$} [$bterm getName] "" port
    set class [expr {[string match scan_* $port] ? "scan" : "data"}]
    if {[$bterm getIoType] eq "INPUT"} {
      set driver [list $x $y port:$port $class ""]
    } else {
      lappend loads [list $x $y port:$port $class ""]
    }
    incr pin_count
  }
  if {![llength $loads] && ![llength $children]} continue
  set net_driver($net) $driver
  set net_loads($net) $loads
  set net_children($net) $children
  lappend nets $net
}
puts "crossings: [llength $nets] signal nets with loads, $pin_count pins"

# Join each tree of inserted buffers into one net, from its logic driver to its logic loads
proc join_tree {root} {
  global net_tree net_loads net_children net_driver tree_members tree_leaves tree_clock
  set members {}
  set leaves {}
  set clocked [expr {[lindex $net_driver($root) 3] eq "clock" || [lindex $net_driver($root) 2] eq "port:clk"}]
  set queue [list $root]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[info exists net_tree($net)] || ![info exists net_loads($net)]} continue
    set net_tree($net) $root
    lappend members $net
    foreach load $net_loads($net) {
      if {[lindex $load 3] eq "buffer"} continue
      lappend leaves $load
      if {[lindex $load 3] eq "clock"} { set clocked 1 }
    }
    lappend queue {*}$net_children($net)
  }
  set tree_members($root) $members
  set tree_leaves($root) $leaves
  set tree_clock($root) $clocked
}
set trees {}
foreach net $nets {
  set driver $net_driver($net)
  if {[lindex $driver 4] ne "" && $inst_inserted([lindex $driver 4])} continue
  lappend trees $net
  join_tree $net
}

# Start a tree of its own at any buffered net that no logic driver reaches
set orphans 0
foreach net $nets {
  if {[info exists net_tree($net)]} continue
  lappend trees $net
  join_tree $net
  incr orphans
}
puts "crossings: [llength $trees] nets after joining buffer trees, $orphans of them driven by a buffer with no logic driver"

# Find the units that logic without a unit of its own connects, back to its sources or on to its sinks
# The search stops at cells that have a unit, at ports and after 400 cells.
proc connected_units {start toward} {
  global connected_cache inst_pass inst_unit net_tree net_driver tree_leaves
  if {[info exists connected_cache($start,$toward)]} { return $connected_cache($start,$toward) }
  set found {}
  set seen [dict create $start 1]
  set queue [list $start]
  while {[llength $queue] && [dict size $seen] < 400} {
    set queue [lassign $queue cell]
    foreach iterm [$cell getITerms] {
      if {$toward eq "source" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || ![info exists net_tree($net)]} continue
      set root $net_tree($net)
      set pins [expr {$toward eq "source" ? [list $net_driver($root)] : $tree_leaves($root)}]
      foreach pin $pins {
        if {![llength $pin]} continue
        set next [lindex $pin 4]
        if {$next ne "" && $inst_pass($next)} {
          if {![dict exists $seen $next]} {
            dict set seen $next 1
            lappend queue $next
          }
        } else {
          dict set found [lindex $pin 2] 1
        }
      }
    }
  }
  set connected_cache($start,$toward) [lsort [dict keys $found]]
  return $connected_cache($start,$toward)
}
proc pin_units {pin toward} {
  set inst [lindex $pin 4]
  if {$inst ne "" && $::inst_pass($inst)} { return [connected_units $inst $toward] }
  return [list [lindex $pin 2]]
}

# Sort a crossing into its category from the driver's units and the units of the loads past the column
# The categories are tried in order, and the first that fits is taken.
proc category {driver_units clocked far} {
  if {$clocked} { return clock }
  set reset_sources {port:rst_n port:scan_en port:scan_in u_reset_sync}
  if {[llength $driver_units] == 1 && $driver_units in $reset_sources} { return "scan and reset" }
  set functional [lsearch -all -inline -not -index 3 $far scan]
  set functional [lsearch -all -inline -not -index 2 $functional port:scan_out]
  if {![llength $functional]} { return "scan and reset" }
  set far_units [lsort -unique [concat {*}[lmap pin $functional { pin_units $pin sink }]]]
  set from_lanes [llength [lsearch -all $driver_units g_lane*]]
  set to_lanes [llength [lsearch -all $far_units g_lane*]]
  if {($from_lanes || "u_results" in $driver_units) && [llength [lsearch -all -regexp $far_units {^(u_results$|u_state_ram|u_field_ram)}]]} {
    return "lane results"
  }
  if {("u_window" in $driver_units || "u_results" in $driver_units) && $to_lanes} { return "zone levels" }
  if {[llength [lsearch -all -regexp $driver_units {^(u_hist_ram|u_histogram_crossbar|hist_capture_q|histogram_read_q)}]]
      && [llength [lsearch -all -regexp $far_units {^(g_lane|u_histogram_crossbar|hist_capture_q|histogram_read_q)}]]} {
    return "histogram capture"
  }
  if {"u_config" in $driver_units} { return configuration }
  foreach unit $driver_units { if {$unit in $reset_sources} { return "scan and reset" } }
  return other
}
set categories {"zone levels" "lane results" "histogram capture" configuration clock "scan and reset" other}

# Shorten a list of units for the tables, lanes by index
proc unit_list {units} {
  set others {}
  set lanes {}
  foreach unit [lsort -unique $units] {
    if {[regexp {^g_lane\[(\d+)\]\.(\w+)} $unit -> lane part]} {
      dict set lanes $part $lane 1
    } else {
      dict set others $unit 1
    }
  }
  set names {}
  dict for {part indices} $lanes { lappend names "g_lane\[[join [lsort -integer [dict keys $indices]] ,]\].$part" }
  return [join [concat $names [dict keys $others]] " "]
}

# Split the pins of a net at a column into the direction from the driver's side and the pins past it
# A net crosses a column when it has pins on both sides of the column's x span. Pins of standard cells
# inside the span, in the strips, are on neither side.
proc split_at {column driver loads} {
  set x0 $::column_x0($column)
  set x1 $::column_x1($column)
  set west 0
  set east 0
  foreach pin [concat [list $driver] $loads] {
    if {[lindex $pin 0] < $x0} { set west 1 }
    if {[lindex $pin 0] > $x1} { set east 1 }
  }
  if {!$west || !$east} { return {} }
  set driver_x [lindex $driver 0]
  set direction [expr {$driver_x < $x0 ? "east" : ($driver_x > $x1 ? "west" : "inside")}]
  set far {}
  foreach pin $loads {
    set x [lindex $pin 0]
    if {($direction ne "west" && $x > $x1) || ($direction ne "east" && $x < $x0)} { lappend far $pin }
  }
  return [list $direction $far]
}

# Count the crossings of the joined nets
set directions {east west inside}
for {set column 1} {$column <= $column_count} {incr column} {
  foreach direction $directions {
    foreach name $categories {
      set count($column,$direction,$name) 0
      set physical($column,$direction,$name) 0
    }
  }
  set length($column) 0.0
}
set spread {}
set crossings {}
set unit_pairs {}
foreach root $trees {
  set driver $net_driver($root)
  if {![llength $driver]} continue
  set leaves $tree_leaves($root)
  set pins [concat [list $driver] $leaves]
  set xs [lmap pin $pins { lindex $pin 0 }]
  set ys [lmap pin $pins { lindex $pin 1 }]
  set half_perimeter [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set crossed 0
  for {set column 1} {$column <= $column_count} {incr column} {
    set split [split_at $column $driver $leaves]
    if {![llength $split]} continue
    lassign $split direction far
    set driver_units [pin_units $driver source]
    set name [category $driver_units $tree_clock($root) $far]
    set tree_category($root,$column,$direction) $name
    incr count($column,$direction,$name)
    set far_units [concat {*}[lmap pin $far { pin_units $pin sink }]]
    dict incr unit_pairs [list $column $direction $name [unit_list $driver_units] [unit_list $far_units]]
    set length($column) [expr {$length($column) + [microns $half_perimeter]}]
    lappend crossings [list $root $column $direction $name]
    incr crossed
  }
  if {$crossed} { dict incr spread $crossed }
}
if {![llength $crossings]} { fail "no net crosses any of the $column_count columns" }
puts "crossings: [tcl::mathop::+ {*}[dict values $spread]] nets cross a column, [llength $crossings] crossings in all"

# Count the nets of the database that cross, each in the category of its joined net
# A buffered net takes the direction of its own driver. Where its joined net does not cross the same
# column, the category comes from all loads of the joined net.
foreach net $nets {
  set driver $net_driver($net)
  if {![llength $driver]} continue
  set root $net_tree($net)
  for {set column 1} {$column <= $column_count} {incr column} {
    set split [split_at $column $driver $net_loads($net)]
    if {![llength $split]} continue
    set direction [lindex $split 0]
    set name ""
    foreach tree_direction [list $direction {*}$directions] {
      if {[info exists tree_category($root,$column,$tree_direction)]} {
        set name $tree_category($root,$column,$tree_direction)
        break
      }
    }
    if {$name eq ""} {
      set name [category [pin_units $net_driver($root) source] $tree_clock($root) $tree_leaves($root)]
    }
    incr physical($column,$direction,$name)
  }
}

# Write and print the counts by column, direction and category
set table [open $out_dir/column_crossings.tsv w]
puts $table [join {column macros x_min x_max direction category nets database_nets} \t]
for {set column 1} {$column <= $column_count} {incr column} {
  foreach direction $directions {
    set joined 0
    set database 0
    set parts {}
    foreach name $categories {
      set nets_here $count($column,$direction,$name)
      set physical_here $physical($column,$direction,$name)
      if {$nets_here || $physical_here || $direction ne "inside"} {
        puts $table [join [list $column $column_names($column) [format %.3f [microns $column_x0($column)]] \
          [format %.3f [microns $column_x1($column)]] $direction $name $nets_here $physical_here] \t]
      }
      incr joined $nets_here
      incr database $physical_here
      if {$nets_here} { lappend parts "$name $nets_here" }
    }
    if {$joined || $direction ne "inside"} {
      puts "crossings: column $column [format %-6s $direction] $joined nets ($database in the database): [expr {[llength $parts] ? [join $parts {, }] : "none"}]"
    }
  }
  puts [format "crossings: column %d pin-to-pin half-perimeter of its crossing nets %.1f mm" $column [expr {$length($column) / 1000}]]
}
close $table

# Write the driver and far units of every group of crossings, and print the largest groups per column
set table [open $out_dir/column_crossing_units.tsv w]
puts $table [join {column direction category driver_unit far_units nets} \t]
set ordered [lsort -integer -decreasing -stride 2 -index 1 $unit_pairs]
foreach {key nets_here} $ordered { puts $table [join [concat $key $nets_here] \t] }
close $table
for {set column 1} {$column <= $column_count} {incr column} {
  set shown 0
  foreach {key nets_here} $ordered {
    if {[lindex $key 0] != $column} continue
    lassign $key - direction name driver_unit far_units
    puts [format "crossings: column %d top %5d %-5s %-17s %s -> %s" $column $nets_here $direction $name $driver_unit $far_units]
    if {[incr shown] == 8} break
  }
}

# List the largest groups of other crossings, over all columns
set other_units {}
dict for {key nets_here} $unit_pairs {
  if {[lindex $key 2] eq "other"} { dict incr other_units "[lindex $key 3] -> [lindex $key 4]" $nets_here }
}
set listing [lmap {unit nets_here} [lsort -integer -decreasing -stride 2 -index 1 $other_units] { expr {"$unit $nets_here"} }]
puts "crossings: largest groups of other crossings: [join [lrange $listing 0 11] {, }]"

# Write and print the number of columns that each net crosses
set table [open $out_dir/column_crossing_spread.tsv w]
puts $table [join {columns_crossed nets} \t]
foreach crossed [lsort -integer [dict keys $spread]] {
  puts $table "$crossed\t[dict get $spread $crossed]"
  puts [format "crossings: %5d nets cross %d of the columns" [dict get $spread $crossed] $crossed]
}
close $table

# Stop here on a database without wires
set routed 0
foreach net $nets {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {!$routed} {
  puts "crossings: no routed wires in $checked_db, so the places of the crossings are not measured"
  puts "crossings: done, tables in $out_dir"
  exit 0
}

# Read the horizontal wire shapes of 0.5 um or more of a net
proc wire_shapes {net} {
  set shapes {}
  set wire [$net getWire]
  if {$wire eq "NULL"} { return $shapes }
  set iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} continue
    if {[$shape xMax] - [$shape xMin] <= max([$shape yMax] - [$shape yMin], $::dbu / 2)} continue
    lappend shapes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape xMax] [expr {([$shape yMin] + [$shape yMax]) / 2}]]
  }
  return $shapes
}

# Find where the routed wires cross each column, over a macro on some layer or through a free span
# Each crossing goes to the place of its longest wire inside the span. The equivalent tracks of a
# place are the wire length that crossing nets have there inside the span, over the span's width, so
# a net that crosses twice counts two.
set places {}
set tracks {}
set clock_wires {}
set unrouted 0
foreach crossing $crossings {
  lassign $crossing root column direction name
  set x0 $column_x0($column)
  set x1 $column_x1($column)
  set cover {}
  set longest {}
  foreach net $tree_members($root) {
    if {![info exists net_shapes($net)]} { set net_shapes($net) [wire_shapes $net] }
    foreach shape $net_shapes($net) {
      lassign $shape layer left right y
      if {$right <= $x0 || $left >= $x1} continue
      foreach place $column_places($column) {
        if {$y >= [lindex $place 1] && $y <= [lindex $place 2]} break
      }
      set inside [expr {min($right, $x1) - max($left, $x0)}]
      set where [list [lindex $place 0] $layer]
      dict set cover $where [expr {([dict exists $cover $where] ? [dict get $cover $where] : 0) + $inside}]
      if {![dict exists $longest $where] || [dict get $longest $where] < $inside} { dict set longest $where $inside }
      if {$name eq "clock" && $inside > $dbu} { dict incr clock_wires [list $column $y $layer [lindex $place 0]] $inside }
    }
  }
  if {![dict size $cover]} {
    incr unrouted
    continue
  }
  set widest [lindex [lsort -integer -decreasing -stride 2 -index 1 $longest] 0]
  dict incr places [list $column {*}$widest $name] 1
  dict for {where covered} $cover {
    dict set tracks [list $column {*}$where] \
      [expr {([dict exists $tracks [list $column {*}$where]] ? [dict get $tracks [list $column {*}$where]] : 0.0) + double($covered) / ($x1 - $x0)}]
  }
}
if {$unrouted} { puts "crossings: $unrouted crossings have no wire inside the column's span and are left out of the places" }

# Print the clock wires that run across at least nine tenths of a column's span
# Shorter clock wires inside a span are branches to the cells in the strips, not crossings.
foreach {key inside} [lsort -stride 2 -index 0 -dictionary $clock_wires] {
  lassign $key column y layer where
  if {$inside < 0.9 * ($column_x1($column) - $column_x0($column))} continue
  puts [format "crossings: column %d clock wire at y %.3f um on %s %s, %.1f um of the span" $column [microns $y] $layer $where [microns $inside]]
}

# Write and print the places by column, layer and category, with the tracks that each place holds
foreach layer [[[ord::get_db] getTech] getLayers] {
  if {[$layer getType] eq "ROUTING"} { set layer_pitch([$layer getName]) [$layer getPitch] }
}
set table [open $out_dir/column_crossing_places.tsv w]
puts $table [join {column place y_min y_max layer category crossings equivalent_tracks layer_tracks} \t]
for {set column 1} {$column <= $column_count} {incr column} {
  set summary {}
  foreach place $column_places($column) {
    lassign $place where y0 y1
    foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
      if {![dict exists $tracks [list $column $where $layer]]} continue
      set capacity [expr {($y1 - $y0) / $layer_pitch($layer)}]
      set parts {}
      set total 0
      foreach name $categories {
        set key [list $column $where $layer $name]
        set here [expr {[dict exists $places $key] ? [dict get $places $key] : 0}]
        if {$here} {
          puts $table [join [list $column $where [format %.3f [microns $y0]] [format %.3f [microns $y1]] $layer $name $here "" $capacity] \t]
          lappend parts "$name $here"
          incr total $here
        }
      }
      set equivalent [dict get $tracks [list $column $where $layer]]
      if {!$total && $equivalent < 0.5} continue
      puts $table [join [list $column $where [format %.3f [microns $y0]] [format %.3f [microns $y1]] $layer all $total [format %.1f $equivalent] $capacity] \t]
      puts [format "crossings: column %d %-27s %s %5d crossings, %6.1f of %4d tracks: %s" $column $where $layer $total $equivalent $capacity [join $parts {, }]]
      set group [expr {[string match over* $where] ? "over macros" : [lindex $where 0]}]
      dict incr summary "$group $layer" $total
    }
  }
  set listing [lmap {where total} $summary { expr {$total ? "$where $total" : [continue]} }]
  if {[llength $listing]} { puts "crossings: column $column places: [join $listing {, }]" }
}
close $table
puts "crossings: done, tables in $out_dir"
