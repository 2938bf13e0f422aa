source [file dirname [info script]]/setup.tcl
load_design 5_clock
set ::clock_tree_built 1
load_timing
free_scan_enable
set_propagated_clock [all_clocks]

# GLOBAL ROUTE
# Signals on M2 to M7, clocks on M4 to M7; M8 and M9 are supply only.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_report_file $build/reports/6_congestion.rpt
estimate_parasitics -global_routing
report_stage 6_global_route

# Repairs on the global routes, then the routes of the cells they moved.
# Hold from tm_req_data is repaired in the ECO stage, once the port gates
# that clock its registers are balanced on extracted wires.
set_false_path -hold -from [get_ports tm_req_data*]
global_route -start_incremental
repair_design
set_opt_config -close_reachable 1
repair_timing -setup -setup_margin 12 -repair_tns 100
repair_timing -hold -hold_margin 5
keep_synchronizers_lvt
detailed_placement
global_route -end_incremental
repair_antennas

# DETAILED ROUTE
detailed_route -output_drc $build/reports/6_route_drc.rpt
repair_antennas
check_antennas
save_stage 6_route
