# Patch stage with new cells

set stage_input base
source flow/setup.tcl
set corners {slow fast}
source flow/corners.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set patch_dir $::env(PATCH_DIR)
set report_file $layout_dir/patch_report.txt
set_routing_layers -signal M2-M7 -clock M5-M7

# Note the start for the comparison at the end
write_def $patch_dir/start.def

# Read the patch and the level taps
puts [exec python3 eco/patch_netlist.py $patch_dir/patch.v --out $patch_dir/patch_cells.tcl]
source $patch_dir/patch_cells.tcl
set taps {}
set tap_file [open $patch_dir/taps.tsv]
gets $tap_file
while {[gets $tap_file line] >= 0} {
  lassign [split $line \t] level register register_net entry entry_net inverted
  dict set taps $level [list $entry $entry_net]
}
close $tap_file

# Bind the patch ports to the base
# Registers are found by name, with escapes taken out, and the patch reads their QN nets.
proc plain_name {object} {
  return [string map {\\ ""} [$object getName]]
}
set register_ports {
  reset_q_n {^u_reset_sync\.reset_q\$}
  data_q_n {^u_config\.data_q\[(\d+)\]}
  slot_q_n {^u_results\.slot_q\[(\d+)\]}
}
set port_nets {}
foreach inst [$block getInsts] {
  set name [plain_name $inst]
  foreach {port pattern} $register_ports {
    if {[regexp $pattern $name -> bit]} {
      set key [expr {$bit eq "" ? $port : "$port\[$bit\]"}]
      dict set port_nets $key [[$inst findITerm QN] getNet]
    }
  }
}
foreach {port gate} {shadow_enable u_config.u_shadow_clock_gate.u_cell active_enable u_config.u_active_clock_gate.u_cell} {
  dict set port_nets $port [[[$block findInst $gate] findITerm ENA] getNet]
}
dict for {level tap} $taps {
  dict set port_nets "level_in\[$level\]" [$block findNet [lindex $tap 1]]
}

# List the free spare flops
# A spare flop is free while its D input sits on its module's tie net.
set free_flops {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_(\d+)_flop_\d+$} [$inst getName] -> module]} continue
  set data [[$inst findITerm D] getNet]
  if {$data ne "NULL" && [string match spare_${module}_low_* [$data getName]]} { lappend free_flops $inst }
}
puts "patch: [llength $free_flops] free spare flops"

# Locate the base pins that each patch net meets
# An input port's net is placed at its driver, and a level output at the pin that it will drive.
proc pin_place {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]]
}
proc inst_place {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}
proc net_driver_place {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [pin_place $iterm] }
  }
  return {}
}
proc entry_iterm {entry} {
  set slash [string last / $entry]
  return [[$::block findInst [string range $entry 0 [expr {$slash - 1}]]] findITerm [string range $entry [expr {$slash + 1}] end]]
}
set anchors {}
set weights {}
set cells {}
foreach cell $patch_cells {
  lassign $cell name master pins
  set nets {}
  dict for {pin net} $pins {
    if {$net eq "clk"} continue
    lappend nets $net
    if {[regexp {^level\[(\d+)\]$} $net -> level]} {
      dict set anchors $net [list [pin_place [entry_iterm [lindex [dict get $taps $level] 0]]]]
      dict set weights $net 2
    } elseif {[dict exists $port_nets $net] && ![dict exists $anchors $net]} {
      dict set anchors $net [list [net_driver_place [dict get $port_nets $net]]]
    }
  }
  set kind [expr {[string match DFF* $master] ? "flop" : "logic"}]
  lappend cells [format {{"name": "%s", "kind": "%s", "nets": [%s]}} $name $kind \
    [join [lmap net $nets { format {"%s"} $net }] ", "]]
}
set problem [open $patch_dir/place.json w]
puts $problem [format {{"cells": [%s], "anchors": {%s}, "weights": {%s}, "spare_flops": [%s]}} [join $cells ", "] \
  [join [lmap {net points} $anchors { format {"%s": [%s]} $net [join [lmap point $points { format {[%.3f, %.3f]} {*}$point }] ", "] }] ", "] \
  [join [lmap {net weight} $weights { format {"%s": %d} $net $weight }] ", "] \
  [join [lmap inst $free_flops { format {["%s", %.3f, %.3f]} [$inst getName] {*}[inst_place $inst] }] ", "]]
