# Bit-sliced placement check

set layout_dir $::env(LAYOUT_DIR)

# Take the floorplan and the scripted sites from the folder that placed the layout
# The patched layout keeps the base's placement, so its checks read the base's floorplan and sites.
set reference_dir [expr {[info exists ::env(LAYOUT_REFERENCE)] ? $::env(LAYOUT_REFERENCE) : $layout_dir}]
set lanes $::env(LANES)
set checked_db [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$layout_dir/place.odb"}]
set sites_file $reference_dir/slices.tsv
set failures 0
proc check {ok text} {
  global failures
  if {$ok} {
    puts "check: ok   $text"
  } else {
    puts "check: FAIL $text"
    incr failures
  }
}

# List the registers that the slices must hold
set intended {}
for {set macro 0} {$macro < 8} {incr macro} {
  for {set bit 0} {$bit < 128} {incr bit} { dict set intended "hist_capture_q\[$macro\]\[$bit\]" 1 }
}
for {set lane 0} {$lane < $lanes} {incr lane} {
  for {set bit 0} {$bit < 64} {incr bit} { dict set intended "g_lane\[$lane\].u_lane.histogram_q\[$bit\]" 1 }
}
puts "check: [dict size $intended] registers intended at LANES=$lanes"

# Read the scripted sites
set sites {}
set file [open $sites_file]
gets $file
while {[gets $file line] >= 0} {
  lassign [split $line \t] name x y
  regsub {\$.*$} $name {} register
  if {[dict exists $sites $register]} { check 0 "$register is scripted twice" }
  dict set sites $register [list $name $x $y]
}
close $file
set missing [lmap name [dict keys $intended] { expr {[dict exists $sites $name] ? [continue] : $name} }]
set extra [lmap name [dict keys $sites] { expr {[dict exists $intended $name] ? [continue] : $name} }]
check [expr {![llength $missing] && ![llength $extra]}] \
  "slices.tsv holds [dict size $sites] sites, [llength $missing] intended registers missing [lrange $missing 0 3], [llength $extra] others [lrange $extra 0 3]"

# Query the database on its own for every register of those names
puts "check: reading $checked_db"
read_db $checked_db
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set found {}
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  if {[regexp {^(hist_capture_q\[\d+\]\[\d+\]|g_lane\[\d+\]\.u_lane\.histogram_q\[\d+\])(\$.*)?$} $name -> register]} {
    dict lappend found $register $inst
  }
}
set missing [lmap name [dict keys $intended] { expr {[dict exists $found $name] ? [continue] : $name} }]
set extra [lmap name [dict keys $found] { expr {[dict exists $intended $name] ? [continue] : $name} }]
set doubled [lmap name [dict keys $found] { expr {[llength [dict get $found $name]] > 1 ? $name : [continue]} }]
check [expr {![llength $missing] && ![llength $extra] && ![llength $doubled]}] \
  "the query matched [dict size $found] registers: [llength $missing] intended missing [lrange $missing 0 3], [llength $extra] others [lrange $extra 0 3], [llength $doubled] with copies"

# Hold each register to its scripted site
set worst 0.0
set far {}
dict for {register entry} $sites {
  if {![dict exists $found $register]} continue
  lassign $entry name x y
  set inst [lindex [dict get $found $register] 0]
  lassign [$inst getLocation] ix iy
  set distance [expr {hypot(double($ix) / $dbu - $x, double($iy) / $dbu - $y)}]
  set worst [expr {max($worst, $distance)}]
  if {$distance > 1.0} { lappend far [format "%s %.2f um" $register $distance] }
}
check [expr {![llength $far]}] [format "every register within 1 um of its site, worst %.3f um, %d farther %s" $worst [llength $far] [lrange $far 0 3]]

# Hold each capture register to the height of its read pin and beside the pin edge
set worst_height 0.0
set worst_gap 0.0
for {set macro 0} {$macro < 8} {incr macro} {
  set ram [$block findInst u_hist_ram$macro.u_macro]
  set ram_box [$ram getBBox]
  set pins_east [expr {[$ram getOrient] in {MY R180}}]
  for {set bit 0} {$bit < 128} {incr bit} {
    set register "hist_capture_q\[$macro\]\[$bit\]"
    if {![dict exists $found $register]} continue
    set box [[lindex [dict get $found $register] 0] getBBox]
    set pin [[$ram findITerm rd_out\[$bit\]] getBBox]
    set height [expr {abs(([$box yMin] + [$box yMax]) - ([$pin yMin] + [$pin yMax])) / 2.0 / $dbu}]
    set gap [expr {($pins_east ? [$box xMin] - [$ram_box xMax] : [$ram_box xMin] - [$box xMax]) / double($dbu)}]
    set worst_height [expr {max($worst_height, $height)}]
    set worst_gap [expr {max($worst_gap, $gap)}]
  }
}
check [expr {$worst_height <= 0.3}] [format "capture registers within %.3f um of their rd_out pin heights (0.3 allowed)" $worst_height]
check [expr {$worst_gap <= 3.0}] [format "capture registers within %.3f um of their macro's pin edge (3 allowed)" $worst_gap]

if {$failures} {
  puts "FAIL: check_slices, $failures failed"
  exit 1
}
puts "PASS: check_slices"
