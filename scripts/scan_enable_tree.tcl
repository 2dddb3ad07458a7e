# Scan enable tree

set corners {slow fast}
set stage_input final
source flow/setup.tcl
source flow/corners.tcl
set failures 0
proc check {ok text} {
  global failures
  if {$ok} {
    puts "scan_enable_tree: ok   $text"
  } else {
    puts "scan_enable_tree: FAIL $text"
    incr failures
  }
}

# Time the final layout in shift mode on its extracted wires
set spef $layout_dir/final.spef
if {![file exists $spef]} { error "scan_enable_tree: no parasitics in $spef" }
foreach corner $corners {
  read_spef -corner $corner $spef
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# Walk the tree from the port, one level of buffers and inverters at a time
# A net on a level is kept with the count of inverters above it, so that an inverted SE pin shows.
puts "scan_enable_tree: walking the tree from scan_en, constraints $::env(SDC_FILE)"
set block [ord::get_db_block]
set port_net [get_nets [[[$block findBTerm scan_en] getNet] getName]]
set nets [list [list $port_net 0 "port scan_en"]]
set visited {}
set se_pins {}
set se_objects {}
set inverted 0
set others {}
set level 0
set rows {}
while {[llength $nets]} {
  set drivers {}
  set fanouts {}
  set flops 0
  set gates 0
  set next {}
  foreach entry $nets {
    lassign $entry net inversions driver
    set name [get_full_name $net]
    if {[dict exists $visited $name]} continue
    dict set visited $name 1
    dict incr drivers $driver
    set loads [get_pins -of_objects $net -filter "direction == input"]
    lappend fanouts [llength $loads]
    foreach pin $loads {
      set cell [get_cells -of_objects $pin]
      set master [get_property $cell ref_name]
      set pin_name [get_property $pin lib_pin_name]
      if {$pin_name eq "SE" && [regexp {^(SDFH|ICG)} $master -> kind]} {
        dict set se_pins [get_full_name $pin] $kind
        lappend se_objects $pin
        if {$kind eq "SDFH"} { incr flops } else { incr gates }
        if {$inversions % 2} { incr inverted }
      } elseif {[regexp {^(BUF|HB|INV)} $master]} {
        set output [get_pins -of_objects $cell -filter "direction == output"]
        lappend next [list [get_nets -of_objects $output] \
          [expr {$inversions + [string match INV* $master]}] $master]
      } else {
        lappend others [get_full_name $pin]
      }
    }
  }
  if {![dict size $drivers]} break
  set types [join [lmap {master count} [lsort -stride 2 -index 0 $drivers] { format "%d %s" $count $master }] ", "]
  set mean [expr {[::tcl::mathop::+ {*}$fanouts] / double([llength $fanouts])}]
  lappend rows [list $level [llength $fanouts] $types [tcl::mathfunc::min {*}$fanouts] \
    [tcl::mathfunc::max {*}$fanouts] $mean $flops $gates]
  set nets $next
  incr level
}

# Report each level: its drivers, their fan-out and the SE pins that they drive
puts "scan_enable_tree: level  drivers  fan-out (min, max, mean)  SE pins (flops, gates)  cell types"
foreach row $rows {
  lassign $row level count types low high mean flops gates
  puts [format "scan_enable_tree: %5d  %7d  %5d %5d %6.1f         %6d %6d          %s" \
    $level $count $low $high $mean $flops $gates $types]
}

set cell_count [::tcl::mathop::+ {*}[lmap row [lrange $rows 1 end] { lindex $row 1 }]]
puts "scan_enable_tree: $cell_count buffers and inverters on [expr {[llength $rows] - 1}] levels below the port"

# Hold the SE pins reached to every scan flop's and every clock gate's
set scan_flops [get_cells -filter "ref_name =~ SDFH*"]
set clock_gates [get_cells -filter "ref_name =~ ICG*"]
set reached_flops [llength [lsearch -all -exact [dict values $se_pins] SDFH]]
set reached_gates [llength [lsearch -all -exact [dict values $se_pins] ICG]]
check [expr {$reached_flops == [llength $scan_flops]}] \
  "$reached_flops of [llength $scan_flops] scan flop SE pins on the tree"
check [expr {$reached_gates == [llength $clock_gates]}] \
  "$reached_gates of [llength $clock_gates] clock gate SE pins on the tree"
set missing {}
foreach pin [get_pins -of_objects [concat $scan_flops $clock_gates] -filter "lib_pin_name == SE"] {
  if {![dict exists $se_pins [get_full_name $pin]]} { lappend missing [get_full_name $pin] }
}
check [expr {![llength $missing]}] "[llength $missing] SE pins off the tree [join [lrange $missing 0 2] {, }]"
check [expr {!$inverted}] "$inverted SE pins behind an odd number of inverters"
check [expr {![llength $others]}] "[llength $others] other pins on the tree [join [lrange $others 0 2] {, }]"

# Hold the port to a single buffer, as sign-off does with an input that switches
lassign [lindex $rows 0] level count types low high mean flops gates
check [expr {$high == 1 && $flops + $gates == 0}] \
  "loads on the port's net: $high, SE pins among them: [expr {$flops + $gates}]"

# Report the arrival window and the worst slack at the SE pins, at each corner
# Paths of both edges are kept at each pin, and the delay from the port leaves out the port budget.
set count [llength $se_objects]
foreach corner $corners {
  puts "scan_enable_tree: timing $count SE pins at the $corner corner"
  foreach delay {max min} {
    set ends [find_timing_paths -to $se_objects -scenes $corner -path_delay $delay \
      -group_path_count [expr {2 * $count}] -endpoint_path_count 2]
    set timed {}
    set worst inf
    set latest -inf
    set earliest inf
    foreach end $ends {
      set pin [get_full_name [get_property $end endpoint]]
      dict set timed $pin 1
      set arrival [get_property $end arrival]
      set start [get_property [lindex [get_property $end points] 0] arrival]
      set slack [get_property $end slack]
      if {$slack < $worst} {
        set worst $slack
        set worst_pin $pin
      }
      if {$delay eq "max" && $arrival > $latest} {
        set latest $arrival
        set latest_delay [expr {$arrival - $start}]
        set latest_pin $pin
      }
      if {$delay eq "min" && $arrival < $earliest} {
        set earliest $arrival
        set earliest_delay [expr {$arrival - $start}]
        set earliest_pin $pin
      }
    }
    check [expr {[dict size $timed] == $count}] "$corner: [dict size $timed] of $count SE pins timed for $delay delay"
    if {![dict size $timed]} continue
    if {$delay eq "max"} {
      puts [format "scan_enable_tree: %s: latest arrival %.1f ps after the clk edge, %.1f ps from the port, at %s" \
        $corner $latest $latest_delay $latest_pin]
      check [expr {$worst >= 0}] [format "%s: worst setup slack %.1f ps at %s" $corner $worst $worst_pin]
    } else {
      puts [format "scan_enable_tree: %s: earliest arrival %.1f ps after the clk edge, %.1f ps from the port, at %s" \
        $corner $earliest $earliest_delay $earliest_pin]
      check [expr {$worst >= 0}] [format "%s: worst hold slack %.1f ps at %s" $corner $worst $worst_pin]
    }
  }
}

if {$failures} {
  puts "scan_enable_tree: FAIL, $failures checks failed"
  exit 1
}
puts "scan_enable_tree: PASS"
