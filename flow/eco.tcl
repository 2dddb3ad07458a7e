# ECO stage

set stage_input route
source flow/setup.tcl
set corners {slow fast}
source flow/corners.tcl
set block [ord::get_db_block]

# Time the routed layout on its extracted wires at each corner
foreach corner $corners {
  read_spef -corner $corner $layout_dir/route.spef
}

# Read the constraints once the wires are read, so that the port budgets count from the register
# that is nearest the mean clock arrival on the extracted wires, as in sign-off
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source flow/port_margin.tcl

# Hold slews 10% under the library's limit, because sign-off's extraction reads up to about 5% more
# slew than the flow's on the long scan enable branches
set_max_transition 290 [current_design]

# Count what is left to repair
# Count hold and slews with scan_en free, because the case analysis hides the scan enable tree from the
# repair, while sign-off's shift mode times it. Its hold checks are then the shift mode's, since both
# SDCs give scan_en a minimum input delay of 0.
proc report_misses {label} {
  set setup [expr {min([worst_slack -max -scene slow], [worst_slack -max -scene fast])}]
  unset_case_analysis [get_ports scan_en]
  set hold [expr {min([worst_slack -min -scene slow], [worst_slack -min -scene fast])}]
  set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + \
    [sta::max_fanout_violation_count]}]
  set_case_analysis 0 [get_ports scan_en]
  puts [format "eco: %s, setup WNS %.1f ps, hold WNS %.1f ps, %d slew, capacitance or fanout violations" \
    $label $setup $hold $electrical]
  return [list $setup $hold $electrical]
}
# Upsize the buffer or inverter that drives each net with a slew miss, two sizes up the kit's ladder
proc upsize_slew_drivers {} {
  set ladder {x1 x2 x3 x4 x4f x5 x6f x8 x10 x11 x12 x12f x13 x16f x24}
  with_output_to_variable text { report_check_types -max_slew -violators -digits 1 }
  set upsized 0
  foreach {line pin} [regexp -all -inline -line {^(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+ \(VIOLATED\)$} $text] {
    set driver [lindex [get_pins -of_objects [get_nets -of_objects [get_pins $pin]] -filter "direction == output"] 0]
    if {$driver eq {}} continue
    set inst [get_cells -of_objects $driver]
    set master [get_property [get_lib_cells -of_objects $inst] name]
    if {![regexp {^(BUF|INV)(x\w+?)_(ASAP7_75t_\w+)$} $master -> kind size flavour]} continue
    set index [lsearch -exact $ladder $size]
    foreach step {2 1} {
      set candidate ${kind}[lindex $ladder [expr {$index + $step}]]_$flavour
      if {$index >= 0 && [lindex $ladder [expr {$index + $step}]] ne {} && [get_lib_cells -quiet */$candidate] ne {}} {
        replace_cell $inst [lindex [get_lib_cells */$candidate] 0]
        puts "eco: $pin, driver [get_full_name $inst] $master to $candidate"
        incr upsized
        break
      }
    }
  }
  puts "eco: $upsized slew drivers upsized"
}

# Swap the LVT cells on the paths still short of the setup target for their SLVT twins
# The twins have the same footprint and pins, so a swap needs no new placement or routing. Setup repair
# after the first round works only on negative slack, and a path from an input port read up to 4 ps
# more slack in the flow than in sign-off, so the paths between zero and the target are swapped instead.
proc swap_short_paths {target} {
  set swapped 0
  foreach path [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max $target] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set inst [get_cells -quiet -of_objects $pin]
      if {$inst eq {} || [get_property $pin direction] ne "output"} continue
      set master [get_property $inst ref_name]
      if {![regexp {^(\w+)_ASAP7_75t_L$} $master -> base] || [regexp {^(DFF|SDF|ICG|TAP|FILL|DECAP)} $base]} continue
      set twin [get_lib_cells -quiet */${base}_ASAP7_75t_SL]
      if {$twin eq {}} continue
      replace_cell $inst [lindex $twin 0]
      puts "eco: [get_full_name $inst] $master to ${base}_ASAP7_75t_SL"
      incr swapped
    }
  }
  puts "eco: $swapped cells swapped for their SLVT twins"
}

# Put a delay buffer in front of each SRAM data pin that hold repair leaves under the target
# Repair left the histogram write data of two macros at 12.4 and 14.3 ps, where the ingest's register
# drives three macros through one inverter, and those pins had over 280 ps of setup to spare.
proc pad_macro_holds {} {
  set padded 0
  foreach path [find_timing_paths -path_delay min -scene fast -group_path_count 200 -endpoint_path_count 1 \
      -slack_max [expr {$::hold_target + 1}]] {
    set pin [get_property $path endpoint]
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {![[$inst getMaster] isBlock]} continue
    set setup [get_property [lindex [find_timing_paths -to $pin -path_delay max -scene slow] 0] slack]
    if {$setup < 100.0} continue
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins $pin -buffer_name hold_pad -net_name hold_pad
    incr padded
  }
  puts "eco: $padded SRAM data pins padded for hold"
}

