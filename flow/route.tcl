# Detailed routing stage

set stage_input groute
source flow/setup.tcl
set corners {slow fast}
source flow/corners.tcl
set block [ord::get_db_block]

# Time the built tree, with the port budgets that count from it
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# Report setup and hold at each corner under one label
proc report_slack {label} {
  foreach corner $::corners {
    puts [format "route: %s, %s setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $label $corner \
      [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner] [worst_slack -min -scene $corner]]
  }
}
set_routing_layers -signal M2-M7 -clock M5-M7

# Drop a rail's stack where its V8 via stands on a larger V8 via of the same net
# Where a strap covers both the ends of the rails beside a macro and the macro's edge, the grid stacks the
# rails there and also joins the macro stripes, or the M8 rail straps, to the strap across its width, and
# the two sets of V8 cuts and M8 pads break the spacing and step rules. Such a rail keeps its stacks on
# the other straps and its M8 strap.
foreach net_name {VDD VSS} {
  set large {}
  set small {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} continue
      set via [expr {[$box getBlockVia] ne "NULL" ? [$box getBlockVia] : [$box getTechVia]}]
      if {[$via getBottomLayer] eq "NULL" || [[$via getBottomLayer] getName] ne "M8"} continue
      if {[$box getDX] >= 1000} { lappend large $box } else { lappend small $box }
    }
  }
  set dropped 0
  foreach stack $small {
    set crowded 0
    foreach array $large {
      if {[$stack xMin] < [$array xMax] && [$stack xMax] > [$array xMin] && [$stack yMin] < [$array yMax] && [$stack yMax] > [$array yMin]} { set crowded 1 }
    }
    if {!$crowded} continue
    set x [expr {([$stack xMin] + [$stack xMax]) / 2}]
    set y [expr {([$stack yMin] + [$stack yMax]) / 2}]
    set parts {}
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] in {M1 M2 M9}} continue
        if {[$box getDX] >= 1000 || [$box getDY] >= 1000} continue
        if {abs(([$box xMin] + [$box xMax]) / 2 - $x) <= 150 && abs(([$box yMin] + [$box yMax]) / 2 - $y) <= 100} { lappend parts $box }
      }
    }
    foreach box $parts { odb::dbSBox_destroy $box }
    incr dropped
  }
  puts "route: $dropped stacks of $net_name dropped under larger V8 vias"
}

# Route in detail and allow no violation
detailed_route -output_drc $layout_dir/route_drc.rpt -verbose 1
if {![file exists $layout_dir/route_drc.rpt]} { error "route: the router wrote no violation report" }
set report [open $layout_dir/route_drc.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $report]]
close $report
puts "route: $violations violations after detailed routing"
if {$violations > 0} {
  write_db $layout_dir/route_failed.odb
  error "route: $violations violations left, see $layout_dir/route_drc.rpt"
}
puts "route: [check_antennas] antenna violations on the detailed routes"

# Fill the rows, each with the cells of its own threshold flavour
filler_placement {DECAPx*_ASAP7_75t_* FILLER*_ASAP7_75t_*}
global_connect
check_placement

# Write the layout before any extraction, which drops the router's patches
write_db $layout_dir/route.odb
write_def $layout_dir/route.def

# Extract and time the routed layout at each corner
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $layout_dir/route.spef
foreach corner $corners {
  read_spef -corner $corner $layout_dir/route.spef
}
read_sdc $::env(SDC_FILE)
report_slack "routed"
