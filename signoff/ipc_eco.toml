# Release 1.1: the 1.0 layout with one register added by a functional ECO
# (the interface specification, APB registers). The sources are the 1.0 ones
# with eco/rtl.patch and eco/tb.patch applied under build/eco/src (make
# eco-src); the layout is the 1.0 routed layout patched by the ECO stage (make
# eco). Everything but [files], [frozen], the goals and the released views is
# shared with the 1.0 configuration through signoff/ipc_common.toml.
include = ["signoff/ipc.limits.toml", "signoff/ipc_common.toml", "signoff/ipc_eco_frozen.toml"]
name = "ipc_eco"
design = "eco/design.json"

[files]
synth = "build/eco/1_synth.v"
def = "build/eco/7_final.def"
gds = "build/eco/ipc.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/ipc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ipc_shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/ipc_mbist.sdc"]

# MACROS
[[macro]]
name = "fakeram_256x64"
model = ["build/eco/src/tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["build/eco/src/tb/models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["build/eco/src/tb/models/fakeram7_128x64.sv"]

# FROZEN
# The ECO starts from the 1.0 routed layout and may change only the APB
# register file's logic, beside it, and the routes of the nets it touches.
# The exceptions, the cells that the patch removes and the new clock sinks,
# are in signoff/ipc_eco_frozen.toml, written by the patch.
[frozen]
start = "build/ipc/7_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]

# GOALS OF THE ECO
# From the patch's own estimate (eco/netlist_patch.py on the 1.0 layout): 429
# cells added and 216 removed, 933 nets touched. Repair on the new logic may
# add a tenth more cells; no start cell may move or change size; the router
# may rip up about as many neighbouring nets as the patch touches. The first
# patch gave 402, 215 and 887, and the goals were 480, 215 and 1800; copying
# gates whose routed driver is far off added 27 cells and removed one more.
[[goal]]
figure = "cells_added"
max = 480

[[goal]]
figure = "cells_removed"
max = 216

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 1800

# HAND-OFF VIEWS OF RELEASE 1.1
# Released beside the 1.0 ones by make eco-release-views.
[[rebuilt]]
committed = "views/1.1/ipc.lef"
built = "build/eco/views/ipc.lef"

[[rebuilt]]
committed = "views/1.1/ipc_ss.lib"
built = "build/eco/views/ipc_ss.lib"

[[rebuilt]]
committed = "views/1.1/ipc_ff.lib"
built = "build/eco/views/ipc_ff.lib"
