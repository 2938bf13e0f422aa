// Four-state start of the block with traffic after reset: no control output may be unknown once the resets have settled.
`timescale 1ns/1ps
module xcheck_harness;

  import ipc_pkg::*;

  localparam int  THREADS = NUM_THREADS_BUILT;
  localparam real CLK_NS = 1.176;
  localparam real PCLK_NS = 10.0;
  localparam real TCK_NS = 20.0;
  localparam real SETTLE_NS = 100.0;   // two synchronizer stages of the slowest clock, and margin
  localparam real LIMIT_NS = 20000.0;  // traffic still running then has stalled
  localparam int  WAIT_CYCLES = 2000;
  localparam int  QUIET_CYCLES = 200;

  // APB REGISTERS
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_ASN_BASE_LO = 12'h010;
  localparam logic [11:0] REG_ASN_BASE_HI = 12'h014;
  localparam logic [11:0] REG_DESC_BASE_LO = 12'h018;
  localparam logic [11:0] REG_DESC_BASE_HI = 12'h01C;
  localparam logic [11:0] REG_SRC_STATE = 12'h020;
  localparam logic [11:0] REG_SRC_QUERY = 12'h024;
  localparam logic [11:0] REG_SRC_RESULT = 12'h028;
  localparam logic [11:0] REG_DESC_SYNC = 12'h030;
  localparam logic [11:0] REG_CNT_NOTIFY = 12'h040;
  localparam logic [11:0] REG_CNT_DROP = 12'h048;
  localparam logic [11:0] REG_CNT_STALE = 12'h04C;
  localparam logic [11:0] REG_CNT_PRESENT = 12'h054;
  localparam logic [11:0] REG_CNT_ESCALATE = 12'h058;

  // TEST ACCESS PORT
  localparam logic [3:0]  IR_IDCODE = 4'b0001;
  localparam logic [3:0]  IR_BIST_STATUS = 4'b1001;
  localparam logic [31:0] IDCODE = 32'h11C7_0001;

  // MEMORY MAP
  localparam logic [39:0] ASN_BASE = 40'h01_0000_0000;
  localparam logic [39:0] DESC_BASE = 40'h02_0000_0000;
  localparam logic [39:0] QUEUE_BASE = 40'h03_0000_0000;   // one 4 KiB page a queue

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic tck = 1'b0;
  logic rst_n;
  logic presetn;
  logic trst_n;

  // Inputs that the specification leaves free (data with its valid low,
  // reserved and unused fields) are driven unknown.
  logic         tm_req_valid = 1'b0;
  logic [63:0]  tm_req_data = 'x;
  logic         tm_rsp_ready = 1'b1;
  logic         ntf_valid = 1'b0;
  logic [63:0]  ntf_data = 'x;
  logic         mem_req_ready = 1'b1;
  logic         mem_rsp_valid = 1'b0;
  logic [127:0] mem_rsp_data = 'x;
  logic         apb_sel = 1'b0;
  logic         apb_enable = 1'b0;
  logic         apb_write = 1'bx;
  logic [11:0]  apb_addr = 'x;
  logic [31:0]  apb_wdata = 'x;
  logic         tap_tms = 1'b1;
  logic         tap_tdi = 1'bx;

  logic         tm_req_ready;
  logic         tm_rsp_valid;
  logic [63:0]  tm_rsp_data;
  logic [THREADS-1:0] exc_hv;
  logic [THREADS-1:0] exc_os;
  logic [THREADS-1:0] exc_usr;
  logic         ntf_ready;
  logic         mem_req_valid;
  logic [127:0] mem_req_data;
  logic         mem_rsp_ready;
  logic [31:0]  apb_rdata;
  logic         apb_ready;
  logic         apb_slverr;
  logic         tap_tdo;
  logic [15:0]  scan_out;

  ipc dut (
    .clk           (clk),
    .pclk          (pclk),
    .tck           (tck),
    .rst_n         (rst_n),
    .presetn       (presetn),
    .trst_n        (trst_n),
    .tm_req_valid  (tm_req_valid),
    .tm_req_ready  (tm_req_ready),
    .tm_req_data   (tm_req_data),
    .tm_rsp_valid  (tm_rsp_valid),
    .tm_rsp_ready  (tm_rsp_ready),
    .tm_rsp_data   (tm_rsp_data),
    .exc_hv        (exc_hv),
    .exc_os        (exc_os),
    .exc_usr       (exc_usr),
    .ntf_valid     (ntf_valid),
    .ntf_ready     (ntf_ready),
    .ntf_data      (ntf_data),
    .mem_req_valid (mem_req_valid),
    .mem_req_ready (mem_req_ready),
    .mem_req_data  (mem_req_data),
    .mem_rsp_valid (mem_rsp_valid),
    .mem_rsp_ready (mem_rsp_ready),
    .mem_rsp_data  (mem_rsp_data),
    .apb_sel       (apb_sel),
    .apb_enable    (apb_enable),
    .apb_write     (apb_write),
    .apb_addr      (apb_addr),
    .apb_wdata     (apb_wdata),
    .apb_rdata     (apb_rdata),
    .apb_ready     (apb_ready),
    .apb_slverr    (apb_slverr),
    .tap_tms       (tap_tms),
    .tap_tdi       (tap_tdi),
    .tap_tdo       (tap_tdo),
    .scan_en       (1'b0),
    .scan_in       (16'd0),
    .scan_out      (scan_out),
    .test_mode     (1'b0)
  );

  // CLOCKS
  always #(CLK_NS / 2) clk = ~clk;
  always #(PCLK_NS / 2) pclk = ~pclk;
  always #(TCK_NS / 2) tck = ~tck;

  longint cycle = 0;

  // TRAFFIC FAULTS
  // Traffic that stalls or answers wrongly fails the check, so that a pass
  // always means that the traffic below has run.
  int faults = 0;

  function automatic void fault(string text);
    faults++;
    $display("XCHECK traffic fault at %0.3f ns: %s", $realtime, text);
  endfunction

  // EPOCH START
  // The epoch flop of the memory port has no reset. Either value is a legal
  // start, since the epoch only has to differ between two generations of
  // requests, so each run starts it at the value given by +epoch. The force
  // is held from time zero over a few clock edges in reset, because the
  // netlist's flop only takes a value at an edge, where it holds its own.
  int   epoch_start = -1;
  logic epoch_now;
  logic first_request_epoch = 1'bx;

`ifdef GATE_LEVEL
  assign epoch_now = ~dut.\u_mem_port.epoch$_DFFE_PP_ .QN;
