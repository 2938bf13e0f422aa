// Thread management port: request skid buffer, ring commands, push and pull sequence, responses.
module ipc_tm_port
  import ipc_pkg::*;
#(
  parameter int NUM_THREADS = 64
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    port_rst_n,          // gates the port handshake outputs only
  input  logic                    scan_en,
  input  logic                    init_done,

  // PORT
  input  logic                    tm_req_valid,
  output logic                    tm_req_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]             tm_req_data,         // bits 59:58, 55, 39:25 and 15:4 reserved
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                    tm_rsp_valid,
  input  logic                    tm_rsp_ready,
  output logic [63:0]             tm_rsp_data,

  // RING COMMAND
  output logic                    cmd_pending,
  output logic [THREAD_BITS-1:0]  cmd_thread,
  output logic [1:0]              cmd_ring,
  output logic                    cmd_ack,
  output logic                    cmd_set,
  output logic                    cmd_push,
  output logic                    cmd_pull,
  output logic [CURRENT_BITS-1:0] cmd_prio,
  output logic [VP_BITS-1:0]      cmd_vp,

  // SELECTED RING
  input  logic [7:0]              read_pending,
  input  logic [CURRENT_BITS-1:0] read_current,
  input  logic [VP_BITS-1:0]      read_vp,
  input  logic                    read_vp_valid,
  input  logic [PRIO_BITS-1:0]    read_favored,
  input  logic                    read_signal,

  // PUSH AND PULL
  output logic                    pp_hold,
  output logic                    pp_pull,
  output logic                    pp_level,
  output logic [VP_BITS-1:0]      pp_vp,
  output logic [7:0]              pp_bits,
  input  logic                    pp_reading,
  input  logic                    pp_done,
  input  logic [7:0]              pp_backlog,

  output logic                    tm_busy
);

  // Request fields kept by the skid buffer.
  typedef struct packed {
    logic [3:0]              op;
    logic [1:0]              ring;
    logic [THREAD_BITS-1:0]  thread;
    logic [7:0]              id;
    logic [VP_BITS-1:0]      vp;
    logic [CURRENT_BITS-1:0] prio;
  } request_t;

  request_t pin_request;

  assign pin_request.op = tm_req_data[63:60];
  assign pin_request.ring = tm_req_data[57:56];
  assign pin_request.thread = tm_req_data[54:48];
  assign pin_request.id = tm_req_data[47:40];
  assign pin_request.vp = tm_req_data[24:16];
  assign pin_request.prio = tm_req_data[3:0];

  logic     ready;
  logic     incoming;
  logic     head_valid;
  request_t head;
  logic     skid_valid;
  request_t skid;
  logic     head_free;
  logic     respond;

  // REQUEST SKID BUFFER
  // The head is the port register. Both entries sit on gates from the ungated clock, so a
  // request is captured while every root gate is closed.
  assign tm_req_ready = ready & port_rst_n;
  assign incoming = tm_req_valid & tm_req_ready;
  assign head_free = ~head_valid | respond;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready <= 1'b0;
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (head_free) begin
        head_valid <= skid_valid | incoming;
        skid_valid <= 1'b0;
      end else begin
        skid_valid <= skid_valid | incoming;
      end
      ready <= init_done & (head_free | ~(skid_valid | incoming));
    end
  end

  logic head_clk;
  logic skid_clk;

  ipc_clock_gate u_head_gate (
    .clk         (clk),
    .enable      ((head_free & (skid_valid | incoming)) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head <= skid_valid ? skid : pin_request;
  end

  ipc_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      ((~head_free & incoming) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid <= pin_request;
  end

  // REQUEST DECODE
  logic known_op;
  logic dispatch_op;
  logic static_error;
  logic response_free;
  logic pp_check;
  logic vp_conflict;
  logic simple;
  logic start_check;
  logic check_error;
  logic start_hold;
  logic commit;

  assign known_op = head.op <= TM_READ;
  assign dispatch_op = head.op == TM_PUSH || head.op == TM_PULL;
  assign static_error = ~known_op | (head.thread >= THREAD_BITS'(NUM_THREADS)) | (dispatch_op & ~head.ring[1]);

  // A push or pull checks the ring's VP in a cycle of its own, then holds the match stage
  // until the backlog has been read and written.
  assign simple = head_valid & ~pp_check & ~pp_hold & response_free & (static_error | ~dispatch_op);
  assign start_check = head_valid & ~pp_check & ~pp_hold & ~static_error & dispatch_op;
  assign check_error = pp_check & vp_conflict & response_free;
  assign start_hold = pp_check & ~vp_conflict;
  assign commit = pp_hold & pp_done & response_free;
  assign respond = simple | check_error | commit;

  // RING COMMAND
  assign cmd_pending = head_valid;
  assign cmd_thread = head.thread;
  assign cmd_ring = head.ring;
  assign cmd_prio = head.prio;
  assign cmd_vp = head.vp;

  // An acknowledge or set priority never runs the push and pull sequence, and its only error,
  // a thread out of range, selects no ring. Its strobes skip those terms to stay short.
  assign cmd_ack = head_valid & response_free & (head.op == TM_ACK);
  assign cmd_set = head_valid & response_free & (head.op == TM_SET_PRIO);
  assign cmd_push = commit & (head.op == TM_PUSH);
  assign cmd_pull = commit & (head.op == TM_PULL);

  // PUSH AND PULL
  logic pp_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pp_check <= 1'b0;
      pp_hold <= 1'b0;
    end else begin
      pp_check <= start_check | (pp_check & vp_conflict & ~response_free);
      pp_hold <= start_hold | (pp_hold & ~commit);
    end
  end

  ipc_clock_gate u_pp_gate (
    .clk         (clk),
    .enable      (start_check | pp_reading | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (pp_clk)
  );

  // The backlog of a pull belongs to the VP that the ring holds, not to the request's field.
  always_ff @(posedge pp_clk) begin
    if (start_check) begin
      vp_conflict <= (head.op == TM_PUSH) ? read_vp_valid : ~read_vp_valid;
      pp_vp <= (head.op == TM_PUSH) ? head.vp : read_vp;
    end
    if (pp_reading) begin
      pp_bits <= read_pending;
    end
  end

  assign pp_pull = head.op == TM_PULL;
  assign pp_level = head.ring[0];

  // RESPONSE
  logic [63:0] response;
  logic        error;
  logic [31:0] result;

  assign error = static_error | check_error;

  always_comb begin
    result = '0;
    if (!error) begin
      case (head.op)
        TM_ACK: begin
          result[3:0] = read_signal ? {1'b0, read_favored} : TM_NONE;
        end
        TM_SET_PRIO: begin
          result[3:0] = read_current;
        end
        TM_PUSH: begin
          result[24:16] = pp_vp;
          result[7:0] = pp_backlog;
        end
        TM_PULL: begin
          result[24:16] = pp_vp;
          result[7:0] = pp_bits;
        end
        default: begin
          result[7:0] = read_pending;
          result[11:8] = read_current;
          result[24:16] = read_vp_valid ? read_vp : '0;
          result[25] = read_vp_valid;
        end
      endcase
    end
  end

  always_comb begin
    response = '0;
    response[63:60] = head.op;
    response[57:56] = head.ring;
    response[54:48] = head.thread;
    response[47:40] = head.id;
    response[32] = error;
    response[31:0] = result;
  end

  // RESPONSE REGISTER AND SKID
  // A response is formed only while the skid entry is free, so the ready pin never reaches
  // the ring command path.
  logic        out_valid;
  logic [63:0] out_data;
  logic        back_valid;
  logic [63:0] back_data;
  logic        out_clk;
  logic        back_clk;

  assign response_free = ~back_valid;
  assign tm_rsp_valid = out_valid & port_rst_n;
  assign tm_rsp_data = out_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      back_valid <= 1'b0;
    end else begin
      out_valid <= (out_valid & ~tm_rsp_ready) | back_valid | respond;
      back_valid <= out_valid & ~tm_rsp_ready & (back_valid | respond);
    end
  end

  ipc_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (((~out_valid | tm_rsp_ready) & (back_valid | respond)) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    if (!rst_n) begin
      out_data <= '0;
    end else begin
      out_data <= back_valid ? back_data : response;
    end
  end

  ipc_clock_gate u_back_gate (
    .clk         (clk),
    .enable      ((out_valid & ~tm_rsp_ready & respond) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (back_clk)
  );

  always_ff @(posedge back_clk) begin
    back_data <= response;
  end

  // INVARIANTS
  sequence_owns_head: assert property (@(posedge clk) disable iff (!rst_n) (pp_check | pp_hold) |-> (head_valid & dispatch_op));
  single_sequence_state: assert property (@(posedge clk) disable iff (!rst_n) !(pp_check & pp_hold));

  // BUSY
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tm_busy <= 1'b0;
    end else begin
      tm_busy <= ~head_free | skid_valid | incoming | (out_valid & ~tm_rsp_ready) | back_valid | respond;
    end
  end

endmodule
