# Port requirements of the SDC

set corners {slow}
set stage_input final
source flow/setup.tcl
source flow/corners.tcl

# Time the final layout with its extracted wires, as the SDC reads it
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set spef $layout_dir/final.spef
if {![file exists $spef]} { error "port_timing: no parasitics in $spef" }
read_spef -corner slow $spef

# Report the register that the budgets count from, with its early and late clock arrival
set outside [at_mean_arrival clk]
set reference [lindex $outside [expr {[lsearch $outside -reference_pin] + 1}]]
if {$reference eq ""} { error "port_timing: no reference pin in $outside" }
set reference_pin [get_pins $reference]
puts [format "port_timing: reference %s, clock at %.1f ps early and %.1f ps late" [get_full_name $reference_pin] \
  [get_property $reference_pin arrival_min_rise] [get_property $reference_pin arrival_max_rise]]

# Report the worst setup path through each stream port group, times after the clk edge at the clk pin
set groups {hist_tdata* hist_tvalid hist_tlast hist_tready level_tdata* level_tvalid level_tlast level_tready
  field_tdata* field_tvalid field_tlast field_tready}
foreach group $groups {
  set worst_slack inf
  foreach port [get_ports $group] {
    foreach path [find_timing_paths -path_delay max -group_path_count 1 -endpoint_path_count 1 -through $port] {
      set slack [get_property $path slack]
      if {$slack < $worst_slack} {
        set worst_slack $slack
        set required [get_property $path required]
        set arrival [get_property $path arrival]
        set worst_port [get_full_name $port]
      }
    }
  }
  if {$worst_slack == inf} { error "port_timing: no path through $group" }
  puts [format "port_timing: %-13s %-18s required %6.1f ps, arrival %6.1f ps, slack %6.1f ps" \
    $group $worst_port $required $arrival $worst_slack]
}
