# Patch stage

set stage_input base
source flow/setup.tcl
set corners {slow fast}
source flow/corners.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set patch_dir $::env(PATCH_DIR)
set report_file $layout_dir/patch_report.txt
set_routing_layers -signal M2-M7 -clock M5-M7

# Note the start for the comparison at the end
write_def $patch_dir/start.def

# Time the start on its extracted wires
# Each report covers the paths into the state macros' write data, through the decoder and through the
# zone updaters, at the slow corner.
set ::clock_tree_built 1
proc time_layout {label spef} {
  foreach corner $::corners {
    read_spef -corner $corner $spef
  }
  read_sdc $::env(SDC_FILE)
  set groups {
    "state write data" -to {get_pins {u_state_ram0.u_macro/wd_in[*] u_state_ram1.u_macro/wd_in[*]}}
    "decoder" -through {get_cells u_config.*}
    "zone updaters" -through {get_cells g_lane*.u_updater.*}
  }
  set text ""
  foreach {name option query} $groups {
    set paths [find_timing_paths -path_delay max $option [eval $query] -group_path_count 5 -sort_by_slack -scene slow]
    append text "$label, $name, worst setup paths at the slow corner\n"
    foreach path $paths {
      append text [format "  %8.1f ps  %s -> %s\n" [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
  }
  append text [format "%s, setup WNS %.1f ps, TNS %.1f ps at the slow corner, hold WNS %.1f ps at the fast corner\n" \
    $label [worst_slack -max -scene slow] [total_negative_slack -max -scene slow] [worst_slack -min -scene fast]]
  puts -nonewline $text
  return $text
}
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $patch_dir/start.spef
set report_before [time_layout "start" $patch_dir/start.spef]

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

# List the free spares by master, flops apart
# Every input of a free spare sits on its module's tie nets, and a spare flop has only D there.
set free_spares {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_(\d+)_(\w+)_\d+$} [$inst getName] -> module kind] || $kind eq "tie"} continue
  set tied 1
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {CLK SE SI}} continue
    if {[$iterm getNet] eq "NULL" || ![string match spare_${module}_low_* [[$iterm getNet] getName]]} { set tied 0 }
  }
  set type [expr {$kind eq "flop" ? "flop" : [[$inst getMaster] getName]}]
  if {$tied} { dict lappend free_spares $type $inst }
}
proc spare_type {master} {
  return [expr {[string match DFF* $master] ? "flop" : $master}]
}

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
  set output [expr {[dict exists $pins Y] ? [dict get $pins Y] : [dict get $pins QN]}]
  lappend cells [dict create name $name kind [spare_type $master] nets $nets output $output]
}
set problem [open $patch_dir/place.json w]
puts $problem [format {{"cells": [%s], "anchors": {%s}, "weights": {%s}, "spares": {%s}}} \
  [join [lmap cell $cells { format {{"name": "%s", "kind": "%s", "output": "%s", "nets": [%s]}} [dict get $cell name] \
    [dict get $cell kind] [dict get $cell output] [join [lmap net [dict get $cell nets] { format {"%s"} $net }] ", "] }] ", "] \
  [join [lmap {net points} $anchors { format {"%s": [%s]} $net [join [lmap point $points { format {[%.3f, %.3f]} {*}$point }] ", "] }] ", "] \
  [join [lmap {net weight} $weights { format {"%s": %d} $net $weight }] ", "] \
  [join [lmap {type insts} $free_spares { format {"%s": [%s]} $type [join [lmap inst $insts { format {["%s", %.3f, %.3f]} [$inst getName] {*}[inst_place $inst] }] ", "] }] ", "]]
close $problem

# Assign each patch cell a free spare of its type near the logic that it serves
puts [exec python3 eco/patch_place.py $patch_dir/place.json --out $patch_dir/assignment.tsv 2>@1]
set assignment {}
set assigned_file [open $patch_dir/assignment.tsv]
gets $assigned_file
while {[gets $assigned_file line] >= 0} {
  lassign [split $line \t] name spare distance
  dict set assignment $name [list $spare $distance]
}
close $assigned_file

