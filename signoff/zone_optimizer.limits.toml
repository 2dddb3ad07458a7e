# Zone optimizer: the specification's limits
kind = "block"
kit = "asap7"

# Ceiling on the synthesized size: twice the planned 80,000 placed cells
cells = 160000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { fakeram_256x128 = 3.0, fakeram_256x64 = 2.0 }

# Functional clock: the 1.6 GHz speed grade, 625.0 ps. The 1.41 GHz grade
# (709.2 ps) is closed by release 1.2; every other limit holds for both grades.
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.625
uncertainty_ns = [0.008, 0.021]

# Scan shift clock: 200 MHz
[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.021]

# Electrical boundary of every port
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# Histogram and configuration stream
[[timing.port]]
name = ["hist_*"]
modes = ["func"]
input_ns = [0.0, 0.320]
output_ns = [0.0, 0.320]

# Zone level stream
[[timing.port]]
name = ["level_*"]
modes = ["func"]
input_ns = [0.0, 0.285]
output_ns = [0.0, 0.285]

# Backlight field and gain stream
[[timing.port]]
name = ["field_*"]
modes = ["func"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]

# Throughput: 12 iterations within 200 us at the slower grade, 709.2 ps
[[goal]]
figure = "bench_frame_cycles"
max = 282000

# Outline at RTL freeze: 63% starting utilization at 1.5:1 gives a core of
# 276.642 x 184.410 um inside a die of 280.962 x 188.730 um (53,025.96 um2)
[[goal]]
figure = "die_area_um2"
max = 53026

# Workload power at most 115 mW, a quarter below the 152.82 mW of release 1.1,
# held at the functional clock above
[[goal]]
figure = "power_mw"
max = 115
