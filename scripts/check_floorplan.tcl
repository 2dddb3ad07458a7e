# Floorplan and scan check

set layout_dir $::env(LAYOUT_DIR)

# Take the floorplan and the scripted sites from the folder that placed the layout
# The patched layout keeps the base's placement, so its checks read the base's floorplan and sites.
set reference_dir [expr {[info exists ::env(LAYOUT_REFERENCE)] ? $::env(LAYOUT_REFERENCE) : $layout_dir}]
set checked_db [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$layout_dir/place.odb"}]
set failures 0
proc check {ok text} {
  global failures
  if {$ok} {
    puts "check: ok   $text"
  } else {
    puts "check: FAIL $text"
    incr failures
  }
}
proc microns {value} { return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}] }

# Utilization and aspect at the floorplan, cells after scan replacement and macros over the core
read_db $reference_dir/floorplan.odb
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_WELLTAP"} continue
  set used [expr {$used + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set utilization [expr {100 * $used / $core_area}]
set aspect [expr {double([$core dx]) / [$core dy]}]
if {[info exists ::env(FLOORPLAN_UTILIZATION)] && $::env(FLOORPLAN_UTILIZATION) ne ""} {

  # Hold a derivative to its own outline: at least its utilization, in the most whole sites that give it
  set wanted $::env(FLOORPLAN_UTILIZATION)
  set site_width [microns [[[lindex [$block getRows] 0] getSite] getWidth]]
  set row_height [microns [[[lindex [$block getRows] 0] getSite] getHeight]]
  set wider [expr {100 * $used / ([microns [$core dx]] + $site_width) / [microns [$core dy]]}]
  check [expr {$utilization >= $wanted}] [format "utilization at the floorplan %.2f%%, at least %s%%" $utilization $wanted]
  check [expr {$wider < $wanted}] [format "one more site a row gives %.3f%%, below %s%%, so the core is the widest that holds it" $wider $wanted]
  check [expr {round([microns [$core dy]] / $row_height) == $::env(FLOORPLAN_ROWS)}] \
    [format "core %.3f um high, %d rows, %s expected" [microns [$core dy]] [expr {round([microns [$core dy]] / $row_height)}] $::env(FLOORPLAN_ROWS)]
  puts [format "check: core %.3f x %.3f um, aspect %.3f" [microns [$core dx]] [microns [$core dy]] $aspect]
} else {
  check [expr {abs($utilization - 63.0) <= 0.5}] [format "utilization at the floorplan %.2f%%, 63%% within 0.5" $utilization]
  check [expr {abs($aspect - 1.5) <= 0.01}] [format "core aspect %.3f, 1.5 within 0.01" $aspect]
  check [expr {[$core dx] == round(276.642 * [$block getDbUnitsPerMicron]) && [$core dy] == round(184.410 * [$block getDbUnitsPerMicron])}] \
    [format "core %.3f x %.3f um, the outline's 276.642 x 184.410 um" [microns [$core dx]] [microns [$core dy]]]
}
ord::clear

# Everything below reads the placed design
puts "check: reading $checked_db"
read_db $checked_db
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]

# Routing layers and supply straps
set tech [[ord::get_db] getTech]
check [expr {[$block getMinRoutingLayer] >= 1 && [$block getMaxRoutingLayer] == 7}] \
  "signal routing on routing layers [$block getMinRoutingLayer] to [$block getMaxRoutingLayer] (M1 to M7)"
# Pads of the via stacks are the only supply shapes allowed between the rails and the straps
# A stack onto a macro's supply row is a long thin bar over the macro, no wider than the row.
set strap_layers {}
set long [expr {2 * [$block getDbUnitsPerMicron]}]
set row_width [expr {round(0.096 * [$block getDbUnitsPerMicron])}]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macro_boxes [$inst getBBox] }
}
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      set layer [[$box getTechLayer] getName]
      if {$layer in {M1 M2} || max([$box getDX], [$box getDY]) < $long} continue
      set over_macro 0
      foreach macro $macro_boxes {
        if {[$box xMin] >= [$macro xMin] && [$box xMax] <= [$macro xMax] && [$box yMin] >= [$macro yMin] && [$box yMax] <= [$macro yMax]} {
          set over_macro 1
        }
      }
      if {$over_macro && $layer in {M5 M6 M7} && [$box getDY] <= $row_width} continue
      dict set strap_layers $layer 1
    }
  }
}
check [expr {[lsort [dict keys $strap_layers]] eq {M8 M9}}] "supply straps only on M8 and M9 (found: [lsort [dict keys $strap_layers]])"
# Decode the routed wire of every signal net and note the layers it reaches
set high_wires 0
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {[[$decoder getLayer] getRoutingLevel] > 7} {
      incr high_wires
      break
    }
  }
}
check [expr {$high_wires == 0}] "no signal net above M7 ($high_wires found)"

