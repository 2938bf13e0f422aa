/^set_input_delay -clock clk -max [0-9.]* \[get_ports tm_\*/s/-max [0-9.]*/-max 1100/
s/^set_load 10 \[all_outputs\]$/&\nset_load 10 [get_ports no_such_port]/
