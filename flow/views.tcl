# Hand-off views

set stage_input final
source flow/setup.tcl
set corner $::env(VIEW_CORNER)
set corners [list $corner]
source flow/corners.tcl
set views_dir $::env(VIEWS_DIR)
file mkdir $views_dir

# Time the final layout at this corner alone, on the extracted wires
# Every corner has a session of its own, since with several loaded the faster views take the slow
# clock-to-output delays. The SDC names no driving cell, which would add its delay to every arc.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
read_spef -corner $corner $layout_dir/final.spef

# Write the timing view of this corner
write_timing_model -scene $corner -library_name ${top}_$corner -cell_name $top $views_dir/${top}_$corner.lib
puts "views: $views_dir/${top}_$corner.lib"

# Write the corner-free views once, from the slow session
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views_dir/$top.lef
  write_sdc -no_timestamp $views_dir/$top.sdc
  file copy -force $layout_dir/final.v $views_dir/$top.v
  file copy -force $layout_dir/final.spef $views_dir/$top.spef
  file copy -force $layout_dir/final.gds $views_dir/$top.gds
  puts "views: $views_dir/$top.lef, .sdc, .v, .spef and .gds"
}
