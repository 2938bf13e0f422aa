// Memory port: request arbitration and output stage, tags, and response routing.
module ipc_mem_port
  import ipc_pkg::*;
(
  // CLOCK, RESET AND MODE
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 port_rst_n,          // gates the port handshake outputs only
  input  logic                 scan_en,
  input  logic                 init_done,
  output logic                 port_busy,

  // MEMORY PORT
  output logic                 mem_req_valid,
  input  logic                 mem_req_ready,
  output logic [127:0]         mem_req_data,
  input  logic                 mem_rsp_valid,
  output logic                 mem_rsp_ready,
  input  logic [127:0]         mem_rsp_data,

  // ASSIGNMENT FILL
  input  logic                 fill_req_valid,
  output logic                 fill_req_ready,
  input  logic [ADDR_BITS-1:0] fill_req_addr,
  output logic                 fill_rsp_valid,
  output logic                 fill_rsp_error,
  output logic [63:0]          fill_rsp_data,

  // QUEUE WRITER REQUESTS
  input  logic                 qwr_req_valid,
  output logic                 qwr_req_ready,
  input  logic [ADDR_BITS-1:0] qwr_req_addr,
  input  logic [63:0]          qwr_req_data,
  input  logic [4:0]           qwr_req_index,
  input  logic                 dsc_rd_valid,
  output logic                 dsc_rd_ready,
  input  logic [ADDR_BITS-1:0] dsc_rd_addr,
  input  logic                 dsc_rd_word,
  input  logic                 dsc_wb_valid,
  output logic                 dsc_wb_ready,
  input  logic [ADDR_BITS-1:0] dsc_wb_addr,
  input  logic [63:0]          dsc_wb_data,

  // QUEUE WRITER RESPONSES
  output logic                 rsp_wake,
  output logic                 qwr_ack_valid,
  output logic [4:0]           qwr_ack_index,
  output logic                 qwr_ack_error,
  output logic                 dsc_rsp_valid,
  output logic                 dsc_rsp_word,
  output logic                 dsc_rsp_error,
  output logic [63:0]          dsc_rsp_data,
  output logic                 dsc_wb_ack_valid,
  output logic                 dsc_wb_ack_error,

  // COUNTER PULSES
  output logic                 cnt_stale,
  output logic                 cnt_memerr_port
);

  localparam int ENTRIES = COMPLETION_ENTRIES;
  localparam int REQ_BITS = 1 + TAG_BITS + (ADDR_BITS - 3) + 64;

  logic out_valid;
  logic skid_valid;
  logic capture_valid;
  logic fill_rsp_valid_q;
  logic dsc_rsp_valid_q;
  logic writeback_ack_q;
  logic release_q;
  logic active_q;
  logic busy_q;

  // ROOT CLOCK GATE
  logic gclk;
  logic root_enable;

  assign root_enable = active_q | capture_valid | fill_req_valid | qwr_req_valid | dsc_rd_valid | dsc_wb_valid
                     | release_q | ~rst_n;

  ipc_clock_gate u_root_gate (
    .clk         (clk),
    .enable      (root_enable),
    .test_enable (scan_en),
    .gated_clk   (gclk)
  );

  // EPOCH
  // The epoch has no reset value: it inverts on the first edge after each
  // reset release, so a tag from before the reset never matches again. The
  // if form lets a simulation that starts unknown settle to a known epoch.
  logic epoch;

  always_ff @(posedge gclk) begin
    release_q <= ~rst_n;
  end

  always_ff @(posedge gclk) begin
    if (rst_n && release_q) begin
      if (epoch) begin
        epoch <= 1'b0;
      end else begin
        epoch <= 1'b1;
      end
    end
  end

  // ARBITRATION
  // Fills and descriptor requests block their pipelines and are rare, so they
  // go ahead of queue writes.
  logic                grant_open;
  logic                grant_writeback;
  logic                grant_read;
  logic                grant_fill;
  logic                grant_write;
  logic                grant;
  logic [REQ_BITS-1:0] request;

  assign grant_open = ~skid_valid;
  assign grant_writeback = grant_open & dsc_wb_valid;
  assign grant_read = grant_open & ~dsc_wb_valid & dsc_rd_valid;
  assign grant_fill = grant_open & ~dsc_wb_valid & ~dsc_rd_valid & fill_req_valid;
  assign grant_write = grant_open & ~dsc_wb_valid & ~dsc_rd_valid & ~fill_req_valid & qwr_req_valid;
  assign grant = grant_writeback | grant_read | grant_fill | grant_write;

  assign dsc_wb_ready = grant_writeback;
  assign dsc_rd_ready = grant_read;
  assign fill_req_ready = grant_fill;
  assign qwr_req_ready = grant_write;

  // Request word: write flag, tag, address bits 39:3, write data
  always_comb begin
    request = {1'b1, epoch, KIND_QUEUE_WRITE, qwr_req_index, qwr_req_addr[ADDR_BITS-1:3], qwr_req_data};
    if (dsc_wb_valid) begin
      request = {1'b1, epoch, KIND_DESC_WRITEBACK, 5'd0, dsc_wb_addr[ADDR_BITS-1:3], dsc_wb_data};
    end else if (dsc_rd_valid) begin
      request = {1'b0, epoch, KIND_DESC_FILL, 4'd0, dsc_rd_word, dsc_rd_addr[ADDR_BITS-1:3], 64'd0};
    end else if (fill_req_valid) begin
      request = {1'b0, epoch, KIND_ASN_FILL, 5'd0, fill_req_addr[ADDR_BITS-1:3], 64'd0};
    end
  end

  // OUTPUT REGISTER AND SKID
  // Only the load controls see the ready pin; the data mux select is a flop.
  logic                out_free;
  logic                out_load;
  logic                skid_load;
  logic                out_clk;
  logic                skid_clk;
  logic [REQ_BITS-1:0] out_request;
  logic [REQ_BITS-1:0] skid_request;
  logic                unused_address;

  assign out_free = ~out_valid | mem_req_ready;
  assign out_load = out_free & (skid_valid | grant);
  assign skid_load = ~out_free & grant;
  assign unused_address = ^{fill_req_addr[2:0], qwr_req_addr[2:0], dsc_rd_addr[2:0], dsc_wb_addr[2:0]};

  ipc_clock_gate u_out_gate (
    .clk         (gclk),
    .enable      (out_load | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  ipc_clock_gate u_skid_gate (
    .clk         (gclk),
    .enable      (skid_load | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge out_clk) begin
    out_request <= skid_valid ? skid_request : request;
  end

  always_ff @(posedge skid_clk) begin
    skid_request <= request;
  end

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      out_valid <= out_load | (out_valid & ~mem_req_ready);
      skid_valid <= skid_load | (skid_valid & ~out_free);
    end
  end

  assign mem_req_valid = out_valid & port_rst_n;
  assign mem_req_data = {15'd0, out_request[REQ_BITS-1:64], 3'b000, out_request[63:0]};

  // RESPONSE CAPTURE
  // Every captured response is routed in the next cycle, so one entry is
  // enough and ready only follows reset and initialization.
  logic                ready_q;
  logic                rsp_transfer;
  logic                capture_clk;
  logic [63:0]         capture_data;
  logic [TAG_BITS-1:0] capture_tag;
  logic                capture_write;
  logic                capture_error;
  logic                unused_rsp;

  assign mem_rsp_ready = ready_q & port_rst_n;
  assign rsp_transfer = mem_rsp_valid & mem_rsp_ready;
  assign unused_rsp = ^{mem_rsp_data[127:114], mem_rsp_data[103:64]};

  ipc_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (rsp_transfer | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    capture_data <= mem_rsp_data[63:0];
    capture_tag <= mem_rsp_data[111:104];
    capture_write <= mem_rsp_data[112];
    capture_error <= mem_rsp_data[113];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      capture_valid <= rsp_transfer;
      ready_q <= init_done;
    end
  end

  assign rsp_wake = capture_valid;

  // OUTSTANDING TAGS
  logic [ENTRIES-1:0] write_out;
  logic               fill_out;
  logic [1:0]         read_out;
  logic               writeback_out;

  // RESPONSE ROUTING
  logic [1:0]  capture_kind;
  logic [4:0]  capture_index;
  logic        stale;
  logic [31:0] write_open;
  logic        known;
  logic        accept;
  logic        accept_write;
  logic        accept_fill;
  logic        accept_read;
  logic        accept_writeback;

  assign capture_kind = capture_tag[6:5];
  assign capture_index = capture_tag[4:0];
  assign stale = capture_tag[7] ^ epoch;
  assign write_open = {{(32-ENTRIES){1'b0}}, write_out};

  always_comb begin
    case (capture_kind)
      KIND_QUEUE_WRITE: known = capture_write & write_open[capture_index];
      KIND_ASN_FILL: known = ~capture_write & (capture_index == 5'd0) & fill_out;
      KIND_DESC_FILL: known = ~capture_write & (capture_index[4:1] == 4'd0) & read_out[capture_index[0]];
      default: known = capture_write & (capture_index == 5'd0) & writeback_out;
    endcase
  end

  assign accept = capture_valid & ~stale & known;
  assign accept_write = accept & (capture_kind == KIND_QUEUE_WRITE);
  assign accept_fill = accept & (capture_kind == KIND_ASN_FILL);
  assign accept_read = accept & (capture_kind == KIND_DESC_FILL);
  assign accept_writeback = accept & (capture_kind == KIND_DESC_WRITEBACK);

  // The write acknowledge goes to the completion buffer in this same cycle:
  // its presentation must be registered at the next edge.
  assign qwr_ack_valid = accept_write;
  assign qwr_ack_index = capture_index;
  assign qwr_ack_error = capture_error;

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      write_out <= '0;
      fill_out <= 1'b0;
      read_out <= 2'b00;
      writeback_out <= 1'b0;
    end else begin
      for (int i = 0; i < ENTRIES; i++) begin
        if (grant_write && qwr_req_index == 5'(i)) begin
          write_out[i] <= 1'b1;
        end else if (accept_write && capture_index == 5'(i)) begin
          write_out[i] <= 1'b0;
        end
      end
      if (grant_fill) begin
        fill_out <= 1'b1;
      end else if (accept_fill) begin
        fill_out <= 1'b0;
      end
      for (int w = 0; w < 2; w++) begin
        if (grant_read && dsc_rd_word == 1'(w)) begin
          read_out[w] <= 1'b1;
        end else if (accept_read && capture_index[0] == 1'(w)) begin
          read_out[w] <= 1'b0;
        end
      end
      if (grant_writeback) begin
        writeback_out <= 1'b1;
      end else if (accept_writeback) begin
        writeback_out <= 1'b0;
      end
    end
  end

  // Registered read data and acknowledges
  logic        rsp_clk;
  logic [63:0] rsp_data_q;
  logic        rsp_error_q;
  logic        rsp_word_q;
  logic        stale_q;
  logic        unknown_q;

  ipc_clock_gate u_response_gate (
    .clk         (gclk),
    .enable      (accept_fill | accept_read | accept_writeback | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (rsp_clk)
  );

  always_ff @(posedge rsp_clk) begin
    rsp_data_q <= capture_data;
    rsp_error_q <= capture_error;
    rsp_word_q <= capture_index[0];
  end

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      fill_rsp_valid_q <= 1'b0;
      dsc_rsp_valid_q <= 1'b0;
      writeback_ack_q <= 1'b0;
      stale_q <= 1'b0;
      unknown_q <= 1'b0;
    end else begin
      fill_rsp_valid_q <= accept_fill;
      dsc_rsp_valid_q <= accept_read;
      writeback_ack_q <= accept_writeback;
      stale_q <= capture_valid & stale;
      unknown_q <= capture_valid & ~stale & ~known;
    end
  end

  assign fill_rsp_valid = fill_rsp_valid_q;
  assign fill_rsp_error = rsp_error_q;
  assign fill_rsp_data = rsp_data_q;
  assign dsc_rsp_valid = dsc_rsp_valid_q;
  assign dsc_rsp_word = rsp_word_q;
  assign dsc_rsp_error = rsp_error_q;
  assign dsc_rsp_data = rsp_data_q;
  assign dsc_wb_ack_valid = writeback_ack_q;
  assign dsc_wb_ack_error = rsp_error_q;
  assign cnt_stale = stale_q;
  assign cnt_memerr_port = unknown_q;

  // ACTIVITY AND BUSY
  logic active_next;

  assign active_next = out_valid | skid_valid | capture_valid | fill_req_valid | qwr_req_valid | dsc_rd_valid
                     | dsc_wb_valid | fill_rsp_valid_q | dsc_rsp_valid_q | writeback_ack_q;

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      active_q <= 1'b0;
      busy_q <= 1'b0;
    end else begin
      active_q <= active_next;
      busy_q <= active_next | (|write_out) | fill_out | (|read_out) | writeback_out;
    end
  end

  assign port_busy = busy_q;

  // INVARIANTS
  always_ff @(posedge gclk) begin
    if (rst_n) begin
      assert (!(grant_write && write_open[qwr_req_index]));
      assert (!(grant_fill && fill_out));
      assert (!(grant_writeback && writeback_out));
      assert (!(grant_read && read_out[dsc_rd_word]));
      assert (!(skid_load && skid_valid));
    end
  end

endmodule
