source [file join [file dirname [info script]] ipc_950_func.sdc]
