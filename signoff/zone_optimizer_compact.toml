include = ["signoff/zone_optimizer.limits.toml", "signoff/power_sources_compact.toml"]
design = "build/eco/design.json"
patience = 3

# Release 1.5: the compact derivative of release 1.4
# The function of release 1.4, level ceiling included, from the copy under build/eco/source, synthesized
# afresh and laid out by the block's flow in an outline for at least 70% starting utilization. The bump
# sites are the block's plan on the derivative's straps, written from its final DEF.
[files]
synth = "build/zone_optimizer_compact/synth.v"
def = "build/zone_optimizer_compact/final.def"
gds = "build/zone_optimizer_compact/final.gds"

# Die of the derivative's outline, 253.908 x 189.270 um (48,057.16 um2), rounded up
[[goal]]
figure = "die_area_um2"
max = 48058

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
input_ns = [0.0, 0.250]
output_ns = [0.0, 0.250]

# Every port in shift mode, at 40% of the 5 ns period
[[timing.port]]
name = ["hist_*", "level_*", "field_*", "scan_*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
