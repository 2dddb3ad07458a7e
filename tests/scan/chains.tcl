# Scan chain dump

set stage_input final
source flow/setup.tcl
set corners {slow fast}
source flow/corners.tcl
set block [ord::get_db_block]
set scan_dir $::env(SCAN_DIR)
file mkdir $scan_dir

# Follow a net through buffers and inverters to the scan inputs and scan outputs that it reaches
proc follow {net inversions} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
      lappend found [list flop $inst $inversions]
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend found {*}[follow $output [expr {$inversions + [regexp {^(INV|CKINV)} $master]}]]
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} { lappend found [list port $bterm $inversions] }
  }
  return $found
}

# Walk each chain from its scan input, each flop inverting through its QN output
set flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} { incr flops }
}
set chained 0
set failures 0
set lengths {}
set inverted {}
set order [open $scan_dir/chains.tsv w]
puts $order "chain\tposition\tflop"
for {set chain 0} {$chain < 16} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set inversions 0
  set length 0
  set end ""
  while {$length <= $flops} {
    set next [follow $net 0]
    if {[llength $next] != 1} {
      puts "scan: chain $chain forks or breaks after $length flops, into [llength $next] ends"
      break
    }
    lassign [lindex $next 0] kind object path_inversions
    incr inversions $path_inversions
    if {$kind eq "port"} {
      set end [$object getName]
      break
    }
    incr length
    incr inversions
    puts $order "$chain\t$length\t[string map {\\ {}} [$object getName]]"
    set net [[$object findITerm QN] getNet]
  }
  if {$end ne "scan_out\[$chain\]"} {
    puts "scan: chain $chain does not end at scan_out\[$chain\]"
    incr failures
  }
  lappend lengths $length
  lappend inverted [expr {$inversions % 2}]
  incr chained $length
  puts "scan: chain $chain, $length flops, [expr {$inversions % 2 ? "inverted" : "not inverted"}] at $end"
}
close $order
puts "scan: $chained of $flops scan flops on the chains"
if {$chained != $flops} { incr failures }

# Write the chains for the testbench
set header [open $scan_dir/scan_chains.svh w]
puts $header "localparam int CHAIN_LENGTH \[16\] = '{[join $lengths {, }]};"
puts $header "localparam bit CHAIN_INVERTED \[16\] = '{[join $inverted {, }]};"
close $header

# Write the delays of the shift mode at each corner
foreach corner $corners {
  read_spef -corner $corner $layout_dir/final.spef
}
foreach corner $corners {
  write_sdf -scene $corner -digits 2 $scan_dir/$corner.sdf
}

if {$failures} {
  puts "FAIL: scan chains, $failures failed"
  exit 1
}
puts "scan: chains and delays written to $scan_dir"
