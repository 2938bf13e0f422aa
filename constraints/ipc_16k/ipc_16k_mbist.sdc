# The BIST selects the SRAM inputs through a mux driven by a register, so its
# paths into the macros are timed at the core period with the functional ones.
source [file join [file dirname [info script]] ipc_16k_func.sdc]
