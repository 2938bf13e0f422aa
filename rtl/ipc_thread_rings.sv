// The four interrupt rings of one hardware thread and its three exception lines.
module ipc_thread_rings
  import ipc_pkg::*;
#(
  parameter int THREAD = 0
) (
  input  logic                    clk,                 // ring array root clock
  input  logic                    rst_n,
  input  logic                    scan_en,

  // BROADCAST COPY
  input  logic [3:0]              bcast_valid,         // one bit per level
  input  logic [VP_BITS-1:0]      bcast_target,
  input  logic [7:0]              bcast_prio,          // one-hot
  output logic                    hit,

  // ESCALATION COPY
  input  logic                    esc_valid,
  input  logic [THREAD_BITS-1:0]  esc_thread,
  input  logic [7:0]              esc_prio,            // one-hot

  // MANAGEMENT COMMAND
  input  logic [3:0]              ring_select,         // this thread and ring
  input  logic                    cmd_ack,
  input  logic                    cmd_set,
  input  logic                    cmd_push,
  input  logic                    cmd_pull,
  input  logic [CURRENT_BITS-1:0] cmd_current,
  input  logic [7:0]              cmd_mask,            // priorities below cmd_current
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
  output logic                    exc_hv,
  output logic                    exc_os,
  output logic                    exc_usr
);

  // Bits of current below which a pending priority signals.
  function automatic logic [7:0] below(input logic [CURRENT_BITS-1:0] current);
    logic [7:0] mask;
    for (int i = 0; i < 8; i++) begin
      mask[i] = current > CURRENT_BITS'(i);
    end
    return mask;
  endfunction

  // Lowest set bit; the value is unused when pending is empty.
  function automatic logic [PRIO_BITS-1:0] favored(input logic [7:0] pending);
    logic [PRIO_BITS-1:0] index;
    index = '0;
    for (int i = 7; i >= 0; i--) begin
      if (pending[i]) begin
        index = PRIO_BITS'(i);
      end
    end
    return index;
  endfunction

  localparam logic [THREAD_BITS-1:0] THIS_THREAD = THREAD_BITS'(THREAD);

  // RING STATE
  logic [7:0]              pending [4];
  logic [CURRENT_BITS-1:0] current [4];
  logic [PRIO_BITS-1:0]    most_favored [4];
  logic                    signal [4];
  logic [VP_BITS-1:0]      vp [2:3];
  logic                    vp_valid [2:3];

  logic [7:0]              pending_next [4];
  logic [CURRENT_BITS-1:0] current_next [4];
  logic [7:0]              mask_next [4];
  logic                    signal_next [4];
  logic [VP_BITS-1:0]      vp_next [2:3];
  logic                    vp_valid_next [2:3];

  logic [7:0]              set_bits [4];
  logic [7:0]              clear_bits [4];
  logic                    take [4];
  logic                    update [4];
  logic                    match [2:3];

  // PRESENTATION
  assign set_bits[RING_HW] = (bcast_valid[RING_HW] && bcast_target[THREAD_BITS-1:0] == THIS_THREAD) ? bcast_prio : 8'h00;

  always_comb begin
    set_bits[RING_HV] = 8'h00;
    if (bcast_valid[RING_HV] && bcast_target[THREAD_BITS-1:0] == THIS_THREAD) begin
      set_bits[RING_HV] = bcast_prio;
    end
    if (esc_valid && esc_thread == THIS_THREAD) begin
      set_bits[RING_HV] = set_bits[RING_HV] | esc_prio;
    end
  end

  for (genvar r = 2; r < 4; r++) begin : g_vp_match
    assign match[r] = bcast_valid[r] && vp_valid[r] && vp[r] == bcast_target;
    assign set_bits[r] = match[r] ? bcast_prio : 8'h00;
  end

  assign hit = match[RING_OS] | match[RING_USR];

  // NEXT STATE
  for (genvar r = 0; r < 4; r++) begin : g_next
    logic pull;
    logic push;

    if (r >= 2) begin : g_dispatch
      assign pull = ring_select[r] & cmd_pull;
      assign push = ring_select[r] & cmd_push;
    end else begin : g_no_dispatch
      assign pull = 1'b0;
      assign push = 1'b0;
    end

    // An acknowledge takes the most favored bit only while the ring signals.
    assign take[r] = ring_select[r] & cmd_ack & signal[r];

    always_comb begin
      clear_bits[r] = 8'h00;
      if (take[r]) begin
        clear_bits[r][most_favored[r]] = 1'b1;
      end
      if (pull) begin
        clear_bits[r] = 8'hFF;
      end
    end

    assign pending_next[r] = (pending[r] & ~clear_bits[r]) | set_bits[r] | (push ? cmd_bits : 8'h00);

    always_comb begin
      current_next[r] = current[r];
      mask_next[r] = below(current[r]);
      if (take[r]) begin
        current_next[r] = {1'b0, most_favored[r]};
        mask_next[r] = below({1'b0, most_favored[r]});
      end else if (ring_select[r] && cmd_set) begin
        current_next[r] = cmd_current;
        mask_next[r] = cmd_mask;
      end
    end

    assign signal_next[r] = |(pending_next[r] & mask_next[r]);
    assign update[r] = take[r] | (ring_select[r] & cmd_set) | push | pull | (|set_bits[r]);

    if (r >= 2) begin : g_vp_next
      assign vp_next[r] = push ? cmd_vp : vp[r];
      assign vp_valid_next[r] = push | (vp_valid[r] & ~pull);
    end
  end

  // CLOCK GATES
  // The hardware and hypervisor rings share a gate with exc_hv, which depends on both, and
  // they only change on direct events, escalations and management requests.
  logic privileged_clk;
  logic os_clk;
  logic usr_clk;

  ipc_clock_gate u_privileged_gate (
    .clk         (clk),
    .enable      (update[RING_HW] | update[RING_HV] | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (privileged_clk)
  );

  ipc_clock_gate u_os_gate (
    .clk         (clk),
    .enable      (update[RING_OS] | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (os_clk)
  );

  ipc_clock_gate u_usr_gate (
    .clk         (clk),
    .enable      (update[RING_USR] | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (usr_clk)
  );

  logic ring_clk [4];

  assign ring_clk[RING_HW] = privileged_clk;
  assign ring_clk[RING_HV] = privileged_clk;
  assign ring_clk[RING_OS] = os_clk;
  assign ring_clk[RING_USR] = usr_clk;

  // RING FLOPS
  for (genvar r = 0; r < 4; r++) begin : g_ring
    logic [7:0]              pending_q;
    logic [CURRENT_BITS-1:0] current_q;
    logic [PRIO_BITS-1:0]    favored_q;
    logic                    signal_q;

    always_ff @(posedge ring_clk[r]) begin
      if (!rst_n) begin
        pending_q <= 8'h00;
        current_q <= '0;
        signal_q <= 1'b0;
      end else begin
        pending_q <= pending_next[r];
        current_q <= current_next[r];
        signal_q <= signal_next[r];
      end
    end

    always_ff @(posedge ring_clk[r]) begin
      favored_q <= favored(pending_next[r]);
    end

    assign pending[r] = pending_q;
    assign current[r] = current_q;
    assign most_favored[r] = favored_q;
    assign signal[r] = signal_q;

    if (r >= 2) begin : g_dispatch_flops
      logic [VP_BITS-1:0] vp_q;
      logic               vp_valid_q;

      always_ff @(posedge ring_clk[r]) begin
        if (!rst_n) begin
          vp_valid_q <= 1'b0;
        end else begin
          vp_valid_q <= vp_valid_next[r];
        end
      end

      always_ff @(posedge ring_clk[r]) begin
        vp_q <= vp_next[r];
      end

      assign vp[r] = vp_q;
      assign vp_valid[r] = vp_valid_q;
    end
  end

  // HYPERVISOR LINE
  always_ff @(posedge privileged_clk) begin
    if (!rst_n) begin
      exc_hv <= 1'b0;
    end else begin
      exc_hv <= signal_next[RING_HW] | signal_next[RING_HV];
    end
  end

  // The OS and user lines are the rings' own signal flops.
  assign exc_os = signal[RING_OS];
  assign exc_usr = signal[RING_USR];

  // READ SELECT
  always_comb begin
    read_pending = 8'h00;
    read_current = '0;
    read_favored = '0;
    read_signal = 1'b0;
    read_vp = '0;
    read_vp_valid = 1'b0;
    for (int r = 0; r < 4; r++) begin
      if (ring_select[r]) begin
        read_pending = read_pending | pending[r];
        read_current = read_current | current[r];
        read_favored = read_favored | most_favored[r];
        read_signal = read_signal | signal[r];
      end
    end
    for (int r = 2; r < 4; r++) begin
      if (ring_select[r]) begin
        read_vp = read_vp | vp[r];
        read_vp_valid = read_vp_valid | vp_valid[r];
      end
    end
  end

endmodule