close $problem

# Find a place for each new cell and a spare flop for each register
puts [exec python3 eco/patch_cells_place.py $patch_dir/place.json --out $patch_dir/places.tsv 2>@1]
set places {}
set place_file [open $patch_dir/places.tsv]
gets $place_file
while {[gets $place_file line] >= 0} {
  lassign [split $line \t] name x y spare
  dict set places $name [list $x $y $spare]
}
close $place_file

# List the spare flops with the patch registers that they hold, for the equivalence check
set registers [open $patch_dir/registers.tsv w]
foreach cell $patch_cells {
  lassign $cell name master pins
  set spare [lindex [dict get $places $name] 2]
  if {$spare ne ""} { puts $registers "$spare\t$name" }
}
close $registers

# Open an incremental session of the global router before any edit, with the routing stage's layer
# adjustments
set_global_routing_layer_adjustment M2 0.30
set_global_routing_layer_adjustment M3 0.20
set_global_routing_layer_adjustment M4 0.20
set_global_routing_layer_adjustment M5 0.05
set_global_routing_layer_adjustment M6 0.0
set_global_routing_layer_adjustment M7 0.05
global_route -start_incremental

# Create the new cells at their places
# Registers take their spare flops, and every other cell is new.
set new_cells {}
set patch_insts {}
foreach cell $patch_cells {
  lassign $cell name master pins
  lassign [dict get $places $name] x y spare
  if {$spare ne ""} {
    dict set patch_insts $name [$block findInst $spare]
    continue
  }
  set library_cell [$db findMaster $master]
  if {$library_cell eq "NULL"} { error "patch: no master $master" }
  set inst [odb::dbInst_create $block $library_cell patch_[regsub -all {[^A-Za-z0-9_]} $name _]]
  set width [[$inst getBBox] getDX]
  set height [[$inst getBBox] getDY]
  $inst setLocation [expr {round($x * $dbu - $width / 2)}] [expr {round($y * $dbu - $height / 2)}]
  $inst setPlacementStatus PLACED
  dict set patch_insts $name $inst
  lappend new_cells $inst
}
puts "patch: [llength $new_cells] new cells created"

# Give each patch net a net of the layout
# Ports take the base nets, a flop's output keeps its spare's own net, which the scan chain also reads, and
# every other patch net is new.
set touched {}
proc touch {net} {
  if {$net ne "NULL" && ![$net isSpecial]} { dict set ::touched [$net getName] $net }
}
set layout_nets $port_nets
set register_outputs {}
foreach cell $patch_cells {
  lassign $cell name master pins
  if {[string match DFF* $master]} {
    dict set layout_nets [dict get $pins QN] [[[dict get $patch_insts $name] findITerm QN] getNet]
    dict set register_outputs [dict get $pins QN] BUFx4f_ASAP7_75t_SL
  }
}
foreach cell $patch_cells {
  foreach net [dict values [lindex $cell 2]] {
    if {[regexp {^(slot_q_n|data_q_n|reset_q_n)} $net]} { dict set register_outputs $net BUFx2_ASAP7_75t_SL }
  }
}

