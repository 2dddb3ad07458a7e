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

# Give each stream its edge
proc port_names {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} { lappend names $name; break }
    }
  }
  if {![llength $names]} { error "pins: no port matches $patterns" }
  return $names
}
set_io_pin_constraint -pin_names [port_names {hist_*}] -region top:*
set_io_pin_constraint -pin_names [port_names {level_* field_*}] -region right:*

# Place the streams on M4 and M6 at the east edge, M5 and M7 at the north edge
# Pins of one layer stand at least 1.5 um apart. Packed at two tracks, the 131 histogram pins took 30 um
# of the north edge, and the input registers and the write bus behind them overflowed the north strip.
place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -min_distance 1.5
