# Scan shift mode constraints

# Clock
create_clock -name clk -period 5000 [get_ports clk]
set_clock_uncertainty -setup 21 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks clk]
}

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM macros have a typical view only, so their delays carry a 10% derate instead.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]

# Mode
# Leave scan_en free, so that this mode times the scan enable tree from the port to the SE pin of
# every scan flop and clock gate, and the capture cycle's functional paths at the shift clock. The
# functional mode holds scan_en at 0, so no other mode times them.

# Port electrical boundary
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port budgets, from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Every synchronous port, 40% of the period outside
set inputs [get_ports {hist_tdata[*] hist_tvalid hist_tlast level_tready field_tready scan_en scan_in[*]}]
set outputs [get_ports {hist_tready level_tdata[*] level_tvalid level_tlast field_tdata[*] field_tvalid field_tlast scan_out[*]}]
set_input_delay {*}$outside -max 2000 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 2000 $outputs
set_output_delay {*}$outside -min 0 $outputs

# Reset
# rst_n is asynchronous and reaches only the set pin of the synchronizer's first stage. Bound its wire
# to 400 ps as in functional mode, and drop the removal check, which the synchronizer makes harmless.
set_max_delay -ignore_clock_latency 400 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
