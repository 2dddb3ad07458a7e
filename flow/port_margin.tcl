# Input budgets of the flow

# Tighten the input budgets of the streams by 5 ps for the flow's repairs
# The capture clock of an input path is the early one, 40 ps or so before the mean arrival that the
# budget counts from, and the flow reads these paths 4 to 5 ps more optimistically than sign-off: the
# last release's worst path, hist_tvalid into the decoder's ready_q, read +11.9 ps in the flow and +7.1 ps
# at sign-off. Sign-off keeps the specification's budgets.
set port_margin 5
set outside [at_mean_arrival clk]
foreach {ports budget} [list [get_ports {hist_tdata[*] hist_tvalid hist_tlast}] 320 [get_ports level_tready] 285 \
  [get_ports field_tready] 355] {
  set_input_delay {*}$outside -max [expr {$budget + $port_margin}] $ports
}
puts "port_margin: input budgets tightened by $port_margin ps for repair"
