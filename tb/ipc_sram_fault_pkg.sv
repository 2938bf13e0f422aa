// Stuck-at fault that the testbench plants in one SRAM model.
package ipc_sram_fault_pkg;

  string fault_instance = "";    // instance name in the macro's hierarchical path, or its trailing part; empty for none
  int fault_address = 0;
  int fault_bit = 0;
  bit fault_value = 1'b0;
  string fault_instances[$];     // more instances with the same fault

  // POWER-UP CONTENTS
  localparam int FILL_RANDOM = 0;
  localparam int FILL_ONES = 1;
  localparam int FILL_ZEROS = 2;
  int powerup_fill = FILL_RANDOM;  // chosen by the testbench at time zero

  // IDLE CHECK
  bit idle_window = 1'b0;        // set by the testbench while no SRAM may be enabled
  int idle_violations = 0;

endpackage
