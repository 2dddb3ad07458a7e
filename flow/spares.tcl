# Spare cells

# Define the module
# Two scan flops and twenty gates in the proportions of the netlist's own cell classes, with more AO22
# cells, which with an inverter make the select that a change needs most, and three tie cells. The
# gates are SLVT, because a patch often lands on a path that repair had to speed up.
set spare_pitch 14.0
set spare_column_width 16.0
set spare_flop_master SDFHx1_ASAP7_75t_L
set spare_tie_master TIELOx1_ASAP7_75t_L
set spare_gates {
  inv INVx1 4 0  nand2 NAND2x1 2 0  nor2 NOR2x1 2 0  and2 AND2x2 2 0
  or2 OR2x2 1 1  ao21 AO21x1 1 1  oa21 OA21x2 1 1  xor2 XOR2x1 1 1  xnor2 XNOR2x1 1 1  buf BUFx4f 1 1
  ao22 AO22x1 4 2
}
set spare_flops 2

# Lay the grid over the channels
# Each channel between two columns gets a column of modules for every 16 um of its width or part of it.
# The rows of modules keep out of the middle channel, where the nets between the channels cross and
# global routing is fullest, and stand at an even pitch of about 14 um in the lower and upper halves.
set core [$block getCoreArea]
set halo [expr {round($halo_x * $dbu)}]
set lower_top [$core yMin]
set upper_bottom [$core yMax]
set core_middle [expr {([$core yMin] + [$core yMax]) / 2}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$box yMax] <= $core_middle} { set lower_top [expr {max($lower_top, [$box yMax])}] }
  if {[$box yMin] >= $core_middle} { set upper_bottom [expr {min($upper_bottom, [$box yMin])}] }
}
set heights {}
foreach {bottom top} [list [$core yMin] $lower_top $upper_bottom [$core yMax]] {
  set rows [expr {max(1, round(double($top - $bottom) / ($spare_pitch * $dbu)))}]
  for {set row 0} {$row < $rows} {incr row} {
    lappend heights [expr {$bottom + ($top - $bottom) * (2 * $row + 1) / (2 * $rows)}]
  }
}
set spare_sites {}
foreach span $region_boxes {
  lassign $span left right
  if {$left > [$core xMin]} { incr left $halo }
  if {$right < [$core xMax]} { incr right -$halo }
  set columns [expr {max(1, int(ceil(double($right - $left) / ($spare_column_width * $dbu))))}]
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {$left + ($right - $left) * (2 * $column + 1) / (2 * $columns)}]
    foreach y $heights { lappend spare_sites [list $x $y] }
  }
}

# Find the nets that the flops join
set clock_net [[$block findBTerm clk] getNet]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$clock_net eq "NULL" || $scan_enable eq "NULL"} { error "spares: clk or scan_en drives no net" }

# Note the rows and what already stands in them: taps, the scripted registers, the macro gates
set row_step [expr {round($row_height * $dbu)}]
set site_step [expr {round($site_width * $dbu)}]
set row_spans {}
set taken {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} continue
  set box [$inst getBBox]
  for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_step} {
    dict lappend taken $y [list [$box xMin] [$box xMax]]
  }
}

# Give the left edge of a free stretch of a row nearest a point, or nothing within 8 um
proc free_stretch {y width x} {
  global row_spans taken site_step dbu
  if {![dict exists $row_spans $y]} { return {} }
  for {set step 0} {$step < 8 * $dbu / $site_step} {incr step} {
    foreach sign {1 -1} {
      set wanted [expr {$x - $width / 2 + $sign * $step * $site_step}]
      foreach span [dict get $row_spans $y] {
        lassign $span row_left row_right
        set left [expr {$row_left + (($wanted - $row_left) / $site_step) * $site_step}]
        if {$left < $row_left + 2 * $site_step || $left + $width > $row_right - 2 * $site_step} continue
        set clear 1
        if {[dict exists $taken $y]} {
          foreach used [dict get $taken $y] {
            if {$left < [lindex $used 1] && $left + $width > [lindex $used 0]} { set clear 0 }
          }
        }
        if {$clear} { return $left }
      }
    }
  }
  return {}
}

