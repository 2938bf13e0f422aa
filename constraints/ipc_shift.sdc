set clk_period 10000
set pclk_period 10000
set tck_period 10000
set test_value 1

# PORT BUDGETS
# Every port takes half of the 100 MHz shift clock.
set tm_budget 5000
set exc_budget 5000
set ntf_budget 5000
set mem_budget 5000
set apb_budget 5000
set tap_in_budget 5000
set tap_out_budget 5000

source [file join [file dirname [info script]] ipc.sdc]

# TDO leaves a falling-edge flop and is not observed while the chains shift, so
# at half of a 10 ns TCK its functional budget is not held in this mode.
set_false_path -to [get_ports tap_tdo]
