# Abstract and timing view read-back

set top $::env(DESIGN_TOP)
set views_dir $::env(VIEWS_DIR)
set platform $::env(PLATFORM_DIR)
set corners {slow typical fast}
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

# Load the abstract and the three timing views together
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $views_dir/$top.lef
foreach corner $corners {
  read_liberty $views_dir/${top}_$corner.lib
}

# Take the signal pins of the abstract
set master [[ord::get_db] findMaster $top]
check [expr {$master ne "NULL" && [$master getType] eq "BLOCK"}] "$top.lef holds the block $top"
if {$master eq "NULL"} { exit 1 }
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
puts [format "check: abstract %.3f x %.3f um" [expr {double([$master getWidth]) / $dbu}] \
  [expr {double([$master getHeight]) / $dbu}]]
set lef_pins {}
foreach term [$master getMTerms] {
  if {[$term getSigType] in {POWER GROUND}} continue
  dict set lef_pins [$term getName] [string tolower [$term getIoType]]
}

# Hold each timing view's pins and directions to the abstract's
foreach corner $corners {
  set cell [get_lib_cells ${top}_$corner/$top]
  check [expr {[llength $cell] == 1}] "${top}_$corner.lib holds the cell $top"
  set lib_pins {}
  foreach pin [get_lib_pins ${top}_$corner/$top/*] {
    dict set lib_pins [get_name $pin] [get_property $pin direction]
  }
  set missing [lmap name [dict keys $lef_pins] { expr {[dict exists $lib_pins $name] ? [continue] : $name} }]
  set extra [lmap name [dict keys $lib_pins] { expr {[dict exists $lef_pins $name] ? [continue] : $name} }]
  set turned [lmap name [dict keys $lef_pins] {
    expr {[dict exists $lib_pins $name] && [dict get $lib_pins $name] ne [dict get $lef_pins $name] ? $name : [continue]}
  }]
  check [expr {![llength $missing] && ![llength $extra] && ![llength $turned]}] \
    "$corner: [dict size $lib_pins] pins against [dict size $lef_pins] in the abstract, [llength $missing] missing [lrange $missing 0 3], [llength $extra] extra [lrange $extra 0 3], [llength $turned] of another direction [lrange $turned 0 3]"
}

# Order the corners by their latest clock tree arc
# A view written with a slower corner still loaded takes that corner's delays, so the fast view must be
# the fastest.
set latest {}
foreach corner $corners {
  set file [open $views_dir/${top}_$corner.lib]
  set text [read $file]
  close $file
  if {[regexp {max_clock_tree_path;\s*cell_rise\(\w+\) \{\s*values\("([0-9.]+)} $text -> delay]} {
    dict set latest $corner $delay
  }
}
check [expr {[dict size $latest] == 3 && [dict get $latest slow] > [dict get $latest typical] &&
  [dict get $latest typical] > [dict get $latest fast]}] "latest clock tree arc by corner: $latest ps"

if {$failures} {
  puts "FAIL: check_views, $failures failed"
  exit 1
}
puts "PASS: check_views"
