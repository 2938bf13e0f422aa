# The BIST is a clk-domain block that selects the SRAM inputs through a mux
# driven by a register, so the paths it uses into the macros are already timed
# at the core period in the functional constraints. No case analysis is set on
# that register: functional and BIST paths into the SRAMs are both timed here.
source [file join [file dirname [info script]] ipc_func.sdc]
