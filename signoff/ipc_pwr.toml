# Release 1.2: the 1.1 layout with cells that have slack to spare moved to a
# higher threshold flavour of the same footprint (make pwr). The sources are
# those of 1.1 (make eco-src), and the logic is unchanged, so the 1.1
# synthesized netlist is still the reference for equivalence.
include = ["signoff/ipc.limits.toml", "signoff/ipc_common.toml"]
name = "ipc_pwr"
design = "eco/design.json"

[files]
synth = "build/eco/1_synth.v"
def = "build/pwr/7_final.def"
gds = "build/pwr/ipc.gds"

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
# A threshold swap changes a cell's master and nothing else: every cell keeps
# its place, every net its wires and vias, and the clock tree its cells.
[frozen]
start = "build/eco/7_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "logic"]
layers = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "V0", "V1", "V2", "V3", "V4", "V5", "V6", "V7", "V8"]

# GOALS OF THE SWAP
# From the stage's estimate on the 1.1 layout (make pwr-estimate; run record
# Release 1.2): cells move up a flavour where the worst path's spare slack,
# shared among its candidates, covers their loss. The first estimate gave
# 9,227 cells, 0.0676 mW saved at TT and 64.2% at SS. It missed the
# candidates with indexed names on each path; corrected, it gives 8,969
# cells, 0.0669 mW and 63.5%. Each goal takes the tighter of the two: at most
# 9,865 cells resized (8,969 and a tenth), and leakage_power_mw at most
# 1.3121 (sign-off's 1.3798 for 1.1 less 0.0676). Nothing is added, removed,
# moved or rerouted.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 0

[[goal]]
figure = "cells_resized"
max = 9865

[[goal]]
figure = "leakage_power_mw"
max = 1.3121

# HAND-OFF VIEWS OF RELEASE 1.2
# Released beside those of 1.0 and 1.1 by make pwr-release-views.
[[rebuilt]]
committed = "views/1.2/ipc.lef"
built = "build/pwr/views/ipc.lef"

[[rebuilt]]
committed = "views/1.2/ipc_ss.lib"
built = "build/pwr/views/ipc_ss.lib"

[[rebuilt]]
committed = "views/1.2/ipc_ff.lib"
built = "build/pwr/views/ipc_ff.lib"
