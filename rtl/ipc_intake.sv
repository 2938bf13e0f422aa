// Notification intake: port buffer, event-state update and assignment lookup.
module ipc_intake
  import ipc_pkg::*;
(
  // CLOCK, RESET AND MODE
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   port_rst_n,          // gates the port handshake outputs only
  input  logic                   scan_en,
  input  logic                   init_done,
  input  logic                   bist_mode,
  output logic                   sram_clk,          // root-gated clock for the unit's SRAMs
  output logic                   intake_busy,

  // NOTIFICATION PORT
  input  logic                   ntf_valid,
  output logic                   ntf_ready,
  input  logic [63:0]            ntf_data,

  // COMMANDS
  input  logic                   icmd_valid,
  output logic                   icmd_ready,
  input  logic [1:0]             icmd_op,
  input  logic [17:0]            icmd_data,
  output logic                   icmd_done,
  output logic [1:0]             icmd_result,
  input  logic [ADDR_BITS-1:3]   asn_base,

  // ASSIGNMENT FILL
  output logic                   fill_req_valid,
  input  logic                   fill_req_ready,
  output logic [ADDR_BITS-1:0]   fill_req_addr,
  input  logic                   fill_rsp_valid,
  input  logic                   fill_rsp_error,
  input  logic [63:0]            fill_rsp_data,

  // EVENTS TO THE QUEUE WRITER
  output logic                   evt_valid,
  input  logic                   evt_ready,
  output logic [QUEUE_BITS-1:0]  evt_queue,
  output logic [31:0]            evt_data,
  output logic [SOURCE_BITS-1:0] evt_source,

  // EVENT-STATE SRAMS
  output logic [1:0]             es_ce,
  output logic                   es_we,
  output logic [7:0]             es_addr,
  output logic [31:0]            es_wdata,
  input  logic [1:0][31:0]       es_rdata,

  // ASSIGNMENT SRAMS
  output logic                   tag_ce,
  output logic                   tag_we,
  output logic [7:0]             tag_addr,
  output logic [63:0]            tag_wdata,
  input  logic [63:0]            tag_rdata,
  output logic [3:0]             data_ce,
  output logic                   data_we,
  output logic [7:0]             data_addr,
  output logic [63:0]            data_wdata,
  input  logic [3:0][63:0]       data_rdata,

  // COUNTER PULSES
  output logic                   cnt_notify,
  output logic                   cnt_eoi_err,
  output logic                   cnt_drop_intake,
  output logic                   cnt_memerr_intake
);

  // Command codes of the register file
  localparam logic [1:0] CMD_SRC_STATE = 2'd0;
  localparam logic [1:0] CMD_SRC_QUERY = 2'd1;
  localparam logic [1:0] CMD_ASN_INVAL = 2'd2;
  localparam logic [1:0] CMD_ES_FILL = 2'd3;

  // Operations in the state stage
  localparam logic [2:0] OP_TRIGGER = 3'd0;
  localparam logic [2:0] OP_EOI = 3'd1;
  localparam logic [2:0] OP_SET = 3'd2;
  localparam logic [2:0] OP_QUERY = 3'd3;
  localparam logic [2:0] OP_INVAL = 3'd4;

  // Stage valids
  logic                   capture_valid;
  logic                   hold_valid;
  logic                   update_valid;
  logic                   request_valid;
  logic                   lookup_valid;
  logic                   read_valid;
  logic                   out0_valid;
  logic                   out1_valid;
  logic                   fill_request;         // miss waiting for the memory port to take the read
  logic                   fill_wait;            // fill read outstanding
  logic                   fill_replay;          // entry installed, lookup not yet replayed
  logic [SOURCE_BITS-1:0] fill_source;
  logic                   sweep_active;
  logic                   active_q;
  logic                   busy_q;

  // ROOT CLOCK GATE
  logic gclk;
  logic root_enable;

  assign root_enable = active_q | capture_valid | icmd_valid | fill_rsp_valid | bist_mode | ~init_done | ~rst_n;

  ipc_clock_gate u_root_gate (
    .clk         (clk),
    .enable      (root_enable),
    .test_enable (scan_en),
    .gated_clk   (gclk)
  );

  assign sram_clk = gclk;

  // PORT CAPTURE
  logic                   ready_q;
  logic                   ntf_transfer;
  logic                   capture_clk;
  logic [1:0]             capture_op;
  logic [SOURCE_BITS-1:0] capture_source;
  logic                   capture_valid_next;
  logic                   hold_valid_next;
  logic                   ntf_pop;
  logic                   unused_ntf;

  assign ntf_ready = ready_q & port_rst_n;
  assign ntf_transfer = ntf_valid & ntf_ready;
  assign unused_ntf = ^{ntf_data[63:18], ntf_data[15:13]};

  // The capture entry runs off the ungated clock so that a notification
  // arriving while the root gate is closed is still taken.
  ipc_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (ntf_transfer | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    capture_op <= ntf_data[17:16];
    capture_source <= ntf_data[SOURCE_BITS-1:0];
  end

  assign capture_valid_next = ntf_transfer | (capture_valid & hold_valid & ~ntf_pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      capture_valid <= capture_valid_next;
      ready_q <= init_done & ~bist_mode & ~(capture_valid_next & hold_valid_next);
    end
  end

  // SKID ENTRY
  logic                   hold_load;
  logic                   hold_clk;
  logic [1:0]             hold_op;
  logic [SOURCE_BITS-1:0] hold_source;

  assign hold_load = capture_valid & (hold_valid ~^ ntf_pop);
  assign hold_valid_next = hold_valid ? (~ntf_pop | capture_valid) : (capture_valid & ~ntf_pop);

  ipc_clock_gate u_hold_gate (
    .clk         (gclk),
    .enable      (hold_load | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_op <= capture_op;
    hold_source <= capture_source;
  end

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
    end else begin
      hold_valid <= hold_valid_next;
    end
  end

  // ISSUE
  logic                   head_valid;
  logic [1:0]             head_op;
  logic [SOURCE_BITS-1:0] head_source;
  logic                   head_reserved;
  logic                   request_issue;
  logic                   slot_free;
  logic                   command_issue;
  logic                   sweep_start;
  logic                   update_load;
  logic                   es_read;
  logic [2:0]             issue_op;
  logic [SOURCE_BITS-1:0] issue_source;
  logic                   reserved_drop;

  assign head_valid = hold_valid | capture_valid;
  assign head_op = hold_valid ? hold_op : capture_op;
  assign head_source = hold_valid ? hold_source : capture_source;
  assign head_reserved = (head_op != NTF_TRIGGER) & (head_op != NTF_EOI);

  // A read is issued only when no write-back is due in this cycle and the
  // lookup request register will be free when the state step finishes.
  assign slot_free = ~update_valid & (~request_valid | request_issue) & ~sweep_active;
  assign command_issue = icmd_valid & slot_free;

  // A reserved operation is held back in the cycle of a fill response, whose
  // drop would otherwise share the counter pulse.
  assign ntf_pop = head_valid & slot_free & ~icmd_valid & ~(head_reserved & fill_rsp_valid);
  assign icmd_ready = command_issue;
  assign reserved_drop = ntf_pop & head_reserved;
  assign sweep_start = command_issue & (icmd_op == CMD_ES_FILL);
  assign update_load = (command_issue & (icmd_op != CMD_ES_FILL)) | (ntf_pop & ~head_reserved);
  assign issue_source = command_issue ? icmd_data[SOURCE_BITS-1:0] : head_source;

  always_comb begin
    issue_op = (head_op == NTF_EOI) ? OP_EOI : OP_TRIGGER;
    if (command_issue) begin
      case (icmd_op)
        CMD_SRC_STATE: issue_op = OP_SET;
        CMD_SRC_QUERY: issue_op = OP_QUERY;
        CMD_ASN_INVAL: issue_op = OP_INVAL;
        default: issue_op = OP_SET;
      endcase
    end
  end

  assign es_read = update_load & (issue_op != OP_INVAL);

  // STATE STAGE
  logic                   update_clk;
  logic [2:0]             update_op;
  logic [SOURCE_BITS-1:0] update_source;
  logic [1:0]             update_state;
  logic [31:0]            es_word;
  logic [1:0]             es_old;
  logic [1:0]             es_new;
  logic                   es_forward;
  logic                   eoi_error;
  logic                   es_write;
  logic [31:0]            es_merged;
  logic                   update_forward;
  logic                   unused_command;

  assign unused_command = ^icmd_data[15:13];

  ipc_clock_gate u_state_gate (
    .clk         (gclk),
    .enable      (update_load | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (update_clk)
  );

  always_ff @(posedge update_clk) begin
    update_op <= issue_op;
    update_source <= issue_source;
    update_state <= icmd_data[17:16];
  end

  assign es_word = es_rdata[update_source[12]];
  always_comb begin
    es_old = es_word[1:0];
    for (int i = 1; i < 16; i++) begin
      if (update_source[3:0] == 4'(i)) begin
        es_old = es_word[2*i +: 2];
      end
    end
  end

  // State table
  always_comb begin
    es_new = es_old;
    es_forward = 1'b0;
    eoi_error = 1'b0;
    case (update_op)
      OP_TRIGGER: begin
        case (es_old)
          ES_RESET: begin
            es_new = ES_PENDING;
            es_forward = 1'b1;
          end
          ES_PENDING: begin
            es_new = ES_QUEUED;
          end
          default: begin
            es_new = es_old;
          end
        endcase
      end
      OP_EOI: begin
        case (es_old)
          ES_RESET: begin
            eoi_error = 1'b1;
          end
          ES_PENDING: begin
            es_new = ES_RESET;
          end
          ES_QUEUED: begin
            es_new = ES_PENDING;
            es_forward = 1'b1;
          end
          ES_OFF: begin
            es_new = ES_OFF;
          end
          default: begin
            es_new = es_old;
          end
        endcase
      end
      OP_SET: begin
        es_new = update_state;
      end
      default: begin
        es_new = es_old;
      end
    endcase
  end

  always_comb begin
    es_merged = es_word;
    for (int i = 0; i < 16; i++) begin
      if (update_source[3:0] == 4'(i)) begin
        es_merged[2*i +: 2] = es_new;
      end
    end
  end

  // Unchanged words are not written back, which leaves the slot idle.
  assign es_write = update_valid & (es_new != es_old);
  assign update_forward = update_valid & (es_forward | (update_op == OP_INVAL));

  // STATE SWEEP
  logic [7:0] sweep_count;
  logic [1:0] sweep_state;
  logic       sweep_last;

  assign sweep_last = sweep_active & (sweep_count == 8'hFF);

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      sweep_active <= 1'b0;
    end else if (sweep_start) begin
      sweep_active <= 1'b1;
    end else if (sweep_last) begin
      sweep_active <= 1'b0;
    end
  end

  always_ff @(posedge gclk) begin
    if (sweep_start) begin
      sweep_count <= 8'd0;
      sweep_state <= icmd_data[1:0];
    end else if (sweep_active) begin
      sweep_count <= sweep_count + 8'd1;
    end
  end

  // EVENT-STATE SRAM PORT
  assign es_ce[0] = sweep_active | (es_read & ~issue_source[12]) | (es_write & ~update_source[12]);
  assign es_ce[1] = sweep_active | (es_read & issue_source[12]) | (es_write & update_source[12]);
  assign es_we = sweep_active | es_write;
  assign es_addr = sweep_active ? sweep_count : (update_valid ? update_source[11:4] : issue_source[11:4]);
  assign es_wdata = sweep_active ? {16{sweep_state}} : es_merged;

  // LOOKUP REQUEST
  logic                   request_clk;
  logic                   request_inval;
  logic [SOURCE_BITS-1:0] request_source;

  ipc_clock_gate u_request_gate (
    .clk         (gclk),
    .enable      (update_forward | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    request_inval <= (update_op == OP_INVAL);
    request_source <= update_source;
  end

  // TAG PORT SCHEDULE
  logic fill_idle;
  logic install;
  logic tag_read_ok;
  logic out_room;
  logic replay_issue;
  logic inval_write;
  logic lookup_hit;

  // Only a hit that has a free output slot waiting for it is looked up, so the
  // data read never has to be held.
  assign fill_idle = ~(fill_request | fill_wait | fill_replay);
  assign install = fill_wait & fill_rsp_valid & ~fill_rsp_error & fill_rsp_data[63];
  assign tag_read_ok = ~lookup_valid & ~install;
  assign out_room = ~out1_valid & ~(out0_valid & read_valid);
  assign replay_issue = fill_replay & tag_read_ok & out_room;
  assign request_issue = request_valid & fill_idle & tag_read_ok & (request_inval | out_room);

  // LOOKUP STAGE
  logic                   lookup_clk;
  logic                   lookup_load;
  logic                   lookup_inval;
  logic [SOURCE_BITS-1:0] lookup_source;
  logic [3:0]             way_hit;
  logic [1:0]             hit_way;
  logic [63:0]            inval_word;

  assign lookup_load = replay_issue | request_issue;

  ipc_clock_gate u_tag_gate (
    .clk         (gclk),
    .enable      (lookup_load | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (lookup_clk)
  );

  always_ff @(posedge lookup_clk) begin
    lookup_inval <= request_issue & request_inval;
    lookup_source <= replay_issue ? fill_source : request_source;
  end

  always_comb begin
    inval_word = tag_rdata;
    for (int w = 0; w < 4; w++) begin
      way_hit[w] = tag_rdata[16*w+15] & (tag_rdata[16*w +: 5] == lookup_source[12:8]);
      inval_word[16*w+15] = tag_rdata[16*w+15] & ~way_hit[w];
    end
  end

  always_comb begin
    hit_way = 2'd0;
    for (int w = 3; w >= 0; w--) begin
      if (way_hit[w]) begin
        hit_way = 2'(w);
      end
    end
  end

  assign lookup_hit = |way_hit;
  assign inval_write = lookup_valid & lookup_inval & lookup_hit;

  // FILL
  logic                   miss;
  logic                   fill_finish;
  logic                   asn_invalid;
  logic                   asn_error;
  logic                   fill_clk;
  logic [63:0]            fill_tags;
  logic [3:0]             way_free;
  logic [1:0]             install_way;
  logic [1:0]             round_robin_way;
  logic [63:0]            install_word;
  logic [ADDR_BITS-1:3]   fill_address;         // assignment address, bits 39:3

  assign miss = lookup_valid & ~lookup_inval & ~lookup_hit;
  assign fill_finish = fill_wait & fill_rsp_valid;
  assign asn_error = fill_finish & fill_rsp_error;
  assign asn_invalid = fill_finish & ~fill_rsp_error & ~fill_rsp_data[63];

  ipc_clock_gate u_fill_gate (
    .clk         (gclk),
    .enable      (miss | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (fill_clk)
  );

  // The address sum is registered here so that the memory port's request
  // mux starts from a flop.
  always_ff @(posedge fill_clk) begin
    fill_source <= lookup_source;
    fill_tags <= tag_rdata;
    fill_address <= asn_base + {{(ADDR_BITS-3-SOURCE_BITS){1'b0}}, lookup_source};
  end

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      fill_request <= 1'b0;
      fill_wait <= 1'b0;
      fill_replay <= 1'b0;
    end else begin
      fill_request <= miss | (fill_request & ~fill_req_ready);
      fill_wait <= (fill_request & fill_req_ready) | (fill_wait & ~fill_rsp_valid);
      fill_replay <= install | (fill_replay & ~replay_issue);
    end
  end

  assign fill_req_valid = fill_request;
  assign fill_req_addr = {fill_address, 3'b000};

  // Replacement takes the lowest invalid way of the set. With every way valid
  // it takes the way named by one round-robin pointer shared by all sets,
  // which advances on each such replacement.
  always_comb begin
    install_way = round_robin_way;
    for (int w = 3; w >= 0; w--) begin
      way_free[w] = ~fill_tags[16*w+15];
      if (way_free[w]) begin
        install_way = 2'(w);
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      round_robin_way <= 2'd0;
    end else if (install & ~|way_free) begin
      round_robin_way <= round_robin_way + 2'd1;
    end
  end

  always_comb begin
    install_word = fill_tags;
    for (int w = 0; w < 4; w++) begin
      if (install_way == 2'(w)) begin
        install_word[16*w +: 16] = {1'b1, 10'b0, fill_source[12:8]};
      end
    end
  end

  // ASSIGNMENT SRAM PORT
  logic [3:0] data_read;
  logic [3:0] data_fill;

  assign data_read = way_hit & {4{lookup_valid & ~lookup_inval}};
  assign data_fill = {4{install}} & (4'b0001 << install_way);

  assign tag_ce = lookup_load | install | inval_write;
  assign tag_we = install | inval_write;
  assign tag_addr = (install | replay_issue) ? fill_source[7:0] : (inval_write ? lookup_source[7:0] : request_source[7:0]);
  assign tag_wdata = install ? install_word : inval_word;

  assign data_ce = data_read | data_fill;
  assign data_we = install;
  assign data_addr = install ? fill_source[7:0] : lookup_source[7:0];
  assign data_wdata = fill_rsp_data;

  // DATA STAGE
  logic                   read_clk;
  logic [SOURCE_BITS-1:0] read_source;
  logic [1:0]             read_way;
  logic [63:0]            read_entry;

  ipc_clock_gate u_data_gate (
    .clk         (gclk),
    .enable      (|data_read | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_source <= lookup_source;
    read_way <= hit_way;
  end

  assign read_entry = data_rdata[read_way];

  // OUTPUT BUFFER
  logic                   out_pop;
  logic                   out0_load;
  logic                   out1_load;
  logic                   out0_clk;
  logic                   out1_clk;
  logic [QUEUE_BITS-1:0]  out0_queue;
  logic [31:0]            out0_data;
  logic [SOURCE_BITS-1:0] out0_source;
  logic [QUEUE_BITS-1:0]  out1_queue;
  logic [31:0]            out1_data;
  logic [SOURCE_BITS-1:0] out1_source;
  logic                   unused_entry;

  assign unused_entry = ^{read_entry[63:44]};
  assign out_pop = out0_valid & evt_ready;
  assign out0_load = (out_pop | ~out0_valid) & (out1_valid | read_valid);
  assign out1_load = read_valid & out0_valid & (~out_pop | out1_valid);

  ipc_clock_gate u_out0_gate (
    .clk         (gclk),
    .enable      (out0_load | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (out0_clk)
  );

  ipc_clock_gate u_out1_gate (
    .clk         (gclk),
    .enable      (out1_load | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (out1_clk)
  );

  always_ff @(posedge out0_clk) begin
    if (out1_valid) begin
      out0_queue <= out1_queue;
      out0_data <= out1_data;
      out0_source <= out1_source;
    end else begin
      out0_queue <= read_entry[43:32];
      out0_data <= read_entry[31:0];
      out0_source <= read_source;
    end
  end

  always_ff @(posedge out1_clk) begin
    out1_queue <= read_entry[43:32];
    out1_data <= read_entry[31:0];
    out1_source <= read_source;
  end

  assign evt_valid = out0_valid;
  assign evt_queue = out0_queue;
  assign evt_data = out0_data;
  assign evt_source = out0_source;

  // PIPELINE VALIDS
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      update_valid <= 1'b0;
      request_valid <= 1'b0;
      lookup_valid <= 1'b0;
      read_valid <= 1'b0;
      out0_valid <= 1'b0;
      out1_valid <= 1'b0;
    end else begin
      update_valid <= update_load;
      request_valid <= update_forward | (request_valid & ~request_issue);
      lookup_valid <= lookup_load;
      read_valid <= |data_read;
      out0_valid <= out0_load | (out0_valid & ~out_pop);
      out1_valid <= out1_load | (out1_valid & ~out_pop);
    end
  end

  // COMMAND COMPLETION AND COUNTERS
  logic       done_q;
  logic [1:0] result_q;
  logic       notify_q;
  logic       eoi_error_q;
  logic       drop_q;
  logic       memerr_q;

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      done_q <= 1'b0;
      notify_q <= 1'b0;
      eoi_error_q <= 1'b0;
      drop_q <= 1'b0;
      memerr_q <= 1'b0;
      result_q <= 2'd0;
    end else begin
      done_q <= (update_valid & ((update_op == OP_SET) | (update_op == OP_QUERY))) | (lookup_valid & lookup_inval) | sweep_last;
      notify_q <= ntf_pop;
      eoi_error_q <= update_valid & (update_op == OP_EOI) & eoi_error;
      drop_q <= reserved_drop | asn_invalid;
      memerr_q <= asn_error;
      if (update_valid & (update_op == OP_QUERY)) begin
        result_q <= es_old;
      end
    end
  end

  assign icmd_done = done_q;
  assign icmd_result = result_q;
  assign cnt_notify = notify_q;
  assign cnt_eoi_err = eoi_error_q;
  assign cnt_drop_intake = drop_q;
  assign cnt_memerr_intake = memerr_q;

  // ACTIVITY AND BUSY
  // Every flop that changes at an edge was caused by a condition listed here
  // in the cycle before, so the root gate stays open one more cycle and the
  // one-cycle pulses above always return to zero.
  logic active_next;

  assign active_next = capture_valid | hold_valid | icmd_valid | update_valid | request_valid | lookup_valid | read_valid | out0_valid
                     | out1_valid | fill_request | fill_replay | fill_rsp_valid | sweep_active;

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      active_q <= 1'b0;
      busy_q <= 1'b0;
    end else begin
      active_q <= active_next;
      busy_q <= active_next | fill_wait;
    end
  end

  assign intake_busy = busy_q;

  // INVARIANTS
  always_ff @(posedge gclk) begin
    if (rst_n) begin
      assert (!(install && lookup_valid));
      assert (!(out1_load && out1_valid && !out_pop));
      assert (!(update_forward && request_valid));
      assert ($onehot0(way_hit) || !lookup_valid);
    end
  end

endmodule
