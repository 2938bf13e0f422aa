// Queue writer: descriptor cache, queue-entry writes and the completion buffer.
module ipc_queue_writer
  import ipc_pkg::*;
(
  // CLOCK, RESET AND MODE
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   init_done,
  input  logic                   bist_mode,
  output logic                   sram_clk,          // root-gated clock for the descriptor SRAMs
  output logic                   qw_busy,

  // EVENTS FROM THE INTAKE
  input  logic                   evt_valid,
  output logic                   evt_ready,
  input  logic [QUEUE_BITS-1:0]  evt_queue,
  input  logic [31:0]            evt_data,
  input  logic [SOURCE_BITS-1:0] evt_source,

  // DESCRIPTOR SYNC
  input  logic                   dsync_valid,
  output logic                   dsync_ready,
  input  logic [QUEUE_BITS-1:0]  dsync_queue,
  output logic                   dsync_done,
  input  logic [ADDR_BITS-1:4]   desc_base,

  // MEMORY PORT REQUESTS
  output logic                   qwr_req_valid,
  input  logic                   qwr_req_ready,
  output logic [ADDR_BITS-1:0]   qwr_req_addr,
  output logic [63:0]            qwr_req_data,
  output logic [4:0]             qwr_req_index,
  output logic                   dsc_rd_valid,
  input  logic                   dsc_rd_ready,
  output logic [ADDR_BITS-1:0]   dsc_rd_addr,
  output logic                   dsc_rd_word,
  output logic                   dsc_wb_valid,
  input  logic                   dsc_wb_ready,
  output logic [ADDR_BITS-1:0]   dsc_wb_addr,
  output logic [63:0]            dsc_wb_data,

  // MEMORY PORT RESPONSES
  input  logic                   rsp_wake,          // a response is in the port's capture register
  input  logic                   qwr_ack_valid,
  input  logic [4:0]             qwr_ack_index,
  input  logic                   qwr_ack_error,
  input  logic                   dsc_rsp_valid,
  input  logic                   dsc_rsp_word,
  input  logic                   dsc_rsp_error,
  input  logic [63:0]            dsc_rsp_data,
  input  logic                   dsc_wb_ack_valid,
  input  logic                   dsc_wb_ack_error,

  // PRESENTATION
  output logic                   pres_valid,
  input  logic                   pres_ready,
  output logic [1:0]             pres_level,
  output logic [VP_BITS-1:0]     pres_target,
  output logic [PRIO_BITS-1:0]   pres_prio,
  output logic [THREAD_BITS-1:0] pres_esc_thread,
  output logic [PRIO_BITS-1:0]   pres_esc_prio,
  output logic                   pres_esc_enable,

  // DESCRIPTOR SRAMS
  output logic [1:0]             qd_ce,
  output logic [1:0]             qd_we,
  output logic [6:0]             qd_addr,
  output logic [1:0][63:0]       qd_wdata,
  input  logic [1:0][63:0]       qd_rdata,

  // COUNTER PULSES
  output logic                   cnt_drop_qw,
  output logic                   cnt_memerr_qw
);

  localparam int ENTRIES = COMPLETION_ENTRIES;
  localparam int PRES_BITS = 25;

  // Word 0 keeps the line's tag, valid and dirty bits in its reserved field;
  // they are cleared before the word goes back to memory.
  localparam int W0_TAG = 48;
  localparam int W0_VALID = 53;
  localparam int W0_DIRTY = 54;

  // Miss and sync sequence
  typedef enum logic [2:0] {
    STEP_IDLE,
    STEP_READ,                                   // wait for the write-back ack, then read both words
    STEP_FILL,                                   // wait for both read responses
    STEP_INSTALL,
    STEP_REPLAY,
    STEP_SYNC                                    // wait for the sync write-back ack
  } step_t;

  step_t                  step;
  logic                   stage_valid;
  logic                   write_valid;
  logic                   read_valid;
  logic                   writeback_valid;
  logic                   writeback_pending;    // write-back issued and not yet acknowledged
  logic [ENTRIES-1:0]     entry_valid;
  logic [4:0]             fifo_count;
  logic                   ack_error_q;
  logic                   active_q;
  logic                   busy_q;

  // ROOT CLOCK GATE
  logic gclk;
  logic root_enable;

  assign root_enable = active_q | evt_valid | dsync_valid | rsp_wake | dsc_rsp_valid | dsc_wb_ack_valid
                     | bist_mode | ~init_done | ~rst_n;

  ipc_clock_gate u_root_gate (
    .clk         (clk),
    .enable      (root_enable),
    .test_enable (scan_en),
    .gated_clk   (gclk)
  );

  assign sram_clk = gclk;

  // ISSUE
  logic                   entry_free;
  logic                   write_room;
  logic                   issue_slot;
  logic                   replay_issue;
  logic                   sync_issue;
  logic                   event_issue;
  logic                   stage_load;
  logic [QUEUE_BITS-1:0]  miss_queue;
  logic [31:0]            miss_data;
  logic [SOURCE_BITS-1:0] miss_source;
  logic [QUEUE_BITS-1:0]  issue_queue;

  // Each read is followed by its write-back slot, so a read is issued only
  // when the previous descriptor is not in flight.
  assign entry_free = ~&entry_valid;
  assign write_room = entry_free & (~write_valid | qwr_req_ready);
  assign issue_slot = ~stage_valid;
  assign replay_issue = issue_slot & (step == STEP_REPLAY) & write_room;
  assign sync_issue = issue_slot & (step == STEP_IDLE) & dsync_valid;
  assign event_issue = issue_slot & (step == STEP_IDLE) & ~dsync_valid & evt_valid & write_room;
  assign stage_load = replay_issue | sync_issue | event_issue;
  assign evt_ready = event_issue;
  assign dsync_ready = sync_issue;

  always_comb begin
    issue_queue = evt_queue;
    if (replay_issue) begin
      issue_queue = miss_queue;
    end else if (sync_issue) begin
      issue_queue = dsync_queue;
    end
  end

  // DESCRIPTOR STAGE
  logic                   stage_clk;
  logic                   stage_sync;
  logic [QUEUE_BITS-1:0]  stage_queue;
  logic [31:0]            stage_data;
  logic [SOURCE_BITS-1:0] stage_source;

  ipc_clock_gate u_stage_gate (
    .clk         (gclk),
    .enable      (stage_load | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage_sync <= sync_issue;
    stage_queue <= issue_queue;
    if (replay_issue) begin
      stage_data <= miss_data;
      stage_source <= miss_source;
    end else begin
      stage_data <= evt_data;
      stage_source <= evt_source;
    end
  end

  // Descriptor fields
  logic [63:0]            word0;
  logic [63:0]            word1;
  logic                   line_valid;
  logic                   line_dirty;
  logic [4:0]             line_tag;
  logic                   line_hit;
  logic                   queue_enable;
  logic [3:0]             queue_size;
  logic [14:0]            write_index;
  logic                   write_generation;
  logic [14:0]            size_mask;
  logic                   index_wrap;
  logic [14:0]            next_index;
  logic [63:0]            advanced_word;
  logic [63:0]            cleared_word;

  assign word0 = qd_rdata[0];
  assign word1 = qd_rdata[1];
  assign line_valid = word0[W0_VALID];
  assign line_dirty = word0[W0_DIRTY];
  assign line_tag = word0[W0_TAG +: 5];
  assign line_hit = line_valid & (line_tag == stage_queue[11:7]);
  assign queue_enable = word0[63];
  assign queue_size = word0[31:28];
  assign write_index = word0[46:32];
  assign write_generation = word0[47];

  // Index advance
  assign size_mask = ~(15'h7FFF << queue_size);
  assign index_wrap = &(write_index | ~size_mask);
  assign next_index = index_wrap ? 15'd0 : write_index + 15'd1;
  assign advanced_word = {word0[63], 8'd0, 1'b1, 1'b1, line_tag, write_generation ^ index_wrap, next_index, word0[31:0]};
  assign cleared_word = {word0[63], 15'd0, word0[47:0]};

  // Stage outcome
  logic stage_event;
  logic write_hit;
  logic queue_off;
  logic desc_miss;
  logic victim_dirty;
  logic sync_hit;
  logic sync_dirty;

  assign stage_event = stage_valid & ~stage_sync;
  assign write_hit = stage_event & line_hit & queue_enable;
  assign queue_off = stage_event & line_hit & ~queue_enable;
  assign desc_miss = stage_event & ~line_hit;
  assign victim_dirty = desc_miss & line_valid & line_dirty;
  assign sync_hit = stage_valid & stage_sync & line_hit;
  assign sync_dirty = sync_hit & line_dirty;

  // MISSED EVENT
  logic                 miss_clk;
  logic [ADDR_BITS-1:4] miss_line;              // descriptor address of the missed queue

  ipc_clock_gate u_miss_gate (
    .clk         (gclk),
    .enable      (desc_miss | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (miss_clk)
  );

  always_ff @(posedge miss_clk) begin
    miss_queue <= stage_queue;
    miss_data <= stage_data;
    miss_source <= stage_source;
    miss_line <= desc_base + {{(ADDR_BITS-4-QUEUE_BITS){1'b0}}, stage_queue};
  end

  // WRITE-BACK REQUEST
  logic                 writeback_load;
  logic                 writeback_clk;
  logic [63:0]          writeback_data;
  logic [ADDR_BITS-1:4] writeback_line;

  assign writeback_load = victim_dirty | sync_dirty;

  ipc_clock_gate u_writeback_gate (
    .clk         (gclk),
    .enable      (writeback_load | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (writeback_clk)
  );

  always_ff @(posedge writeback_clk) begin
    writeback_line <= desc_base + {{(ADDR_BITS-4-QUEUE_BITS){1'b0}}, line_tag, stage_queue[6:0]};
    writeback_data <= cleared_word;
  end

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      writeback_valid <= 1'b0;
      writeback_pending <= 1'b0;
    end else begin
      writeback_valid <= writeback_load | (writeback_valid & ~dsc_wb_ready);
      writeback_pending <= writeback_load | (writeback_pending & ~dsc_wb_ack_valid);
    end
  end

  assign dsc_wb_valid = writeback_valid;
  assign dsc_wb_addr = {writeback_line, 4'b0000};
  assign dsc_wb_data = writeback_data;

  // DESCRIPTOR READ REQUESTS
  logic read_word;
  logic read_start;
  logic read_last;

  // A refill read never overtakes the write-back of that line, because memory
  // may reorder them and the read would return the old index.
  assign read_start = (step == STEP_READ) & ~writeback_pending & ~read_valid;
  assign read_last = read_valid & dsc_rd_ready & read_word;

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_word <= 1'b0;
    end else if (read_start) begin
      read_valid <= 1'b1;
      read_word <= 1'b0;
    end else if (read_valid & dsc_rd_ready) begin
      read_valid <= ~read_word;
      read_word <= 1'b1;
    end
  end

  assign dsc_rd_valid = read_valid;
  assign dsc_rd_word = read_word;
  assign dsc_rd_addr = {miss_line, read_word, 3'b000};

  // FILL RESPONSES
  logic        fill_clk;
  logic        fill_load0;
  logic [63:0] fill_word0;
  logic        got_word0;
  logic        got_word1;
  logic        fill_error;
  logic        fill_write1;
  logic        install;
  logic [63:0] install_word;
  logic        unused_fill;

  assign fill_load0 = dsc_rsp_valid & ~dsc_rsp_word;
  assign fill_write1 = dsc_rsp_valid & dsc_rsp_word;

  ipc_clock_gate u_fill_gate (
    .clk         (gclk),
    .enable      (fill_load0 | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (fill_clk)
  );

  always_ff @(posedge fill_clk) begin
    fill_word0 <= dsc_rsp_data;
  end

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      got_word0 <= 1'b0;
      got_word1 <= 1'b0;
      fill_error <= 1'b0;
    end else if (desc_miss) begin
      got_word0 <= 1'b0;
      got_word1 <= 1'b0;
      fill_error <= 1'b0;
    end else if (dsc_rsp_valid) begin
      got_word0 <= got_word0 | ~dsc_rsp_word;
      got_word1 <= got_word1 | dsc_rsp_word;
      fill_error <= fill_error | dsc_rsp_error;
    end
  end

  // A failed fill still writes word 0, with the valid bit clear, so that the
  // victim's word 0 no longer pairs with the new word 1.
  assign install = (step == STEP_INSTALL);
  assign unused_fill = ^fill_word0[62:48];
  assign install_word = {fill_word0[63], 8'd0, 1'b0, ~fill_error, miss_queue[11:7], fill_word0[47:0]};

  // SEQUENCE
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      step <= STEP_IDLE;
    end else begin
      case (step)
        STEP_IDLE: begin
          if (desc_miss) begin
            step <= STEP_READ;
          end else if (sync_dirty) begin
            step <= STEP_SYNC;
          end
        end
        STEP_READ: begin
          if (read_last) begin
            step <= STEP_FILL;
          end
        end
        STEP_FILL: begin
          if (got_word0 & got_word1) begin
            step <= STEP_INSTALL;
          end
        end
        STEP_INSTALL: begin
          step <= fill_error ? STEP_IDLE : STEP_REPLAY;
        end
        STEP_REPLAY: begin
          if (replay_issue) begin
            step <= STEP_IDLE;
          end
        end
        STEP_SYNC: begin
          if (dsc_wb_ack_valid) begin
            step <= STEP_IDLE;
          end
        end
        default: begin
          step <= STEP_IDLE;
        end
      endcase
    end
  end

  // DESCRIPTOR SRAM PORT
  assign qd_ce[0] = stage_load | write_hit | sync_hit | install;
  assign qd_ce[1] = (stage_load & ~sync_issue) | fill_write1;
  assign qd_we[0] = write_hit | sync_hit | install;
  assign qd_we[1] = fill_write1;
  assign qd_addr = stage_load ? issue_queue[6:0] : (stage_valid ? stage_queue[6:0] : miss_queue[6:0]);
  assign qd_wdata[0] = install ? install_word : (write_hit ? advanced_word : cleared_word);
  assign qd_wdata[1] = dsc_rsp_data;

  // QUEUE WRITE REQUEST
  logic       write_clk;
  logic [4:0] free_index;

  always_comb begin
    free_index = 5'd0;
    for (int i = ENTRIES - 1; i >= 0; i--) begin
      if (!entry_valid[i]) begin
        free_index = 5'(i);
      end
    end
  end

  ipc_clock_gate u_write_gate (
    .clk         (gclk),
    .enable      (write_hit | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  // The entry address ORs the index into the base, which is aligned to the
  // queue size.
  always_ff @(posedge write_clk) begin
    qwr_req_addr <= {word0[27:0], 12'd0} | {22'd0, write_index, 3'b000};
    qwr_req_data <= {write_generation, 18'd0, stage_source, stage_data};
    qwr_req_index <= free_index;
  end

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
      write_valid <= 1'b0;
    end else begin
      stage_valid <= stage_load;
      write_valid <= write_hit | (write_valid & ~qwr_req_ready);
    end
  end

  assign qwr_req_valid = write_valid;

  // COMPLETION BUFFER
  logic [PRES_BITS-1:0] entry_info [ENTRIES];
  logic [PRES_BITS-1:0] word1_info;
  logic                 unused_word1;

  assign word1_info = {word1[27], word1[26:24], word1[22:16], word1[14:12], word1[10:9], word1[8:0]};
  assign unused_word1 = ^{word1[63:28], word1[23], word1[15], word1[11]};

  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic                 entry_clk;
    logic [PRES_BITS-1:0] info;

    ipc_clock_gate u_entry_gate (
      .clk         (gclk),
      .enable      ((write_hit & (free_index == 5'(i))) | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      info <= word1_info;
    end

    assign entry_info[i] = info;
  end

  // ACKNOWLEDGE ORDER
  // An acknowledge goes straight into the presentation register when nothing
  // older waits; otherwise its index queues here in arrival order.
  logic                 ack_ok;
  logic                 ack_error;
  logic                 fifo_empty;
  logic                 pres_free;
  logic                 ack_direct;
  logic                 fifo_push;
  logic                 fifo_pop;
  logic                 pres_load;
  logic [4:0]           fifo_head;
  logic [4:0]           fifo_tail;
  logic [4:0]           fifo_index [ENTRIES];
  logic                 fifo_clk;
  logic [4:0]           fifo_head_index;
  logic [4:0]           pres_index;
  logic [PRES_BITS-1:0] pres_next;
  logic [PRES_BITS-1:0] pres_info;

  assign ack_ok = qwr_ack_valid & ~qwr_ack_error;
  assign ack_error = qwr_ack_valid & qwr_ack_error;
  assign fifo_empty = (fifo_count == 5'd0);
  assign pres_free = ~pres_valid | pres_ready;
  assign ack_direct = ack_ok & fifo_empty & pres_free;
  assign fifo_push = ack_ok & ~ack_direct;
  assign fifo_pop = ~fifo_empty & pres_free;
  assign pres_load = ack_direct | fifo_pop;
  assign pres_index = fifo_empty ? qwr_ack_index : fifo_head_index;

  always_comb begin
    fifo_head_index = 5'd0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (fifo_head == 5'(i)) begin
        fifo_head_index = fifo_index[i];
      end
    end
  end

  ipc_clock_gate u_order_gate (
    .clk         (gclk),
    .enable      (fifo_push | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (fifo_clk)
  );

  always_ff @(posedge fifo_clk) begin
    if (fifo_push) begin
      fifo_index[fifo_tail] <= qwr_ack_index;
    end
  end

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      fifo_head <= 5'd0;
      fifo_tail <= 5'd0;
      fifo_count <= 5'd0;
    end else begin
      if (fifo_push) begin
        fifo_tail <= (fifo_tail == 5'(ENTRIES - 1)) ? 5'd0 : fifo_tail + 5'd1;
      end
      if (fifo_pop) begin
        fifo_head <= (fifo_head == 5'(ENTRIES - 1)) ? 5'd0 : fifo_head + 5'd1;
      end
      fifo_count <= fifo_count + 5'(fifo_push) - 5'(fifo_pop);
    end
  end

  // Entry valid bits
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      entry_valid <= '0;
    end else begin
      for (int i = 0; i < ENTRIES; i++) begin
        if (write_hit && free_index == 5'(i)) begin
          entry_valid[i] <= 1'b1;
        end else if ((pres_load && pres_index == 5'(i)) || (ack_error && qwr_ack_index == 5'(i))) begin
          entry_valid[i] <= 1'b0;
        end
      end
    end
  end

  // PRESENTATION REGISTER
  logic pres_clk;

  ipc_clock_gate u_present_gate (
    .clk         (gclk),
    .enable      (pres_load | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (pres_clk)
  );

  always_comb begin
    pres_next = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (pres_index == 5'(i)) begin
        pres_next = entry_info[i];
      end
    end
  end

  always_ff @(posedge pres_clk) begin
    pres_info <= pres_next;
  end

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      pres_valid <= 1'b0;
    end else begin
      pres_valid <= pres_load | (pres_valid & ~pres_ready);
    end
  end

  assign {pres_esc_enable, pres_esc_prio, pres_esc_thread, pres_prio, pres_level, pres_target} = pres_info;

  // SYNC COMPLETION AND COUNTERS
  // Error pulses are lined up one cycle behind the port's registered responses,
  // so that two of them never fall in the same cycle.
  logic done_q;
  logic drop_q;
  logic memerr_q;

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      done_q <= 1'b0;
      drop_q <= 1'b0;
      memerr_q <= 1'b0;
      ack_error_q <= 1'b0;
    end else begin
      done_q <= (stage_valid & stage_sync & ~sync_dirty) | ((step == STEP_SYNC) & dsc_wb_ack_valid);
      drop_q <= queue_off;
      ack_error_q <= ack_error;
      memerr_q <= ack_error_q | (dsc_rsp_valid & dsc_rsp_error) | (dsc_wb_ack_valid & dsc_wb_ack_error);
    end
  end

  assign dsync_done = done_q;
  assign cnt_drop_qw = drop_q;
  assign cnt_memerr_qw = memerr_q;

  // ACTIVITY AND BUSY
  // Outstanding writes and fills keep no clock running; their responses wake
  // the unit through the port's registered valid bits.
  logic active_next;
  logic step_active;

  assign step_active = ((step == STEP_READ) & ~writeback_pending) | ((step == STEP_FILL) & got_word0 & got_word1) | install
                    | (step == STEP_REPLAY);
  assign active_next = evt_valid | dsync_valid | rsp_wake | dsc_rsp_valid | dsc_wb_ack_valid | stage_valid
                     | write_valid | read_valid | writeback_valid | step_active | pres_valid | ~fifo_empty | ack_error_q;

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      active_q <= 1'b0;
      busy_q <= 1'b0;
    end else begin
      active_q <= active_next;
      busy_q <= active_next | writeback_pending | (step != STEP_IDLE) | (|entry_valid);
    end
  end

  assign qw_busy = busy_q;

  // INVARIANTS
  always_ff @(posedge gclk) begin
    if (rst_n) begin
      assert (!(write_hit && &entry_valid));
      assert (!(stage_load && stage_valid));
      assert (!(fifo_push && fifo_count == 5'(ENTRIES)));
      assert (!(fill_write1 && stage_valid));
    end
  end

endmodule
