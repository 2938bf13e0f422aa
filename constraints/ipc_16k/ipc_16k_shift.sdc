set clk_period 10000
set pclk_period 10000
set tck_period 10000
set test_value 1

# PORT BUDGETS
# Every port takes half of the 100 MHz shift clock, but TDO, which leaves a
# falling-edge flop and keeps the TAP's quarter period, 2.5 ns.
set tm_budget 5000
set exc_budget 5000
set ntf_budget 5000
set mem_budget 5000
set apb_budget 5000
set tap_in_budget [expr {$tck_period / 2}]
set tap_out_budget [expr {$tck_period / 4}]

source [file join [file dirname [info script]] ../ipc.sdc]
source [file join [file dirname [info script]] ipc_16k_sram.sdc]
