# Clock insertion and skew check

set max_insertion 380.0
set max_skew 60.0
set checked_stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "final"}]
set stage_input $checked_stage
source flow/setup.tcl
set corners {slow typical fast}
source flow/corners.tcl
set block [ord::get_db_block]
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

# Time the built tree on the extracted wires of the stage, the same set at every corner
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set spef $layout_dir/$checked_stage.spef
if {![file exists $spef]} { error "check_clock: no parasitics in $spef" }
foreach corner $corners {
  read_spef -corner $corner $spef
}

# Collect every sink: the clock pins of the edge-triggered registers and of the macros
set sinks [dict create]
foreach pin [get_pins -of_objects [all_registers -edge_triggered -cells] -filter "is_register_clock"] {
  dict set sinks [get_full_name $pin] $pin
}
set macros 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [get_pins "[$inst getName]/clk"]
  dict set sinks [get_full_name $pin] $pin
  incr macros
}
puts "check: [dict size $sinks] clock sinks, $macros of them macro clock pins"
check [expr {$macros == 16}] "$macros macro clock pins found, 16 expected"

# Take the late arrival of the rising clock at every sink, derates included, at each corner
# The earliest and latest come from the same arrival, so the skew leaves the derates' spread out.
set table {}
foreach corner $corners {
  set earliest inf
  set latest -inf
  set total 0.0
  set unclocked 0
  dict for {name pin} $sinks {
    sta::redirect_string_begin
    report_arrival -scene $corner -digits 2 $pin
    set text [sta::redirect_string_end]
    if {![regexp {\(clk \^\) r [-0-9.]+:([-0-9.]+)} $text -> arrival]} {
      if {$unclocked < 3} { puts "check: no rising clock arrival at $name in $corner: [string trim $text]" }
      incr unclocked
      continue
    }
    if {$arrival < $earliest} {
      set earliest $arrival
      set first $name
    }
    if {$arrival > $latest} {
      set latest $arrival
      set last $name
    }
    set total [expr {$total + $arrival}]
  }
  check [expr {$unclocked == 0}] "$corner: $unclocked sinks without a clock arrival"
  if {$unclocked == [dict size $sinks]} continue
  set skew [expr {$latest - $earliest}]
  lappend table [list $corner $earliest $latest [expr {$total / ([dict size $sinks] - $unclocked)}] $skew $first $last]
  check [expr {$latest <= $max_insertion}] [format "%s: insertion delay %.1f ps at %s, limit %.0f ps" $corner $latest $last $max_insertion]
  check [expr {$skew <= $max_skew}] [format "%s: skew %.1f ps from %s to %s, limit %.0f ps" $corner $skew $first $last $max_skew]
}

# Print the table
puts ""
puts [format "%-8s %9s %9s %9s %9s" corner "earliest" "latest" "mean" "skew"]
foreach row $table {
  lassign $row corner earliest latest mean skew
  puts [format "%-8s %9.1f %9.1f %9.1f %9.1f" $corner $earliest $latest $mean $skew]
}
puts ""

if {$failures} {
  puts "FAIL: check_clock, $failures failed"
  exit 1
}
puts "PASS: check_clock"
