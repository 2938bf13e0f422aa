// Ring array: broadcast copies, thread rings, hit gather, command decode and read select.
module ipc_ring_array
  import ipc_pkg::*;
#(
  parameter int NUM_THREADS = 64,
  parameter int THREADS_PER_COPY = 8,
  localparam int NUM_COPIES = (NUM_THREADS + THREADS_PER_COPY - 1) / THREADS_PER_COPY
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  // ROOT GATE WAKE-UP
  input  logic                    pres_valid,          // queue writer presentation flop
  input  logic                    match_active,        // match stage valid flops
  input  logic                    cmd_pending,         // management request registered

  // BROADCAST FROM MATCH
  input  logic                    bcast_load,
  input  logic [3:0]              bcast_valid,         // one bit per level
  input  logic [VP_BITS-1:0]      bcast_target,
  input  logic [7:0]              bcast_prio,          // one-hot
  output logic [NUM_COPIES-1:0]   gather_hit,

  // ESCALATION FROM MATCH
  input  logic                    esc_load,
  input  logic [THREAD_BITS-1:0]  esc_thread,
  input  logic [7:0]              esc_prio,            // one-hot

  // MANAGEMENT COMMAND
  input  logic [THREAD_BITS-1:0]  cmd_thread,
  input  logic [1:0]              cmd_ring,
  input  logic                    cmd_ack,
  input  logic                    cmd_set,
  input  logic                    cmd_push,
  input  logic                    cmd_pull,
  input  logic [CURRENT_BITS-1:0] cmd_prio,
  input  logic [VP_BITS-1:0]      cmd_vp,
  input  logic [7:0]              cmd_bits,

  // SELECTED RING
  output logic [7:0]              read_pending,
  output logic [CURRENT_BITS-1:0] read_current,
  output logic [VP_BITS-1:0]      read_vp,
  output logic                    read_vp_valid,
  output logic [PRIO_BITS-1:0]    read_favored,
  output logic                    read_signal,

  // EXCEPTION LINES
  output logic [NUM_THREADS-1:0]  exc_hv,
  output logic [NUM_THREADS-1:0]  exc_os,
  output logic [NUM_THREADS-1:0]  exc_usr
);

  // ROOT GATE
  logic ring_clk;

  ipc_clock_gate u_root_gate (
    .clk         (clk),
    .enable      (pres_valid | match_active | cmd_pending | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (ring_clk)
  );

  // SET PRIORITY VALUE
  // Values above 8 are taken as 8, which accepts every priority.
  logic [CURRENT_BITS-1:0] set_current;
  logic [7:0]              set_mask;

  assign set_current = (cmd_prio > CURRENT_BITS'(8)) ? CURRENT_BITS'(8) : cmd_prio;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      set_mask[i] = set_current > CURRENT_BITS'(i);
    end
  end

  // BROADCAST AND ESCALATION COPIES
  // Each copy feeds THREADS_PER_COPY threads, so no broadcast register drives more than
  // sixteen VP comparators, and sits with them.
  logic [NUM_THREADS-1:0] thread_hit;

  for (genvar c = 0; c < NUM_COPIES; c++) begin : g_copy
    localparam int FIRST = c * THREADS_PER_COPY;
    localparam int LAST = (FIRST + THREADS_PER_COPY < NUM_THREADS) ? FIRST + THREADS_PER_COPY : NUM_THREADS;

    logic                   bcast_clk;
    logic                   esc_clk;
    logic                   gather_clk;
    logic [3:0]             valid;
    logic [VP_BITS-1:0]     target;
    logic [7:0]             prio;
    logic                   esc_valid;
    logic [THREAD_BITS-1:0] esc_thread_q;
    logic [7:0]             esc_prio_q;
    logic                   gather_q;

    always_ff @(posedge ring_clk) begin
      if (!rst_n) begin
        valid <= 4'h0;
        esc_valid <= 1'b0;
      end else begin
        valid <= bcast_valid;
        esc_valid <= esc_load;
      end
    end

    ipc_clock_gate u_bcast_gate (
      .clk         (ring_clk),
      .enable      (bcast_load | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (bcast_clk)
    );

    always_ff @(posedge bcast_clk) begin
      target <= bcast_target;
      prio <= bcast_prio;
    end

    ipc_clock_gate u_esc_gate (
      .clk         (ring_clk),
      .enable      (esc_load | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (esc_clk)
    );

    always_ff @(posedge esc_clk) begin
      esc_thread_q <= esc_thread;
      esc_prio_q <= esc_prio;
    end

    // HIT GATHER
    ipc_clock_gate u_gather_gate (
      .clk         (ring_clk),
      .enable      (valid[RING_OS] | valid[RING_USR] | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (gather_clk)
    );

    always_ff @(posedge gather_clk) begin
      if (!rst_n) begin
        gather_q <= 1'b0;
      end else begin
        gather_q <= |thread_hit[LAST-1:FIRST];
      end
    end

    assign gather_hit[c] = gather_q;
  end

  // COMMAND DECODE
  logic [3:0] ring_decode;
  logic [3:0] ring_select [NUM_THREADS];

  always_comb begin
    ring_decode = 4'h0;
    ring_decode[cmd_ring] = 1'b1;
  end

  for (genvar t = 0; t < NUM_THREADS; t++) begin : g_select
    assign ring_select[t] = (cmd_thread == THREAD_BITS'(t)) ? ring_decode : 4'h0;
  end

  // THREADS
  logic [7:0]              thread_pending [NUM_THREADS];
  logic [CURRENT_BITS-1:0] thread_current [NUM_THREADS];
  logic [VP_BITS-1:0]      thread_vp [NUM_THREADS];
  logic                    thread_vp_valid [NUM_THREADS];
  logic [PRIO_BITS-1:0]    thread_favored [NUM_THREADS];
  logic                    thread_signal [NUM_THREADS];

  for (genvar t = 0; t < NUM_THREADS; t++) begin : g_thread
    localparam int COPY = t / THREADS_PER_COPY;

    ipc_thread_rings #(
      .THREAD (t)
    ) u_rings (
      .clk           (ring_clk),
      .rst_n         (rst_n),
      .scan_en       (scan_en),
      .bcast_valid   (g_copy[COPY].valid),
      .bcast_target  (g_copy[COPY].target),
      .bcast_prio    (g_copy[COPY].prio),
      .hit           (thread_hit[t]),
      .esc_valid     (g_copy[COPY].esc_valid),
      .esc_thread    (g_copy[COPY].esc_thread_q),
      .esc_prio      (g_copy[COPY].esc_prio_q),
      .ring_select   (ring_select[t]),
      .cmd_ack       (cmd_ack),
      .cmd_set       (cmd_set),
      .cmd_push      (cmd_push),
      .cmd_pull      (cmd_pull),
      .cmd_current   (set_current),
      .cmd_mask      (set_mask),
      .cmd_vp        (cmd_vp),
      .cmd_bits      (cmd_bits),
      .read_pending  (thread_pending[t]),
      .read_current  (thread_current[t]),
      .read_vp       (thread_vp[t]),
      .read_vp_valid (thread_vp_valid[t]),
      .read_favored  (thread_favored[t]),
      .read_signal   (thread_signal[t]),
      .exc_hv        (exc_hv[t]),
      .exc_os        (exc_os[t]),
      .exc_usr       (exc_usr[t])
    );
  end

  // READ SELECT
  // Threads that are not selected return zero, so the select is an OR.
  always_comb begin
    read_pending = 8'h00;
    read_current = '0;
    read_vp = '0;
    read_vp_valid = 1'b0;
    read_favored = '0;
    read_signal = 1'b0;
    for (int t = 0; t < NUM_THREADS; t++) begin
      read_pending = read_pending | thread_pending[t];
      read_current = read_current | thread_current[t];
      read_vp = read_vp | thread_vp[t];
      read_vp_valid = read_vp_valid | thread_vp_valid[t];
      read_favored = read_favored | thread_favored[t];
      read_signal = read_signal | thread_signal[t];
    end
  end

endmodule
