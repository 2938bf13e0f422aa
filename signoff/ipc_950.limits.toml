kind = "block"
kit = "asap7"
cells = 104000                  # twice the planned 52,000 cells, as at 850 MHz

[limits]
ir_drop_pct = 2.4               # 3% per rail at 1.25 times full-load power, restated at the workload's power

[routing]
top_layer = "M7"                # M8 and M9 carry power only

[power]
macro_mw = { fakeram_256x64 = 1.68, fakeram7_256x32 = 0.90, fakeram7_128x64 = 0.90 }   # stated SRAM power at one access per cycle, scaled by 950/850 and rounded up

# CLOCKS
[[timing.clock]]
name = ["clk"]
modes = ["func", "mbist"]
period_ns = 1.052               # 950 MHz grade
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["pclk"]
modes = ["func", "mbist"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["tck"]
modes = ["func", "mbist"]
period_ns = 20.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0                # scan shift at 100 MHz on every clock port
uncertainty_ns = [0.008, 0.035]

# PORTS
# The budgets are the same times as at 850 MHz: they are the top's wire and
# repeater delays, which a faster clock does not shorten.
[[timing.port]]
name = ["tm_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.765]
output_ns = [0.0, 0.765]

[[timing.port]]
name = ["exc_*"]
modes = ["func", "mbist"]
output_ns = [0.0, 0.650]

[[timing.port]]
name = ["ntf_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name = ["mem_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.530]

[[timing.port]]
name = ["apb_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["tap_*"]
modes = ["func", "mbist"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 25.0]        # TDO changes on the falling edge of TCK

[[timing.port]]
name = ["*"]
modes = ["func", "mbist"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# GOALS
[[goal]]
figure = "bench_notify_cycles"  # cycles per accepted notification at full load, on cache hits
max = 2.0

[[goal]]
figure = "die_area_um2"         # the 850 MHz outline, 191.97 x 120.69 um, so that this grade drops into its place
min = 23100.0
max = 23240.0

[[goal]]
figure = "die_width_um"         # the same outline edge by edge, not only its area
min = 191.96
max = 191.98

[[goal]]
figure = "die_height_um"
min = 120.68
max = 120.70