# Read the registers through buffers of their own
# The base registers' QN pins already drive base logic, and the spare flops' the scan chain. The patch
# reads each of them through a buffer placed beside it, which keeps the new load and most of the new
# wire off the base paths.
dict for {net master} $register_outputs {
  set base_net [dict get $layout_nets $net]
  set driver {}
  foreach iterm [$base_net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  set name patch_read_[regsub -all {[^A-Za-z0-9_]} $net _]
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  set driver_box [$driver getBBox]
  $inst setLocation [$driver_box xMin] [$driver_box yMin]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $base_net
  set read_net [odb::dbNet_create $block ${name}_y]
  [$inst findITerm Y] connect $read_net
  dict set layout_nets $net $read_net
  touch $base_net
  touch $read_net
  dict set patch_insts $name $inst
  lappend new_cells $inst
}
puts "patch: [dict size $register_outputs] register outputs read through buffers"
proc layout_net {net} {
  if {![dict exists $::layout_nets $net]} {
    set name patch_[regsub -all {[^A-Za-z0-9_]} $net _]
    dict set ::layout_nets $net [odb::dbNet_create $::block $name]
  }
  return [dict get $::layout_nets $net]
}

# Connect the cells, taking the spare flops' data inputs off the tie nets
foreach cell $patch_cells {
  lassign $cell name master pins
  set inst [dict get $patch_insts $name]
  set spare [string match DFF* $master]
  if {$spare} { $inst setDoNotTouch 0 }
  dict for {pin net} $pins {
    set iterm [$inst findITerm $pin]
    if {$spare && $pin in {CLK QN}} continue
    set old [$iterm getNet]
    if {$old ne "NULL"} {
      $old setDoNotTouch 0
      touch $old
      $iterm disconnect
    }
    set target [layout_net $net]
    $iterm connect $target
    touch $target
  }
  if {$spare} {
    touch [[$inst findITerm QN] getNet]
    $inst setDoNotTouch 1
  }
}
dict for {name net} $touched {
  if {[string match spare_*_low_* $name]} { $net setDoNotTouch 1 }
}

# Move each level entry pin onto the patch output that takes its place
set moved_loads 0
dict for {level tap} $taps {
  set net "level\[$level\]"
  if {![dict exists $layout_nets $net]} continue
  set iterm [entry_iterm [lindex $tap 0]]
  touch [$iterm getNet]
  $iterm disconnect
  $iterm connect [dict get $layout_nets $net]
  incr moved_loads
}
global_connect
puts "patch: $moved_loads level pins moved, [dict size $touched] nets touched"

# Lift the fill near some cells, and settle it again once they are legal
# Fill within a few microns of the cells is lifted and noted, which gives them room to be placed and
# resized. Every other cell is locked while they are legalized, and unlocked after. Each lifted fill cell
# that no patch cell overlaps then goes back under its own name, so that only the fill where a patch cell
# now stands is removed, and the gaps beside them are filled anew. settle_fill returns the names of the
# base fill cells removed.
set fill_pattern {^(FILLER|DECAP)}
set bin_size [expr {10 * $dbu}]
proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}
proc box_bins {box margin} {
  lassign $box x0 y0 x1 y1
  set keys {}
  for {set bx [expr {($x0 - $margin) / $::bin_size}]} {$bx <= ($x1 + $margin) / $::bin_size} {incr bx} {
    for {set by [expr {($y0 - $margin) / $::bin_size}]} {$by <= ($y1 + $margin) / $::bin_size} {incr by} {
      lappend keys "$bx $by"
    }
  }
  return $keys
}
proc inst_box {inst} {
  set box [$inst getBBox]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
proc lift_fill {cells} {
  set clearance [expr {round(4.0 * $::dbu)}]
  set windows {}
  foreach inst $cells {
    lassign [inst_box $inst] x0 y0 x1 y1
    set window [list [expr {$x0 - $clearance}] [expr {$y0 - $clearance}] [expr {$x1 + $clearance}] [expr {$y1 + $clearance}]]
    foreach key [box_bins $window 0] { dict lappend windows $key $window }
  }
  set lifted {}
  foreach inst [$::block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp $::fill_pattern $master]} continue
    set box [inst_box $inst]
    set near 0
    foreach key [box_bins $box 0] {
      if {![dict exists $windows $key]} continue
      foreach window [dict get $windows $key] {
        if {[overlaps $window $box]} { set near 1 }
      }
    }
    if {!$near} continue
    lappend lifted [list [$inst getName] $master {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
    odb::dbInst_destroy $inst
  }
  return $lifted
}
proc settle_fill {cells lifted} {
  # Legalize the cells with every other cell locked
  set moving {}
  foreach inst $cells { dict set moving [$inst getName] 1 }
  set locked {}
  foreach inst [$::block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $moving [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement -max_displacement {20 10}
  foreach inst $locked { $inst setPlacementStatus PLACED }

  # Put back the lifted fill that no patch cell overlaps
  set boxes {}
  foreach inst $::patch_cell_list {
    set box [inst_box $inst]
    foreach key [box_bins $box 0] { dict lappend boxes $key $box }
  }
  set removed {}
  foreach entry $lifted {
    lassign $entry name master x y orient status
    set library_cell [$::db findMaster $master]
    set box [list $x $y [expr {$x + [$library_cell getWidth]}] [expr {$y + [$library_cell getHeight]}]]
    set covered 0
    foreach key [box_bins $box 0] {
      if {![dict exists $boxes $key]} continue
      foreach other [dict get $boxes $key] {
        if {[overlaps $other $box]} { set covered 1 }
      }
    }
    if {$covered} {
      if {![string match PATCH_FILLER_* $name]} { lappend removed $name }
      continue
    }
    set inst [odb::dbInst_create $::block $library_cell $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus $status
    $inst setSourceType DIST
  }

  # Fill the gaps beside the cells
  # Names carry the round, since fill of an earlier round can be lifted and not put back.
  filler_placement -prefix PATCH_FILLER_${::round}_ {DECAPx*_ASAP7_75t_* FILLER*_ASAP7_75t_*}
  global_connect
  check_placement
  puts "patch: round $::round, [llength $cells] cells legalized, [llength $lifted] fill cells lifted, [llength $removed] base fill cells removed"
  return $removed
}

# Route the nets again in detail, curing antennas with metal alone, and allow no violation
# The router can stop on a pin that it finds no way into (DRT-1231) on a net that the patch did not touch.
# Such nets lose their wires too, and the route runs again, up to three times.
proc route_nets {nets} {
  foreach net $nets {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  global_route -end_incremental
  set first [lmap net $nets { $net getName }]
  set drc $::patch_dir/patch_drc_$::round.rpt
  set attempts 0
  while {[catch {detailed_route -output_drc $drc -bridge_antennas -first_nets $first -verbose 1} message]} {
    if {![string match *DRT-1231* $message] || [incr attempts] > 3} { error $message }
    set blocked 0
    foreach word [regexp -all -inline {[^\s,;:()'"]+} $message] {
      set net [$::block findNet $word]
      if {$net ne "NULL" && [$net getWire] ne "NULL" && ![$net isSpecial]} {
        odb::dbWire_destroy [$net getWire]
        incr blocked
      }
    }
    if {!$blocked} { error $message }
    puts "patch: DRT-1231, $blocked more nets unrouted, routing again"
  }
  if {![file exists $drc]} { error "patch: the router wrote no violation report" }
  set report [open $drc]
  set violations [regexp -all -line {^\s*violation type:} [read $report]]
  close $report
  set antennas [check_antennas]
  puts "patch: round $::round, [llength $nets] nets routed, $violations violations, $antennas antenna violations"
  if {$violations > 0} {
    write_db $::patch_dir/patch_failed.odb
    error "patch: $violations violations left, see $drc"
  }
  if {$antennas > 0} { error "patch: $antennas antenna violations" }
}

# Extract the wires and time the patch
# Returns the worst setup slack at the slow corner and hold slack at the fast corner, each on the paths
# through the patch cells and overall.
set ::clock_tree_built 1
proc time_patch {} {
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $::patch_dir/patched.spef
  foreach corner $::corners {
    read_spef -corner $corner $::patch_dir/patched.spef
  }
  read_sdc $::env(SDC_FILE)
  set cells [get_cells [lmap inst $::patch_cell_list { plain_name $inst }]]
  set result {}
  foreach {kind scene} {max slow min fast} {
    set path [lindex [find_timing_paths -path_delay $kind -through $cells -sort_by_slack -scene $scene] 0]
    lappend result [get_property $path slack] [expr {$kind eq "max" ? [worst_slack -max -scene slow] : [worst_slack -min -scene fast]}]
  }
  puts [format "patch: round %d, patch paths setup %.1f ps (slow), hold %.1f ps (fast), overall setup %.1f ps, hold %.1f ps" \
    $::round [lindex $result 0] [lindex $result 2] [lindex $result 1] [lindex $result 3]]
  return $result
}

# Upsize the new cells on the paths still short of a setup slack, one step each pass
# Repair leaves some of them as they are where each step alone gains too little, such as a select
# behind a weak compare output.
proc upsize_late_cells {target} {
  set ladder {x1 x2 x3 x4 x4f x5 x6f x8 x10 x12f}
  set new_names {}
  foreach inst $::new_cells { dict set new_names [plain_name $inst] 1 }
  for {set pass 1} {$pass <= 3} {incr pass} {
    set done {}
    foreach path [find_timing_paths -path_delay max -scene slow -group_path_count 400 -endpoint_path_count 1 -slack_max $target] {
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output"} continue
        set inst [get_cells -quiet -of_objects $pin]
        if {$inst eq {}} continue
        set name [get_full_name $inst]
        if {![dict exists $new_names $name] || [dict exists $done $name]} continue
        dict set done $name 1
        set master [get_property $inst ref_name]
        if {![regexp {^(\w+?)(x\w+)_ASAP7_75t_(S?L)$} $master -> kind size flavour]} continue
        set candidates {}
        if {$flavour eq "L"} { lappend candidates ${kind}${size}_ASAP7_75t_SL }
        set index [lsearch -exact $ladder $size]
        if {$index >= 0} {
          foreach bigger [lrange $ladder [expr {$index + 1}] end] { lappend candidates ${kind}${bigger}_ASAP7_75t_SL }
        }
        foreach candidate $candidates {
          set cell [get_lib_cells -quiet */$candidate]
          if {$cell ne {}} {
            replace_cell $inst [lindex $cell 0]
            break
          }
        }
      }
    }
    puts "patch: round $::round, upsizing pass $pass, [dict size $done] cells on late paths, setup WNS [format %.1f [worst_slack -max -scene slow]] ps"
    if {![dict size $done]} break
  }
}

# Place, connect and route the new cells
set round 0
set patch_cell_list [dict values $patch_insts]
set removed_fill [settle_fill $new_cells [lift_fill $new_cells]]
set displacement 0.0
foreach cell $patch_cells {
  lassign $cell name master pins
  lassign [dict get $places $name] x y spare
  if {$spare ne ""} continue
  lassign [inst_place [dict get $patch_insts $name]] px py
  set displacement [expr {max($displacement, abs($px - $x) + abs($py - $y))}]
}
puts [format "patch: largest move of a new cell in legalization %.1f um" $displacement]
route_nets [dict values $touched]
set slacks [time_patch]

# Repair the patch in rounds, sizing and buffering only its own cells
# Base cells and the nets that no patch cell meets are dont_touch, so that repair can only resize the
# patch's cells and buffer its nets. Each round legalizes what changed among the fill and routes its nets
# again. Aim setup 12 ps and hold 12 ps above zero on the patch paths, because the final report has read
# within a few ps of this extraction.
set setup_target 12
set hold_target 12
set patch_names {}
foreach inst $patch_cell_list { dict set patch_names [$inst getName] 1 }
while {$round < 3 && ([lindex $slacks 0] < $setup_target || [lindex $slacks 2] < $hold_target)} {
  incr round
  set masters {}
  foreach inst [$block getInsts] { dict set masters [$inst getName] [[$inst getMaster] getName] }
  global_route -start_incremental
  set lifted [lift_fill $patch_cell_list]
  set patch_nets {}
  foreach inst $new_cells {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} { dict set patch_nets [$net getName] 1 }
    }
  }
  set held {}
  foreach inst [$block getInsts] {
    if {![dict exists $patch_names [$inst getName]] && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend held $inst
    }
  }
  foreach net [$block getNets] {
    if {![dict exists $patch_nets [$net getName]] && ![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      lappend held $net
    }
  }
  if {[lindex $slacks 0] < $setup_target} {
    repair_timing -setup -setup_margin [expr {$setup_target + 3}] -skip_pin_swap
    upsize_late_cells [expr {$setup_target + 3}]
  }
  if {[lindex $slacks 2] < $hold_target} {
    repair_timing -hold -hold_margin [expr {$hold_target + 3}]
  }
  foreach object $held { $object setDoNotTouch 0 }

  # Take in the cells that repair added or resized
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
      if {![dict exists $patch_names $name] && [dict exists $masters $name]} {
        error "patch: repair changed base cell $name"
      }
      lappend changed $inst
    }
  }
  foreach inst $changed {
    if {![dict exists $patch_names [$inst getName]]} {
      dict set patch_names [$inst getName] 1
      lappend new_cells $inst
      lappend patch_cell_list $inst
    }
  }
  lappend removed_fill {*}[settle_fill $changed $lifted]
  if {![llength $changed]} {
    global_route -end_incremental
    puts "patch: round $round, repair changed nothing"
    break
  }
  set nets {}
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} { dict set nets [$net getName] $net }
    }
  }
  route_nets [dict values $nets]
  set slacks [time_patch]
}
set fill_file [open $patch_dir/removed_fill.txt w]
puts $fill_file [join [lsort $removed_fill] \n]
close $fill_file

