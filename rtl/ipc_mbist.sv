// Memory initialization after reset and March C- self-test of the ten SRAMs.
module ipc_mbist
  import ipc_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // TEST ACCESS PORT
  input  logic                 bist_request,        // tck domain
  output logic                 bist_done,
  output logic                 bist_pass,
  output logic                 bist_refused,
  output logic                 bist_running,
  output logic [9:0]           bist_fail,

  // CORE
  input  logic                 drained,
  output logic                 init_done,

  // SRAM TEST PORTS
  output logic                 bist_mode,
  output logic [9:0]           bist_ce,
  output logic                 bist_we,
  output logic [7:0]           bist_addr,
  output logic [9:0]           bist_wdata,          // one bit per SRAM, repeated across its word
  input  logic [9:0][63:0]     bist_rdata           // 32-bit SRAMs in the low half
);

  // SRAM ORDER
  // Bit i stands for, in order: u_asn_data0..3, u_asn_tag, u_es0, u_es1, u_qd0, u_qd1, u_vpb.
  localparam logic [9:0] WIDE_SRAMS = 10'b01_1001_1111;     // 64-bit words
  localparam logic [9:0] SHORT_SRAMS = 10'b01_1000_0000;    // 128 words
  localparam logic [9:0] SWEPT_SRAMS = 10'b10_1111_0000;    // written after reset
  localparam logic [9:0] OFF_SRAMS = 10'b00_0110_0000;      // swept with ones (every source off)

  // March C- elements: 0 up(w0), 1 up(r0,w1), 2 up(r1,w0), 3 down(r0,w1), 4 down(r1,w0), 5 down(r0).
  // Three more steps follow the last read: compare (6), record (7) and report.
  localparam logic [3:0] ELEMENT_LAST_OP = 4'd5;
  localparam logic [3:0] ELEMENT_RECORD = 4'd7;
  localparam logic [3:0] ELEMENT_REPORT = 4'd8;

  logic       root_clk;
  logic       request_sync;
  logic       request_taken;
  logic       testing;
  logic [3:0] element;
  logic       read_phase;
  logic [7:0] counter;
  logic       compare_expected;
  logic [9:0] compare_enable;
  logic [9:0] mismatch_q;

  logic       armed;

  logic       request_new;
  logic       start;
  logic       last_op;
  logic       last_address;
  logic [3:0] element_step;
  logic       armed_next;
  logic       init_done_next;
  logic       testing_next;
  logic [3:0] element_next;
  logic       read_phase_next;
  logic [7:0] counter_next;
  logic       issuing_next;
  logic [7:0] address_next;
  logic       write_value_next;
  logic [9:0] mismatch;
  logic [9:0] fail_next;

  // REQUEST SYNCHRONIZER
  ipc_sync #(
    .WIDTH (1)
  ) u_request_sync (
    .clk      (clk),
    .async_in (bist_request),
    .sync_out (request_sync)
  );

  // ROOT GATE
  ipc_clock_gate u_root_gate (
    .clk         (clk),
    .enable      (!init_done || testing || (request_sync != request_taken) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (root_clk)
  );

  // SEQUENCE
  // The next state is worked out first so that every SRAM test input leaves a flop: the ten macros sit far
  // apart along the macro row and each input fans out to a whole word.
  assign request_new = request_sync && !request_taken && init_done && !testing;
  assign start = request_new && drained;
  assign last_op = !read_phase || element == ELEMENT_LAST_OP;
  assign last_address = counter == 8'hFF;
  assign element_step = (last_op && last_address) ? element + 4'd1 : element;

  always_comb begin
    armed_next = armed;
    init_done_next = init_done;
    testing_next = testing;
    element_next = element;
    read_phase_next = read_phase;
    counter_next = counter;
    if (!init_done) begin
      armed_next = 1'b1;
      if (armed) begin
        counter_next = counter + 8'd1;
        init_done_next = last_address;
      end
    end else if (start) begin
      testing_next = 1'b1;
      element_next = 4'd0;
      read_phase_next = 1'b0;
      counter_next = 8'd0;
    end else if (testing && element <= ELEMENT_LAST_OP) begin
      if (last_op) begin
        counter_next = counter + 8'd1;
      end
      element_next = element_step;
      read_phase_next = last_op && element_step != 4'd0 && element_step <= ELEMENT_LAST_OP;
    end else if (testing && element != ELEMENT_REPORT) begin
      element_next = element + 4'd1;
    end else if (testing) begin
      testing_next = 1'b0;
    end
  end

  always_ff @(posedge root_clk) begin
    if (!rst_n) begin
      armed <= 1'b0;
      init_done <= 1'b0;
      bist_mode <= 1'b1;
      testing <= 1'b0;
      element <= 4'd0;
      read_phase <= 1'b0;
      counter <= 8'd0;
    end else begin
      armed <= armed_next;
      init_done <= init_done_next;
      bist_mode <= !init_done_next || testing_next;
      testing <= testing_next;
      element <= element_next;
      read_phase <= read_phase_next;
      counter <= counter_next;
    end
  end

  // SRAM PORTS
  // The sweep writes its first word in the cycle after reset, once armed.
  assign issuing_next = (!init_done_next && armed_next) || (testing_next && element_next <= ELEMENT_LAST_OP);
  assign address_next = (element_next >= 4'd3) ? ~counter_next : counter_next;
  assign write_value_next = element_next == 4'd1 || element_next == 4'd3;

  always_ff @(posedge root_clk) begin
    if (!rst_n) begin
      bist_ce <= '0;
    end else begin
      for (int i = 0; i < 10; i++) begin
        bist_ce[i] <= issuing_next && (init_done_next || SWEPT_SRAMS[i])
                      && (!SHORT_SRAMS[i] || !address_next[7]);
      end
    end
  end

  always_ff @(posedge root_clk) begin
    bist_we <= !read_phase_next;
    bist_addr <= address_next;
    for (int i = 0; i < 10; i++) begin
      bist_wdata[i] <= init_done_next ? write_value_next : OFF_SRAMS[i];
    end
  end

  // COMPARE
  // Read data is valid in the cycle after the read, so the expected value and the enables trail by one cycle.
  // The mismatch is registered before it reaches the fail flags, because the read data crosses the macro row.
  always_ff @(posedge root_clk) begin
    if (!rst_n) begin
      compare_enable <= '0;
      mismatch_q <= '0;
    end else begin
      compare_enable <= (init_done && read_phase) ? bist_ce : 10'd0;
      mismatch_q <= compare_enable & mismatch;
    end
  end

  always_ff @(posedge root_clk) begin
    compare_expected <= element == 4'd2 || element == 4'd4;
  end

  always_comb begin
    for (int i = 0; i < 10; i++) begin
      if (WIDE_SRAMS[i]) begin
        mismatch[i] = |(bist_rdata[i] ^ {64{compare_expected}});
      end else begin
        mismatch[i] = |(bist_rdata[i][31:0] ^ {32{compare_expected}});
      end
    end
  end

  assign fail_next = bist_fail | mismatch_q;

  // STATUS
  // Pass and the fail flags settle one cycle before done rises, so a TAP capture that sees done also sees them.
  always_ff @(posedge root_clk) begin
    if (!rst_n) begin
      request_taken <= 1'b0;
      bist_done <= 1'b0;
      bist_pass <= 1'b0;
      bist_refused <= 1'b0;
      bist_fail <= '0;
    end else begin
      if (request_new) begin
        request_taken <= 1'b1;
      end else if (!request_sync) begin
        request_taken <= 1'b0;
      end

      if (request_new) begin
        bist_done <= 1'b0;
        bist_pass <= 1'b0;
        bist_refused <= !drained;
        bist_fail <= '0;
      end else if (testing) begin
        bist_fail <= fail_next;
        if (element == ELEMENT_RECORD) begin
          bist_pass <= fail_next == 10'd0;
        end
        if (element == ELEMENT_REPORT) begin
          bist_done <= 1'b1;
        end
      end
    end
  end

  assign bist_running = testing;

endmodule
