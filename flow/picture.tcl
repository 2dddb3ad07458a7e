# Layout picture

# Stop unless the GUI runs, offscreen if need be, since the batch mode ignores highlights
if {![gui::enabled]} { error "picture: run openroad with -gui" }

set lef_dir $::env(PLATFORM_DIR)/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
read_lef $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $lef_dir/fakeram_256x128.lef
read_lef $lef_dir/fakeram_256x64.lef
read_def $::env(DEF_FILE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Take the unit name patterns from the layout set-up
# The set-up needs the netlist, the constraints and the libraries, so only its pattern lines are read.
set setup [open [file join [file dirname [info script]] setup.tcl]]
foreach line [split [read $setup] \n] {
  if {[regexp {^set \w+_unit_pattern } $line]} { eval $line }
}
close $setup
puts "picture: unit patterns [join [lsort [info vars *_unit_pattern]] {, }]"

# Shade the cells of each unit
# Highlight groups 0 to 5 take the lanes, 15 (teal) the window channel, 12 (pink) the east channel, 14 the
# cells that a patch added, 10 the spare cells and 13 (brown) every other cell. The GUI has 16 fixed colours and no grey, so lanes beyond the sixth repeat the
# lane colours. Every cell gets a group, because at less than one row a pixel the GUI draws no plain cell.
set counts {lanes 0 window 0 east 0 patch 0 spare 0 other 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [$master getType] eq "CORE_WELLTAP"} continue
  set name [string map {\\ ""} [$inst getName]]
  if {[string match patch_* $name]} {
    set group 14
    dict incr counts patch
  } elseif {[string match spare_* $name]} {
    set group 10
    dict incr counts spare
  } elseif {[regexp $lane_unit_pattern $name -> lane]} {
    set group [expr {$lane % 6}]
    dict incr counts lanes
  } elseif {[regexp $window_unit_pattern $name] || [regexp $middle_unit_pattern $name]} {
    set group 15
    dict incr counts window
  } elseif {[regexp $east_unit_pattern $name]} {
    set group 12
    dict incr counts east
  } else {
    set group 13
    dict incr counts other
  }
  gui::highlight_inst [$inst getName] $group
}
puts "picture: cells $counts"

# Show the shaded cells and the macros with their M4 obstructions
# Wires, fill and tap cells and the supply grid are left out, because the M9 straps alone would hide the cells.
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Layers/M4" visible true
gui::set_display_controls "Shape Types/Routing/*" visible false
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/StdCells/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false

# Save the die at a fixed width
set die [$block getDieArea]
set area [lmap coord [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { expr {double($coord) / $dbu} }]
save_image -area $area -width 960 $::env(IMAGE_FILE)
puts "picture: $::env(IMAGE_FILE)"
