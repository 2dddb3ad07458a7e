# Hand-off views

set stage_input final
source flow/setup.tcl
set views_dir $::env(VIEWS_DIR)
file mkdir $views_dir

if {![info exists ::env(VIEW_CORNER)]} {

  # Read both modes' constraints as the final stage does, on the extracted wires at every corner
  # The port budgets count from the register that the sign-off helper picks as nearest the mean clock
  # arrival. It picks from the arrivals of the session, so the order follows the final stage's.
  set corners {slow typical fast}
  source flow/corners.tcl
  foreach corner $corners {
    read_spef -corner $corner $layout_dir/final.spef
  }

  # Note the reference pin of each clock's budgets as the SDC passes it
  rename set_input_delay set_input_delay_as_read
  proc set_input_delay {args} {
    set pin_at [lsearch -exact $args -reference_pin]
    set clock_at [lsearch -exact $args -clock]
    if {$pin_at >= 0 && $clock_at >= 0} {
      dict set ::reference_pins $::view_mode [lindex $args $clock_at+1] [get_full_name [lindex $args $pin_at+1]]
    }
    uplevel 1 [list set_input_delay_as_read {*}$args]
  }
  set reference_pins {}
  set ::clock_tree_built 1
  foreach view_mode {func shift} sdc_file [list $::env(SDC_FILE) $::env(SHIFT_SDC)] {
    read_sdc -mode $view_mode $sdc_file
    set file [open $sdc_file]
    set constraints [read $file]
    close $file

    # Name the reference register in place of the helper's call
    foreach {call clock} [regexp -all -inline {\[at_mean_arrival (\w+)\]} $constraints] {
      set pin [dict get $reference_pins $view_mode $clock]
      set resolved "\[list -clock $clock -reference_pin \[get_pins {$pin}\]\]"
      set constraints [string map [list $call $resolved] $constraints]
      puts "views: $view_mode port budgets of $clock count from $pin"
    }

    # Drop the helper and propagate the built clock tree
    regsub {\nsource [^\n]*/sdc\.tcl\n} $constraints "\n" constraints
    regsub {if \{\[info exists ::clock_tree_built\][^\n]*\n\s*(set_propagated_clock [^\n]*)\n\}} \
      $constraints {\1} constraints
    if {[regexp {at_mean_arrival|mean_clock_arrival|clock_tree_built|(^|\n)\s*source\s} $constraints]} {
      error "views: $view_mode constraints still call the sign-off helper"
    }

    # Write the constraints with a note below their title
    set lines [split [string trimright $constraints \n] \n]
    set note "# Timed on the final layout of $top, with the reference register of the port budgets named"
    set file [open $views_dir/$view_mode.sdc w]
    puts $file [join [linsert $lines 1 $note] \n]
    close $file
    puts "views: $views_dir/$view_mode.sdc"
  }

} else {
  set corner $::env(VIEW_CORNER)
  set corners [list $corner]
  source flow/corners.tcl

  # Time the final layout at this corner alone, on the extracted wires
  # Every corner has a session of its own, since with several loaded the faster views take the slow
  # clock-to-output delays. The SDC names no driving cell, which would add its delay to every arc.
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  read_spef -corner $corner $layout_dir/final.spef

  # Find the ports whose paths start or end at an SRAM pin
  set sram_ports {}
  foreach port [get_ports *] {
    if {[get_full_name $port] eq "clk"} continue
    if {[get_property $port direction] eq "input"} {
      set reached [get_fanout -from $port -endpoints_only -only_cells]
    } else {
      set reached [get_fanin -to $port -startpoints_only -only_cells]
    }
    foreach cell $reached {
      if {[get_full_name $cell] ne "" && [string match fakeram* [get_property $cell ref_name]]} {
        lappend sram_ports [get_full_name $port]
        break
      }
    }
  }
  puts "views: $corner, [llength $sram_ports] ports with a path from or to an SRAM"

  # Write the timing view of this corner
  set library $views_dir/${top}_$corner.lib
  write_timing_model -scene $corner -library_name ${top}_$corner -cell_name $top $library
  set file [open $library]
  set text [read $file]
  close $file

  # Take the operating conditions of the corner's cell library
  # The model writer gives every corner the typical conditions, 0.7 V and 25 C.
  set tag [dict get $corner_tags $corner]
  set file [open $lib_dir/asap7sc7p5t_SEQ_LVT_${tag}_nldm_220123.lib]
  set cells [read $file 20000]
  close $file
  foreach key {nom_process nom_temperature nom_voltage} {
    regexp "$key : (\[0-9.\]+)" $cells -> value
    regsub "$key : \[0-9.\]+" $text "$key : $value" text
  }
  regexp {nom_voltage : ([0-9.]+)} $cells -> voltage
  regsub {voltage_map\("VDD", [0-9.]+\)} $text "voltage_map(\"VDD\", $voltage)" text

  # Mark the arcs that rest on the SRAMs' typical views as estimates
  # The clock tree arcs take the SRAM clock pins among their sinks, and the minimum period takes the
  # SRAM paths among the internal ones.
  set estimate "/* Estimate: every corner times the SRAM macros with their typical-only view, derated by 10%. */"
  foreach port [linsert $sram_ports 0 clk] {
    set opening "pin(\"$port\") \x7b\n"
    set text [string map [list $opening "$opening      $estimate\n"] $text]
  }
  set header "/* Timing view of $top at the $corner corner, from the final layout and its extracted wires.\n"
  append header "   The SRAM macros have a typical view only, which every corner uses with a 10% derate, so the\n"
  append header "   clock tree arcs and the minimum period of clk are estimates"
  if {[llength $sram_ports]} {
    append header ", as are the arcs of [join $sram_ports {, }]"
  } else {
    append header ". No port has a path from or to an SRAM"
  }
  append header ". */\n"
  set file [open $library w]
  puts -nonewline $file [regsub {\nlibrary \(} $text "\n$header&"]
  close $file
  puts "views: $library"

  # Write the abstract and the slice placement once, from the slow session
  if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views_dir/$top.lef
    puts "views: $views_dir/$top.lef"

    # Write the set-up that lets the slice placement run on a rebuilt netlist
    # It takes the site, row and halo of this flow and the rule that shares the lanes among the channels.
    file mkdir $views_dir/slices
    set settings [list @LANES@ $lanes @SITE_WIDTH@ $site_width @ROW_HEIGHT@ $row_height @HALO_X@ $halo_x]
    set file [open $views_dir/slices/place_slices.tcl w]
    puts -nonewline $file [string map $settings {# Bit-slice placement of a rebuilt netlist

# Read the floorplan of the rebuilt netlist before this file: macros placed, rows cut and taps placed
set lanes [expr {[info exists ::env(LANES)] ? $::env(LANES) : @LANES@}]
set layout_dir [expr {[info exists ::env(SLICES_DIR)] ? $::env(SLICES_DIR) : "."}]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Site, row and macro halo of the block's floorplan
set site_width @SITE_WIDTH@
set row_height @ROW_HEIGHT@
set halo_x @HALO_X@

# Share the lanes among the four lane channels
# The first LANES / 2 lanes, which the window's west copy feeds, land in the two west channels.
set lane_channel {}
for {set lane 0} {$lane < $lanes} {incr lane} {
  for {set channel 0} {$channel < 4} {incr channel} {
    if {$lane < ($channel + 1) * $lanes / 4} break
  }
  lappend lane_channel $channel
}

# Place and fix the registers, and write their sites to slices.tsv
file mkdir $layout_dir
source [file join [file dirname [info script]] slices.tcl]
}]
    close $file
    puts "views: $views_dir/slices/place_slices.tcl"
  }
}
