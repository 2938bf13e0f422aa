# Mutant 94 of the derivative's second draw: '~rst_n' stuck at 1 in the enable of thread 68's privileged-ring gate,
# so that gate is always open.
/u_privileged_gate (/,/);/s/| ~rst_n)/| (THREAD == 68 ? 1'b1 : ~rst_n))/