# Compare the result with the start: no base cell moved, removed or resized, but the fill under new cells
write_db $patch_dir/patched.odb
write_def $patch_dir/patched.def
set compare_status [catch {exec python3 eco/compare_layouts.py $patch_dir/start.def $patch_dir/patched.def \
  --keep placement --removable $patch_dir/removed_fill.txt --nets $patch_dir/rerouted_nets.txt} compare_text]
puts $compare_text

# Write the report
set patch_names_now [get_cells [lmap inst $patch_cell_list { plain_name $inst }]]
set out [open $report_file w]
puts $out "Patch stage report, new cells\n"
puts $out "Start: [file normalize $::env(PATCH_START)]"
puts $out "Patch netlist: [file normalize $patch_dir/patch.v]\n"
set by_master {}
foreach inst $new_cells { dict incr by_master [[$inst getMaster] getName] }
puts $out "New cells by type, after $round rounds of repair"
dict for {master count} [lsort -stride 2 -index 0 $by_master] {
  puts $out [format "  %-28s %5d" $master $count]
}
puts $out [format "  %-28s %5d\n" total [llength $new_cells]]
puts $out "Spare flops used: [expr {[llength $patch_cell_list] - [llength $new_cells]}]"
puts $out "Base fill removed under new cells: [llength $removed_fill], listed in [file normalize $patch_dir/removed_fill.txt]"
foreach line [split $compare_text \n] { puts $out "  $line" }
puts $out ""
foreach {kind scene} {max slow min fast} {
  puts $out [format "%s at the %s corner: WNS %.1f ps overall" [expr {$kind eq "max" ? "Setup" : "Hold"}] $scene \
    [expr {$kind eq "max" ? [worst_slack -max -scene $scene] : [worst_slack -min -scene $scene]}]]
  foreach path [find_timing_paths -path_delay $kind -through $patch_names_now -group_path_count 10 -sort_by_slack -scene $scene] {
    puts $out [format "  %8.1f ps  %s -> %s" [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}
close $out
report_checks -path_delay max -through $patch_names_now -scene slow -digits 1 -fields {slew cap fanout} > $patch_dir/patch_worst_setup.rpt
report_checks -path_delay min -through $patch_names_now -scene fast -digits 1 -fields {slew cap fanout} > $patch_dir/patch_worst_hold.rpt
puts [exec cat $report_file]

# Pass the result on under the names that the final stage reads
if {$compare_status} { error "patch: base cells moved, were removed or resized" }
foreach extension {odb def spef} {
  file copy -force $patch_dir/patched.$extension $layout_dir/eco.$extension
}
puts "patch: $layout_dir/eco.odb written"
