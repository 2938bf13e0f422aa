# An SRAM model reports a chip enable inside the idle window; the run still ends with BENCH PASS.
/^BENCH PASS/i ERROR power_harness.bench.dut.\\u_vpb.u_macro  enabled in an idle cycle at 3301176
