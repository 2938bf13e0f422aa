include = "signoff/ipc.limits.toml"
design = "design.json"

[files]
synth = "build/ipc/1_synth.v"
def = "build/ipc/7_final.def"
gds = "build/ipc/ipc.gds"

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

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched by place after the first global placement; the RTL ties the scan outputs low"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn", "trst_n"]
modes = ["func", "mbist"]
reason = "each reset asserts at once and releases through a two-flop synchronizer in its own domain"

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn", "trst_n"]
modes = ["shift"]
reason = "with test_mode high the reset pins drive their domains directly, so that scan controls the resets"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.request_toggle*", "u_apb_regs.apb_reset_flag*", "u_apb_regs.core_reset_ack*"]
reason = "APB request toggle and reset handshake flags, synchronized into the core clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.acknowledge_toggle*", "u_apb_regs.core_reset_flag*", "u_apb_regs.apb_reset_ack*"]
reason = "core acknowledge toggle and reset handshake flags, synchronized into the APB clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_tap.bist_ctrl*"]
gated_by = ["u_tap_reset_sync.stage2*"]
reason = "BIST start from the TAP, held low in TAP reset and synchronized into the core clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_mbist.bist_done*", "u_mbist.bist_pass*", "u_mbist.bist_refused*", "u_mbist.bist_running*", "u_mbist.bist_fail*"]
reason = "BIST status, synchronized into the TAP clock"

# POWER
# Bumps on a 50 um grid over the block, VDD and VSS alternating; each feeds
# its rail at three points on its M9 strap under the pad (make power-sources).
[power]
workload = "test=workload"
sources.VDD = [["M9", 24.131, 3.95], ["M9", 24.131, 9.95], ["M9", 24.131, 15.95], ["M9", 24.131, 103.95], ["M9", 24.131, 109.95], ["M9", 24.131, 115.95], ["M9", 74.131, 53.95], ["M9", 74.131, 59.95], ["M9", 74.131, 65.95], ["M9", 124.131, 3.95], ["M9", 124.131, 9.95], ["M9", 124.131, 15.95], ["M9", 124.131, 103.95], ["M9", 124.131, 109.95], ["M9", 124.131, 115.95], ["M9", 174.131, 53.95], ["M9", 174.131, 59.95], ["M9", 174.131, 65.95]]
sources.VSS = [["M9", 16.131, 53.95], ["M9", 16.131, 59.95], ["M9", 16.131, 65.95], ["M9", 66.131, 3.95], ["M9", 66.131, 9.95], ["M9", 66.131, 15.95], ["M9", 66.131, 103.95], ["M9", 66.131, 109.95], ["M9", 66.131, 115.95], ["M9", 116.131, 53.95], ["M9", 116.131, 59.95], ["M9", 116.131, 65.95], ["M9", 166.131, 3.95], ["M9", 166.131, 9.95], ["M9", 166.131, 15.95], ["M9", 166.131, 103.95], ["M9", 166.131, 109.95], ["M9", 166.131, 115.95]]
