// Behavioural model of the fakeram7_256x32 macro, with random contents at power-up and one planted fault.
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
  logic        faulty;

  initial begin
    for (int address = 0; address < 256; address++) begin
      memory[address] = {1{$urandom}};
    end
  end

  // FAULT MATCH
  always_comb begin
    string path;
    path = $sformatf("%m");
    faulty = 1'b0;
    if (fault_instance.len() > 0 && path.len() >= fault_instance.len()) begin
      faulty = path.substr(path.len() - fault_instance.len(), path.len() - 1) == fault_instance;
      for (int start = 0; start + fault_instance.len() + 2 <= path.len(); start++) begin
        if (path.substr(start, start + fault_instance.len() + 1) == {".", fault_instance, "."}) begin
          faulty = 1'b1;
        end
      end
    end
  end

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
      if (faulty && int'(addr_in) == fault_address) begin
        rd_out[fault_bit] <= fault_value;
      end
    end
  end

endmodule
