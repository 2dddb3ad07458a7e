# Patch stage report

# Name the channel of a place: the gaps between the macro columns, west to east, or the column it sits on
set columns {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend columns [list [[$inst getBBox] xMin] [[$inst getBBox] xMax]] }
}
set channel_edges {}
set edge [[$block getCoreArea] xMin]
foreach column [lsort -integer -index 0 -unique $columns] {
  lassign $column left right
  if {$left - $edge > 2 * $dbu} { lappend channel_edges [list $edge $left] }
  set edge [expr {max($edge, $right)}]
}
lappend channel_edges [list $edge [[$block getCoreArea] xMax]]
set channel_names {lanes0 lanes1 window lanes2 lanes3 east}
proc channel_of {inst} {
  set x [lindex [$inst getLocation] 0]
  foreach name $::channel_names span $::channel_edges {
    if {$span ne {} && $x >= [lindex $span 0] && $x < [lindex $span 1]} { return $name }
  }
  return "over a column"
}

set out [open $report_file w]
puts $out "Patch stage report\n"
puts $out "Start: [file normalize $::env(PATCH_START)]"
puts $out "Patch netlist: [file normalize $patch_dir/patch.v]\n"

# Patch cells by type
set by_master {}
foreach cell $patch_cells {
  dict incr by_master [lindex $cell 1]
}
puts $out "Patch cells by type"
dict for {master count} [lsort -stride 2 -index 0 $by_master] {
  puts $out [format "  %-24s %5d" $master $count]
}
puts $out [format "  %-24s %5d\n" total [llength $patch_cells]]

# Spares used and left, by type and by channel
set used_spares {}
dict for {name entry} $assignment {
  dict set used_spares [lindex $entry 0] 1
}
set table {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_\d+_(\w+)_\d+$} [$inst getName] -> kind] || $kind eq "tie"} continue
  set type [expr {$kind eq "flop" ? "flop" : [[$inst getMaster] getName]}]
  set state [expr {[dict exists $used_spares [$inst getName]] ? "used" : "left"}]
  dict incr table "$type $state"
  dict incr table "[channel_of $inst] $state"
}
puts $out "Spares by type"
foreach type [lsort -unique [lmap {key count} $table { lindex $key 0 }]] {
  if {$type in $channel_names || $type eq "over"} continue
  set used [expr {[dict exists $table "$type used"] ? [dict get $table "$type used"] : 0}]
  set left [expr {[dict exists $table "$type left"] ? [dict get $table "$type left"] : 0}]
  puts $out [format "  %-24s %5d used %5d left" $type $used $left]
}
puts $out "\nSpares by channel"
foreach name [concat $channel_names {{over a column}}] {
  set used [expr {[dict exists $table "$name used"] ? [dict get $table "$name used"] : 0}]
  set left [expr {[dict exists $table "$name left"] ? [dict get $table "$name left"] : 0}]
  puts $out [format "  %-24s %5d used %5d left" $name $used $left]
}

# Distance of each used spare from the mean of the pins that it joins
set distances [lsort -real -decreasing [lmap {name entry} $assignment { lindex $entry 1 }]]
set total 0.0
foreach distance $distances { set total [expr {$total + $distance}] }
puts $out [format "\nDistance from each used spare to the mean of its pins: mean %.1f um, median %.1f um, largest %.1f um" \
  [expr {$total / max(1, [llength $distances])}] [lindex $distances [expr {[llength $distances] / 2}]] [lindex $distances 0]]
puts $out "  Every cell is listed in [file normalize $patch_dir/assignment.tsv]"
foreach {name entry} [lrange [lsort -stride 2 -index {1 1} -real -decreasing $assignment] 0 19] {
  puts $out [format "  %8.1f um  %-44s %s" [lindex $entry 1] [lindex $entry 0] $name]
}

# Routing
puts $out "\nRouting"
puts $out "  $destroyed touched nets unrouted and routed again, $violations violations, $antennas antenna violations"
foreach line [split $compare_text \n] {
  puts $out "  $line"
}
puts $out "  Nets rerouted are listed in [file normalize $patch_dir/rerouted_nets.txt]"

# Timing before and after, and the patch paths
puts $out "\nTiming"
puts $out [string trimright $report_before]
puts $out [string trimright $report_after]
set patch_cells_placed [get_cells [lmap {name entry} $assignment { lindex $entry 0 }]]
puts $out "patched, paths through the patch cells"
foreach {kind scene} {max slow min fast max fast min slow} {
  set paths [find_timing_paths -path_delay $kind -through $patch_cells_placed -group_path_count 5 -sort_by_slack -scene $scene]
  puts $out "  [expr {$kind eq "max" ? "setup" : "hold"} ] at the $scene corner"
  foreach path $paths {
    puts $out [format "  %8.1f ps  %s -> %s" [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}
# Split the patch's setup paths by their start: the level registers, whose compare is new on a path of the
# base, and the patch's own registers, whose ceiling loads only at frame start
set patch_flops [get_cells [lmap {name entry} $assignment { expr {[string match *level_max_q* $name] ? [lindex $entry 0] : [continue]} }]]
foreach {label from} [list "from the level registers" [get_cells u_results.slot_q*] "from the patch's registers" $patch_flops] {
  set paths [find_timing_paths -path_delay max -from $from -through $patch_cells_placed -group_path_count 3 -sort_by_slack -scene slow]
  puts $out "  setup at the slow corner, $label"
  foreach path $paths {
    puts $out [format "  %8.1f ps  %s -> %s" [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}
report_checks -path_delay max -through $patch_cells_placed -scene slow -digits 1 -fields {slew cap fanout} > $patch_dir/patch_worst_setup.rpt
report_checks -path_delay min -through $patch_cells_placed -scene fast -digits 1 -fields {slew cap fanout} > $patch_dir/patch_worst_hold.rpt
puts $out "  Worst paths in full: [file normalize $patch_dir/patch_worst_setup.rpt] and patch_worst_hold.rpt"
close $out
