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
# through the selects keep. This budget only guides the build towards few cells, and the paths are
# timed on the routed layout.
set_output_delay 100 -clock clk [get_ports {level[*]}]

# Fan-out
# The patch's cells are spares far apart, so a select or ceiling bit that reaches every slot gets buffers.
set_max_fanout 6 [current_design]
