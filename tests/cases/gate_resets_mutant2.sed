# Mutant 2 of the grade's second draw: '~rst_n' stuck at 0 in the enable of the intake's capture gate,
# so that gate no longer opens in a core reset.
/u_capture_gate (/,/);/s/(ntf_transfer | ~rst_n)/(ntf_transfer | 1'b0)/
