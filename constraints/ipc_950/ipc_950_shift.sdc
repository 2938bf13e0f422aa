source [file join [file dirname [info script]] ../ipc_shift.sdc]
source [file join [file dirname [info script]] ipc_950_sram.sdc]
