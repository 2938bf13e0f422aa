# Release 1.3: the 950 MHz grade. The sources are those of release 1.1 (make
# eco-src), synthesized and laid out anew at 1.052 ns in build/ipc_950 (make
# grade). It drops into the place of ipc at the top, so the frozen start is
# the 1.0 layout and only the ports, pins, pin order and outline are held.
include = ["signoff/ipc_950.limits.toml", "signoff/ipc_common.toml"]
name = "ipc_950"
design = "ipc_950/design.json"

[files]
synth = "build/ipc_950/1_synth.v"
def = "build/ipc_950/7_final.def"
gds = "build/ipc_950/ipc.gds"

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
# The grade is a new layout in the old place: pins, their order and the
# outline must match 1.0 exactly, and everything inside may differ.
[frozen]
start = "build/ipc/7_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the 950 MHz grade drops into the place of ipc at the processor top"

# HAND-OFF VIEWS OF RELEASE 1.3
# Released beside the 850 MHz ones by make grade-release-views.
[[rebuilt]]
committed = "views/1.3/ipc.lef"
built = "build/ipc_950/views/ipc.lef"

[[rebuilt]]
committed = "views/1.3/ipc_ss.lib"
built = "build/ipc_950/views/ipc_ss.lib"

[[rebuilt]]
committed = "views/1.3/ipc_ff.lib"
built = "build/ipc_950/views/ipc_ff.lib"
