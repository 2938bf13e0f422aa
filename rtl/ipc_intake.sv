// Notification intake: port buffer, event-state update and assignment lookup.
module ipc_intake
  import ipc_pkg::*;
(
  // CLOCK, RESET AND MODE
  input  logic                   clk,
  input  logic                   rst_n,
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
  logic                   cap_valid;
  logic                   hold_valid;
  logic                   r_valid;
  logic                   l_valid;
  logic                   t_valid;
  logic                   d_valid;
  logic                   e0_valid;
  logic                   e1_valid;
  logic                   f_request;             // miss waiting for the memory port to take the read
  logic                   f_wait;                // fill read outstanding
  logic                   f_replay;              // entry installed, lookup not yet replayed
  logic [SOURCE_BITS-1:0] f_source;
  logic                   fill_active;
  logic                   active_q;
  logic                   busy_q;

  // ROOT CLOCK GATE
  logic gclk;
  logic root_enable;

  assign root_enable = active_q | cap_valid | icmd_valid | fill_rsp_valid | bist_mode | ~init_done | ~rst_n;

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
  logic                   cap_clk;
  logic [1:0]             cap_op;
  logic [SOURCE_BITS-1:0] cap_source;
  logic                   cap_valid_next;
  logic                   hold_valid_next;
  logic                   ntf_pop;
  logic                   unused_ntf;

  assign ntf_ready = ready_q & rst_n;
  assign ntf_transfer = ntf_valid & ntf_ready;
  assign unused_ntf = ^{ntf_data[63:18], ntf_data[15:13]};

  // The capture entry runs off the ungated clock so that a notification
  // arriving while the root gate is closed is still taken.
  ipc_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (ntf_transfer | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (cap_clk)
  );

  always_ff @(posedge cap_clk) begin
    cap_op <= ntf_data[17:16];
    cap_source <= ntf_data[SOURCE_BITS-1:0];
  end

  assign cap_valid_next = ntf_transfer | (cap_valid & hold_valid & ~ntf_pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cap_valid <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      cap_valid <= cap_valid_next;
      ready_q <= init_done & ~bist_mode & ~(cap_valid_next & hold_valid_next);
    end
  end

  // SKID ENTRY
  logic                   hold_load;
  logic                   hold_clk;
  logic [1:0]             hold_op;
  logic [SOURCE_BITS-1:0] hold_source;

  assign hold_load = cap_valid & (hold_valid ~^ ntf_pop);
  assign hold_valid_next = hold_valid ? (~ntf_pop | cap_valid) : (cap_valid & ~ntf_pop);

  ipc_clock_gate u_hold_gate (
    .clk         (gclk),
    .enable      (hold_load | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_op <= cap_op;
    hold_source <= cap_source;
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
  logic                   l_issue;
  logic                   slot_free;
  logic                   cmd_go;
  logic                   fill_start;
  logic                   r_load;
  logic                   es_read;
  logic [2:0]             issue_op;
  logic [SOURCE_BITS-1:0] issue_source;
  logic                   reserved_drop;

  assign head_valid = hold_valid | cap_valid;
  assign head_op = hold_valid ? hold_op : cap_op;
  assign head_source = hold_valid ? hold_source : cap_source;
  assign head_reserved = (head_op != NTF_TRIGGER) & (head_op != NTF_EOI);

  // A read is issued only when no write-back is due in this cycle and the
  // lookup request register will be free when the state step finishes.
  assign slot_free = ~r_valid & (~l_valid | l_issue) & ~fill_active;
  assign cmd_go = icmd_valid & slot_free;

  // A reserved operation is held back in the cycle of a fill response, whose
  // drop would otherwise share the counter pulse.
  assign ntf_pop = head_valid & slot_free & ~icmd_valid & ~(head_reserved & fill_rsp_valid);
  assign icmd_ready = cmd_go;
  assign reserved_drop = ntf_pop & head_reserved;
  assign fill_start = cmd_go & (icmd_op == CMD_ES_FILL);
  assign r_load = (cmd_go & (icmd_op != CMD_ES_FILL)) | (ntf_pop & ~head_reserved);
  assign issue_source = cmd_go ? icmd_data[SOURCE_BITS-1:0] : head_source;

  always_comb begin
    issue_op = (head_op == NTF_EOI) ? OP_EOI : OP_TRIGGER;
    if (cmd_go) begin
      case (icmd_op)
        CMD_SRC_STATE: issue_op = OP_SET;
        CMD_SRC_QUERY: issue_op = OP_QUERY;
        CMD_ASN_INVAL: issue_op = OP_INVAL;
        default: issue_op = OP_SET;
      endcase
    end
  end

  assign es_read = r_load & (issue_op != OP_INVAL);

  // STATE STAGE
  logic                   r_clk;
  logic [2:0]             r_op;
  logic [SOURCE_BITS-1:0] r_source;
  logic [1:0]             r_state;
  logic [31:0]            es_word;
  logic [1:0]             es_old;
  logic [1:0]             es_new;
  logic                   es_forward;
  logic                   eoi_error;
  logic                   es_write;
  logic [31:0]            es_merged;
  logic                   r_forward;
  logic                   unused_cmd;

  assign unused_cmd = ^icmd_data[15:13];

  ipc_clock_gate u_state_gate (
    .clk         (gclk),
    .enable      (r_load | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (r_clk)
  );

  always_ff @(posedge r_clk) begin
    r_op <= issue_op;
    r_source <= issue_source;
    r_state <= icmd_data[17:16];
  end

  assign es_word = es_rdata[r_source[12]];
  assign es_old = es_word[{r_source[3:0], 1'b0} +: 2];

  // State table
  always_comb begin
    es_new = es_old;
    es_forward = 1'b0;
    eoi_error = 1'b0;
    case (r_op)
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
        es_new = r_state;
      end
      default: begin
        es_new = es_old;
      end
    endcase
  end

  always_comb begin
    es_merged = es_word;
    es_merged[{r_source[3:0], 1'b0} +: 2] = es_new;
  end

  // Unchanged words are not written back, which leaves the slot idle.
  assign es_write = r_valid & (es_new != es_old);
  assign r_forward = r_valid & (es_forward | (r_op == OP_INVAL));

  // STATE FILL
  logic [7:0] fill_count;
  logic [1:0] fill_state;
  logic       fill_last;

  assign fill_last = fill_active & (fill_count == 8'hFF);

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      fill_active <= 1'b0;
    end else if (fill_start) begin
      fill_active <= 1'b1;
    end else if (fill_last) begin
      fill_active <= 1'b0;
    end
  end

  always_ff @(posedge gclk) begin
    if (fill_start) begin
      fill_count <= 8'd0;
      fill_state <= icmd_data[1:0];
    end else if (fill_active) begin
      fill_count <= fill_count + 8'd1;
    end
  end

  // EVENT-STATE SRAM PORT
  assign es_ce[0] = fill_active | (es_read & ~issue_source[12]) | (es_write & ~r_source[12]);
  assign es_ce[1] = fill_active | (es_read & issue_source[12]) | (es_write & r_source[12]);
  assign es_we = fill_active | es_write;
  assign es_addr = fill_active ? fill_count : (r_valid ? r_source[11:4] : issue_source[11:4]);
  assign es_wdata = fill_active ? {16{fill_state}} : es_merged;

  // LOOKUP REQUEST
  logic                   l_clk;
  logic                   l_inval;
  logic [SOURCE_BITS-1:0] l_source;

  ipc_clock_gate u_request_gate (
    .clk         (gclk),
    .enable      (r_forward | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (l_clk)
  );

  always_ff @(posedge l_clk) begin
    l_inval <= (r_op == OP_INVAL);
    l_source <= r_source;
  end

  // TAG PORT SCHEDULE
  logic f_idle;
  logic install;
  logic tag_read_ok;
  logic credit_ok;
  logic replay_issue;
  logic t_inval_write;
  logic t_hit;

  // Only a hit that has a free output slot waiting for it is looked up, so the
  // data read never has to be held.
  assign f_idle = ~(f_request | f_wait | f_replay);
  assign install = f_wait & fill_rsp_valid & ~fill_rsp_error & fill_rsp_data[63];
  assign tag_read_ok = ~t_valid & ~install;
  assign credit_ok = ~e1_valid & ~(e0_valid & d_valid);
  assign replay_issue = f_replay & tag_read_ok & credit_ok;
  assign l_issue = l_valid & f_idle & tag_read_ok & (l_inval | credit_ok);

  // TAG STAGE
  logic                   t_clk;
  logic                   t_load;
  logic                   t_inval;
  logic [SOURCE_BITS-1:0] t_source;
  logic [3:0]             way_hit;
  logic [1:0]             hit_way;
  logic [63:0]            inval_word;

  assign t_load = replay_issue | l_issue;

  ipc_clock_gate u_tag_gate (
    .clk         (gclk),
    .enable      (t_load | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (t_clk)
  );

  always_ff @(posedge t_clk) begin
    t_inval <= l_issue & l_inval;
    t_source <= replay_issue ? f_source : l_source;
  end

  always_comb begin
    inval_word = tag_rdata;
    for (int w = 0; w < 4; w++) begin
      way_hit[w] = tag_rdata[16*w+15] & (tag_rdata[16*w +: 5] == t_source[12:8]);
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

  assign t_hit = |way_hit;
  assign t_inval_write = t_valid & t_inval & t_hit;

  // FILL
  logic                   miss;
  logic                   fill_finish;
  logic                   asn_invalid;
  logic                   asn_error;
  logic                   f_clk;
  logic [63:0]            f_tags;
  logic [3:0]             way_free;
  logic [1:0]             install_way;
  logic [1:0]             rr_way;
  logic [63:0]            install_word;
  logic [ADDR_BITS-1:3]   fill_word;            // assignment address, bits 39:3

  assign miss = t_valid & ~t_inval & ~t_hit;
  assign fill_finish = f_wait & fill_rsp_valid;
  assign asn_error = fill_finish & fill_rsp_error;
  assign asn_invalid = fill_finish & ~fill_rsp_error & ~fill_rsp_data[63];

  ipc_clock_gate u_fill_gate (
    .clk         (gclk),
    .enable      (miss | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (f_clk)
  );

  // The address sum is registered here so that the memory port's request
  // mux starts from a flop.
  always_ff @(posedge f_clk) begin
    f_source <= t_source;
    f_tags <= tag_rdata;
    fill_word <= asn_base + {{(ADDR_BITS-3-SOURCE_BITS){1'b0}}, t_source};
  end

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      f_request <= 1'b0;
      f_wait <= 1'b0;
      f_replay <= 1'b0;
    end else begin
      f_request <= miss | (f_request & ~fill_req_ready);
      f_wait <= (f_request & fill_req_ready) | (f_wait & ~fill_rsp_valid);
      f_replay <= install | (f_replay & ~replay_issue);
    end
  end

  assign fill_req_valid = f_request;
  assign fill_req_addr = {fill_word, 3'b000};

  // Replacement takes the lowest invalid way of the set. With every way valid
  // it takes the way named by one round-robin pointer shared by all sets,
  // which advances on each such replacement.
  always_comb begin
    install_way = rr_way;
    for (int w = 3; w >= 0; w--) begin
      way_free[w] = ~f_tags[16*w+15];
      if (way_free[w]) begin
        install_way = 2'(w);
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      rr_way <= 2'd0;
    end else if (install & ~|way_free) begin
      rr_way <= rr_way + 2'd1;
    end
  end

  always_comb begin
    install_word = f_tags;
    install_word[{install_way, 4'b0000} +: 16] = {1'b1, 10'b0, f_source[12:8]};
  end

  // ASSIGNMENT SRAM PORT
  logic [3:0] data_read;
  logic [3:0] data_fill;

  assign data_read = way_hit & {4{t_valid & ~t_inval}};
  assign data_fill = {4{install}} & (4'b0001 << install_way);

  assign tag_ce = t_load | install | t_inval_write;
  assign tag_we = install | t_inval_write;
  assign tag_addr = (install | replay_issue) ? f_source[7:0] : (t_inval_write ? t_source[7:0] : l_source[7:0]);
  assign tag_wdata = install ? install_word : inval_word;

  assign data_ce = data_read | data_fill;
  assign data_we = install;
  assign data_addr = install ? f_source[7:0] : t_source[7:0];
  assign data_wdata = fill_rsp_data;

  // DATA STAGE
  logic                   d_clk;
  logic [SOURCE_BITS-1:0] d_source;
  logic [1:0]             d_way;
  logic [63:0]            d_entry;

  ipc_clock_gate u_data_gate (
    .clk         (gclk),
    .enable      (|data_read | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (d_clk)
  );

  always_ff @(posedge d_clk) begin
    d_source <= t_source;
    d_way <= hit_way;
  end

  assign d_entry = data_rdata[d_way];

  // OUTPUT BUFFER
  logic                   e_pop;
  logic                   e0_load;
  logic                   e1_load;
  logic                   e0_clk;
  logic                   e1_clk;
  logic [QUEUE_BITS-1:0]  e0_queue;
  logic [31:0]            e0_data;
  logic [SOURCE_BITS-1:0] e0_source;
  logic [QUEUE_BITS-1:0]  e1_queue;
  logic [31:0]            e1_data;
  logic [SOURCE_BITS-1:0] e1_source;
  logic                   unused_entry;

  assign unused_entry = ^{d_entry[63:44]};
  assign e_pop = e0_valid & evt_ready;
  assign e0_load = (e_pop | ~e0_valid) & (e1_valid | d_valid);
  assign e1_load = d_valid & e0_valid & (~e_pop | e1_valid);

  ipc_clock_gate u_out0_gate (
    .clk         (gclk),
    .enable      (e0_load | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (e0_clk)
  );

  ipc_clock_gate u_out1_gate (
    .clk         (gclk),
    .enable      (e1_load | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (e1_clk)
  );

  always_ff @(posedge e0_clk) begin
    if (e1_valid) begin
      e0_queue <= e1_queue;
      e0_data <= e1_data;
      e0_source <= e1_source;
    end else begin
      e0_queue <= d_entry[43:32];
      e0_data <= d_entry[31:0];
      e0_source <= d_source;
    end
  end

  always_ff @(posedge e1_clk) begin
    e1_queue <= d_entry[43:32];
    e1_data <= d_entry[31:0];
    e1_source <= d_source;
  end

  assign evt_valid = e0_valid;
  assign evt_queue = e0_queue;
  assign evt_data = e0_data;
  assign evt_source = e0_source;

  // PIPELINE VALIDS
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      r_valid <= 1'b0;
      l_valid <= 1'b0;
      t_valid <= 1'b0;
      d_valid <= 1'b0;
      e0_valid <= 1'b0;
      e1_valid <= 1'b0;
    end else begin
      r_valid <= r_load;
      l_valid <= r_forward | (l_valid & ~l_issue);
      t_valid <= t_load;
      d_valid <= |data_read;
      e0_valid <= e0_load | (e0_valid & ~e_pop);
      e1_valid <= e1_load | (e1_valid & ~e_pop);
    end
  end

  // COMMAND COMPLETION AND COUNTERS
  logic done_q;
  logic [1:0] result_q;
  logic notify_q;
  logic eoi_error_q;
  logic drop_q;
  logic memerr_q;

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      done_q <= 1'b0;
      notify_q <= 1'b0;
      eoi_error_q <= 1'b0;
      drop_q <= 1'b0;
      memerr_q <= 1'b0;
      result_q <= 2'd0;
    end else begin
      done_q <= (r_valid & ((r_op == OP_SET) | (r_op == OP_QUERY))) | (t_valid & t_inval) | fill_last;
      notify_q <= ntf_pop;
      eoi_error_q <= r_valid & (r_op == OP_EOI) & eoi_error;
      drop_q <= reserved_drop | asn_invalid;
      memerr_q <= asn_error;
      if (r_valid & (r_op == OP_QUERY)) begin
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

  assign active_next = cap_valid | hold_valid | icmd_valid | r_valid | l_valid | t_valid | d_valid | e0_valid
                     | e1_valid | f_request | f_replay | fill_rsp_valid | fill_active;

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      active_q <= 1'b0;
      busy_q <= 1'b0;
    end else begin
      active_q <= active_next;
      busy_q <= active_next | f_wait;
    end
  end

  assign intake_busy = busy_q;

  // INVARIANTS
  always_ff @(posedge gclk) begin
    if (rst_n) begin
      assert (!(install && t_valid));
      assert (!(e1_load && e1_valid && !e_pop));
      assert (!(r_forward && l_valid));
      assert ($onehot0(way_hit) || !t_valid);
    end
  end

endmodule