# Pin sides
set sides {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set box [$bterm getBBox]
  set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
  if {$layer ni {M4 M5 M6 M7}} { check 0 "pin $name on $layer, not M4 to M7" }
  if {[$box yMax] == [$die yMax]} {
    set side north
  } elseif {[$box yMin] == [$die yMin]} {
    set side south
  } elseif {[$box xMax] == [$die xMax]} {
    set side east
  } elseif {[$box xMin] == [$die xMin]} {
    set side west
  } else {
    set side inside
  }
  dict set sides $name $side
  dict set pin_x $name [expr {([$box xMin] + [$box xMax]) / 2}]
}
set wrong {}
dict for {name side} $sides {
  if {[string match hist_* $name]} { set want north } \
  elseif {[string match level_* $name] || [string match field_* $name]} { set want east } \
  else { set want south }
  if {$side ne $want} { lappend wrong "$name $side" }
}
check [expr {![llength $wrong]}] "[dict size $sides] pins on their edges: hist_ north, level_ and field_ east, the rest south [lrange $wrong 0 4]"

# Streams in bus order: the handshake pins, then tdata from bit 0, on alternating layers, the histogram
# stream 0.288 um apart and the others 0.576 um
# Each pin stands on the nearest track of its layer, so a pitch can be off by half a track of each layer.
proc edge_order {edge} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set pins {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set box [$bterm getBBox]
    if {($edge eq "north" && [$box yMax] == [$die yMax]) || ($edge eq "east" && [$box xMax] == [$die xMax])} {
      set position [expr {$edge eq "north" ? ([$box xMin] + [$box xMax]) / 2 : ([$box yMin] + [$box yMax]) / 2}]
      set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
      lappend pins [list [$bterm getName] $position $layer]
    }
  }
  return [lsort -integer -index 1 $pins]
}
set hist_pitch 0.288
if {[info exists ::env(FLOORPLAN_HIST_PITCH)] && $::env(FLOORPLAN_HIST_PITCH) ne ""} { set hist_pitch $::env(FLOORPLAN_HIST_PITCH) }
foreach stream {hist level field} width {128 64 64} edge {north east east} layers {{M5 M7} {M4 M6} {M4 M6}} pitch [list $hist_pitch 0.576 0.576] {
  set expected [list ${stream}_tvalid ${stream}_tlast ${stream}_tready]
  for {set bit 0} {$bit < $width} {incr bit} { lappend expected ${stream}_tdata\[$bit\] }
  set order [edge_order $edge]
  set names [lmap pin $order { lindex $pin 0 }]
  set first [lsearch -exact $names [lindex $expected 0]]
  set group [lrange $order $first [expr {$first + [llength $expected] - 1}]]
  set in_order [expr {$first >= 0 && [lmap pin $group { lindex $pin 0 }] eq $expected}]
  set worst 0.0
  set layered 1
  set index 0
  foreach pin $group next [lrange $group 1 end] {
    if {[lindex $pin 2] ne [lindex $layers [expr {$index % 2}]]} { set layered 0 }
    incr index
    if {$next eq ""} continue
    set worst [expr {max($worst, abs([microns [expr {[lindex $next 1] - [lindex $pin 1]}]] - $pitch))}]
  }
  check $in_order "$stream stream on the $edge edge as one group in bus order"
  check $layered "$stream stream alternating on [join $layers { and }]"
  check [expr {$worst <= 0.06}] [format "%s stream pitch within %.3f um of %.3f, at most 0.06 for the track snap" $stream $worst $pitch]
  dict set stream_span $stream [list [microns [lindex $group 0 1]] [microns [lindex $group end 1]]]
}
lassign [dict get $stream_span hist] low high
set window_left [[[$block findInst u_state_ram0.u_macro] getBBox] xMax]
set window_right [[[$block findInst u_state_ram2.u_macro] getBBox] xMin]
check [expr {$low >= [microns $window_left] && $high <= [microns $window_right]}] \
  [format "hist stream from x %.3f to %.3f um, over the window channel (%.3f to %.3f um)" $low $high \
  [microns $window_left] [microns $window_right]]
