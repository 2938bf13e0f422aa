// IEEE 1149.1 test access port with identification, bypass and BIST control and status.
module ipc_tap (
  input  logic       tck,
  input  logic       rst_n,                  // trst_n after its synchronizer
  input  logic       scan_en,
  input  logic       tms,
  input  logic       tdi,
  output logic       tdo,

  // BIST
  output logic       bist_request,
  input  logic       bist_done,              // core domain
  input  logic       bist_pass,
  input  logic       bist_refused,
  input  logic       bist_running,
  input  logic [9:0] bist_fail
);

  // CONTROLLER STATES
  typedef enum logic [3:0] {
    TEST_LOGIC_RESET = 4'hF,
    RUN_TEST_IDLE    = 4'hC,
    SELECT_DR        = 4'h7,
    CAPTURE_DR       = 4'h6,
    SHIFT_DR         = 4'h2,
    EXIT1_DR         = 4'h1,
    PAUSE_DR         = 4'h3,
    EXIT2_DR         = 4'h0,
    UPDATE_DR        = 4'h5,
    SELECT_IR        = 4'h4,
    CAPTURE_IR       = 4'hE,
    SHIFT_IR         = 4'hA,
    EXIT1_IR         = 4'h9,
    PAUSE_IR         = 4'hB,
    EXIT2_IR         = 4'h8,
    UPDATE_IR        = 4'hD
  } tap_state_t;

  // INSTRUCTIONS
  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_BIST_CTRL = 4'b1000;
  localparam logic [3:0] IR_BIST_STATUS = 4'b1001;
  localparam logic [3:0] IR_CAPTURE = 4'b0001;

  localparam logic [31:0] IDCODE = 32'h11C7_0001;

  tap_state_t  state;
  tap_state_t  state_next;
  logic [3:0]  instruction_shift;
  logic [3:0]  instruction;
  logic [31:0] data_shift;
  logic [31:0] data_shifted;
  logic [31:0] data_capture;
  logic        data_tck;
  logic        bist_ctrl;
  logic [13:0] status_sync;
  logic        status_done;
  logic        tdo_q;

  // STATUS SYNCHRONIZER
  // Pass and fail settle in the core before done rises, so they are read only alongside a synchronized done.
  ipc_sync #(
    .WIDTH (14)
  ) u_status_sync (
    .clk      (tck),
    .async_in ({bist_fail, bist_running, bist_refused, bist_pass, bist_done}),
    .sync_out (status_sync)
  );

  assign status_done = status_sync[0];

  // CONTROLLER
  always_comb begin
    unique case (state)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        state_next = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         state_next = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR:        state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      default:          state_next = TEST_LOGIC_RESET;
    endcase
  end

  always_ff @(posedge tck) begin
    if (!rst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // INSTRUCTION REGISTER
  always_ff @(posedge tck) begin
    if (state == CAPTURE_IR) begin
      instruction_shift <= IR_CAPTURE;
    end else if (state == SHIFT_IR) begin
      instruction_shift <= {tdi, instruction_shift[3:1]};
    end
  end

  always_ff @(posedge tck) begin
    if (!rst_n || state == TEST_LOGIC_RESET) begin
      instruction <= IR_IDCODE;
    end else if (state == UPDATE_IR) begin
      instruction <= instruction_shift;
    end
  end

  // DATA REGISTERS
  // One shift register serves every instruction; TDI enters at the selected register's length.
  always_comb begin
    unique case (instruction)
      IR_IDCODE:      data_capture = IDCODE;
      IR_BIST_CTRL:   data_capture = {31'd0, bist_ctrl};
      IR_BIST_STATUS: data_capture = {18'd0, status_sync[13:4] & {10{status_done}}, status_sync[3:2],
                                      status_sync[1] & status_done, status_done};
      default:        data_capture = 32'd0;
    endcase
  end

  always_comb begin
    data_shifted = {1'b0, data_shift[31:1]};
    unique case (instruction)
      IR_IDCODE:      data_shifted[31] = tdi;
      IR_BIST_STATUS: data_shifted[15] = tdi;
      default:        data_shifted[0] = tdi;
    endcase
  end

  ipc_clock_gate u_data_gate (
    .clk         (tck),
    .enable      (state == CAPTURE_DR || state == SHIFT_DR),
    .test_enable (scan_en),
    .gated_clk   (data_tck)
  );

  always_ff @(posedge data_tck) begin
    data_shift <= (state == CAPTURE_DR) ? data_capture : data_shifted;
  end

  // BIST REQUEST
  always_ff @(posedge tck) begin
    if (!rst_n || state == TEST_LOGIC_RESET) begin
      bist_ctrl <= 1'b0;
    end else if (state == UPDATE_DR && instruction == IR_BIST_CTRL) begin
      bist_ctrl <= data_shift[0];
    end
  end

  // The request is held off by the reset synchronizer, so a TAP that has not been clocked since power-up
  // cannot start the BIST.
  assign bist_request = bist_ctrl && rst_n;

  // TEST DATA OUTPUT
  always_ff @(negedge tck) begin
    if (!rst_n) begin
      tdo_q <= 1'b0;
    end else if (state == SHIFT_IR) begin
      tdo_q <= instruction_shift[0];
    end else if (state == SHIFT_DR) begin
      tdo_q <= data_shift[0];
    end else begin
      tdo_q <= 1'b0;
    end
  end

  // Held low by the reset synchronizer until tck has run, so TDO is never unknown after trst_n.
  assign tdo = tdo_q && rst_n;

endmodule