`else
  assign epoch_now = dut.u_mem_port.epoch;
`endif

  initial begin
    if (!$value$plusargs("epoch=%d", epoch_start) || !(epoch_start inside {0, 1})) begin
      $error("XCHECK FAIL: no +epoch=0 or +epoch=1 given");
      $finish;
    end
`ifdef GATE_LEVEL
    force dut.\u_mem_port.epoch$_DFFE_PP_ .QN = epoch_start[0] ? 1'b0 : 1'b1;
`else
    force dut.u_mem_port.epoch = epoch_start[0];
`endif
  end

  task automatic release_epoch();
`ifdef GATE_LEVEL
    release dut.\u_mem_port.epoch$_DFFE_PP_ .QN;
`else
    release dut.u_mem_port.epoch;
`endif
  endtask

  // SRAM CONTENTS
  // The SRAM models fill themselves with random words at 0.1 ns. Every word
  // is made unknown after that, so that only the initialization after reset
  // and the traffic can make a word known.
  initial begin
    #0.2;
`ifdef GATE_LEVEL
    foreach (dut.\u_asn_data0.u_macro .memory[a]) dut.\u_asn_data0.u_macro .memory[a] = 'x;
    foreach (dut.\u_asn_data1.u_macro .memory[a]) dut.\u_asn_data1.u_macro .memory[a] = 'x;
    foreach (dut.\u_asn_data2.u_macro .memory[a]) dut.\u_asn_data2.u_macro .memory[a] = 'x;
    foreach (dut.\u_asn_data3.u_macro .memory[a]) dut.\u_asn_data3.u_macro .memory[a] = 'x;
    foreach (dut.\u_asn_tag.u_macro .memory[a]) dut.\u_asn_tag.u_macro .memory[a] = 'x;
    foreach (dut.\u_es0.u_macro .memory[a]) dut.\u_es0.u_macro .memory[a] = 'x;
    foreach (dut.\u_es1.u_macro .memory[a]) dut.\u_es1.u_macro .memory[a] = 'x;
    foreach (dut.\u_qd0.u_macro .memory[a]) dut.\u_qd0.u_macro .memory[a] = 'x;
    foreach (dut.\u_qd1.u_macro .memory[a]) dut.\u_qd1.u_macro .memory[a] = 'x;
    foreach (dut.\u_vpb.u_macro .memory[a]) dut.\u_vpb.u_macro .memory[a] = 'x;
`else
    foreach (dut.u_asn_data0.u_macro.memory[a]) dut.u_asn_data0.u_macro.memory[a] = 'x;
    foreach (dut.u_asn_data1.u_macro.memory[a]) dut.u_asn_data1.u_macro.memory[a] = 'x;
    foreach (dut.u_asn_data2.u_macro.memory[a]) dut.u_asn_data2.u_macro.memory[a] = 'x;
    foreach (dut.u_asn_data3.u_macro.memory[a]) dut.u_asn_data3.u_macro.memory[a] = 'x;
    foreach (dut.u_asn_tag.u_macro.memory[a]) dut.u_asn_tag.u_macro.memory[a] = 'x;
    foreach (dut.u_es0.u_macro.memory[a]) dut.u_es0.u_macro.memory[a] = 'x;
    foreach (dut.u_es1.u_macro.memory[a]) dut.u_es1.u_macro.memory[a] = 'x;
    foreach (dut.u_qd0.u_macro.memory[a]) dut.u_qd0.u_macro.memory[a] = 'x;
    foreach (dut.u_qd1.u_macro.memory[a]) dut.u_qd1.u_macro.memory[a] = 'x;
    foreach (dut.u_vpb.u_macro.memory[a]) dut.u_vpb.u_macro.memory[a] = 'x;
