# The outline is derived again from a netlist 2% larger: the die grows by about 1% each way.
s/^DIEAREA ( 0 0 ) ( 191970 120690 ) ;/DIEAREA ( 0 0 ) ( 193860 121770 ) ;/
s/^set die_box {0 0 191.97 120.69}/set die_box {0 0 193.86 121.77}/
