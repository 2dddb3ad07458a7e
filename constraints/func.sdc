# Functional mode constraints

# Clock
create_clock -name clk -period 625.0 [get_ports clk]
set_clock_uncertainty -setup 21 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# SRAM hold margin
# Every SRAM input asks for 50 ps of hold, and the wires at the macro pin edges gain delay from placement
# to extraction, so paths into the macros keep 18 ps of hold margin beyond the clock's own uncertainty.
# A pin with an uncertainty for one check alone would leave the other check's value to the timer, so the
# macro clock pins are given both: the clock's 21 ps for setup and 26 ps for hold.
set sram_clock_pins [get_pins -of_objects [get_cells -filter "ref_name =~ fakeram*"] -filter "name == clk"]
set_clock_uncertainty -setup 21 $sram_clock_pins
set_clock_uncertainty -hold 26 $sram_clock_pins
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
# Hold scan_en at 0 because scan shift is off in functional mode. This selects D at every scan flop
# and closes the test enable of every clock gate.
set_case_analysis 0 [get_ports scan_en]

# Port electrical boundary
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port budgets, from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Histogram stream
set hist_inputs [get_ports {hist_tdata[*] hist_tvalid hist_tlast}]
set_input_delay {*}$outside -max 320 $hist_inputs
set_input_delay {*}$outside -min 0 $hist_inputs
set_output_delay {*}$outside -max 320 [get_ports hist_tready]
set_output_delay {*}$outside -min 0 [get_ports hist_tready]

# Zone level stream
set level_outputs [get_ports {level_tdata[*] level_tvalid level_tlast}]
set_output_delay {*}$outside -max 285 $level_outputs
set_output_delay {*}$outside -min 0 $level_outputs
set_input_delay {*}$outside -max 285 [get_ports level_tready]
set_input_delay {*}$outside -min 0 [get_ports level_tready]

# Backlight field and gain stream
set field_outputs [get_ports {field_tdata[*] field_tvalid field_tlast}]
set_output_delay {*}$outside -max 355 $field_outputs
set_output_delay {*}$outside -min 0 $field_outputs
set_input_delay {*}$outside -max 355 [get_ports field_tready]
set_input_delay {*}$outside -min 0 [get_ports field_tready]

# Scan ports, at 40% of the period outside as in shift mode
set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -max 250 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max 250 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# Reset
# rst_n is asynchronous and reaches only the set pin of the synchronizer's first stage. Bound its wire
# to 400 ps so that an assertion lands within the cycle, and drop the removal check, which the
# synchronizer makes harmless.
set_max_delay -ignore_clock_latency 400 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
