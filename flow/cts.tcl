# Clock tree stage

set stage_input place
source flow/setup.tcl
set corners {slow fast}
source flow/corners.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Keep the clock nets above the leaves on M5 to M7, and estimate clock wires on M5
set_routing_layers -signal M2-M7 -clock M5-M7
set_wire_rc -clock -layer M5

# Find each macro's clock gate, which drives the macro's clock pin alone
# The gate's enable is the macro's access enable, so the macro is clocked only on the edges that sample
# an access. The tree builder would put the gates on a macro tree of their own, clocked well before the
# registers, so each gate is taken off the clock here and hung on the register tree once it stands.
set clock_port [$block findBTerm clk]
set clock_net [$clock_port getNet]
set macro_gates {}
set macro_domains {}
set domain_registers {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set iterm [$inst findITerm clk]
  set net [$iterm getNet]
  if {$net eq "NULL"} { error "cts: the clock pin of [$inst getName] is open" }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
    error "cts: the clock pin of [$inst getName] is driven by no clock gate"
  }
  set gate [$driver getInst]
  if {[llength [$net getITerms]] != 2} { error "cts: the gate of [$inst getName] drives more than its macro" }
  set gate_input [[$gate findITerm CLK] getNet]
  if {$gate_input ne $clock_net} { error "cts: the gate of [$inst getName] is not on clk" }
  lappend macro_gates $gate
  lappend macro_domains [list $iterm $gate [$gate_input getName]]
  if {![dict exists $domain_registers [$gate_input getName]]} {
    set registers {}
    foreach load [$gate_input getITerms] {
      set register [$load getInst]
      set master [$register getMaster]
      if {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]] &&
          ![string match spare_* [$register getName]]} {
        lappend registers $register
      }
    }
    if {![llength $registers]} { error "cts: no register shares the clock net [$gate_input getName] of [$inst getName]" }
    dict set domain_registers [$gate_input getName] $registers
  }
  [$gate findITerm CLK] disconnect
}

# Find the sinks of clk, the macro gates aside
set sinks {}
foreach iterm [$clock_net getITerms] {
  if {![$iterm isOutputSignal] && ![[[$iterm getInst] getMaster] isBlock]} { lappend sinks $iterm }
}
puts "cts: [llength $macro_domains] macro clock gates taken off for the register tree, [llength $sinks] sinks on clk"

# Find the macro columns, the channels between them and the middle channel, which every column clock pin faces
set columns {}
set pin_heights {}
foreach entry $macro_domains {
  set iterm [lindex $entry 0]
  set box [[$iterm getInst] getBBox]
  lappend columns [list [$box xMin] [$box xMax]]
  lappend pin_heights [expr {([[$iterm getBBox] yMin] + [[$iterm getBBox] yMax]) / 2}]
}
set core_x0 [$core xMin]
set core_x1 [$core xMax]
set channels {}
set x $core_x0
foreach column [lsort -integer -index 0 -unique $columns] {
  lassign $column left right
  if {$left - $x > 2 * $dbu} { lappend channels [list $x $left] }
  set x [expr {max($x, $right)}]
}
if {$core_x1 - $x > 2 * $dbu} { lappend channels [list $x $core_x1] }
set trunk_y [expr {([tcl::mathfunc::min {*}$pin_heights] + [tcl::mathfunc::max {*}$pin_heights]) / 2}]
puts [format "cts: %d channels, trunk at y %.3f um" [llength $channels] [expr {double($trunk_y) / $dbu}]]

