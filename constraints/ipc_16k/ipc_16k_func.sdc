set clk_period 1176
set pclk_period 10000
set tck_period 20000
set test_value 0

# PORT BUDGETS
set tm_budget 765
set exc_budget 650
set ntf_budget 470
set mem_budget 530
set apb_budget 5000
set tap_in_budget [expr {$tck_period / 2}]
set tap_out_budget [expr {$tck_period / 4}]

source [file join [file dirname [info script]] ../ipc.sdc]
source [file join [file dirname [info script]] ipc_16k_sram.sdc]