set clock_offset [microns [expr {[dict get $pin_x clk] - [$die xMin]}]]
check [expr {[dict get $sides clk] eq "south" && $clock_offset < 5.0}] [format "clk at the southwest corner, %.2f um from the west edge" $clock_offset]
set reset_gap [microns [expr {abs([dict get $pin_x rst_n] - [dict get $pin_x clk])}]]
check [expr {$reset_gap < 2.0}] [format "rst_n beside clk, %.2f um away" $reset_gap]

# Macros: seven columns of 168 um of macros, the lower ones R0 or MY on the south edge, the upper ones MX or
# R180 from the north edge, and every clock pin facing the middle channel between them
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
check [expr {[llength $macros] == 16}] "[llength $macros] macros, 16 expected"
set columns {}
foreach inst $macros { dict lappend columns [[$inst getBBox] xMin] $inst }
check [expr {[dict size $columns] == 7}] "[dict size $columns] macro columns, 7 expected"
set channel_low {}
set channel_high {}
dict for {x members} $columns {
  set members [lsort -command {apply {{a b} { expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]} }}} $members]
  set names [lmap inst $members { $inst getName }]
  set macro_height 0
  foreach inst $members { incr macro_height [[$inst getMaster] getHeight] }
  check [expr {abs([microns $macro_height] - 168.0) < 0.01}] \
    [format "column at x %.3f (%s) holds %.3f um of macros" [microns $x] [join $names {, }] [microns $macro_height]]

  # Split the column at its widest gap, which is the middle channel
  set gaps {}
  foreach lower [lrange $members 0 end-1] upper [lrange $members 1 end] {
    lappend gaps [expr {[[$upper getBBox] yMin] - [[$lower getBBox] yMax]}]
  }
  set split [lsearch -exact $gaps [tcl::mathfunc::max {*}$gaps]]
  set lower_macros [lrange $members 0 $split]
  set upper_macros [lrange $members [expr {$split + 1}] end]
  set low [[[lindex $lower_macros end] getBBox] yMax]
  set high [[[lindex $upper_macros 0] getBBox] yMin]
  lappend channel_low $low
  lappend channel_high $high
  check [expr {[llength $lower_macros] == [llength $upper_macros]}] \
    [format "column at x %.3f has %d lower and %d upper macros" [microns $x] [llength $lower_macros] [llength $upper_macros]]
  set edge_gaps [list [microns [expr {[[[lindex $members 0] getBBox] yMin] - [$core yMin]}]] \
    [microns [expr {[$core yMax] - [[[lindex $members end] getBBox] yMax]}]]]
  check [expr {[tcl::mathfunc::min {*}$edge_gaps] >= 0 && [tcl::mathfunc::max {*}$edge_gaps] <= 0.05}] \
    [format "column at x %.3f stands on the south and north core edges, %.3f and %.3f um off" [microns $x] {*}$edge_gaps]

  # Each stacked macro keeps the 0.072 um spacing of wide M4 from its neighbour, and no more than 0.2 um
  set stacked [lreplace $gaps $split $split]
  if {[llength $stacked]} {
    check [expr {[microns [tcl::mathfunc::min {*}$stacked]] >= 0.072 && [microns [tcl::mathfunc::max {*}$stacked]] <= 0.2}] \
      [format "column at x %.3f has gaps of %s um between its stacked macros" [microns $x] [join [lmap gap $stacked { format %.3f [microns $gap] }] {, }]]
  }
  set faces {}
  foreach inst $members {
    set lower [expr {$inst in $lower_macros}]
    set orient [$inst getOrient]
    set allowed [expr {$lower ? {R0 MY} : {MX R180}}]
    check [expr {$orient in $allowed}] "[$inst getName] [expr {$lower ? "lower" : "upper"}] half in $orient"
    lappend faces [expr {$orient in {R0 MX} ? "west" : "east"}]
    set clock [[$inst findITerm clk] getBBox]
    set clock_y [expr {([$clock yMin] + [$clock yMax]) / 2}]
    set box [$inst getBBox]
    set inner [expr {$lower ? [$box yMax] : [$box yMin]}]
    set outer [expr {$lower ? [$box yMin] : [$box yMax]}]
    check [expr {abs($clock_y - $inner) < abs($clock_y - $outer)}] \
      [format "[$inst getName] clock pin %.2f um from its edge towards the middle channel" [microns [expr {abs($clock_y - $inner)}]]]
  }
  check [expr {[llength [lsort -unique $faces]] == 1}] "column at x [format %.3f [microns $x]] has its pins on one side ([lsort -unique $faces])"

  # The pin side must face standard-cell rows beside the macros, not the core edge or another macro
  set probe [expr {[lindex $faces 0] eq "west" ? $x - 1 : [[[lindex $members 0] getBBox] xMax] + 1}]
  set facing 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= [$core yMin] && [$box yMax] <= $low && [$box xMin] <= $probe + 3000 && [$box xMax] >= $probe - 3000} { set facing 1; break }
  }
  check $facing "column at x [format %.3f [microns $x]] faces a channel of rows on its pin side"
}

