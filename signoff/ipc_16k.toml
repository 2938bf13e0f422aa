# Release 2.0: the 16,384-source derivative. The sources are those of release
# 1.1 with ipc_16k/rtl.patch and ipc_16k/tb.patch applied under
# build/ipc_16k/src (make derivative-src); the layout is a new one at
# 1.176 ns in build/ipc_16k (make derivative). Scan, crossings and the
# reserved port bits are those of ipc, but for ntf_data[13], which now
# carries the source's top bit; the bump feed points follow the new outline.
include = ["signoff/ipc_16k.limits.toml"]
name = "ipc_16k"
design = "ipc_16k/design.json"

[files]
synth = "build/ipc_16k/1_synth.v"
def = "build/ipc_16k/7_final.def"
gds = "build/ipc_16k/ipc.gds"

# HAND-OFF VIEWS
# The released abstract and timing models, as make derivative-views rebuilds
# them from the layout.
[[rebuilt]]
committed = "views/2.0/ipc.lef"
built = "build/ipc_16k/views/ipc.lef"

[[rebuilt]]
committed = "views/2.0/ipc_ss.lib"
built = "build/ipc_16k/views/ipc_ss.lib"

[[rebuilt]]
committed = "views/2.0/ipc_ff.lib"
built = "build/ipc_16k/views/ipc_ff.lib"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/ipc_16k/ipc_16k_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ipc_16k/ipc_16k_shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/ipc_16k/ipc_16k_mbist.sdc"]

