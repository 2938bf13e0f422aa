source /opt/signoff/sdc.tcl

# CLOCKS
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name pclk -period $pclk_period [get_ports pclk]
create_clock -name tck -period $tck_period [get_ports tck]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM timing views are typical only, so the macros carry 10% each way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32 */fakeram7_128x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32 */fakeram7_128x64}]

# MODE
# Scan enable and test mode are static in every mode: low in functional and BIST
# runs, high in scan shift, where the resets bypass their synchronizers.
set_case_analysis $test_value [get_ports scan_en]
set_case_analysis $test_value [get_ports test_mode]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# THREAD MANAGEMENT PORT
set core [at_mean_arrival clk]
set_input_delay {*}$core -max $tm_budget [get_ports tm_* -filter {direction == input}]
set_input_delay {*}$core -min 0 [get_ports tm_* -filter {direction == input}]
set_output_delay {*}$core -max $tm_budget [get_ports tm_* -filter {direction == output}]
set_output_delay {*}$core -min 0 [get_ports tm_* -filter {direction == output}]

# EXCEPTION LINES
set_output_delay {*}$core -max $exc_budget [get_ports exc_*]
set_output_delay {*}$core -min 0 [get_ports exc_*]

# NOTIFICATION PORT
set_input_delay {*}$core -max $ntf_budget [get_ports ntf_* -filter {direction == input}]
set_input_delay {*}$core -min 0 [get_ports ntf_* -filter {direction == input}]
set_output_delay {*}$core -max $ntf_budget [get_ports ntf_* -filter {direction == output}]
set_output_delay {*}$core -min 0 [get_ports ntf_* -filter {direction == output}]

# MEMORY PORT
set_input_delay {*}$core -max $mem_budget [get_ports mem_* -filter {direction == input}]
set_input_delay {*}$core -min 0 [get_ports mem_* -filter {direction == input}]
set_output_delay {*}$core -max $mem_budget [get_ports mem_* -filter {direction == output}]
set_output_delay {*}$core -min 0 [get_ports mem_* -filter {direction == output}]

# APB
set apb [at_mean_arrival pclk]
set_input_delay {*}$apb -max $apb_budget [get_ports apb_* -filter {direction == input}]
set_input_delay {*}$apb -min 0 [get_ports apb_* -filter {direction == input}]
set_output_delay {*}$apb -max $apb_budget [get_ports apb_* -filter {direction == output}]
set_output_delay {*}$apb -min 0 [get_ports apb_* -filter {direction == output}]

# TEST ACCESS PORT
set tap [at_mean_arrival tck]
set_input_delay {*}$tap -max $tap_in_budget [get_ports {tap_tms tap_tdi}]
set_input_delay {*}$tap -min 0 [get_ports {tap_tms tap_tdi}]
set_output_delay {*}$tap -max $tap_out_budget [get_ports tap_tdo]
set_output_delay {*}$tap -min 0 [get_ports tap_tdo]

# SCAN
# Chains 0 to 13 shift on clk, chain 14 on pclk and chain 15 on tck.
set_input_delay {*}$core -max [expr {$clk_period / 2}] [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13]}]
set_input_delay {*}$core -min 0 [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13]}]
set_output_delay {*}$core -max [expr {$clk_period / 2}] [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13]}]
set_input_delay {*}$apb -max [expr {$pclk_period / 2}] [get_ports {scan_in[14]}]
set_input_delay {*}$apb -min 0 [get_ports {scan_in[14]}]
set_output_delay {*}$apb -max [expr {$pclk_period / 2}] [get_ports {scan_out[14]}]
set_output_delay {*}$apb -min 0 [get_ports {scan_out[14]}]
set_input_delay {*}$tap -max [expr {$tck_period / 2}] [get_ports {scan_in[15]}]
set_input_delay {*}$tap -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$tap -max [expr {$tck_period / 2}] [get_ports {scan_out[15]}]
set_output_delay {*}$tap -min 0 [get_ports {scan_out[15]}]

# RESETS
# Each reset asserts asynchronously and releases through a two-flop synchronizer
# in its own domain, so the input is bounded to its domain's period instead of
# being timed to a clock edge, and has no hold check.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] $clk_period
set_max_delay -ignore_clock_latency -from [get_ports presetn] $pclk_period
set_max_delay -ignore_clock_latency -from [get_ports trst_n] $tck_period
set_false_path -hold -from [get_ports {rst_n presetn trst_n}]

# CLOCK CROSSINGS
# APB accesses reach the core through a toggle handshake whose data is held for
# two core cycles past the toggle, so both directions are bounded to one core
# period and carry no hold check.
set_max_delay -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk] $clk_period
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk] $clk_period
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

# The TAP starts the BIST and reads its status through two-flop synchronizers,
# bounded to one core period in both directions without a hold check.
set_max_delay -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk] $clk_period
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck] $clk_period
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