# The middle channel runs across every column
set middle_low [tcl::mathfunc::max {*}$channel_low]
set middle_high [tcl::mathfunc::min {*}$channel_high]
check [expr {[microns [expr {$middle_high - $middle_low}]] >= 16.0}] \
  [format "middle channel across all columns from y %.3f to %.3f um, at least 16 um high" [microns $middle_low] [microns $middle_high]]

# The level stream leaves at the middle channel, and the field stream below it
lassign [dict get $stream_span level] low high
set offset [expr {($low + $high) / 2 - [microns [expr {($middle_low + $middle_high) / 2}]]}]
check [expr {abs($offset) < 1.0}] [format "level stream from y %.3f to %.3f um, centred on the middle channel within 1 um (%.3f)" $low $high $offset]
check [expr {[lindex [dict get $stream_span field] 1] < $low}] \
  [format "field stream from y %.3f to %.3f um, below the level stream" {*}[dict get $stream_span field]]

# Columns that stand back to back keep the spacing of wide M4 too
set spans [lsort -integer -index 0 [lmap {x members} $columns { list $x [[[lindex $members 0] getBBox] xMax] }]]
set side_gaps {}
foreach left [lrange $spans 0 end-1] right [lrange $spans 1 end] {
  lappend side_gaps [microns [expr {[lindex $right 0] - [lindex $left 1]}]]
}
check [expr {[tcl::mathfunc::min {*}$side_gaps] >= 0.072}] \
  [format "columns at least 0.072 um apart, closest %.3f um" [tcl::mathfunc::min {*}$side_gaps]]

# Keep-outs: no row and no standard cell within the halo that the flow's settings give
set settings [open flow/setup.tcl]
set text [read $settings]
close $settings
if {![regexp {set halo_x ([0-9.]+)} $text -> halo_x] || ![regexp {set halo_y ([0-9.]+)} $text -> halo_y]} {
  check 0 "flow/setup.tcl gives the macro halo"
  set halo_x 0
  set halo_y 0
}
puts "check: macro halo $halo_x um at the sides and $halo_y um at the ends"
set halo_x [expr {round($halo_x * [$block getDbUnitsPerMicron])}]
set halo_y [expr {round($halo_y * [$block getDbUnitsPerMicron])}]
set intruders 0
set rows_inside 0
foreach inst $macros {
  set box [$inst getBBox]
  set x1 [expr {[$box xMin] - $halo_x + 1}]
  set x2 [expr {[$box xMax] + $halo_x - 1}]
  set y1 [expr {[$box yMin] - $halo_y + 1}]
  set y2 [expr {[$box yMax] + $halo_y - 1}]
  foreach row [$block getRows] {
    set r [$row getBBox]
    if {[$r xMin] < $x2 && [$r xMax] > $x1 && [$r yMin] < $y2 && [$r yMax] > $y1} { incr rows_inside }
  }
  foreach other [$block getInsts] {
    if {[[$other getMaster] isBlock]} continue
    set o [$other getBBox]
    if {[$o xMin] < $x2 && [$o xMax] > $x1 && [$o yMin] < $y2 && [$o yMax] > $y1} { incr intruders }
  }
}
check [expr {$rows_inside == 0}] "no row within the macro halos ($rows_inside found)"
check [expr {$intruders == 0}] "no cell within the macro halos ($intruders found)"

