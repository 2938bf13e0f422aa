# Release 1.4: the 950 MHz grade's routed layout with a timing ECO (make
# grade-eco). The sources, constraints and synthesized netlist are those of
# 1.3 (make grade-src), which stays the reference for equivalence.
include = ["signoff/ipc_950.limits.toml", "signoff/ipc_common.toml", "signoff/ipc_950_eco_frozen.toml"]
name = "ipc_950_eco"
design = "ipc_950/design.json"

[files]
synth = "build/ipc_950/1_synth.v"
def = "build/ipc_950_eco/7_final.def"
gds = "build/ipc_950_eco/ipc.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/ipc_950/ipc_950_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ipc_950/ipc_950_shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/ipc_950/ipc_950_mbist.sdc"]

# MACROS
[[macro]]
name = "fakeram_256x64"
model = ["build/ipc_950/src/tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["build/ipc_950/src/tb/models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["build/ipc_950/src/tb/models/fakeram7_128x64.sv"]

# FROZEN
# The ECO may add and take out buffers and route the nets they touch, and
# nothing else. The cells that it takes out are listed with their reason in
# signoff/ipc_950_eco_frozen.toml, written by the stage.
[frozen]
start = "build/ipc_950/7_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "logic"]

# GOALS OF THE ECO
# From the stage's estimate on the 1.3 layout (make grade-eco-estimate; Release
# 1.4: plan of the timing ECO of the 950 MHz grade): 88 cells taken out, 14
# hold buffers added, none resized, and 199 nets deleted, changed or new, to
# which the router's neighbours add about 7 as in the 1.1 ECO. Each count has
# a tenth more. Setup is aimed at +15 ps.
[[goal]]
figure = "setup_slack_ns"
min = 0.010

[[goal]]
figure = "hold_slack_ns"
min = 0.010

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 15

[[goal]]
figure = "cells_removed"
max = 96

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 226

# HAND-OFF VIEWS OF RELEASE 1.4
# Released beside those of 1.3 by make grade-eco-release-views.
[[rebuilt]]
committed = "views/1.4/ipc.lef"
built = "build/ipc_950_eco/views/ipc.lef"

[[rebuilt]]
committed = "views/1.4/ipc_ss.lib"
built = "build/ipc_950_eco/views/ipc_ss.lib"

[[rebuilt]]
committed = "views/1.4/ipc_ff.lib"
built = "build/ipc_950_eco/views/ipc_ff.lib"
