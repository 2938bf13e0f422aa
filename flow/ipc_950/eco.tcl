source [file dirname [info script]]/setup.tcl
load_design 6_route
set ::clock_tree_built 1
load_timing
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-M7 -clock M4-M7

# PARASITICS
# ASAP7 has one set of extraction rules; both corners read the same SPEF.
proc extract_and_read {stage} {
  global build platform
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $build/$stage.spef
  read_spef -corner ss $build/$stage.spef
  read_spef -corner ff $build/$stage.spef
}
extract_and_read 6_route
report_stage 7_routed

# TIMING ECO
# Hold misses that only the extracted wires show (mostly scan shift paths)
# get delay cells; the new cells are legalized and their nets routed again.
global_route -start_incremental
set_opt_config -close_reachable 1
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 5
detailed_placement
global_route -end_incremental
detailed_route -output_drc $build/reports/7_route_drc.rpt
extract_and_read 7_final
report_stage 7_eco

# FILL
# Decap and filler cells of every flavour close the rows, since each fills
# beside cells of its own threshold implant.
filler_placement {DECAP* FILLER*}
global_connect
check_placement

# HAND-OFF VIEWS
write_verilog $build/7_final.v
write_sdc $build/7_final.sdc
save_stage 7_final