# Place one module at each grid point
# The modules go in before global placement, legal and fixed, so that the placer puts the logic around
# them. Placed among the logic after it, they pushed the cells aside, and setup fell by 20 ps. The cells
# stand in two rows from the point, flops in the lower one. Each input is tied low, so no output
# switches, and the outputs are left open. The flops hang on the clock, so that the tree is built with
# them, and take scan_en, and the chains are stitched through them. Only D is tied.
set spare_cells 0
set module 0
foreach site $spare_sites {
  lassign $site x y
  set y [expr {[$core yMin] + (($y - [$core yMin]) / $row_step) * $row_step}]
  set prefix [format "spare_%03d" $module]
  set ties {}
  set tie_nets {}
  foreach index {0 1 2} {
    set tie [odb::dbInst_create $block [$db findMaster $spare_tie_master] ${prefix}_tie_$index]
    set net [odb::dbNet_create $block ${prefix}_low_$index]
    [$tie findITerm L] connect $net
    lappend ties $tie
    dict set tie_nets $index $net
  }
  set lower [list [lindex $ties 0]]
  set upper [lrange $ties 1 2]
  for {set index 0} {$index < $spare_flops} {incr index} {
    set flop [odb::dbInst_create $block [$db findMaster $spare_flop_master] ${prefix}_flop_$index]
    [$flop findITerm CLK] connect $clock_net
    [$flop findITerm SE] connect $scan_enable
    [$flop findITerm D] connect [dict get $tie_nets 0]
    lappend lower $flop
  }
  foreach {kind master count tie} $spare_gates {
    for {set index 0} {$index < $count} {incr index} {
      set gate [odb::dbInst_create $block [$db findMaster ${master}_ASAP7_75t_SL] ${prefix}_${kind}_$index]
      foreach iterm [$gate getITerms] {
        if {[$iterm isInputSignal]} { $iterm connect [dict get $tie_nets $tie] }
      }
      $gate setDoNotTouch 1
      if {$tie == 0} { lappend lower $gate } else { lappend upper $gate }
    }
  }
  foreach cells [list $lower $upper] row {0 1} {
    set width 0
    foreach inst $cells { incr width [[$inst getMaster] getWidth] }
    set row_y [expr {$y + $row * $row_step}]
    set left [free_stretch $row_y $width $x]
    if {$left eq {}} { error "spares: no room for $prefix at ([expr {double($x) / $dbu}], [expr {double($row_y) / $dbu}])" }
    dict lappend taken $row_y [list $left [expr {$left + $width}]]
    set orient [lindex [dict get $row_spans $row_y] 0 2]
    foreach inst $cells {
      $inst setOrient $orient
      $inst setLocation $left $row_y
      $inst setPlacementStatus FIRM
      incr left [[$inst getMaster] getWidth]
    }
  }
  foreach tie $ties { $tie setDoNotTouch 1 }
  dict for {index net} $tie_nets { $net setDoNotTouch 1 }
  incr spare_cells [expr {[llength $lower] + [llength $upper]}]
  incr module
}
global_connect
puts [format "spares: %d modules at a pitch of %.1f um, %d cells, %d flops" $module $spare_pitch $spare_cells \
  [expr {$module * $spare_flops}]]

# Report how far a row site can be from the nearest module
# Every module holds every type, so this is the distance to each type. Row sites are sampled every 2 um
# along every fourth row.
set farthest 0
foreach row [lrange [$block getRows] 0 end] {
  set box [$row getBBox]
  if {(([$box yMin] - [$core yMin]) / $row_step) % 4} continue
  for {set x [$box xMin]} {$x <= [$box xMax]} {incr x [expr {2 * $dbu}]} {
    set nearest inf
    foreach site $spare_sites {
      set distance [expr {abs([lindex $site 0] - $x) + abs([lindex $site 1] - [$box yMin])}]
      if {$distance < $nearest} { set nearest $distance }
    }
    if {$nearest > $farthest} { set farthest $nearest }
  }
}
puts [format "spares: every sampled row site within %.1f um of a module (Manhattan)" [expr {double($farthest) / $dbu}]]