# Add one trunk buffer, driving a new clock net
# Instance and net names differ, because a netlist reader refuses a cell named like a net
proc add_trunk_buffer {name master input_net output_name x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set width [[$inst getMaster] getWidth]
  $inst setLocation [expr {int($x - $width / 2)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input_net
  set output [odb::dbNet_create $block $output_name]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  return $output
}

# Build the trunk: the root at the clock pin, a riser up the west side to the middle channel, two
# centre buffers at the die's middle and one tap in every channel, each stage as strong as the kit has
set trunk_master BUFx24_ASAP7_75t_SL
set pin_box [$clock_port getBBox]
set root_x [expr {max([$pin_box xMin], $core_x0 + $dbu)}]
set root_y [expr {[$core yMin] + $dbu / 10}]
set riser [add_trunk_buffer clock_root $trunk_master $clock_net clock_riser $root_x $root_y]
lassign [lindex $channels 0] west_left west_right

# Keep the spine driver 5 um into the west channel, clear of the band beside the macros' pin edges
# where the grid has no rail-end stacks
set spine [add_trunk_buffer clock_spine_driver $trunk_master $riser clock_spine [expr {$west_left + 5 * $dbu}] $trunk_y]
set middle [expr {($core_x0 + $core_x1) / 2}]
set centre_channel [lindex [lsort -real -index 1 [lmap channel $channels {
  list $channel [expr {abs(([lindex $channel 0] + [lindex $channel 1]) / 2 - $middle)}]
}]] 0 0]
set centre_x [expr {([lindex $centre_channel 0] + [lindex $centre_channel 1]) / 2}]
set branch(west) [add_trunk_buffer clock_branch_west_driver $trunk_master $spine clock_branch_west \
  [expr {$centre_x - 2 * $dbu}] $trunk_y]
set branch(east) [add_trunk_buffer clock_branch_east_driver $trunk_master $spine clock_branch_east \
  [expr {$centre_x + 2 * $dbu}] $trunk_y]
set tap_nets {}
set index 0
foreach channel $channels {
  set x [expr {([lindex $channel 0] + [lindex $channel 1]) / 2}]
  set side [expr {$x < $centre_x ? "west" : "east"}]
  lappend tap_nets [add_trunk_buffer clock_tap_${index}_buffer $trunk_master $branch($side) clock_tap_$index $x $trunk_y]
  puts [format "cts: tap %d at x %.3f um on the %s branch" $index [expr {double($x) / $dbu}] $side]
  incr index
}

# Give the index of the channel nearest to a point
proc channel_of {x} {
  set best 0
  set best_distance inf
  set index 0
  foreach channel $::channels {
    lassign $channel left right
    set distance [expr {$x < $left ? $left - $x : ($x > $right ? $x - $right : 0)}]
    if {$distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  return $best
}

# Give every channel its own copy of each clock gate whose registers it holds
# The placement spreads a lane's registers over the whole width, and one gate for all of them puts
# a tree of some 300 um behind it. A copy next to its registers keeps every gated tree inside one
# channel, so the gated and free trees stay alike in depth.
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && $inst ni $macro_gates} { lappend gates $inst }
}
set gate_copies 0
foreach gate $gates {
  set gated [[$gate findITerm GCLK] getNet]
  set groups {}
  foreach iterm [$gated getITerms] {
    if {[$iterm isOutputSignal]} continue
    set box [[$iterm getInst] getBBox]
    dict lappend groups [channel_of [expr {([$box xMin] + [$box xMax]) / 2}]] $iterm
  }
  set sizes [dict map {channel members} $groups { llength $members }]
  set largest [lindex [lsort -integer -decreasing -stride 2 -index 1 $sizes] 0]
  dict for {channel members} $groups {
    if {$channel == $largest} {
      set copy $gate
    } else {
      set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_channel$channel"]
      foreach pin {ENA SE} { [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet] }
      [$copy findITerm CLK] connect $clock_net
      lappend sinks [$copy findITerm CLK]
      set net [odb::dbNet_create $block "[$gated getName]_channel$channel"]
      $net setSigType CLOCK
      [$copy findITerm GCLK] connect $net
      foreach iterm $members {
        $iterm disconnect
        $iterm connect $net
      }
      incr gate_copies
    }
    set x 0
    set y 0
    foreach iterm $members {
      set box [[$iterm getInst] getBBox]
      incr x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    $copy setLocation [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]
    $copy setPlacementStatus PLACED
  }
}
puts "cts: [llength $gates] clock gates, $gate_copies copies added to keep each gated tree in its channel"

# Move every sink of clk to the tap of its channel
foreach iterm $sinks {
  set box [[$iterm getInst] getBBox]
  set tap [lindex $tap_nets [channel_of [expr {([$box xMin] + [$box xMax]) / 2}]]]
  $iterm disconnect
  $iterm connect $tap
}
foreach net $tap_nets {
  puts "cts: [$net getName] drives [expr {[llength [$net getITerms]] - 1}] sinks"
}
global_connect

# Legalize the trunk, keep the repairs off it and give its nets a wider spacing
detailed_placement
set trunk_insts [get_cells {clock_root clock_spine_driver clock_branch_*_driver clock_tap_*}]
set_dont_touch $trunk_insts
create_ndr -name clock_trunk -spacing *2
foreach net [concat [list $riser $spine $branch(west) $branch(east)] $tap_nets] {
  assign_ndr -ndr clock_trunk -net [$net getName]
}

# Collect the gated clocks, which get trees of their own under their gates
set gated_nets {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || $inst in $macro_gates} continue
  set net [[$inst findITerm GCLK] getNet]
  if {$net ne "NULL"} { lappend gated_nets $net }
}
puts "cts: [llength $gated_nets] gated clocks"

# Build the gated trees first, then the trees under the taps, which balance the gates' sinks against the free ones
# The tree builder leaves a gated net without a tree unless it is listed, and balances a listed net only
# against the trees that stand when it is built. The skew bound keeps it from trading skew for slack.
set tree_buffers {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
clock_tree_synthesis -clk_nets [lmap net $gated_nets { $net getName }] \
  -buf_list $tree_buffers -max_skew 25 -apply_ndr half
clock_tree_synthesis -clk_nets [lmap net $tap_nets { $net getName }] \
  -buf_list $tree_buffers -max_skew 25 -apply_ndr half

# Hang each macro's clock gate on the register tree
# The gate was fixed beside its macro's clock pin before global placement. Its clock comes first from the
# net two levels above the leaf of the nearest register of its own domain, since the gate takes longer
# than a leaf buffer, and is moved one level up or down once the tree is timed.
set macro_buffers {}
set gate_levels {}
foreach entry $macro_domains {
  lassign $entry iterm gate domain
  set box [$iterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best_distance inf
  foreach register [dict get $domain_registers $domain] {
    set location [$register getLocation]
    set distance [expr {abs([lindex $location 0] - $pin_x) + abs([lindex $location 1] - $pin_y)}]
    if {$distance < $best_distance} {
      set best $register
      set best_distance $distance
    }
  }
  set leaf_driver [[[$best findITerm CLK] getNet] getFirstOutput]
  if {$leaf_driver eq "NULL" || ![string match BUF* [[[$leaf_driver getInst] getMaster] getName]]} {
    error "cts: the clock of [$best getName] comes from no leaf buffer"
  }
  set parent_driver [[[[$leaf_driver getInst] findITerm A] getNet] getFirstOutput]
  if {$parent_driver eq "NULL" || ![string match BUF* [[[$parent_driver getInst] getMaster] getName]]} {
    error "cts: the leaf buffer of [$best getName] is driven by no tree buffer"
  }
  set parent [[[$parent_driver getInst] findITerm A] getNet]
  if {[string match clock_* [$parent getName]]} {
    error "cts: the gate of [[$iterm getInst] getName] would hang on the trunk net [$parent getName]"
  }

  # Note the leaf's parent and the net above, to choose from once the tree is timed
  set levels [list [[[$leaf_driver getInst] findITerm A] getNet] $parent]
  set above [$parent getFirstOutput]
  if {$above ne "NULL" && [string match BUF* [[[$above getInst] getMaster] getName]]} {
    set net [[[$above getInst] findITerm A] getNet]
    if {![string match clock_* [$net getName]]} { lappend levels $net }
  }
  dict set gate_levels [$gate getName] [list $levels "[$best getName]/CLK" "[[$iterm getInst] getName]/clk"]
  set outline [[$iterm getInst] getBBox]
  set outward [expr {$pin_x - [$outline xMin] < [$outline xMax] - $pin_x ? -1 : 1}]
  [$gate findITerm CLK] connect $parent
  [[$gate findITerm GCLK] getNet] setSigType CLOCK
  lappend macro_buffers [list $gate $outward]
  puts [format "cts: %s clock gate %s on %s, near %s %.1f um away" [[$iterm getInst] getName] [$gate getName] \
    [$parent getName] [$best getName] [expr {double($best_distance) / $dbu}]]
}
global_connect
detailed_placement

# Time the built tree with the port budgets that count from it
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement

# Move each macro gate to the level that clocks its macro nearest its register's arrival
# The gate's delay depends on its load and the levels' arrivals differ from net to net, so with one
# level for all the gates the latest macro stood 40 ps after the registers' mean at the slow corner,
# and the skew over all sinks reached 62.6 ps of the 60 allowed.
dict for {name entry} $gate_levels {
  lassign $entry levels register_pin macro_pin
  set gate [$block findInst $name]
  set best_level {}
  set best_gap inf
  foreach net $levels {
    [$gate findITerm CLK] disconnect
    [$gate findITerm CLK] connect $net
    estimate_parasitics -placement
    set gap [expr {abs([get_property [get_pins $macro_pin] arrival_max_rise] - [get_property [get_pins $register_pin] arrival_max_rise])}]
    if {$gap < $best_gap} {
      set best_gap $gap
      set best_level $net
    }
  }
  [$gate findITerm CLK] disconnect
  [$gate findITerm CLK] connect $best_level
  puts [format "cts: %s on %s, %.1f ps from its register at the slow corner" $name [$best_level getName] $best_gap]
}
estimate_parasitics -placement

# Collect the working register sinks behind each tap, through the tree's buffers and the gates
proc tap_sinks {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|ICG)} $master]} {
      set output [[$inst findITerm [expr {[string match ICG* $master] ? "GCLK" : "Y"}]] getNet]
      if {$output ne "NULL"} { lappend pins {*}[tap_sinks $output] }
    } elseif {![[$inst getMaster] isBlock] && ![string match spare_* [$inst getName]]} {
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
  return $pins
}

# Give the mean arrival at the slow corner over a tap's sinks
proc mean_arrival {pins} {
  set total 0.0
  foreach name $pins {
    set total [expr {$total + [get_property [get_pins $name] arrival_max_rise]}]
  }
  return [expr {$total / max(1, [llength $pins])}]
}

# Delay each tap whose mean is more than the tolerance before the latest mean by a buffer ahead of it
# The tree builder balances each tap's tree but not the taps against each other. Balanced on each tap's
# latest register, the routed tree left the bulk of one tap 30 ps ahead of the others. One buffer size
# for every gap then overshot: the delayed taps ended 4 to 8 ps past the target, and the taps that share a
# branch with them came out earlier, since the small buffer loads the branch less than the tap buffer it
# stands in front of. So each round measures what every buffer size adds, and gives each tap that is
# still early the size that fits its gap best. The target stays the latest mean before any delay: raised
# to each round's latest mean, the smallest step (11 ps) chased it up by 40 ps.
set tap_pins {}
foreach net $tap_nets {
  dict set tap_pins [$net getName] [tap_sinks $net]
}
unset_dont_touch $trunk_insts
set delay_masters {BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL}
set tolerance 6.0
set delay_buffers 0
set arrivals [dict map {net pins} $tap_pins { mean_arrival $pins }]
set target [tcl::mathfunc::max {*}[dict values $arrivals]]
dict for {net pins} $tap_pins {
  set latest {}
  set latest_arrival -inf
  set earliest_arrival inf
  foreach pin $pins {
    set arrival [get_property [get_pins $pin] arrival_max_rise]
    if {$arrival > $latest_arrival} {
      set latest_arrival $arrival
      set latest $pin
    }
    set earliest_arrival [expr {min($earliest_arrival, $arrival)}]
  }
  puts [format "cts: %s before the balance, %.1f to %.1f ps, mean %.1f ps, latest %s" $net $earliest_arrival \
    $latest_arrival [dict get $arrivals $net] $latest]
}

proc add_tap_delay {net master name} {
  set block [ord::get_db_block]
  set input [[[[$block findNet $net] getFirstOutput] getInst] findITerm A]
  set location [[$input getInst] getLocation]
  set delayed [add_trunk_buffer ${name}_buffer $master [$input getNet] $name \
    [lindex $location 0] [expr {[lindex $location 1] + $::dbu * 27 / 100}]]
  $input disconnect
  $input connect $delayed
  return $delayed
}

proc remove_tap_delay {net} {
  set block [ord::get_db_block]
  set input [[[[$block findNet $net] getFirstOutput] getInst] findITerm A]
  set delayed [$input getNet]
  set buffer [[$delayed getFirstOutput] getInst]
  set upstream [[$buffer findITerm A] getNet]
  $input disconnect
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $delayed
  $input connect $upstream
}

for {set round 0} {$round < 4} {incr round} {
  set late {}
  dict for {net arrival} $arrivals {
    if {$target - $arrival > $tolerance} { lappend late $net }
  }
  if {![llength $late]} break

  # Measure each size on the first tap to delay
  set probe [lindex $late 0]
  set added {}
  foreach master $delay_masters {
    add_tap_delay $probe $master clock_delay_probe
    estimate_parasitics -placement
    dict set added $master [expr {[mean_arrival [dict get $tap_pins $probe]] - [dict get $arrivals $probe]}]
    remove_tap_delay $probe
  }

  # Give each tap the size nearest its gap
  set count 0
  foreach net $late {
    set gap [expr {$target - [dict get $arrivals $net]}]
    set best {}
    set best_error $gap
    dict for {master delay} $added {
      if {abs($gap - $delay) < $best_error} {
        set best $master
        set best_error [expr {abs($gap - $delay)}]
      }
    }
    if {$best eq {}} continue
    add_tap_delay $net $best clock_delay_${net}_$round
    puts [format "cts: %s %.1f ps early, %s adds %.1f ps" $net $gap $best [dict get $added $best]]
    incr count
  }
  if {!$count} break
  incr delay_buffers $count
  global_connect
  estimate_parasitics -placement
  set arrivals [dict map {net pins} $tap_pins { mean_arrival $pins }]
}
dict for {net arrival} $arrivals {
  puts [format "cts: %s registers at %.1f ps on average at the slow corner" $net $arrival]
}
puts [format "cts: %d delay buffers ahead of the taps, aiming at %.1f ps" $delay_buffers $target]
detailed_placement
set_dont_touch [get_cells {clock_root clock_spine_driver clock_branch_*_driver clock_tap_* clock_delay_*}]

# Keep the spare flops as they are from now on
foreach inst [$block getInsts] {
  if {[string match spare_*_flop_* [$inst getName]]} { $inst setDoNotTouch 1 }
}

# Read the constraints again on the estimated wires of the balanced tree, so that the port budgets
# count from the register nearest its mean clock arrival
estimate_parasitics -placement
read_sdc $::env(SDC_FILE)

# Tighten the input budgets by the flow's optimism on port paths
source flow/port_margin.tcl

# Repair the enables that now reach several gate copies, setup at the slow corner and hold at both, then legalize
repair_design
repair_timing -setup -repair_tns 100 -setup_margin 5
repair_timing -hold -hold_margin 3
detailed_placement
check_placement
estimate_parasitics -placement

# Give each macro clock gate and trunk buffer a supply stack on its VDD rail and one on its VSS rail
# These buffers switch the largest loads at the clock rate, and their rails reach the grid only through
# the stacks at the M9 strap crossings and the rail-end copies, up to 6 um away along an 18 nm rail: the
# sign-off analysis read 21.5 mV of VDD drop at an SRAM clock buffer and then 14.1 mV at the spine driver.
# A copy of a grid stack of each net stands on the buffer's own rails, on the M3 track nearest its middle,
# the VSS stack 0.576 um (16 tracks) further from the macro (east for a trunk buffer) than the VDD one. A
# rail that has a stack of its own net within 1 um of that place keeps it instead, since the vias of two
# stacks that close would break the spacing rules. A stack steps on a track at a time until no stack of
# the other net on a neighbouring rail stands within 0.3 um, as the grid's rail-end copies keep.
source flow/stacks.tcl
set m3_tracks [$block findTrackGrid [[$db getTech] findLayer M3]]
set m3_origin [lindex [$m3_tracks getGridX] 0]
set m3_pitch [expr {[lindex [$m3_tracks getGridX] 1] - $m3_origin}]
set rail_pitch [[lindex [$block getRows] 0] getBBox]
set rail_pitch [expr {[$rail_pitch yMax] - [$rail_pitch yMin]}]
set net_stacks [dict create VDD [rail_stacks [$block findNet VDD]] VSS [rail_stacks [$block findNet VSS]]]
set net_rails [dict create VDD [supply_rails [$block findNet VDD]] VSS [supply_rails [$block findNet VSS]]]
set stack_clear [expr {round(0.3 * $dbu)}]
set stack_cover [expr {round(1.0 * $dbu)}]
set added_stacks 0
set stacked_buffers $macro_buffers
foreach inst [$block getInsts] {
  if {[regexp {^clock_(root|spine_driver|branch_\w+_driver|tap_\d+_buffer)$} [$inst getName]]} {
    lappend stacked_buffers [list $inst 1]
  }
}

# Give the strong buffers of the trees under the taps stacks too
# Both worst points of release 1.3's drop analysis were such buffers (a BUFx12f two levels under a tap on
# VDD, a leaf on VSS). A tree buffer keeps a stack of its own net within 2 um of it, and one with no
# room for a stack keeps the grid's own.
set tree_buffers_stacked {}
foreach inst [$block getInsts] {
  if {[string match clkbuf_* [$inst getName]] && [regexp {^BUFx1[26]f_} [[$inst getMaster] getName]]} {
    lappend stacked_buffers [list $inst 1]
    lappend tree_buffers_stacked $inst
  }
}
set crowded 0
foreach net_name {VDD VSS} other {VSS VDD} offset {0 16} {
  set net [$block findNet $net_name]
  set template [stack_template $net [dict get $net_stacks $net_name]]
  set swire [odb::dbSWire_create $net ROUTED]
  foreach entry $stacked_buffers {
    lassign $entry buffer outward
    set box [$buffer getBBox]
    set rail {}
    foreach y [list [$box yMin] [$box yMax]] {
      if {[dict exists $net_rails $net_name $y]} { set rail $y }
    }
    if {$rail eq {}} { error "cts: [$buffer getName] stands on no $net_name rail" }
    set middle [expr {([$box xMin] + [$box xMax]) / 2}]
    set x [expr {$m3_origin + (round(double($middle - $m3_origin) / $m3_pitch) + $offset * $outward) * $m3_pitch}]
    set own [expr {[dict exists $net_stacks $net_name $rail] ? [dict get $net_stacks $net_name $rail] : {}}]
    set cover [expr {$buffer in $tree_buffers_stacked ? 2 * $stack_cover : $stack_cover}]
    set covered 0
    foreach stack $own { if {abs($stack - $x) <= $cover} { set covered 1 } }
    if {$covered} continue
    set neighbours {}
    foreach y [list [expr {$rail - $rail_pitch}] [expr {$rail + $rail_pitch}]] {
      if {[dict exists $net_stacks $other $y]} { lappend neighbours {*}[dict get $net_stacks $other $y] }
    }
    for {set step 0} {$step < 40} {incr step} {
      set clear 1
      foreach stack $neighbours { if {abs($stack - $x) < $stack_clear} { set clear 0 } }
      foreach stack $own { if {abs($stack - $x) <= $stack_cover} { set covered 1 } }
      if {$clear || $covered} break
      incr x [expr {$outward * $m3_pitch}]
    }
    if {$covered} continue
    if {!$clear && $buffer in $tree_buffers_stacked} {
      incr crowded
      continue
    }
    if {!$clear} { error "cts: no place for a $net_name stack beside [$buffer getName]" }
    copy_stack $swire $template $x $rail
    dict set net_stacks $net_name $rail [linsert $own end $x]
    incr added_stacks
    if {$buffer ni $tree_buffers_stacked} {
      puts [format "cts: %s stack for %s at (%.3f, %.3f)" $net_name [$buffer getName] \
        [expr {double($x) / $dbu}] [expr {double($rail) / $dbu}]]
    }
  }
}
puts "cts: $added_stacks supply stacks beside [llength $stacked_buffers] macro clock gates, trunk and tree buffers, $crowded left to the grid for want of room"

# Report the tree and the slack at each corner
foreach corner $corners {
  report_clock_latency -scenes $corner -digits 1
  puts [format "cts: %s setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $corner \
    [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner] [worst_slack -min -scene $corner]]
}

write_db $layout_dir/cts.odb
