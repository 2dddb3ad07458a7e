# Level ceiling patch constraints

# Clock
create_clock -name clk -period 625.0 [get_ports clk]
set_clock_uncertainty -setup 21 [get_clocks clk]

# Register inputs
# The clock gate enables arrive after their own gate, the other register outputs early.
set_input_delay 100 -clock clk [get_ports {data_q_n[*] reset_q_n slot_q_n[*] level_in[*]}]
set_input_delay 200 -clock clk [get_ports {shadow_enable active_enable}]

# Level path
# The compare reads slot_q ahead of the hold buffers in front of the write multiplexer, which the paths
# through the selects keep. On the release 1.3 layout the level bit with the least setup slack plus
# hold-buffer delay had 170 ps of both at the slow corner, so the patch gets 170 ps from slot_q to the
# multiplexer pin: 625 ps less the uncertainty of 21 ps, the 100 ps at slot_q and 334 ps behind the pin.
set_output_delay 334 -clock clk [get_ports {level[*]}]

# Fan-out
# The patch's cells are spares far apart, so a select or ceiling bit that reaches every slot gets buffers.
set_max_fanout 6 [current_design]
