# The first flop of chain 3 is dropped from the list, so the list is one short of the netlist.
/^chain 3 /{n;d}
