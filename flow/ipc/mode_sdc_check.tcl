source [file dirname [info script]]/routed_timing.tcl

read_constraints $::env(VIEW_SDC)
report_slacks $::env(VIEW_SLACKS)