# Repair in up to five rounds, each on the wires extracted after the last
# A round repairs with margins on slack, slew and load, so that its own new wires do not undo it, and
# repairs setup after every other repair, which can cost it.
# Aim setup 10 ps and hold 15 ps above zero. The flow's extraction has read up to 4 ps more setup slack
# than sign-off's at the slow corner and up to 12 ps more hold slack at the SRAM data pins at the fast
# corner, and setup keeps about 6 ps at sign-off for a later ECO. Hold keeps release 1.3's 15 ps.
set setup_target 10
set hold_target 15
set rounds 0
set results {}
while {$rounds < 5} {
  lassign [report_misses [expr {$rounds ? "after round $rounds" : "routed"}]] setup hold electrical
  dict set results $rounds [list $setup $hold $electrical]
  if {$setup >= $setup_target && $hold >= $hold_target && $electrical == 0} break
  incr rounds

  # Note each cell's master, so that new and resized cells can be told apart after the repair
  set masters {}
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }

  # Repair inside an incremental session of the global router
  # After the first round only slews, and slack below zero, are repaired, and a slew by upsizing the
  # buffer that drives the net: a second round of full repair that changed 8 cells and rerouted 16 nets
  # lost 4 ps of setup and left 10 slew misses, because each rerouted net can take a longer path.
  remove_fillers
  global_route -start_incremental
  if {$electrical > 0} {
    unset_case_analysis [get_ports scan_en]
    if {$rounds == 1} {
      repair_design -slew_margin 10 -cap_margin 10
    } else {
      upsize_slew_drivers
    }
    set_case_analysis 0 [get_ports scan_en]
  }
  if {$rounds == 1 || $setup < 0} {
    repair_timing -setup -repair_tns 100 -setup_margin [expr {$setup_target + 2}] -skip_pin_swap

    # Swap the LVT cells of the paths that a later round's repair leaves short, since repair keeps each
    # cell's threshold and on the derivative it left a lane's updater 2.6 ps short with nothing changed
    if {$rounds > 1} { swap_short_paths $setup_target }
  } elseif {$setup < $setup_target} {
    swap_short_paths $setup_target
  }
  if {$hold < $hold_target} {
    unset_case_analysis [get_ports scan_en]
    if {$rounds == 1 || $hold < 0} {
      repair_timing -hold -hold_margin [expr {$hold_target + 2}]
    }
    pad_macro_holds
    set_case_analysis 0 [get_ports scan_en]
  }

  # Legalize with the unchanged cells locked, so that only new and resized cells move
  # A cell swapped for its twin of another threshold counts as unchanged, and keeps its wires.
  set changed {}
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [regsub {_ASAP7_75t_\w+$} [[$inst getMaster] getName] {}]
    if {[dict exists $masters $name] && [regsub {_ASAP7_75t_\w+$} [dict get $masters $name] {}] eq $master} {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    } else {
      lappend changed $inst
    }
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }

  # Reroute every net on a changed cell
  set nets {}
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} { dict set nets [$net getName] $net }
    }
  }
  dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  puts "eco: round $rounds, [llength $changed] new or resized cells, [dict size $nets] nets rerouted"
  global_route -end_incremental
  detailed_route -output_drc $layout_dir/eco_drc.rpt -verbose 1
  if {![file exists $layout_dir/eco_drc.rpt]} { error "eco: the router wrote no violation report" }
  set report [open $layout_dir/eco_drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $report]]
  close $report
  if {$violations > 0} { error "eco: $violations violations left, see $layout_dir/eco_drc.rpt" }

  # Fill the rows again
  filler_placement {DECAPx*_ASAP7_75t_* FILLER*_ASAP7_75t_*}
  global_connect
  check_placement

  # Write the layout before extraction, then time it again
  write_db $layout_dir/eco_round$rounds.odb
  write_def $layout_dir/eco_round$rounds.def
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $layout_dir/eco_round$rounds.spef
  foreach corner $corners {
    read_spef -corner $corner $layout_dir/eco_round$rounds.spef
  }
}
if {![dict exists $results $rounds]} {
  dict set results $rounds [report_misses "after round $rounds"]
}

# Pass on the best round, the routed layout being round 0
# A round that changes a few cells can still lose slack on the nets that it reroutes (one round lost
# 20 ps of setup for 19 cells), so a later round is not always better. Rounds without negative slack
# come first, then those with fewer slew, capacitance and fanout misses, then the larger margin.
proc key_less {first second} {
  foreach a $first b $second {
    if {$a < $b} { return 1 }
    if {$a > $b} { return 0 }
  }
  return 0
}
set best 0
set best_key {}
dict for {round result} $results {
  lassign $result setup hold electrical
  set key [list [expr {$setup < 0 || $hold < 0}] $electrical [expr {-min($setup - $setup_target, $hold - $hold_target)}]]
  if {$best_key eq {} || [key_less $key $best_key]} {
    set best $round
    set best_key $key
  }
}
set source [expr {$best ? "eco_round$best" : "route"}]
foreach extension {odb def spef} {
  file copy -force $layout_dir/$source.$extension $layout_dir/eco.$extension
}
lassign [dict get $results $best] setup hold electrical
if {!$rounds} {
  puts "eco: nothing to repair, the routed layout passes on unchanged"
} else {
  puts [format "eco: passing on %s, setup WNS %.1f ps, hold WNS %.1f ps, %d slew, capacitance or fanout violations" \
    [expr {$best ? "round $best" : "the routed layout"}] $setup $hold $electrical]
}
if {$setup < $setup_target || $hold < $hold_target || $electrical > 0} {
  puts "eco: targets of $setup_target ps setup and $hold_target ps hold are missed after $rounds rounds"
}
