// Behavioural model of the fakeram7_256x32 macro, with chosen or random contents at power-up and planted faults.
module fakeram7_256x32 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0] addr_in,
  input  logic [31:0] wd_in,
  output logic [31:0] rd_out
);

  import ipc_sram_fault_pkg::*;

  logic [31:0] memory [256];
  string       path;

  // The contents are set just after time zero, once the testbench has chosen them.
  initial begin
    path = $sformatf("%m");
    #0.1;
    for (int address = 0; address < 256; address++) begin
      case (powerup_fill)
        FILL_ONES: memory[address] = '1;
        FILL_ZEROS: memory[address] = '0;
        default: memory[address] = {1{$urandom}};
      endcase
    end
  end

  // FAULT MATCH
  // Names are only compared on a read of the faulty address, because string work every cycle is slow.
  // A name matches a whole path component, or its end after an underscore, since netlist flattening
  // can prefix the instance names.
  function automatic bit named(string name);
    if (name.len() == 0) return 1'b0;
    for (int start = 0; start + name.len() <= path.len(); start++) begin
      if (path.substr(start, start + name.len() - 1) == name &&
          (start == 0 || path[start - 1] == "." || path[start - 1] == "_") &&
          (start + name.len() == path.len() || path[start + name.len()] == ".")) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic bit faulty();
    if (named(fault_instance)) return 1'b1;
    foreach (fault_instances[i]) begin
      if (named(fault_instances[i])) return 1'b1;
    end
    return 1'b0;
  endfunction

  // IDLE CHECK
  always @(posedge clk) begin
    if (idle_window && ce_in) begin
      idle_violations++;
      if (idle_violations <= 5) begin
        $display("ERROR %m enabled in an idle cycle at %0t", $time);
      end
    end
  end

  // ACCESS
  // Write leaves the read data as it was; no write mask, no read-through.
  always @(posedge clk) begin
    if (ce_in && we_in) begin
      memory[addr_in] <= wd_in;
    end else if (ce_in) begin
      rd_out <= memory[addr_in];
      if (int'(addr_in) == fault_address && faulty()) begin
        rd_out[fault_bit] <= fault_value;
      end
    end
  end

endmodule
