kind = "block"
kit = "asap7"
cells = 105000                  # ceiling: twice the planned 52,500 cells of the 16,384-source derivative

[limits]
ir_drop_pct = 2.4               # 3% per rail at 1.25 times full-load power, restated at the workload's power

[routing]
top_layer = "M7"                # M8 and M9 carry power only

[power]
macro_mw = { fakeram_256x64 = 1.5, fakeram7_256x32 = 0.8, fakeram7_128x64 = 0.8 }   # stated SRAM power at one access per cycle, for each of the 12 macros

# CLOCKS
[[timing.clock]]
name = ["clk"]
modes = ["func", "mbist"]
period_ns = 1.176               # 850 MHz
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
modes = ["func", "mbist", "shift"]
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
figure = "die_area_um2"         # outline fixed at the derivative's RTL freeze: 197.748 x 124.47 um, 1.6:1 at 54% starting utilization
min = 24540.0
max = 24690.0

[[goal]]
figure = "die_width_um"         # the same outline edge by edge, so that the top can plan the derivative's place
min = 197.74
max = 197.76

[[goal]]
figure = "die_height_um"
min = 124.46
max = 124.48
