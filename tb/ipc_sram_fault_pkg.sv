// Stuck-at fault that the testbench plants in one SRAM model.
package ipc_sram_fault_pkg;

  string fault_instance = "";    // trailing part of the macro's hierarchical name; empty for none
  int fault_address = 0;
  int fault_bit = 0;
  bit fault_value = 1'b0;

endpackage