# List the spare flops with the patch registers that they hold, for the equivalence check
set registers [open $patch_dir/registers.tsv w]
foreach cell $patch_cells {
  lassign $cell name master pins
  if {[spare_type $master] eq "flop"} { puts $registers "[lindex [dict get $assignment $name] 0]\t$name" }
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

# Give each patch net a net of the layout
# Ports take the base nets, a flop's output keeps its spare's own net, which the scan chain also reads, and
# every other patch net is new.
set touched {}
proc touch {net} {
  if {$net ne "NULL" && ![$net isSpecial]} { dict set ::touched [$net getName] $net }
}
set layout_nets $port_nets
foreach cell $patch_cells {
  lassign $cell name master pins
  if {[spare_type $master] eq "flop"} {
    set spare [$block findInst [lindex [dict get $assignment $name] 0]]
    dict set layout_nets [dict get $pins QN] [[$spare findITerm QN] getNet]
  }
}
proc layout_net {net} {
  if {![dict exists $::layout_nets $net]} {
    set name patch_[regsub -all {[^A-Za-z0-9_]} $net _]
    dict set ::layout_nets $net [odb::dbNet_create $::block $name]
  }
  return [dict get $::layout_nets $net]
}

# Connect the spares, taking their inputs off the tie nets
set moved_loads 0
foreach cell $patch_cells {
  lassign $cell name master pins
  set spare [$block findInst [lindex [dict get $assignment $name] 0]]
  $spare setDoNotTouch 0
  dict for {pin net} $pins {
    set iterm [$spare findITerm $pin]
    if {$pin eq "CLK"} {
      if {[$iterm getNet] eq "NULL"} { error "patch: [$spare getName] has no clock" }
      continue
    }
    if {$pin eq "QN"} continue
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
  if {[spare_type $master] eq "flop"} { touch [[$spare findITerm QN] getNet] }
  $spare setDoNotTouch 1
}

# Move each level entry pin onto the patch output that takes its place
dict for {level tap} $taps {
  set net "level\[$level\]"
  if {![dict exists $layout_nets $net]} continue
  set iterm [entry_iterm [lindex $tap 0]]
  touch [$iterm getNet]
  $iterm disconnect
  $iterm connect [dict get $layout_nets $net]
  incr moved_loads
}
dict for {name net} $touched {
  if {[string match spare_*_low_* $name]} { $net setDoNotTouch 1 }
}
puts "patch: [llength $patch_cells] spares connected, $moved_loads level pins moved, [dict size $touched] nets touched"

# Take the wires of every touched net, so that the router routes them anew
set destroyed 0
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
puts "patch: $destroyed wires taken off"
global_route -end_incremental

# Route in detail, curing antennas with metal alone, and allow no violation
# Antenna repeaters would add cells, which a metal-only change must not. The router can stop on a pin
# that it finds no way into (DRT-1231) on a net that the patch did not touch. Such nets lose their wires
# too, and the route runs again. A route that ends with violations also runs again on its own result: on
# the base with 144 spare modules the first call left 85 over the S1 column, and a second cleared them.
proc route_patch {first_nets drc_report} {
  set attempts 0
  while {[catch {detailed_route -output_drc $drc_report -bridge_antennas -first_nets $first_nets -verbose 1} message]} {
    if {![string match *DRT-1231* $message] || [incr attempts] > 3} { error $message }
    set blocked 0
    foreach word [regexp -all -inline {[^\s,;:()'"]+} $message] {
      set net [[ord::get_db_block] findNet $word]
      if {$net ne "NULL" && [$net getWire] ne "NULL" && ![$net isSpecial]} {
        odb::dbWire_destroy [$net getWire]
        incr blocked
      }
    }
    if {!$blocked} { error $message }
    puts "patch: DRT-1231, $blocked more nets unrouted, routing again"
  }
  if {![file exists $drc_report]} { error "patch: the router wrote no violation report" }
  set report [open $drc_report]
  set violations [regexp -all -line {^\s*violation type:} [read $report]]
  close $report
  return $violations
}
set patch_first [lmap {name net} $touched { set name }]
for {set round 1} {$round <= 3} {incr round} {
  set violations [route_patch $patch_first $patch_dir/patch_drc.rpt]
  puts "patch: $violations violations after detailed routing call $round"
  if {!$violations} break
}
set antennas [check_antennas]
puts "patch: $antennas antenna violations"
if {$violations > 0} {
  write_db $patch_dir/patch_failed.odb
  error "patch: $violations violations left, see $patch_dir/patch_drc.rpt"
}

# Compare the result with the start: no cell added, removed, moved or resized, fill and supply unchanged
write_db $patch_dir/patched.odb
write_def $patch_dir/patched.def
set compare_status [catch {exec python3 eco/compare_layouts.py $patch_dir/start.def $patch_dir/patched.def \
  --nets $patch_dir/rerouted_nets.txt} compare_text]
puts $compare_text

# Time the result on its extracted wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $patch_dir/patched.spef
set report_after [time_layout "patched" $patch_dir/patched.spef]

# Write the report, and pass the result on under the names that the final stage reads
source eco/patch_report.tcl
puts "patch: report in $report_file"
if {$compare_status} { error "patch: the result is not a metal-only change of the start" }
if {$antennas > 0} { error "patch: $antennas antenna violations" }
foreach extension {odb def spef} {
  file copy -force $patch_dir/patched.$extension $layout_dir/eco.$extension
}
puts "patch: $layout_dir/eco.odb written"