# MACROS
[[macro]]
name = "fakeram_256x64"
model = ["build/ipc_16k/src/tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["build/ipc_16k/src/tb/models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["build/ipc_16k/src/tb/models/fakeram7_128x64.sv"]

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
# Bumps on a 50 um grid over the block with the offset to the core of ipc,
# VDD and VSS alternating; each feeds its rail at three points on its M9
# strap under the pad (make derivative-power-sources).
[power]
workload = "test=workload"
sources.VDD = [["M9", 23.0, 4.0], ["M9", 23.0, 10.0], ["M9", 23.0, 16.0], ["M9", 23.0, 104.0], ["M9", 23.0, 110.0], ["M9", 23.0, 116.0], ["M9", 73.0, 54.0], ["M9", 73.0, 60.0], ["M9", 73.0, 66.0], ["M9", 123.0, 4.0], ["M9", 123.0, 10.0], ["M9", 123.0, 16.0], ["M9", 123.0, 104.0], ["M9", 123.0, 110.0], ["M9", 123.0, 116.0], ["M9", 173.0, 54.0], ["M9", 173.0, 60.0], ["M9", 173.0, 66.0]]
sources.VSS = [["M9", 17.0, 54.0], ["M9", 17.0, 60.0], ["M9", 17.0, 66.0], ["M9", 67.0, 4.0], ["M9", 67.0, 10.0], ["M9", 67.0, 16.0], ["M9", 67.0, 104.0], ["M9", 67.0, 110.0], ["M9", 67.0, 116.0], ["M9", 117.0, 54.0], ["M9", 117.0, 60.0], ["M9", 117.0, 66.0], ["M9", 167.0, 4.0], ["M9", 167.0, 10.0], ["M9", 167.0, 16.0], ["M9", 167.0, 104.0], ["M9", 167.0, 110.0], ["M9", 167.0, 116.0]]

# STRUCTURE
# Reserved fields of the port formats. The block drives them as zero and
# ignores them on input, as the interface specification says.
[[allow]]
what = "constant_output"
names = [
  "mem_req_data[127]", "mem_req_data[126]", "mem_req_data[125]", "mem_req_data[124]",
  "mem_req_data[123]", "mem_req_data[122]", "mem_req_data[121]", "mem_req_data[120]",
  "mem_req_data[119]", "mem_req_data[118]", "mem_req_data[117]", "mem_req_data[116]",
  "mem_req_data[115]", "mem_req_data[114]", "mem_req_data[113]", "mem_req_data[66]",
  "mem_req_data[65]", "mem_req_data[64]"
]
reason = "reserved bits of the memory request format (above the read/write bit, and the low three address bits of an 8-byte aligned address), driven as zero"

[[allow]]
what = "unread_input"
names = [
  "apb_enable", "mem_rsp_data[127]", "mem_rsp_data[126]", "mem_rsp_data[125]", "mem_rsp_data[124]",
  "mem_rsp_data[123]", "mem_rsp_data[122]", "mem_rsp_data[121]", "mem_rsp_data[120]",
  "mem_rsp_data[119]", "mem_rsp_data[118]", "mem_rsp_data[117]", "mem_rsp_data[116]",
  "mem_rsp_data[115]", "mem_rsp_data[114]", "mem_rsp_data[103]", "mem_rsp_data[102]",
  "mem_rsp_data[101]", "mem_rsp_data[100]", "mem_rsp_data[99]", "mem_rsp_data[98]",
  "mem_rsp_data[97]", "mem_rsp_data[96]", "mem_rsp_data[95]", "mem_rsp_data[94]",
  "mem_rsp_data[93]", "mem_rsp_data[92]", "mem_rsp_data[91]", "mem_rsp_data[90]",
  "mem_rsp_data[89]", "mem_rsp_data[88]", "mem_rsp_data[87]", "mem_rsp_data[86]",
  "mem_rsp_data[85]", "mem_rsp_data[84]", "mem_rsp_data[83]", "mem_rsp_data[82]",
  "mem_rsp_data[81]", "mem_rsp_data[80]", "mem_rsp_data[79]", "mem_rsp_data[78]",
  "mem_rsp_data[77]", "mem_rsp_data[76]", "mem_rsp_data[75]", "mem_rsp_data[74]",
  "mem_rsp_data[73]", "mem_rsp_data[72]", "mem_rsp_data[71]", "mem_rsp_data[70]",
  "mem_rsp_data[69]", "mem_rsp_data[68]", "mem_rsp_data[67]", "mem_rsp_data[66]",
  "mem_rsp_data[65]", "mem_rsp_data[64]", "ntf_data[63]", "ntf_data[62]", "ntf_data[61]",
  "ntf_data[60]", "ntf_data[59]", "ntf_data[58]", "ntf_data[57]", "ntf_data[56]", "ntf_data[55]",
  "ntf_data[54]", "ntf_data[53]", "ntf_data[52]", "ntf_data[51]", "ntf_data[50]", "ntf_data[49]",
  "ntf_data[48]", "ntf_data[47]", "ntf_data[46]", "ntf_data[45]", "ntf_data[44]", "ntf_data[43]",
  "ntf_data[42]", "ntf_data[41]", "ntf_data[40]", "ntf_data[39]", "ntf_data[38]", "ntf_data[37]",
  "ntf_data[36]", "ntf_data[35]", "ntf_data[34]", "ntf_data[33]", "ntf_data[32]", "ntf_data[31]",
  "ntf_data[30]", "ntf_data[29]", "ntf_data[28]", "ntf_data[27]", "ntf_data[26]", "ntf_data[25]",
  "ntf_data[24]", "ntf_data[23]", "ntf_data[22]", "ntf_data[21]", "ntf_data[20]", "ntf_data[19]",
  "ntf_data[18]", "ntf_data[15]", "ntf_data[14]", "tm_req_data[59]",
  "tm_req_data[58]", "tm_req_data[55]", "tm_req_data[39]", "tm_req_data[38]", "tm_req_data[37]",
  "tm_req_data[36]", "tm_req_data[35]", "tm_req_data[34]", "tm_req_data[33]", "tm_req_data[32]",
  "tm_req_data[31]", "tm_req_data[30]", "tm_req_data[29]", "tm_req_data[28]", "tm_req_data[27]",
  "tm_req_data[26]", "tm_req_data[25]", "tm_req_data[15]", "tm_req_data[14]", "tm_req_data[13]",
  "tm_req_data[12]", "tm_req_data[11]", "tm_req_data[10]", "tm_req_data[9]", "tm_req_data[8]",
  "tm_req_data[7]", "tm_req_data[6]", "tm_req_data[5]", "tm_req_data[4]"
]
reason = "reserved bits of the notification, memory response and management request formats, ignored on input; apb_enable carries nothing for this completer, which starts each access in the setup phase and answers several pclk cycles later, always in the access phase (an assertion holds apb_enable high whenever ready is)"