`endif
  end

  // MEMORY
  // Requests are performed when accepted and answered after a latency that
  // changes from one request to the next, so responses overtake each other.
  typedef struct {
    logic [7:0]  tag;
    logic        write;
    logic [39:0] address;
    logic [63:0] data;
    longint      due;
  } memory_request_t;

  logic [63:0]     memory[logic [39:0]];
  memory_request_t memory_pending[$];
  int              memory_requests = 0;
  int              memory_responses = 0;
  int              memory_kinds[4];
  bit              memory_response_taken = 1'b0;

  // A request with unknown bits is still answered, with its tag as it came,
  // so that the unknown value goes on into the block.
  function automatic void memory_accept(logic [127:0] word);
    memory_request_t request;
    if ($isunknown(word)) begin
      fault($sformatf("memory request %h has unknown bits", word));
    end
    request.tag = word[111:104];
    request.write = word[112];
    request.address = word[103:64];
    request.data = word[63:0];
    request.due = cycle + 4 + (memory_requests * 5) % 11;
    if ($isunknown({request.write, request.address})) begin
      request.data = 'x;
    end else if (request.write) begin
      memory[request.address] = request.data;
    end else if (memory.exists(request.address)) begin
      request.data = memory[request.address];
    end else begin
      fault($sformatf("memory read of %h, where nothing was written", request.address));
      request.data = '0;
    end
    if (memory_requests == 0) begin
      first_request_epoch = request.tag[7];
    end
    memory_requests++;
    if (!$isunknown(request.tag[6:5])) memory_kinds[request.tag[6:5]]++;
    memory_pending.push_back(request);
  endfunction

  // Fields of a response that the block ignores, and the data of a write
  // acknowledge, stay unknown.
  function automatic bit memory_respond(output logic [127:0] word);
    memory_request_t request;
    foreach (memory_pending[i]) begin
      if (memory_pending[i].due <= cycle) begin
        request = memory_pending[i];
        memory_pending.delete(i);
        word = 'x;
        word[111:104] = request.tag;
        word[112] = request.write;
        word[113] = 1'b0;
        if (!request.write) begin
          word[63:0] = request.data;
        end
        return 1;
      end
    end
    return 0;
  endfunction

  // NOTIFICATIONS
  logic [63:0] notifications[$];
  int          notifications_sent = 0;
  bit          notification_taken = 1'b0;

  function automatic void notify(int source, logic [1:0] operation);
    logic [63:0] word;
    word = 'x;
    word[12:0] = 13'(source);
    word[17:16] = operation;
    notifications.push_back(word);
  endfunction

  // MANAGEMENT REQUESTS
  logic [63:0] tm_requests[$];
  logic [63:0] tm_response;
  int          tm_responses = 0;
  bit          tm_request_taken = 1'b0;
  logic [7:0]  tm_id = 8'd0;

  function automatic logic [63:0] tm_word(logic [3:0] operation, logic [1:0] ring, int thread, int value = 0);
    logic [63:0] word;
    word = 'x;
    word[63:60] = operation;
    word[59:58] = 2'b00;
    word[57:56] = ring;
    word[54:48] = 7'(thread);
    word[47:40] = tm_id;
    if (operation == TM_PUSH) word[24:16] = 9'(value);
    if (operation == TM_SET_PRIO) word[3:0] = 4'(value);
    tm_id++;
    return word;
  endfunction

  // Only the result fields that the operation defines are compared.
  task automatic tm_call(logic [3:0] operation, logic [1:0] ring, int thread, int value, logic [31:0] expected,
                         logic [31:0] mask);
    logic [63:0] word;
    int          count;
    longint      start;
    word = tm_word(operation, ring, thread, value);
    count = tm_responses;
    start = cycle;
    tm_requests.push_back(word);
    while (tm_responses == count) begin
      @(posedge clk);
      if (cycle - start > WAIT_CYCLES) begin
        fault($sformatf("no response to management request %h", word));
        return;
      end
    end
    if (tm_response[63:60] !== word[63:60] || tm_response[57:56] !== word[57:56] || tm_response[54:40] !== word[54:40] ||
        tm_response[32] !== 1'b0 ||
        (tm_response[31:0] & mask) !== (expected & mask)) begin
      fault($sformatf("management request %h answered %h, expected result %h under mask %h", word, tm_response,
                      expected, mask));
    end
  endtask

  // POSEDGE MONITOR
  // Outputs are sampled at the rising edge, before the block's flops change,
  // and inputs change at the falling edge.
  always @(posedge clk) begin
    cycle++;
    if (rst_n === 1'b1) begin
      if (ntf_valid && ntf_ready) begin
        notification_taken = 1'b1;
        notifications_sent++;
      end
      if (tm_req_valid && tm_req_ready) begin
        tm_request_taken = 1'b1;
      end
      if (tm_rsp_valid && tm_rsp_ready) begin
        tm_response = tm_rsp_data;
        tm_responses++;
      end
      if (mem_req_valid && mem_req_ready) begin
        memory_accept(mem_req_data);
      end
      if (mem_rsp_valid && mem_rsp_ready) begin
        memory_response_taken = 1'b1;
        memory_responses++;
      end
    end
  end

  // FALLING-EDGE DRIVERS
  always @(negedge clk) begin
    logic [127:0] response;

    if (notification_taken) begin
      ntf_valid = 1'b0;
      ntf_data = 'x;
      notification_taken = 1'b0;
    end
    if (!ntf_valid && notifications.size() > 0) begin
      ntf_data = notifications.pop_front();
      ntf_valid = 1'b1;
    end

    if (tm_request_taken) begin
      tm_req_valid = 1'b0;
      tm_req_data = 'x;
      tm_request_taken = 1'b0;
    end
    if (!tm_req_valid && tm_requests.size() > 0) begin
      tm_req_data = tm_requests.pop_front();
      tm_req_valid = 1'b1;
    end

    if (memory_response_taken) begin
      mem_rsp_valid = 1'b0;
      mem_rsp_data = 'x;
      memory_response_taken = 1'b0;
    end
    if (!mem_rsp_valid && memory_respond(response)) begin
      mem_rsp_data = response;
      mem_rsp_valid = 1'b1;
    end

    // back-pressure
    mem_req_ready = cycle % 5 != 3;
    tm_rsp_ready = cycle % 7 != 2;
  end

  // APB
  // Outside an access the address, direction and write data are unknown, and
  // so is the write data of a read.
  task automatic apb_access(bit write, logic [11:0] address, logic [31:0] wdata, output logic [31:0] rdata,
                            output logic slverr);
    int waited;
    @(negedge pclk);
    apb_sel = 1'b1;
    apb_enable = 1'b0;
    apb_write = write;
    apb_addr = address;
    apb_wdata = write ? wdata : 'x;
    @(negedge pclk);
    apb_enable = 1'b1;
    waited = 0;
    do begin
      @(posedge pclk);
      waited++;
    end while (apb_ready !== 1'b1 && waited < WAIT_CYCLES / 8);
    rdata = apb_rdata;
    slverr = apb_slverr;
    if (apb_ready !== 1'b1) begin
      fault($sformatf("APB access to %h never completed", address));
      slverr = 1'bx;
    end
    @(negedge pclk);
    apb_sel = 1'b0;
    apb_enable = 1'b0;
    apb_write = 1'bx;
    apb_addr = 'x;
    apb_wdata = 'x;
  endtask

  task automatic apb_write_register(logic [11:0] address, logic [31:0] data);
    logic [31:0] rdata;
    logic        slverr;
    apb_access(1'b1, address, data, rdata, slverr);
    if (slverr !== 1'b0) begin
      fault($sformatf("APB write of %h to %h ended with slverr %b", data, address, slverr));
    end
  endtask

  task automatic apb_expect(logic [11:0] address, logic [31:0] expected);
    logic [31:0] rdata;
    logic        slverr;
    apb_access(1'b0, address, 'x, rdata, slverr);
    if (slverr !== 1'b0 || rdata !== expected) begin
      fault($sformatf("APB read of %h gave %h with slverr %b, expected %h", address, rdata, slverr, expected));
    end
  endtask

  // APB accesses end with slverr until the initialization after the core
  // reset has finished.
  task automatic wait_initialization();
    logic [31:0] rdata;
    logic        slverr;
    longint      start;
    start = cycle;
    forever begin
      apb_access(1'b0, REG_STATUS, 'x, rdata, slverr);
      if (slverr === 1'b0 && rdata[0] === 1'b1) break;
      if (cycle - start > WAIT_CYCLES) begin
        fault($sformatf("initialization not done after %0d cycles (STATUS %h, slverr %b)", cycle - start, rdata,
                        slverr));
        break;
      end
    end
    $display("XCHECK initialization done at %0.3f ns", $realtime);
  endtask

  // TEST ACCESS PORT
  // TMS and TDI change at the falling edge of tck and TDO is read at the
  // rising edge. TDI is unknown outside the shift states.
  task automatic tap_step(bit tms, logic tdi, output logic tdo);
    @(negedge tck);
    tap_tms = tms;
    tap_tdi = tdi;
    @(posedge tck);
    tdo = tap_tdo;
  endtask

  // From Run-Test/Idle through one scan back to Run-Test/Idle.
  task automatic tap_scan(bit instruction, logic [31:0] data_in, int length, output logic [31:0] data_out);
    logic tdo;
    data_out = 'x;
    tap_step(1'b1, 1'bx, tdo);
    if (instruction) tap_step(1'b1, 1'bx, tdo);
    tap_step(1'b0, 1'bx, tdo);
    tap_step(1'b0, 1'bx, tdo);
    for (int i = 0; i < length; i++) begin
      tap_step(i == length - 1, data_in[i], tdo);
      data_out[i] = tdo;
    end
    tap_step(1'b1, 1'bx, tdo);
    tap_step(1'b0, 1'bx, tdo);
  endtask

  task automatic tap_access();
    logic        tdo;
    logic [31:0] value;
    tap_step(1'b0, 1'bx, tdo);
    tap_scan(1'b1, 32'(IR_IDCODE), 4, value);
    if (value[3:0] !== 4'b0001) fault($sformatf("instruction register captured %b", value[3:0]));
    tap_scan(1'b0, '0, 32, value);
    if (value !== IDCODE) fault($sformatf("IDCODE read %h, expected %h", value, IDCODE));
    tap_scan(1'b1, 32'(IR_BIST_STATUS), 4, value);
    tap_scan(1'b0, '0, 16, value);
    if (value[15:0] !== 16'd0) fault($sformatf("BIST status read %h, expected 0 with no run", value[15:0]));
    repeat (5) tap_step(1'b1, 1'bx, tdo);
    $display("XCHECK TAP access done at %0.3f ns", $realtime);
  endtask

  // SOFTWARE SET-UP
  // Source 5 goes to thread 3 at the hardware level, source 6 to VP 17 at the
  // OS level, escalating to thread 7 while VP 17 is not dispatched, and
  // source 7 to VP 40 at the user level, which thread 9 holds.
  function automatic void write_queue(int queue, logic [1:0] level, int target, int event_priority, bit escalate = 1'b0,
                                      int escalation_thread = 0, int escalation_priority = 0);
    logic [63:0] word0;
    logic [63:0] word1;
    word0 = '0;
    word0[27:0] = 28'((QUEUE_BASE + 40'(queue) * 40'h1000) >> 12);
    word0[31:28] = 4'd4;
    word0[63] = 1'b1;
    word1 = '0;
    word1[8:0] = 9'(target);
    word1[10:9] = level;
    word1[14:12] = 3'(event_priority);
    word1[22:16] = 7'(escalation_thread);
    word1[26:24] = 3'(escalation_priority);
    word1[27] = escalate;
    memory[DESC_BASE + 40'(16 * queue)] = word0;
    memory[DESC_BASE + 40'(16 * queue) + 40'd8] = word1;
  endfunction

  function automatic void write_assignment(int source, int queue);
    memory[ASN_BASE + 40'(8 * source)] = {1'b1, 19'd0, 12'(queue), 32'hE000_0000 | 32'(source)};
  endfunction

  task automatic wait_line(int level, int thread, logic value);
    longint start;
    logic   line;
    start = cycle;
    forever begin
      @(posedge clk);
      case (level)
        0: line = exc_hv[thread];
        1: line = exc_os[thread];
        default: line = exc_usr[thread];
      endcase
      if (line === value) break;
      if (cycle - start > WAIT_CYCLES) begin
        fault($sformatf("exception line %s of thread %0d not %b after %0d cycles", level == 0 ? "exc_hv" :
                        level == 1 ? "exc_os" : "exc_usr", thread, value, WAIT_CYCLES));
        break;
      end
    end
  endtask

  task automatic traffic();
    write_assignment(5, 1);
    write_assignment(6, 2);
    write_assignment(7, 3);
    write_queue(1, RING_HW, 3, 2);
    write_queue(2, RING_OS, 17, 4, 1'b1, 7, 1);
    write_queue(3, RING_USR, 40, 3);

    wait_initialization();
    fork
      tap_access();
      core_traffic();
    join
  endtask

  task automatic core_traffic();
    int sources[4] = '{5, 6, 7, 300};

    // registers and source states
    apb_expect(REG_ID, 32'h4950_4301);
    apb_write_register(REG_ASN_BASE_LO, ASN_BASE[31:0]);
    apb_write_register(REG_ASN_BASE_HI, {24'd0, ASN_BASE[39:32]});
    apb_write_register(REG_DESC_BASE_LO, DESC_BASE[31:0]);
    apb_write_register(REG_DESC_BASE_HI, {24'd0, DESC_BASE[39:32]});
    apb_expect(REG_ASN_BASE_HI, {24'd0, ASN_BASE[39:32]});
    foreach (sources[i]) begin
      apb_write_register(REG_SRC_STATE, {14'd0, ES_RESET, 3'd0, 13'(sources[i])});
    end
    apb_write_register(REG_SRC_QUERY, 32'd6);
    apb_expect(REG_SRC_RESULT, {1'b1, 29'd0, ES_RESET});

    // rings that accept every priority, and VP 40 dispatched
    tm_call(TM_SET_PRIO, RING_HW, 3, 8, 32'd0, 32'hF);
    tm_call(TM_SET_PRIO, RING_HV, 7, 8, 32'd0, 32'hF);
    tm_call(TM_SET_PRIO, RING_OS, 5, 8, 32'd0, 32'hF);
    tm_call(TM_SET_PRIO, RING_USR, 9, 8, 32'd0, 32'hF);
    tm_call(TM_PUSH, RING_USR, 9, 40, {7'd0, 9'd40, 16'h0000}, 32'h01FF_00FF);

    // events, one dropped for its reserved operation
    notify(5, NTF_TRIGGER);
    notify(6, NTF_TRIGGER);
    notify(7, NTF_TRIGGER);
    notify(300, 2'd2);
    wait_line(0, 3, 1'b1);
    wait_line(0, 7, 1'b1);
    wait_line(2, 9, 1'b1);

    // push of the missed VP, acknowledges, read and pull
    tm_call(TM_PUSH, RING_OS, 5, 17, {7'd0, 9'd17, 16'h0010}, 32'h01FF_00FF);
    wait_line(1, 5, 1'b1);
    tm_call(TM_ACK, RING_HW, 3, 0, 32'd2, 32'hF);
    tm_call(TM_ACK, RING_HV, 7, 0, 32'd1, 32'hF);
    tm_call(TM_ACK, RING_USR, 9, 0, 32'd3, 32'hF);
    tm_call(TM_ACK, RING_OS, 5, 0, 32'd4, 32'hF);
    wait_line(0, 3, 1'b0);
    wait_line(1, 5, 1'b0);
    tm_call(TM_READ, RING_HW, 3, 0, {20'd0, 4'd2, 8'h00}, 32'h0000_0FFF);
    tm_call(TM_PULL, RING_OS, 5, 0, {7'd0, 9'd17, 16'h0000}, 32'h01FF_00FF);

    // a second event of source 5, forwarded by its EOI and masked until the
    // current priority is raised again
    notify(5, NTF_TRIGGER);
    notify(5, NTF_EOI);
    repeat (200) @(posedge clk);
    tm_call(TM_READ, RING_HW, 3, 0, {20'd0, 4'd2, 8'h04}, 32'h0000_0FFF);
    tm_call(TM_SET_PRIO, RING_HW, 3, 8, 32'd2, 32'hF);
    wait_line(0, 3, 1'b1);
    tm_call(TM_ACK, RING_HW, 3, 0, 32'd2, 32'hF);

    // descriptor write-back and counters
    apb_write_register(REG_DESC_SYNC, 32'd1);
    if (memory[DESC_BASE + 40'd16][46:32] !== 15'd2) begin
      fault($sformatf("queue 1 descriptor written back as %h, expected write index 2", memory[DESC_BASE + 40'd16]));
    end
    apb_expect(REG_CNT_NOTIFY, 32'd6);
    apb_expect(REG_CNT_DROP, 32'd1);
    apb_expect(REG_CNT_STALE, 32'd0);
    apb_expect(REG_CNT_PRESENT, 32'd3);
    apb_expect(REG_CNT_ESCALATE, 32'd1);
  endtask

  // CONTROL OUTPUTS
  string names[11] = '{"tm_req_ready", "tm_rsp_valid", "exc_hv", "exc_os", "exc_usr", "ntf_ready", "mem_req_valid",
                       "mem_rsp_ready", "apb_ready", "apb_slverr", "tap_tdo"};
  bit    checking = 1'b0;
  int    unknown_samples[11];
  real   first_unknown[11];
  real   last_unknown[11];

  function automatic bit unknown(int index);
    case (index)
      0: return $isunknown(tm_req_ready);
      1: return $isunknown(tm_rsp_valid);
      2: return $isunknown(exc_hv);
      3: return $isunknown(exc_os);
      4: return $isunknown(exc_usr);
      5: return $isunknown(ntf_ready);
      6: return $isunknown(mem_req_valid);
      7: return $isunknown(mem_rsp_ready);
      8: return $isunknown(apb_ready);
      9: return $isunknown(apb_slverr);
      default: return $isunknown(tap_tdo);
    endcase
  endfunction

  function automatic int count_unknown();
    return $countbits({tm_req_ready, tm_rsp_valid, exc_hv, exc_os, exc_usr, ntf_ready, mem_req_valid, mem_rsp_ready, apb_ready,
                       apb_slverr, tap_tdo}, 1'bx, 1'bz);
  endfunction

  always @(negedge clk) begin
    if (checking) begin
      for (int index = 0; index < 11; index++) begin
        if (unknown(index)) begin
          if (unknown_samples[index] == 0) first_unknown[index] = $realtime;
          last_unknown[index] = $realtime;
          unknown_samples[index]++;
        end
      end
    end
  end

  // RESETS AND RUN
  // Each reset is asserted as an event after time zero, held for several
  // cycles of its own clock and released together.
  initial begin
    int failures;
    rst_n = 1'bx;
    presetn = 1'bx;
    trst_n = 1'bx;
    #0.1;
    $display("XCHECK before reset: %0d unknown bits on the control outputs", count_unknown());
    rst_n = 1'b0;
    presetn = 1'b0;
    trst_n = 1'b0;
    #(4 * TCK_NS);
    release_epoch();
    @(negedge clk);
    $display("XCHECK epoch started at %0d, reads %b before the release", epoch_start, epoch_now);
    if (epoch_now !== epoch_start[0]) fault("the epoch flop did not keep its start value");
    rst_n = 1'b1;
    presetn = 1'b1;
    trst_n = 1'b1;
    $display("XCHECK resets released at %0.3f ns", $realtime);
    #(SETTLE_NS);
    checking = 1'b1;
    $display("XCHECK checking from %0.3f ns", $realtime);

    fork
      traffic();
      begin
        #(LIMIT_NS);
        fault($sformatf("traffic not finished after %0.0f ns", LIMIT_NS));
      end
    join_any
    disable fork;
    repeat (QUIET_CYCLES) @(posedge clk);
    checking = 1'b0;

    $display("XCHECK traffic done at %0.3f ns: %0d notifications, %0d management responses, %0d memory requests (%0d queue writes, %0d assignment reads, %0d descriptor reads, %0d write-backs), %0d memory responses",
             $realtime, notifications_sent, tm_responses, memory_requests, memory_kinds[KIND_QUEUE_WRITE],
             memory_kinds[KIND_ASN_FILL], memory_kinds[KIND_DESC_FILL], memory_kinds[KIND_DESC_WRITEBACK],
             memory_responses);
    $display("XCHECK first request epoch %b after a start at %0d", first_request_epoch, epoch_start);
    if (first_request_epoch !== !epoch_start[0]) fault("the first request does not carry the inverted start epoch");
    if (memory_responses != memory_requests) fault("memory requests left unanswered");
    failures = 0;
    for (int index = 0; index < 11; index++) begin
      if (unknown_samples[index] > 0) begin
        failures++;
        $display("XCHECK unknown %s in %0d samples, from %0.3f to %0.3f ns", names[index], unknown_samples[index],
                 first_unknown[index], last_unknown[index]);
      end else begin
        $display("XCHECK known %s", names[index]);
      end
    end
    if (failures > 0 || faults > 0) begin
      $error("XCHECK FAIL: %0d control outputs unknown after reset, %0d traffic faults", failures, faults);
    end else begin
      $display("XCHECK PASS: every control output known after reset and through the traffic");
    end
    $finish;
  end

endmodule