# Taps in every row piece
set untapped 0
set rows_at {}
foreach row [$block getRows] {
  set r [$row getBBox]
  dict lappend rows_at [$r yMin] [list [$r xMin] [$r xMax]]
  dict set row_taps [$r xMin],[$r yMin] 0
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_WELLTAP"} continue
  set o [$inst getBBox]
  if {![dict exists $rows_at [$o yMin]]} continue
  foreach span [dict get $rows_at [$o yMin]] {
    if {[$o xMin] >= [lindex $span 0] && [$o xMax] <= [lindex $span 1]} { dict set row_taps [lindex $span 0],[$o yMin] 1 }
  }
}
dict for {row tapped} $row_taps { if {!$tapped} { incr untapped } }
check [expr {$untapped == 0}] "every one of [dict size $row_taps] row pieces holds a tap ($untapped without)"

# Scan: no plain flop left but the synchronizer's first stage, 16 balanced chains
set plain {}
set scan_flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} { dict set scan_flops [$inst getName] 0 }
  if {[string match DFF* $master]} { lappend plain [$inst getName] }
}
check [expr {[llength $plain] == 1 && [string match u_reset_sync.* [lindex $plain 0]]}] "non-scan flops: $plain"

# Find the SI pins and scan outputs that a net reaches, through buffers and inverters
proc scan_loads {net} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} { lappend found [list port [$bterm getName]] }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend found [list flop $inst]
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]} {
      lappend found {*}[scan_loads [[$inst getFirstOutput] getNet]]
    }
  }
  return $found
}

# Follow each chain from scan_in[k] through SI and QN to scan_out[k]
set lengths {}
for {set chain 0} {$chain < 16} {incr chain} {
  set net [[$block findBTerm scan_in\[$chain\]] getNet]
  set length 0
  set last ""
  set end ""
  while {$end eq ""} {
    set loads [scan_loads $net]
    set flops [lsearch -all -inline -index 0 $loads flop]
    set ports [lsearch -all -inline -index 0 $loads port]
    if {[llength $flops] == 1 && ![llength $ports]} {
      set inst [lindex $flops 0 1]
      if {[dict get $scan_flops [$inst getName]]} { set end "a loop at [$inst getName]"; break }
      dict set scan_flops [$inst getName] 1
      incr length
      set last [$inst getName]
      set net [[$inst findITerm QN] getNet]
    } elseif {![llength $flops] && [llength $ports] == 1} {
      set end [lindex $ports 0 1]
    } else {
      set end "[llength $flops] SI pins and ports [lmap p $ports { lindex $p 1 }] after $last"
    }
  }
  check [expr {$end eq "scan_out\[$chain\]" && $length > 0}] "chain $chain runs from scan_in\[$chain\] through $length flops to $end"
  check [expr {![string match u_reset_sync.* $last]}] "chain $chain ends on $last, not on the synchronizer"
  lappend lengths $length
}
set unchained [llength [lsearch -all [dict values $scan_flops] 0]]
check [expr {$unchained == 0}] "every scan flop is on a chain ($unchained left out of [dict size $scan_flops])"
set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
check [expr {$spread <= 4}] "chains balanced: [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops"

if {$failures} {
  puts "FAIL: check_floorplan, $failures failed"
  exit 1
}
puts "PASS: check_floorplan"
