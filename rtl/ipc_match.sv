// Match stage: presents acknowledged events to the rings, keeps the VP backlog and escalates misses.
module ipc_match
  import ipc_pkg::*;
#(
  parameter int NUM_THREADS = 64,
  parameter int NUM_COPIES = 8
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   init_done,
  input  logic                   bist_mode,

  // PRESENTATION FROM QUEUE WRITER
  input  logic                   pres_valid,
  output logic                   pres_ready,
  input  logic [1:0]             pres_level,
  input  logic [VP_BITS-1:0]     pres_target,
  input  logic [PRIO_BITS-1:0]   pres_prio,
  input  logic [THREAD_BITS-1:0] pres_esc_thread,
  input  logic [PRIO_BITS-1:0]   pres_esc_prio,
  input  logic                   pres_esc_enable,

  // BROADCAST AND GATHER
  output logic                   bcast_load,
  output logic [3:0]             bcast_valid,          // one bit per level
  output logic [VP_BITS-1:0]     bcast_target,
  output logic [7:0]             bcast_prio,           // one-hot
  input  logic [NUM_COPIES-1:0]  gather_hit,
  output logic                   match_active,

  // ESCALATION
  output logic                   esc_load,
  output logic [THREAD_BITS-1:0] esc_thread,
  output logic [7:0]             esc_prio,             // one-hot

  // BACKLOG MEMORY
  output logic                   vpb_clk,
  output logic                   vpb_ce,
  output logic                   vpb_we,
  output logic [7:0]             vpb_addr,
  output logic [31:0]            vpb_wdata,
  input  logic [31:0]            vpb_rdata,

  // PUSH AND PULL
  input  logic                   pp_hold,
  input  logic                   pp_pull,
  input  logic                   pp_level,             // 0 OS, 1 user
  input  logic [VP_BITS-1:0]     pp_vp,
  input  logic [7:0]             pp_bits,
  output logic                   pp_reading,
  output logic                   pp_done,
  output logic [7:0]             pp_backlog,

  // STATUS
  output logic                   cnt_present,
  output logic                   cnt_escalate,
  output logic                   cnt_drop_match,
  output logic                   match_busy
);

  localparam logic [1:0] PP_IDLE = 2'd0;
  localparam logic [1:0] PP_READ = 2'd1;
  localparam logic [1:0] PP_WRITE = 2'd2;
  localparam logic [1:0] PP_DONE = 2'd3;

  function automatic logic [7:0] one_hot(input logic [PRIO_BITS-1:0] prio);
    logic [7:0] bits;
    bits = 8'h00;
    bits[prio] = 1'b1;
    return bits;
  endfunction

  logic                   broadcast_valid;             // event in the broadcast cycle
  logic                   decide_valid;                // event in the gather cycle
  logic                   write_valid;                 // backlog write-back pending
  logic [1:0]             pp_state;
  logic                   accept;

  // ROOT GATE
  logic match_clk;

  ipc_clock_gate u_root_gate (
    .clk         (clk),
    .enable      (pres_valid | broadcast_valid | decide_valid | write_valid | pp_hold | (pp_state != PP_IDLE) | cnt_present | cnt_escalate | cnt_drop_match | bist_mode | ~init_done | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (match_clk)
  );

  assign vpb_clk = match_clk;
  assign match_active = broadcast_valid | decide_valid | write_valid;

  // ACCEPT AND BROADCAST
  // Events are taken at most every other cycle, which keeps each backlog write-back in the
  // cycle after its read. A push or pull holds new events off until it has finished.
  assign pres_ready = ~broadcast_valid & ~pp_hold;
  assign accept = pres_valid & pres_ready;

  assign bcast_load = accept;
  assign bcast_target = pres_target;
  assign bcast_prio = one_hot(pres_prio);

  always_comb begin
    bcast_valid = 4'h0;
    bcast_valid[pres_level] = accept;
  end

  // EVENT REGISTER
  // One register serves the broadcast and the gather cycle, since accepts are two cycles apart.
  logic                   event_clk;
  logic [1:0]             event_level;
  logic [VP_BITS-1:0]     event_target;
  logic [PRIO_BITS-1:0]   event_prio;
  logic [THREAD_BITS-1:0] event_esc_thread;
  logic [PRIO_BITS-1:0]   event_esc_prio;
  logic                   event_esc_enable;

  ipc_clock_gate u_event_gate (
    .clk         (match_clk),
    .enable      (accept | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (event_clk)
  );

  always_ff @(posedge event_clk) begin
    event_level <= pres_level;
    event_target <= pres_target;
    event_prio <= pres_prio;
    event_esc_thread <= pres_esc_thread;
    event_esc_prio <= pres_esc_prio;
    event_esc_enable <= pres_esc_enable;
  end

  always_ff @(posedge match_clk) begin
    if (!rst_n) begin
      broadcast_valid <= 1'b0;
      decide_valid <= 1'b0;
    end else begin
      broadcast_valid <= accept;
      decide_valid <= broadcast_valid;
    end
  end

  // GATHER AND DECIDE
  logic any_hit;
  logic vp_level;
  logic direct_in_range;
  logic esc_in_range;
  logic miss;
  logic escalate;
  logic esc_dropped;

  assign any_hit = |gather_hit;
  assign vp_level = event_level[1];
  assign direct_in_range = event_target[THREAD_BITS-1:0] < THREAD_BITS'(NUM_THREADS);
  assign esc_in_range = event_esc_thread < THREAD_BITS'(NUM_THREADS);
  assign miss = decide_valid & vp_level & ~any_hit;
  assign escalate = miss & event_esc_enable & esc_in_range;
  assign esc_dropped = miss & event_esc_enable & ~esc_in_range;

  assign esc_load = escalate;
  assign esc_thread = event_esc_thread;
  assign esc_prio = one_hot(event_esc_prio);

  // BACKLOG WRITE-BACK REGISTER
  logic       write_clk;
  logic [7:0] write_addr;
  logic [1:0] write_byte;
  logic [7:0] write_prio;

  ipc_clock_gate u_write_gate (
    .clk         (match_clk),
    .enable      (miss | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_addr <= {event_level[0], event_target[VP_BITS-1:2]};
    write_byte <= event_target[1:0];
    write_prio <= one_hot(event_prio);
  end

  always_ff @(posedge match_clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= miss;
    end
  end

  // PUSH AND PULL SEQUENCE
  // Starts once every event that passed the compare has finished its backlog write.
  logic pp_drained;

  assign pp_drained = pp_hold & ~broadcast_valid & ~decide_valid & ~write_valid;

  always_ff @(posedge match_clk) begin
    if (!rst_n) begin
      pp_state <= PP_IDLE;
    end else begin
      case (pp_state)
        PP_IDLE: begin
          if (pp_drained) begin
            pp_state <= PP_READ;
          end
        end
        PP_READ: begin
          pp_state <= PP_WRITE;
        end
        PP_WRITE: begin
          pp_state <= PP_DONE;
        end
        default: begin
          if (!pp_hold) begin
            pp_state <= PP_IDLE;
          end
        end
      endcase
    end
  end

  assign pp_reading = pp_state == PP_READ;
  assign pp_done = pp_state == PP_DONE;

  logic [7:0] pp_byte_read;

  always_comb begin
    pp_byte_read = 8'h00;
    for (int b = 0; b < 4; b++) begin
      if (pp_vp[1:0] == 2'(b)) begin
        pp_byte_read = vpb_rdata[8*b +: 8];
      end
    end
  end

  always_ff @(posedge match_clk) begin
    if (pp_state == PP_WRITE) begin
      pp_backlog <= pp_byte_read;
    end
  end

  // BACKLOG ACCESS
  // Event reads in the gather cycle, event writes in the next one, push and pull only when
  // drained: never two in one cycle.
  always_comb begin
    vpb_ce = 1'b0;
    vpb_we = 1'b0;
    vpb_addr = {event_level[0], event_target[VP_BITS-1:2]};
    vpb_wdata = vpb_rdata;
    if (miss) begin
      vpb_ce = 1'b1;
    end
    if (write_valid) begin
      vpb_ce = 1'b1;
      vpb_we = 1'b1;
      vpb_addr = write_addr;
      for (int b = 0; b < 4; b++) begin
        if (write_byte == 2'(b)) begin
          vpb_wdata[8*b +: 8] = vpb_rdata[8*b +: 8] | write_prio;
        end
      end
    end
    if (pp_state == PP_READ || pp_state == PP_WRITE) begin
      vpb_ce = 1'b1;
      vpb_we = pp_state == PP_WRITE;
      vpb_addr = {pp_level, pp_vp[VP_BITS-1:2]};
      for (int b = 0; b < 4; b++) begin
        if (pp_vp[1:0] == 2'(b)) begin
          vpb_wdata[8*b +: 8] = pp_pull ? (pp_byte_read | pp_bits) : 8'h00;
        end
      end
    end
  end

  // INVARIANTS
  paced_accept: assert property (@(posedge clk) disable iff (!rst_n) accept |-> !broadcast_valid);
  single_backlog_access: assert property (@(posedge clk) disable iff (!rst_n) $onehot0({miss, write_valid, pp_state == PP_READ || pp_state == PP_WRITE}));

  // COUNTERS
  always_ff @(posedge match_clk) begin
    if (!rst_n) begin
      cnt_present <= 1'b0;
      cnt_escalate <= 1'b0;
      cnt_drop_match <= 1'b0;
    end else begin
      cnt_present <= decide_valid & ((vp_level & any_hit) | (~vp_level & direct_in_range));
      cnt_escalate <= escalate;
      cnt_drop_match <= (decide_valid & ~vp_level & ~direct_in_range) | esc_dropped;
    end
  end

  // BUSY
  // Taken from the next values of the valid flops, so it never lags them.
  always_ff @(posedge match_clk) begin
    if (!rst_n) begin
      match_busy <= 1'b0;
    end else begin
      match_busy <= accept | broadcast_valid | miss | pp_drained | (pp_state == PP_READ) | (pp_state == PP_WRITE) | (pp_state == PP_DONE && pp_hold);
    end
  end

endmodule
