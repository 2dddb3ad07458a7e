# Synthesis of the zone optimizer

set top $::env(DESIGN_TOP)
set out_dir $::env(SYNTH_DIR)
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set lef_dir $::env(PLATFORM_DIR)/lef
file mkdir $out_dir
set_thread_count $::env(SYNTH_THREADS)

# Read the slow corner, LVT first so that its units and its flops and clock cells lead
set libs {}
foreach vt {LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    lappend libs {*}[glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
  }
}
lappend libs $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib

# Read the SRAM views last, because they are in ns and pF
lappend libs $lib_dir/fakeram_256x128.lib $lib_dir/fakeram_256x64.lib

# Bar the cells that the layout cannot use
# DFFHQx4 has no scan twin. Scan flops and clock gates come only from the layout and the RTL wrappers.
# The fractional drive strengths crowd the pins, as the platform finds.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFLQ*_ASAP7* SDF*_ASAP7* ICG*_ASAP7*}
read_liberty -dont_use $dont_use {*}$libs
read_lef $lef_dir/asap7_tech_1x_201209.lef
read_lef $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $lef_dir/fakeram_256x128.lef $lef_dir/fakeram_256x64.lef

# Keep every register of the RTL under its own name and polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Give each constant port its own tie cell, and leave port buffers to the layout
set_tie_cells -per_port -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}
set_port_buffer -none

# Read the RTL
read_rtl -top $top -parameter LANES=$::env(LANES) -ignore_assertions {*}$::env(RTL_FILES)

# Optimize across the module borders, but group the cells back into their modules
# The flat netlist then names every cell after its unit, which the floorplan uses to size the channels.
set_keep_hierarchy -all -across
link_design $top

# Keep the kit cells that the wrappers instantiate
set kit_cells [get_cells -hierarchical -filter "ref_name =~ ICG* || ref_name =~ DFFASRHQN*"]
puts "synth: [llength $kit_cells] instantiated clock gates and synchronizer cells kept"
set_dont_touch $kit_cells

# Constrain for the functional mode
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# Price SLVT leakage high enough to keep SLVT under the specification's 28% share
set_layout_estimate -figures {leak_price 0.5}

# Build at high effort, which keeps the better of a high and a medium build
# At 625 ps the gain lanes' clip and adder tree stages missed by 4 to 5 ps after routing at the default effort.
synthesize -effort high
write_netlist -flat -paths $out_dir/synth.v

# Report the size and the estimate
report_results > $out_dir/synth_results.rpt
report_cell_usage -flat > $out_dir/synth_cells.rpt
report_design_area > $out_dir/synth_area.rpt
report_checks -path_count 20 -digits 1 > $out_dir/synth_paths.rpt
