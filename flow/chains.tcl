# Scan chain stitching

# Collect the scan flops with their places
set chain_count 16
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set flop_count [llength $flops]
if {$flop_count < $chain_count} { error "chains: only $flop_count scan flops" }

# Give chain k the k-th vertical stripe from the west, of equal count, under its ports
# Within its stripe a chain climbs the west half and comes down the east half, so it starts and ends at
# the south edge.
set flops [lsort -integer -index 1 $flops]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
set lengths {}
for {set stripe 0} {$stripe < $chain_count} {incr stripe} {
  set first [expr {$stripe * $flop_count / $chain_count}]
  set last [expr {($stripe + 1) * $flop_count / $chain_count - 1}]
  set members [lrange $flops $first $last]
  set half [expr {[llength $members] / 2}]
  set chain [concat [lsort -integer -index 2 [lrange $members 0 [expr {$half - 1}]]] \
    [lsort -integer -decreasing -index 2 [lrange $members $half end]]]
  set chain [lmap entry $chain { lindex $entry 0 }]

  # Keep the synchronizer off the end of the chain
  set tail [lindex $chain end]
  if {[string match u_reset_sync.* [$tail getName]]} {
    set chain [lreplace $chain end-1 end $tail [lindex $chain end-1]]
  }

  # Stitch SI from scan_in or the QN before it
  set in_term [$block findBTerm scan_in\[$stripe\]]
  set net [$in_term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block scan_in\[$stripe\]]
    $in_term connect $net
  }
  foreach inst $chain {
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block [$inst getName]_scan]
      [$inst findITerm QN] connect $net
    }
  }

  # Drive scan_out through a buffer in place of the RTL's tie cell
  set out_net [[$block findBTerm scan_out\[$stripe\]] getNet]
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} { odb::dbInst_destroy [$iterm getInst] }
  }
  set buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$stripe]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $out_net
  set pin_box [[$block findBTerm scan_out\[$stripe\]] getBBox]
  $buffer setLocation [$pin_box xMin] [[$block getCoreArea] yMin]
  $buffer setPlacementStatus PLACED
  lappend lengths [llength $chain]
  puts "chains: chain $stripe, [llength $chain] flops"
}
global_connect
puts "chains: $chain_count chains, [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops"
