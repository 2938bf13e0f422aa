include = ["signoff/ipc.limits.toml", "signoff/ipc_common.toml"]
design = "design.json"

[files]
synth = "build/ipc/1_synth.v"
def = "build/ipc/7_final.def"
gds = "build/ipc/ipc.gds"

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
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

# HAND-OFF VIEWS
# The released abstract and timing models, copied from the build by make
# release-views.
[[rebuilt]]
committed = "views/ipc.lef"
built = "build/ipc/views/ipc.lef"

[[rebuilt]]
committed = "views/ipc_ss.lib"
built = "build/ipc/views/ipc_ss.lib"

[[rebuilt]]
committed = "views/ipc_ff.lib"
built = "build/ipc/views/ipc_ff.lib"
