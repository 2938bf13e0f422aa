source [file dirname [info script]]/setup.tcl
load_design 4_place
load_timing
set_routing_layers -signal M2-M7 -clock M4-M7

# CLOCK TREE
# Trunks and branches are priced on M5 (19 ohm/um, against the platform's 51
# estimate), with BUFx12-class cells at the root. The tree builder balances
# gated branches against the ungated ones; root gates already stand at the
# clock entry.
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} -sink_clustering_enable
set_propagated_clock [all_clocks]

# Port budgets count from the mean arrival at the registers, which exists now.
set ::clock_tree_built 1
load_timing
free_scan_enable
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_stage 5_clock_tree

# REPAIR
# Setup at SS; hold at SS and FF with a small margin for routing.
repair_design
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 10
detailed_placement
check_placement
estimate_parasitics -placement
report_clock_skew -digits 1 > $build/reports/5_clock_skew.txt
report_stage 5_clock
save_stage 5_clock
