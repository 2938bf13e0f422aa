# Mutant 23 of the grade's second draw: the enable of the APB register file's root gate stuck at 1,
# so that gate is always open.
/u_root_gate (/,/);/s/\.enable      (request_pending ||/.enable      (1'b1 || request_pending ||/
