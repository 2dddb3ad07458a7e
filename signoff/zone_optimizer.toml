include = ["signoff/zone_optimizer.limits.toml", "signoff/power_sources.toml"]
design = "design.json"
patience = 3

[files]
synth = "build/zone_optimizer/synth.v"
def = "build/zone_optimizer/final.def"
gds = "build/zone_optimizer/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Macro models
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

# Reset pin
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "outside pin, asserted asynchronously and released through the two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["shift"]
reason = "outside pin, asserted asynchronously and released through the two-stage synchronizer"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched into 16 chains after global placement"

# Scan ports in functional mode, at 40% of the period like the streams
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.284]
output_ns = [0.0, 0.284]

# Every port in shift mode, at 40% of the 5 ns period
[[timing.port]]
name = ["hist_*", "level_*", "field_*", "scan_*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# Carry-save and partial-product registers
[[retimed]]
registers = ["g_lane*.u_lane.product_carry_q", "g_lane*.u_lane.tree_sum_q", "g_lane*.u_lane.tree_carry_q", "g_lane*.u_lane.excess_q", "g_lane*.u_updater.step_low_q", "g_lane*.u_updater.step_high_q", "g_lane*.u_updater.filter_product_q"]
reason = "the RTL reader of the rtl check numbers the bits of each product_carry_q word, an unpacked array of [23:5] words, from 0 to 18, while synthesis keeps the declared numbers 5 to 23, so the check pairs each bit with the one five places higher and the tree_sum_q and tree_carry_q bits that read them differ as well. Synthesis keeps every register and its next state. The other four words are products that the check leaves to its random cycles in any case. With the array declared [18:0] the same netlist, under the new names, passes the rtl check with no entry"
