# Chain 15, on tck, is left out of the list although the netlist wires it.
/^chain 15 /,$d
