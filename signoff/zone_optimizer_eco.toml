include = ["signoff/zone_optimizer.limits.toml", "signoff/power_sources.toml"]
design = "build/eco/design.json"
patience = 3

# Release 1.4: the level ceiling, made as an ECO on the base that make rebuilds and checks
# The copy under build/eco/source holds the changed RTL, model, cases and benches, and the ECO netlist is
# the base's synthesized netlist with the patch synthesized alone and put in at the level taps.
[files]
synth = "build/zone_optimizer_eco/synth.v"
def = "build/zone_optimizer_eco/final.def"
gds = "build/zone_optimizer_eco/final.gds"

# What the ECO keeps of the base
[frozen]
start = "build/zone_optimizer/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
layers = ["M8", "M9"]
reason = "the level ceiling is added as new cells beside the logic they serve, with every base cell in its place, because on the spare cells alone it missed setup by 1.2 ns at best; the fill under the new cells gives way, and the supply straps on M8 and M9 stay as they are"

# ECO targets: no base cell moved, removed or resized, and no more new cells than the patch stage plans
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_added"
max = 1005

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
