# Failing path groups of a layout at the slow corner
#
# Times a routed layout (STAGE_INPUT, default final, with its extracted parasitics) in functional mode
# with the SDC given, and writes one line for every endpoint whose worst setup path has negative
# slack, with the worst path's start and end points, slack, logic depth and the split of its delay
# into launch clock, cell, wire and capture clock. scripts/path_groups.py groups the lines by unit.
# An endpoint list that can't be written, or a path without points, stops the script with an error.

set corners {slow}
set stage_input [expr {[info exists ::env(STAGE_INPUT)] ? $::env(STAGE_INPUT) : "final"}]
source flow/setup.tcl
source flow/corners.tcl

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set spef $layout_dir/$stage_input.spef
if {![file exists $spef]} { error "path_groups: no parasitics in $spef" }
read_spef -corner slow $spef

set out_file $::env(PATH_GROUPS_OUT)
set slack_limit [expr {[info exists ::env(SLACK_LIMIT)] ? $::env(SLACK_LIMIT) : 0.0}]
set out [open $out_file w]
puts $out "# endpoint paths at the slow corner with slack below $slack_limit ps, from $stage_input"
puts $out [join {slack startpoint start_ref endpoint end_ref launch_clock capture_clock clock_to_output cells\
  buffers cell_delay wire_delay required arrival through_port} "\t"]

# The clock arrival at a register's clock pin, late for launch and early for capture
proc clock_arrival {pin_name kind} {
  set pin [get_pins -quiet $pin_name]
  if {$pin eq ""} { return 0.0 }
  set value [get_property $pin $kind]
  if {$value eq "" || $value eq "INF" || $value eq "-INF"} { return 0.0 }
  return $value
}

proc clock_pin_of {pin} {
  set inst [get_property $pin full_name]
  set inst [string range $inst 0 [expr {[string last / $inst] - 1}]]
  foreach name {CLK clk} {
    if {[get_pins -quiet $inst/$name] ne ""} { return $inst/$name }
  }
  return ""
}

set paths [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
  -slack_max $slack_limit -sort_by_slack]
set count 0
foreach path $paths {
  set points [get_property $path points]
  if {[llength $points] < 2} { error "path_groups: a path without points" }
  set start_pin [get_property [lindex $points 0] pin]
  set end_pin [get_property [lindex $points end] pin]
  set start [get_full_name $start_pin]
  set end [get_full_name $end_pin]
  set start_ref port
  set end_ref port
  if {[get_property -quiet $start_pin direction] ne "" && [string first / $start] >= 0} {
    set start_ref [get_property [get_cells -of_objects $start_pin] ref_name]
  }
  if {[string first / $end] >= 0} {
    set end_ref [get_property [get_cells -of_objects $end_pin] ref_name]
  }

  # Launch clock: the clock arrival at the start register; clock to output: its first arc
  set launch 0.0
  set clock_to_output 0.0
  set first_arrival [get_property [lindex $points 0] arrival]
  if {$start_ref ne "port"} {
    set clock_pin [clock_pin_of $start_pin]
    set launch [clock_arrival $clock_pin arrival_max_rise]
    set clock_to_output [expr {$first_arrival - $launch}]
  }
  set capture 0.0
  if {$end_ref ne "port"} {
    set capture [clock_arrival [clock_pin_of $end_pin] arrival_min_rise]
  }

  # Walk the points: an output pin after an input pin of the same cell is a cell arc, else a wire
  set cells 0
  set buffers 0
  set cell_delay 0.0
  set wire_delay 0.0
  set through_port [expr {$start_ref eq "port" || $end_ref eq "port" ? 1 : 0}]
  set previous_pin $start_pin
  set previous_arrival $first_arrival
  foreach point [lrange $points 1 end] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    set delta [expr {$arrival - $previous_arrival}]
    set name [get_full_name $pin]
    set previous_name [get_full_name $previous_pin]
    set same_cell 0
    if {[string first / $name] >= 0 && [string first / $previous_name] >= 0} {
      set cell [string range $name 0 [expr {[string last / $name] - 1}]]
      set previous_cell [string range $previous_name 0 [expr {[string last / $previous_name] - 1}]]
      set same_cell [expr {$cell eq $previous_cell}]
    }
    if {$same_cell} {
      incr cells
      set cell_delay [expr {$cell_delay + $delta}]
      set ref [get_property [get_cells $cell] ref_name]
      if {[regexp {^(BUF|INV|HB)} $ref]} { incr buffers }
    } else {
      set wire_delay [expr {$wire_delay + $delta}]
    }
    set previous_pin $pin
    set previous_arrival $arrival
  }
  puts $out [join [list [format %.1f [get_property $path slack]] $start $start_ref $end $end_ref \
    [format %.1f $launch] [format %.1f $capture] [format %.1f $clock_to_output] $cells $buffers \
    [format %.1f $cell_delay] [format %.1f $wire_delay] [format %.1f [get_property $path required]] \
    [format %.1f [get_property $path arrival]] $through_port] "\t"]
  incr count
}
close $out
puts "path_groups: $count endpoints below $slack_limit ps written to $out_file"
