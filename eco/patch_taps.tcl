# Level taps of the ceiling patch

set stage_input base
source flow/setup.tcl
set block [ord::get_db_block]
set patch_dir $::env(PATCH_DIR)
file mkdir $patch_dir

# Index the level registers
set level_registers {}
foreach inst [$block getInsts] {
  if {[regexp {^u_results\.slot_q\[(\d+)\]} [string map {\\ ""} [$inst getName]] -> bit]} { dict set level_registers $bit $inst }
}
puts "patch_taps: [dict size $level_registers] level register bits"

proc is_buffer {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

proc is_inverter {inst} {
  return [string match INV* [[$inst getMaster] getName]]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

# Follow a net back through buffers and inverters to its source pin, counting the inverters
proc source_of {net} {
  set inverted 0
  while {1} {
    set output [driver $net]
    if {$output eq "NULL"} { return [list NULL $inverted] }
    set inst [$output getInst]
    if {![is_buffer $inst]} { return [list $output $inverted] }
    if {[is_inverter $inst]} { set inverted [expr {!$inverted}] }
    set net [[lindex [lmap iterm [$inst getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }] 0] getNet]
  }
}

# Find the pin where a level bit enters the write multiplexer of its macro
# The search goes back from the macro pin over at most four cells of logic. Exactly one input pin in that
# cone must take the level register through buffers and inverters alone.
proc level_entry {macro_pin register} {
  set entries {}
  set frontier [list [$macro_pin getNet]]
  for {set depth 0} {$depth < 4 && [llength $frontier]} {incr depth} {
    set next {}
    foreach net $frontier {
      lassign [source_of $net] output inverted
      if {$output eq "NULL"} continue
      set inst [$output getInst]
      if {[[$inst getMaster] isBlock] || [[$inst getMaster] isSequential]} continue
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [source_of [$iterm getNet]] source inverted
        if {$source ne "NULL" && [$source getInst] eq $register} {
          lappend entries [list $iterm $inverted]
        } else {
          lappend next [$iterm getNet]
        }
      }
    }
    set frontier $next
  }
  return $entries
}

# Write one line for each level bit
# A pin that reads the register's QN through an even number of inverters reads the bit inverted.
set taps [open $patch_dir/taps.tsv w]
puts $taps "level\tregister\tregister_net\tentry\tentry_net\tinverted"
set invert {}
for {set bank 1} {$bank >= 0} {incr bank -1} {
  set macro [$block findInst u_state_ram$bank.u_macro]
  for {set slot 7} {$slot >= 0} {incr slot -1} {
    for {set bit 9} {$bit >= 0} {incr bit -1} {
      set index [expr {10 * (8 * $bank + $slot) + $bit}]
      set register [dict get $level_registers [expr {224 * $bank + 28 * $slot + $bit}]]
      set macro_pin [$macro findITerm "wd_in\[[expr {16 * $slot + $bit}]\]"]
      set entries [level_entry $macro_pin $register]
      if {[llength $entries] != 1} {
        error "patch_taps: [llength $entries] entries of [$register getName] in front of [$macro getName] wd_in\[[expr {16 * $slot + $bit}]\]"
      }
      lassign [lindex $entries 0] entry inverted
      set reads_inverted [expr {!$inverted}]
      append invert $reads_inverted
      puts $taps [join [list $index [$register getName] [[[$register findITerm QN] getNet] getName] \
        "[[$entry getInst] getName]/[[$entry getMTerm] getName]" [[$entry getNet] getName] $reads_inverted] \t]
    }
  }
}
close $taps
set parameter [open $patch_dir/level_invert.txt w]
puts $parameter "160'b$invert"
close $parameter
puts "patch_taps: 160 level entries, [regexp -all 1 $invert] of them inverted"

# Count the free spare cells of each type
# A spare is free while every input sits on its module's tie nets.
set free {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_(\d+)_(\w+)_\d+$} [$inst getName] -> module kind] || $kind eq "tie"} continue
  set tied 1
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {CLK SE SI}} {
      if {[$iterm getNet] eq "NULL" || ![string match spare_${module}_low_* [[$iterm getNet] getName]]} { set tied 0 }
    }
  }
  if {$tied} { dict incr free [[$inst getMaster] getName] }
}
set spares [open $patch_dir/spares.tsv w]
dict for {master count} $free {
  puts $spares "$master\t$count"
  puts "patch_taps: $count free $master"
}
close $spares
