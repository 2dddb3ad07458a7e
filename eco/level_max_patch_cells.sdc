# Level ceiling patch constraints, new cells

# Clock
create_clock -name clk -period 625.0 [get_ports clk]
set_clock_uncertainty -setup 21 [get_clocks clk]

# Register inputs
# The level registers and the decoder's data and reset registers drive the patch from their QN pins, which
# slow down under its load. The decoder's inputs and the gate enables come from farther away and get the
# later arrival that the routed start shows.
set_driving_cell -lib_cell DFFHQNx1_ASAP7_75t_L -pin QN [get_ports {slot_q_n[*] data_q_n[*] reset_q_n}]
set_input_delay 100 -clock clk [get_ports {slot_q_n[*] level_in[*]}]
set_input_delay 200 -clock clk [get_ports {data_q_n[*] reset_q_n}]
set_input_delay 330 -clock clk [get_ports {shadow_enable active_enable}]

# Level path
# The write multiplexer and the hold buffers behind it take up to 300 ps of the cycle at the slow corner,
# and the level bits with the least slack in the start leave the compare and select about 150 ps.
set_output_delay 350 -clock clk [get_ports {level[*]}]

# Fan-out
set_max_fanout 8 [current_design]
