// Scan shift of the final netlist: every clock at 100 MHz, one scan_in word driven and one scan_out word printed per cycle.
module scan_harness;

  localparam int MAX_CYCLES = 4096;

  logic        clock = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;
  logic [15:0] stream [MAX_CYCLES];
  string       stream_file;
  int          cycles;

  ipc dut (
    .clk           (clock),
    .pclk          (clock),
    .tck           (clock),
    .rst_n         (1'b1),
    .presetn       (1'b1),
    .trst_n        (1'b1),
    .tm_req_valid  (1'b0),
    .tm_req_ready  (),
    .tm_req_data   (64'd0),
    .tm_rsp_valid  (),
    .tm_rsp_ready  (1'b0),
    .tm_rsp_data   (),
    .exc_hv        (),
    .exc_os        (),
    .exc_usr       (),
    .ntf_valid     (1'b0),
    .ntf_ready     (),
    .ntf_data      (64'd0),
    .mem_req_valid (),
    .mem_req_ready (1'b0),
    .mem_req_data  (),
    .mem_rsp_valid (1'b0),
    .mem_rsp_ready (),
    .mem_rsp_data  (128'd0),
    .apb_sel       (1'b0),
    .apb_enable    (1'b0),
    .apb_write     (1'b0),
    .apb_addr      (12'd0),
    .apb_wdata     (32'd0),
    .apb_rdata     (),
    .apb_ready     (),
    .apb_slverr    (),
    .tap_tms       (1'b1),
    .tap_tdi       (1'b0),
    .tap_tdo       (),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .test_mode     (1'b1)
  );

  always #5 clock = ~clock;

  // SHIFT
  // Inputs change and outputs are read at the falling edge, half a period from
  // every rising-edge flop. The one falling-edge flop sits inside its chain.
  initial begin
    if (!$value$plusargs("stream=%s", stream_file) || !$value$plusargs("cycles=%d", cycles) || cycles > MAX_CYCLES) begin
      $display("SCAN ERROR no stream file or cycle count");
      $finish;
    end
    $readmemb(stream_file, stream, 0, cycles - 1);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clock);
      $display("SCAN %0d %b", cycle, scan_out);
      scan_in = stream[cycle];
    end
    $display("SCAN DONE");
    $finish;
  end

endmodule
