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
# The raw resets clear their synchronizers at once, and through the clear
# those flops pass the assertion on to the domain's synchronous resets, port
# readies and clock gate enables. Only the release is synchronized.
[[crossing]]
scheme = "other"
from = ["rst_n", "presetn", "trst_n"]
reason = "asynchronous assertion through each two-flop reset synchronizer's clear, held at least four cycles; release through its two stages"

[[crossing]]
scheme = "reset"
from = ["u_tap_reset_sync.stage2"]
reason = "the TAP's synchronized reset clears the BIST request ahead of its synchronizer in the core domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.request_toggle*", "u_apb_regs.apb_reset_flag*", "u_apb_regs.core_reset_ack*"]
reason = "APB request toggle and reset handshake flags, synchronized into the core clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.acknowledge_toggle*", "u_apb_regs.core_reset_flag*", "u_apb_regs.apb_reset_ack*"]
reason = "core acknowledge toggle and reset handshake flags, synchronized into the APB clock"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.held_addr*", "u_apb_regs.held_wdata*", "u_apb_regs.held_write*"]
reason = "APB access held from the request toggle until the core's acknowledge; the core loads it on the synchronized toggle"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.response_rdata*", "u_apb_regs.response_error*"]
reason = "core response held until the next request; the APB side loads it on the synchronized acknowledge toggle"

[[crossing]]
scheme = "synchroniser"
from = ["u_tap.bist_ctrl*"]
gated_by = ["u_tap_reset_sync.stage2*"]
reason = "BIST start from the TAP, held low in TAP reset and synchronized into the core clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_mbist.bist_done*", "u_mbist.bist_pass*", "u_mbist.bist_refused*", "u_mbist.testing*", "u_mbist.bist_fail*"]
reason = "BIST status, synchronized into the TAP clock"

# POWER
# Bumps on a 50 um grid over the block, VDD and VSS alternating; each feeds
# its rail at three points on its M9 strap under the pad (make power-sources).
[power]
workload = "test=workload"
sources.VDD = [["M9", 23.0, 4.0], ["M9", 23.0, 10.0], ["M9", 23.0, 16.0], ["M9", 23.0, 104.0], ["M9", 23.0, 110.0], ["M9", 23.0, 116.0], ["M9", 73.0, 54.0], ["M9", 73.0, 60.0], ["M9", 73.0, 66.0], ["M9", 123.0, 4.0], ["M9", 123.0, 10.0], ["M9", 123.0, 16.0], ["M9", 123.0, 104.0], ["M9", 123.0, 110.0], ["M9", 123.0, 116.0], ["M9", 173.0, 54.0], ["M9", 173.0, 60.0], ["M9", 173.0, 66.0]]
sources.VSS = [["M9", 17.0, 54.0], ["M9", 17.0, 60.0], ["M9", 17.0, 66.0], ["M9", 67.0, 4.0], ["M9", 67.0, 10.0], ["M9", 67.0, 16.0], ["M9", 67.0, 104.0], ["M9", 67.0, 110.0], ["M9", 67.0, 116.0], ["M9", 117.0, 54.0], ["M9", 117.0, 60.0], ["M9", 117.0, 66.0], ["M9", 167.0, 4.0], ["M9", 167.0, 10.0], ["M9", 167.0, 16.0], ["M9", 167.0, 104.0], ["M9", 167.0, 110.0], ["M9", 167.0, 116.0]]
