# Pin placement

# Put the clock at the southwest corner and the reset beside it, on M5
set clock_x [expr {$margin + 0.012 + 0.048 * 10}]
place_pin -pin_name clk -layer M5 -location [list $clock_x 0] -force_to_die_boundary
place_pin -pin_name rst_n -layer M5 -location [list [expr {$clock_x + 0.96}] 0] -force_to_die_boundary

# Put each scan chain's ports together under its stripe of the core, and scan_en in the middle
for {set chain 0} {$chain < 16} {incr chain} {
  set x [expr {$margin + ($chain + 0.5) * $core_width / 16}]
  place_pin -pin_name scan_in\[$chain\] -layer M5 -location [list [expr {$x - 0.48}] 0] -force_to_die_boundary
  place_pin -pin_name scan_out\[$chain\] -layer M5 -location [list [expr {$x + 0.48}] 0] -force_to_die_boundary
}
place_pin -pin_name scan_en -layer M5 -location [list [expr {$margin + $core_width / 2 + 2.4}] 0] -force_to_die_boundary

# Place each stream as one group in bus order, on alternating layers
# The handshake pins come first (tvalid, tlast, tready), then tdata from bit 0, one pin every pitch along
# the edge, the even positions on the lower layer and the odd ones on the upper. Each pin sits on the
# nearest track of its own layer, since the two layers' tracks are not offset alike.
proc stream_pins {stream width} {
  set names [list ${stream}_tvalid ${stream}_tlast ${stream}_tready]
  for {set bit 0} {$bit < $width} {incr bit} { lappend names ${stream}_tdata\[$bit\] }
  foreach name $names {
    if {[[ord::get_db_block] findBTerm $name] eq "NULL"} { error "pins: no port $name" }
  }
  return $names
}
proc track_position {layer_name direction position} {
  set grid [[ord::get_db_block] findTrackGrid [[[ord::get_db] getTech] findLayer $layer_name]]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set tracks [expr {$direction eq "x" ? [$grid getGridX] : [$grid getGridY]}]
  set origin [lindex $tracks 0]
  set pitch [expr {[lindex $tracks 1] - $origin}]
  return [expr {($origin + round(($position * $dbu - $origin) / double($pitch)) * $pitch) / double($dbu)}]
}
proc place_stream {names edge layers start pitch} {
  set index 0
  foreach name $names {
    set layer [lindex $layers [expr {$index % 2}]]
    set position [expr {$start + $index * $pitch}]
    if {$edge eq "north"} {
      set location [list [track_position $layer x $position] $::die_height]
    } else {
      set location [list $::die_width [track_position $layer y $position]]
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    incr index
  }
  puts [format "pins: %s .. %s on the %s edge from %.3f to %.3f um, on %s" [lindex $names 0] [lindex $names end] \
    $edge $start [expr {$start + ([llength $names] - 1) * $pitch}] [join $layers " and "]]
}

# Centre the histogram stream over the window channel, where the ingest stands, at 0.288 um
# At that pitch its 131 pins fit the channel's width, so no input wire crosses a state macro. A derivative
# with a narrower window channel sets a smaller pitch.
set hist_pitch 0.288
if {[info exists ::env(FLOORPLAN_HIST_PITCH)] && $::env(FLOORPLAN_HIST_PITCH) ne ""} {
  set hist_pitch $::env(FLOORPLAN_HIST_PITCH)
}
set names [stream_pins hist 128]
set window_middle [expr {([[[$block findInst u_state_ram0.u_macro] getBBox] xMax] + \
  [[[$block findInst u_state_ram2.u_macro] getBBox] xMin]) / 2.0 / $dbu}]
place_stream $names north {M5 M7} [expr {$window_middle - ([llength $names] - 1) * $hist_pitch / 2}] $hist_pitch

# Centre the level stream on the middle channel at the east edge, where its wires leave the columns,
# and put the field stream below it, beside the field streamer in the east channel, both at 0.576 um
set middle [expr {([[[$block findInst u_hist_ram0.u_macro] getBBox] yMax] + \
  [[[$block findInst u_hist_ram4.u_macro] getBBox] yMin]) / 2.0 / $dbu}]
set names [stream_pins level 64]
set level_start [expr {$middle - ([llength $names] - 1) * 0.576 / 2}]
place_stream $names east {M4 M6} $level_start 0.576
set names [stream_pins field 64]
place_stream $names east {M4 M6} [expr {$level_start - ([llength $names] + 1) * 0.576}] 0.576
