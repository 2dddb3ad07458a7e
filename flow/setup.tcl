# Layout session set-up

set top $::env(DESIGN_TOP)
set platform $::env(PLATFORM_DIR)
set layout_dir $::env(LAYOUT_DIR)
set lanes $::env(LANES)
set_thread_count $::env(LAYOUT_THREADS)

# Read the technology, the LVT and SLVT cells and the SRAM macros
# The RVT cell file is read for its tap cell alone, which has no transistors.
set lef_dir $platform/lef
if {![info exists stage_input]} {
  read_lef $lef_dir/asap7_tech_1x_201209.lef
  read_lef $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef
  read_lef $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef
  read_lef $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef
  read_lef $lef_dir/fakeram_256x128.lef
  read_lef $lef_dir/fakeram_256x64.lef
} else {
  read_db $layout_dir/$stage_input.odb
}

# Read the slow corner
set lib_dir $platform/lib/NLDM
foreach vt {LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
  }
}
read_liberty $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeram_256x64.lib

# Read the design
if {![info exists stage_input]} {
  read_verilog $::env(NETLIST)
  link_design $top
}
read_sdc $::env(SDC_FILE)

# Bar the cells that repair must not pick
# Scan flops are resized in step, but only the layout's swap brings them in. Clock gates stay as synthesized.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFLQ*_ASAP7* SDFL*_ASAP7* ICG*_ASAP7*}

# Set the wire models, and the routing layers once the floorplan has tracks
source $platform/setRC.tcl
if {[info exists stage_input]} {
  set_routing_layers -signal M2-M7 -clock M4-M7
}

# Give M8 and M9 the extraction rules' resistance, which the platform leaves out, for the grid checks
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Name the masters that the flow places itself
set tap_master TAPCELL_ASAP7_75t_R
set site_name asap7sc7p5t
set row_height 0.27
set site_width 0.054

# Keep rows this far from the macros
set halo_x 1.296
set halo_y 1.08

# Assign each lane to one of the four lane channels, as evenly as LANES allows
# The first LANES / 2 lanes, which the window's west copy feeds, land in the two west channels.
set lane_channel {}
for {set lane 0} {$lane < $lanes} {incr lane} {
  for {set channel 0} {$channel < 4} {incr channel} {
    if {$lane < ($channel + 1) * $lanes / 4} break
  }
  lappend lane_channel $channel
}

# Unit names in the netlist, matched against instance names without escapes
# The level streamer stands in the window channel with the decoder and the state macro wrappers, since it
# reads two 128-bit words from S0 and S1 and drives only 66 wires to the east edge. The ingest stands
# there too, under the histogram pins, which no other channel's region leaves room for.
set lane_unit_pattern {^g_lane\[(\d+)\]\.}
set window_unit_pattern {^(u_window|u_sequencer|u_results)\.}
set middle_unit_pattern {^(u_config|u_state_ram\d|u_level_out|u_ingest)\.}
set east_unit_pattern {^(u_field_out)\.}
