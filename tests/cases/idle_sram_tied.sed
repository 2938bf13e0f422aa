# The backlog SRAM is clocked from the clock port, past its gate, with its chip enable tied high, so it is
# enabled in every cycle.
/^ fakeram7_256x32 .u_vpb.u_macro /,/;$/{
s/\.ce_in([^)]*)/.ce_in(1'b1)/
s/\.clk([^)]*)/.clk(clk)/
}
