// APB completer on pclk and the core-domain register file behind a toggle handshake.
module ipc_apb_regs
  import ipc_pkg::*;
#(
  parameter int NUM_THREADS = 64
) (
  input  logic                  clk,
  input  logic                  rst_n,                 // core reset after its synchronizer
  input  logic                  pclk,
  input  logic                  presetn,               // APB reset after its synchronizer
  input  logic                  core_alive,            // core reset after a pclk synchronizer, falls at once
  input  logic                  scan_en,

  // APB
  input  logic                  apb_sel,
  input  logic                  apb_enable,
  input  logic                  apb_write,
  input  logic [11:0]           apb_addr,
  input  logic [31:0]           apb_wdata,
  output logic [31:0]           apb_rdata,
  output logic                  apb_ready,
  output logic                  apb_slverr,

  // CONFIGURATION
  input  logic                  init_done,
  output logic [ADDR_BITS-1:3]  asn_base,
  output logic [ADDR_BITS-1:4]  desc_base,

  // INTAKE COMMAND
  output logic                  icmd_valid,
  input  logic                  icmd_ready,
  output logic [1:0]            icmd_op,
  output logic [17:0]           icmd_data,
  input  logic                  icmd_done,
  input  logic [1:0]            icmd_result,

  // DESCRIPTOR SYNC
  output logic                  dsync_valid,
  input  logic                  dsync_ready,
  output logic [QUEUE_BITS-1:0] dsync_queue,
  input  logic                  dsync_done,

  // COUNTER PULSES
  input  logic                  cnt_notify,
  input  logic                  cnt_eoi_err,
  input  logic                  cnt_drop_intake,
  input  logic                  cnt_drop_qw,
  input  logic                  cnt_drop_match,
  input  logic                  cnt_stale,
  input  logic                  cnt_memerr_intake,
  input  logic                  cnt_memerr_qw,
  input  logic                  cnt_memerr_port,
  input  logic                  cnt_present,
  input  logic                  cnt_escalate
);

  // REGISTER OFFSETS
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CONFIG = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_ASN_BASE_LO = 12'h010;
  localparam logic [11:0] REG_ASN_BASE_HI = 12'h014;
  localparam logic [11:0] REG_DESC_BASE_LO = 12'h018;
  localparam logic [11:0] REG_DESC_BASE_HI = 12'h01C;
  localparam logic [11:0] REG_SRC_STATE = 12'h020;
  localparam logic [11:0] REG_SRC_QUERY = 12'h024;
  localparam logic [11:0] REG_SRC_RESULT = 12'h028;
  localparam logic [11:0] REG_ASN_INVAL = 12'h02C;
  localparam logic [11:0] REG_DESC_SYNC = 12'h030;
  localparam logic [11:0] REG_ES_FILL = 12'h034;
  localparam logic [11:0] REG_COUNTERS = 12'h040;    // seven counters from here, 4 bytes apart

  localparam logic [31:0] ID_VALUE = 32'h4950_4301;
  localparam int COUNTERS = 7;

  // INTAKE COMMAND CODES
  localparam logic [1:0] ICMD_SRC_STATE = 2'd0;
  localparam logic [1:0] ICMD_SRC_QUERY = 2'd1;
  localparam logic [1:0] ICMD_ASN_INVAL = 2'd2;
  localparam logic [1:0] ICMD_ES_FILL = 2'd3;

  // APB SIDE

  logic        request_toggle;            // flips once for every access sent to the core
  logic        apb_reset_flag;            // held from presetn until the core has answered it
  logic        core_reset_ack;            // follows the core's reset flag back to the core
  logic        waiting;
  logic        respond;
  logic [11:0] held_addr;
  logic [31:0] held_wdata;
  logic        held_write;
  logic [31:0] rdata_q;
  logic        slverr_q;

  logic        acknowledge_pclk;
  logic        core_reset_pclk;
  logic        apb_reset_ack_pclk;
  logic        request_gclk;
  logic        answer_gclk;
  logic        realign;
  logic        idle_select;
  logic        access_start;
  logic        refuse;
  logic        finish;
  logic        interrupted;
  logic        answer;

  // Filled in on the core side below and read here only after the acknowledge toggle has settled.
  logic        acknowledge_toggle;
  logic        core_reset_flag;
  logic        apb_reset_ack;
  logic [31:0] response_rdata;
  logic        response_error;

  ipc_sync #(
    .WIDTH (3)
  ) u_pclk_sync (
    .clk      (pclk),
    .async_in ({acknowledge_toggle, core_reset_flag, apb_reset_ack}),
    .sync_out ({acknowledge_pclk, core_reset_pclk, apb_reset_ack_pclk})
  );

  // ACCESS CONTROL
  // While either reset is being answered the request toggle follows the core's acknowledge, and no access
  // starts. A core that is in reset or still initializing refuses accesses at once.
  assign realign = apb_reset_flag || core_reset_pclk;
  assign idle_select = presetn && apb_sel && !waiting && !respond;
  assign access_start = idle_select && !realign;
  assign refuse = idle_select && core_reset_pclk;
  assign finish = waiting && !core_reset_pclk && acknowledge_pclk == request_toggle;
  assign interrupted = waiting && core_reset_pclk;
  assign answer = refuse || finish || interrupted;

  always_ff @(posedge pclk) begin
    if (!presetn) begin
      waiting <= 1'b0;
      respond <= 1'b0;
    end else begin
      waiting <= access_start || (waiting && !finish && !interrupted);
      respond <= answer;
    end
  end

  // The toggle moves only while the reset flag is already set, one pclk cycle after the flag, so the core
  // always sees the flag before any change of the toggle that a reset makes.
  always_ff @(posedge pclk) begin
    if (realign) begin
      request_toggle <= acknowledge_pclk;
    end else if (access_start) begin
      request_toggle <= !request_toggle;
    end
  end

  // RESET HANDSHAKE
  always_ff @(posedge pclk) begin
    if (!presetn) begin
      apb_reset_flag <= 1'b1;
      core_reset_ack <= 1'b0;
    end else begin
      if (apb_reset_ack_pclk && request_toggle == acknowledge_pclk) begin
        apb_reset_flag <= 1'b0;
      end
      core_reset_ack <= core_reset_pclk;
    end
  end

  // HELD REQUEST
  ipc_clock_gate u_request_gate (
    .clk         (pclk),
    .enable      (access_start),
    .test_enable (scan_en),
    .gated_clk   (request_gclk)
  );

  always_ff @(posedge request_gclk) begin
    held_addr <= apb_addr;
    held_wdata <= apb_wdata;
    held_write <= apb_write;
  end

  // ANSWER
  // An access that the core finished just before a core reset is still answered with an error when the reset
  // asserted before the answer, because the requester sees it as cut by the reset. The reset reaches this
  // decision at once through its own synchronizer, before the synchronized reset flag of the core arrives.
  ipc_clock_gate u_answer_gate (
    .clk         (pclk),
    .enable      (answer || !presetn),
    .test_enable (scan_en),
    .gated_clk   (answer_gclk)
  );

  always_ff @(posedge answer_gclk) begin
    if (!presetn) begin
      rdata_q <= 32'd0;
      slverr_q <= 1'b0;
    end else begin
      rdata_q <= finish ? response_rdata : 32'd0;
      slverr_q <= (finish && core_alive) ? response_error : 1'b1;
    end
  end

  assign apb_ready = respond && presetn;
  assign apb_rdata = rdata_q;
  assign apb_slverr = slverr_q;

  // The requester holds its access phase until it sees ready.
  always_ff @(posedge pclk) begin
    if (presetn && respond) begin
      assert (apb_sel && apb_enable);
    end
  end

  // CORE SIDE

  logic        request_sync;
  logic        apb_reset_sync;
  logic        core_reset_ack_sync;
  logic        root_clk;
  logic        capture_gclk;
  logic        response_gclk;
  logic        base_gclk;
  logic        command_gclk;

  logic        access_busy;
  logic        execute;
  logic        command_wait;                // a command is out at the intake or queue writer
  logic        command_owned;               // and the current access waits for it
  logic [11:0] access_addr;
  logic [31:0] access_wdata;
  logic        access_write;
  logic [1:0]  src_result;
  logic        src_result_valid;
  logic [31:0] counter [COUNTERS];

  logic        request_pending;
  logic        core_start;
  logic        count_event;
  logic        counting;
  logic        complete;
  logic        command_done;
  logic        command_write;
  logic        command_stall;
  logic        command_issue;
  logic        detach;
  logic        icmd_accepted;
  logic        dsync_accepted;
  logic        is_command;
  logic        is_intake_command;
  logic        is_counter;
  logic [2:0]  counter_index;
  logic        listed;
  logic        read_only;
  logic        register_error;
  logic [31:0] read_value;
  logic        base_write;
  logic [1:0]  command_op;
  logic [1:0]  increment [COUNTERS];
  logic        counter_clear [COUNTERS];

  ipc_sync #(
    .WIDTH (3)
  ) u_core_sync (
    .clk      (clk),
    .async_in ({request_toggle, apb_reset_flag, core_reset_ack}),
    .sync_out ({request_sync, apb_reset_sync, core_reset_ack_sync})
  );

  // ROOT GATE
  assign request_pending = request_sync != acknowledge_toggle;
  assign count_event = cnt_notify || cnt_eoi_err || cnt_drop_intake || cnt_drop_qw || cnt_drop_match
                       || cnt_stale || cnt_memerr_intake || cnt_memerr_qw || cnt_memerr_port || cnt_present
                       || cnt_escalate;

  ipc_clock_gate u_root_gate (
    .clk         (clk),
    .enable      (request_pending || access_busy || command_wait || count_event || counting
                  || (apb_reset_sync != apb_reset_ack) || (core_reset_flag && init_done && core_reset_ack_sync)
                  || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (root_clk)
  );

  // ACCESS SEQUENCE
  // Capture the held request, decode it in the next cycle, then either answer at once or wait for the
  // command to be carried out. An APB reset releases an access that waits on its command: the command
  // still finishes in the core, and a later command waits for it. An access that is still queued behind
  // such a command when another APB reset comes is dropped.
  assign core_start = request_pending && !access_busy && !core_reset_flag && !apb_reset_sync;
  assign command_write = is_command && access_write;
  assign command_stall = execute && command_write && command_wait;
  assign command_issue = execute && command_write && !command_wait;
  assign icmd_accepted = icmd_valid && icmd_ready;
  assign dsync_accepted = dsync_valid && dsync_ready;
  assign command_done = command_wait && (icmd_done || dsync_done);
  assign detach = apb_reset_sync && ((command_owned && !command_done) || command_stall);
  assign complete = (execute && !command_write) || (command_owned && command_done) || detach;

  always_ff @(posedge root_clk) begin
    if (!rst_n) begin
      access_busy <= 1'b0;
      execute <= 1'b0;
      command_wait <= 1'b0;
      command_owned <= 1'b0;
      icmd_valid <= 1'b0;
      dsync_valid <= 1'b0;
    end else begin
      access_busy <= core_start || (access_busy && !complete);
      execute <= core_start || (command_stall && !apb_reset_sync);
      command_wait <= command_issue || (command_wait && !command_done);
      command_owned <= command_issue || (command_owned && !command_done && !apb_reset_sync);
      icmd_valid <= (command_issue && is_intake_command) || (icmd_valid && !icmd_accepted);
      dsync_valid <= (command_issue && access_addr == REG_DESC_SYNC) || (dsync_valid && !dsync_accepted);
    end
  end

  // The acknowledge toggle returns to 0 only once the reset flag is set, one cycle after it, so the APB side
  // sees the flag no later than the change and answers an interrupted access with an error.
  always_ff @(posedge root_clk) begin
    if (!rst_n) begin
      core_reset_flag <= 1'b1;
      apb_reset_ack <= 1'b0;
      if (core_reset_flag) begin
        acknowledge_toggle <= 1'b0;
      end
    end else begin
      if (init_done && core_reset_ack_sync && !request_pending) begin
        core_reset_flag <= 1'b0;
      end
      if (!apb_reset_sync) begin
        apb_reset_ack <= 1'b0;
      end else if (!access_busy) begin
        apb_reset_ack <= 1'b1;
      end
      if (complete) begin
        acknowledge_toggle <= !acknowledge_toggle;
      end
    end
  end

  // CAPTURE
  ipc_clock_gate u_capture_gate (
    .clk         (root_clk),
    .enable      (core_start),
    .test_enable (scan_en),
    .gated_clk   (capture_gclk)
  );

  always_ff @(posedge capture_gclk) begin
    access_addr <= held_addr;
    access_wdata <= held_wdata;
    access_write <= held_write;
  end

  // DECODE
  assign is_counter = access_addr >= REG_COUNTERS && access_addr <= REG_COUNTERS + 12'h018
                      && access_addr[1:0] == 2'b00;
  assign counter_index = access_addr[4:2];
  assign is_intake_command = access_addr == REG_SRC_STATE || access_addr == REG_SRC_QUERY
                             || access_addr == REG_ASN_INVAL || access_addr == REG_ES_FILL;
  assign is_command = is_intake_command || access_addr == REG_DESC_SYNC;

  always_comb begin
    listed = 1'b1;
    read_value = 32'd0;
    case (access_addr)
      REG_ID:           read_value = ID_VALUE;
      REG_CONFIG:       read_value = 32'(NUM_THREADS);
      REG_STATUS:       read_value = {31'd0, init_done};
      REG_ASN_BASE_LO:  read_value = {asn_base[31:3], 3'd0};
      REG_ASN_BASE_HI:  read_value = {24'd0, asn_base[39:32]};
      REG_DESC_BASE_LO: read_value = {desc_base[31:4], 4'd0};
      REG_DESC_BASE_HI: read_value = {24'd0, desc_base[39:32]};
      REG_SRC_RESULT:   read_value = {src_result_valid, 29'd0, src_result};
      REG_SRC_STATE, REG_SRC_QUERY, REG_ASN_INVAL, REG_DESC_SYNC, REG_ES_FILL: read_value = 32'd0;
      default: begin
        listed = is_counter;
        for (int c = 0; c < COUNTERS; c++) begin
          if (is_counter && counter_index == 3'(c)) begin
            read_value = counter[c];
          end
        end
      end
    endcase
  end

  assign read_only = access_addr == REG_ID || access_addr == REG_CONFIG || access_addr == REG_STATUS
                     || access_addr == REG_SRC_RESULT;
  assign register_error = !listed || (access_write && read_only);

  // BASE REGISTERS
  assign base_write = execute && access_write && (access_addr == REG_ASN_BASE_LO
                      || access_addr == REG_ASN_BASE_HI || access_addr == REG_DESC_BASE_LO
                      || access_addr == REG_DESC_BASE_HI);

  ipc_clock_gate u_base_gate (
    .clk         (root_clk),
    .enable      (base_write || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (base_gclk)
  );

  always_ff @(posedge base_gclk) begin
    if (!rst_n) begin
      asn_base <= '0;
      desc_base <= '0;
    end else begin
      unique case (access_addr)
        REG_ASN_BASE_LO:  asn_base[31:3] <= access_wdata[31:3];
        REG_ASN_BASE_HI:  asn_base[39:32] <= access_wdata[7:0];
        REG_DESC_BASE_LO: desc_base[31:4] <= access_wdata[31:4];
        default:          desc_base[39:32] <= access_wdata[7:0];
      endcase
    end
  end

  // COMMANDS
  // The write data goes to the intake as it is, in the register's own layout, and the intake takes the fields
  // of each command from it.
  always_comb begin
    case (access_addr)
      REG_SRC_QUERY: command_op = ICMD_SRC_QUERY;
      REG_ASN_INVAL: command_op = ICMD_ASN_INVAL;
      REG_ES_FILL:   command_op = ICMD_ES_FILL;
      default:       command_op = ICMD_SRC_STATE;
    endcase
  end

  ipc_clock_gate u_command_gate (
    .clk         (root_clk),
    .enable      (command_issue),
    .test_enable (scan_en),
    .gated_clk   (command_gclk)
  );

  always_ff @(posedge command_gclk) begin
    icmd_op <= command_op;
    icmd_data <= access_wdata[17:0];
    dsync_queue <= access_wdata[QUEUE_BITS-1:0];
  end

  // RESPONSE
  // Left out of reset so that a core reset never changes the word while the APB side may be sampling it.
  ipc_clock_gate u_response_gate (
    .clk         (root_clk),
    .enable      (complete && rst_n),
    .test_enable (scan_en),
    .gated_clk   (response_gclk)
  );

  always_ff @(posedge response_gclk) begin
    response_rdata <= (execute && !access_write) ? read_value : 32'd0;
    response_error <= execute && !command_write && register_error;
  end

  // QUERY RESULT
  always_ff @(posedge root_clk) begin
    if (!rst_n) begin
      src_result_valid <= 1'b0;
      src_result <= ES_RESET;
    end else if (command_wait && icmd_done && icmd_op == ICMD_SRC_QUERY) begin
      src_result_valid <= 1'b1;
      src_result <= icmd_result;
    end
  end

  // COUNTERS
  // The pulses come from units all over the block, so their sum is registered before it reaches the adders.
  always_ff @(posedge root_clk) begin
    if (!rst_n) begin
      increment[0] <= 2'd0;
      increment[1] <= 2'd0;
      increment[2] <= 2'd0;
      increment[3] <= 2'd0;
      increment[4] <= 2'd0;
      increment[5] <= 2'd0;
      increment[6] <= 2'd0;
    end else begin
      increment[0] <= {1'b0, cnt_notify};
      increment[1] <= {1'b0, cnt_eoi_err};
      increment[2] <= 2'(cnt_drop_intake) + 2'(cnt_drop_qw) + 2'(cnt_drop_match);
      increment[3] <= {1'b0, cnt_stale};
      increment[4] <= 2'(cnt_memerr_intake) + 2'(cnt_memerr_qw) + 2'(cnt_memerr_port);
      increment[5] <= {1'b0, cnt_present};
      increment[6] <= {1'b0, cnt_escalate};
    end
  end

  always_comb begin
    counting = 1'b0;
    for (int c = 0; c < COUNTERS; c++) begin
      counting = counting || increment[c] != 2'd0;
    end
  end

  for (genvar c = 0; c < COUNTERS; c++) begin : g_counter
    logic        counter_gclk;
    logic [31:0] count;

    assign counter_clear[c] = execute && access_write && is_counter && counter_index == 3'(c);

    ipc_clock_gate u_counter_gate (
      .clk         (root_clk),
      .enable      (increment[c] != 2'd0 || counter_clear[c] || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (counter_gclk)
    );

    // An event registered in the cycle of a clearing write is counted after the clear.
    always_ff @(posedge counter_gclk) begin
      if (!rst_n) begin
        count <= 32'd0;
      end else if (counter_clear[c]) begin
        count <= 32'(increment[c]);
      end else begin
        count <= count + 32'(increment[c]);
      end
    end

    assign counter[c] = count;
  end

endmodule
