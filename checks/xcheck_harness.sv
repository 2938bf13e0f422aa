// Four-state start of the block from unknown state: every control output must be known once each reset has been released.
`timescale 1ns/1ps
module xcheck_harness;

  import ipc_pkg::*;

  localparam int  THREADS = NUM_THREADS_BUILT;
  localparam real CLK_NS = 1.176;
  localparam real PCLK_NS = 10.0;
  localparam real TCK_NS = 20.0;
  localparam real SETTLE_NS = 100.0;   // two synchronizer stages of the slowest clock, and margin
  localparam real RUN_NS = 1000.0;     // past the SRAM initialization sweep after the core reset

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic tck = 1'b0;
  logic rst_n;
  logic presetn;
  logic trst_n;

  // Data inputs stay unknown, so that only the valid and select inputs steer the block.
  logic [63:0]  tm_req_data = 'x;
  logic [63:0]  ntf_data = 'x;
  logic [127:0] mem_rsp_data = 'x;
  logic [11:0]  apb_addr = 'x;
  logic [31:0]  apb_wdata = 'x;

  logic         tm_req_ready;
  logic         tm_rsp_valid;
  logic [63:0]  tm_rsp_data;
  logic [THREADS-1:0] exc_hv;
  logic [THREADS-1:0] exc_os;
  logic [THREADS-1:0] exc_usr;
  logic         ntf_ready;
  logic         mem_req_valid;
  logic [127:0] mem_req_data;
  logic         mem_rsp_ready;
  logic [31:0]  apb_rdata;
  logic         apb_ready;
  logic         apb_slverr;
  logic         tap_tdo;
  logic [15:0]  scan_out;

  ipc dut (
    .clk           (clk),
    .pclk          (pclk),
    .tck           (tck),
    .rst_n         (rst_n),
    .presetn       (presetn),
    .trst_n        (trst_n),
    .tm_req_valid  (1'b0),
    .tm_req_ready  (tm_req_ready),
    .tm_req_data   (tm_req_data),
    .tm_rsp_valid  (tm_rsp_valid),
    .tm_rsp_ready  (1'b1),
    .tm_rsp_data   (tm_rsp_data),
    .exc_hv        (exc_hv),
    .exc_os        (exc_os),
    .exc_usr       (exc_usr),
    .ntf_valid     (1'b0),
    .ntf_ready     (ntf_ready),
    .ntf_data      (ntf_data),
    .mem_req_valid (mem_req_valid),
    .mem_req_ready (1'b1),
    .mem_req_data  (mem_req_data),
    .mem_rsp_valid (1'b0),
    .mem_rsp_ready (mem_rsp_ready),
    .mem_rsp_data  (mem_rsp_data),
    .apb_sel       (1'b0),
    .apb_enable    (1'b0),
    .apb_write     (1'b0),
    .apb_addr      (apb_addr),
    .apb_wdata     (apb_wdata),
    .apb_rdata     (apb_rdata),
    .apb_ready     (apb_ready),
    .apb_slverr    (apb_slverr),
    .tap_tms       (1'b1),
    .tap_tdi       (1'bx),
    .tap_tdo       (tap_tdo),
    .scan_en       (1'b0),
    .scan_in       (16'd0),
    .scan_out      (scan_out),
    .test_mode     (1'b0)
  );

  // CLOCKS
  always #(CLK_NS / 2) clk = ~clk;
  always #(PCLK_NS / 2) pclk = ~pclk;
  always #(TCK_NS / 2) tck = ~tck;

  // CONTROL OUTPUTS
  string names[11] = '{"tm_req_ready", "tm_rsp_valid", "exc_hv", "exc_os", "exc_usr", "ntf_ready", "mem_req_valid",
                       "mem_rsp_ready", "apb_ready", "apb_slverr", "tap_tdo"};
  bit    checking = 1'b0;
  int    unknown_samples[11];
  real   first_unknown[11];
  real   last_unknown[11];

  function automatic bit unknown(int index);
    case (index)
      0: return $isunknown(tm_req_ready);
      1: return $isunknown(tm_rsp_valid);
      2: return $isunknown(exc_hv);
      3: return $isunknown(exc_os);
      4: return $isunknown(exc_usr);
      5: return $isunknown(ntf_ready);
      6: return $isunknown(mem_req_valid);
      7: return $isunknown(mem_rsp_ready);
      8: return $isunknown(apb_ready);
      9: return $isunknown(apb_slverr);
      default: return $isunknown(tap_tdo);
    endcase
  endfunction

  function automatic int count_unknown();
    return $countbits({tm_req_ready, tm_rsp_valid, exc_hv, exc_os, exc_usr, ntf_ready, mem_req_valid, mem_rsp_ready, apb_ready,
                       apb_slverr, tap_tdo}, 1'bx, 1'bz);
  endfunction

  always @(negedge clk) begin
    if (checking) begin
      for (int index = 0; index < 11; index++) begin
        if (unknown(index)) begin
          if (unknown_samples[index] == 0) first_unknown[index] = $realtime;
          last_unknown[index] = $realtime;
          unknown_samples[index]++;
        end
      end
    end
  end

  // RESETS
  // Each reset is asserted as an event after time zero, held for several
  // cycles of its own clock and released together.
  initial begin
    int failures;
    rst_n = 1'bx;
    presetn = 1'bx;
    trst_n = 1'bx;
    #0.1;
    $display("XCHECK before reset: %0d unknown bits on the control outputs", count_unknown());
    rst_n = 1'b0;
    presetn = 1'b0;
    trst_n = 1'b0;
    #(4 * TCK_NS);
    @(negedge clk);
    rst_n = 1'b1;
    presetn = 1'b1;
    trst_n = 1'b1;
    $display("XCHECK resets released at %0.3f ns", $realtime);
    #(SETTLE_NS);
    checking = 1'b1;
    $display("XCHECK checking from %0.3f ns", $realtime);
    #(RUN_NS);
    checking = 1'b0;

    $display("XCHECK data outputs with their valid low: %0d of %0d bits unknown", $countbits({tm_rsp_data, mem_req_data, apb_rdata}, 1'bx),
             $bits({tm_rsp_data, mem_req_data, apb_rdata}));
    failures = 0;
    for (int index = 0; index < 11; index++) begin
      if (unknown_samples[index] > 0) begin
        failures++;
        $display("XCHECK unknown %s in %0d samples, from %0.3f to %0.3f ns", names[index], unknown_samples[index],
                 first_unknown[index], last_unknown[index]);
      end else begin
        $display("XCHECK known %s", names[index]);
      end
    end
    if (failures > 0) begin
      $error("XCHECK FAIL: %0d control outputs unknown after reset", failures);
    end else begin
      $display("XCHECK PASS: every control output known after reset");
    end
    $finish;
  end

endmodule
