module ipc_tb;

  import ipc_pkg::*;
  import ipc_tb_pkg::*;

  // CLOCKS AND RESETS
  real  period_ns = 1.176;
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic tck = 1'b0;
  logic rst_n = 1'b1;
  logic presetn = 1'b1;
  logic trst_n = 1'b1;

  // PORTS
  logic                tm_req_valid = 1'b0;
  logic                tm_req_ready;
  logic [63:0]         tm_req_data = '0;
  logic                tm_rsp_valid;
  logic                tm_rsp_ready = 1'b1;
  logic [63:0]         tm_rsp_data;
  logic [THREADS-1:0]  exc_hv;
  logic [THREADS-1:0]  exc_os;
  logic [THREADS-1:0]  exc_usr;
  logic                ntf_valid = 1'b0;
  logic                ntf_ready;
  logic [63:0]         ntf_data = '0;
  logic                mem_req_valid;
  logic                mem_req_ready = 1'b1;
  logic [127:0]        mem_req_data;
  logic                mem_rsp_valid = 1'b0;
  logic                mem_rsp_ready;
  logic [127:0]        mem_rsp_data = '0;
  logic                apb_sel = 1'b0;
  logic                apb_enable = 1'b0;
  logic                apb_write = 1'b0;
  logic [11:0]         apb_addr = '0;
  logic [31:0]         apb_wdata = '0;
  logic [31:0]         apb_rdata;
  logic                apb_ready;
  logic                apb_slverr;
  logic                tap_tms = 1'b1;
  logic                tap_tdi = 1'b0;
  logic                tap_tdo;
  logic                scan_en = 1'b0;
  logic [15:0]         scan_in = '0;
  logic [15:0]         scan_out;
  logic                test_mode = 1'b0;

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
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .test_mode     (test_mode)
  );

  // RUN SETTINGS
  string      test_name = "workload";
  bit         trace = 1'b0;
  int         seed = 1;
  Model       model;
  Random      random;
  MemoryAgent memory_agent;

  // EDGE STATE
  longint edge_count = 0;
  real    last_posedge_ns = 0.0;
  bit     held_mem_req = 1'b0;
  bit     held_tm_rsp = 1'b0;
  logic [127:0] held_mem_req_data = '0;
  logic [63:0]  held_tm_rsp_data = '0;
  bit     line_checks = 1'b0;
  longint ready_allowed_edge = 0;
  longint release_edge = 0;
  longint accepted = 0;
  longint last_mem_rsp_edge = -1;
  longint last_tm_req_edge = -1;
  longint last_ntf_edge = -1;
  bit     quiet_watch = 1'b0;
  int     reset_edges = 0;                                // rising clk edges since the core reset asserted
  bit     response_cleared = 1'b0;                        // tm_rsp_data holds zero until the next response
  logic [THREADS-1:0] idle_hv = '0;
  logic [THREADS-1:0] idle_os = '0;
  logic [THREADS-1:0] idle_usr = '0;
  logic [2:0] idle_ready = '0;
  logic [THREADS-1:0] last_hv = '0;
  logic [THREADS-1:0] last_os = '0;
  logic [THREADS-1:0] last_usr = '0;

  // NOTIFICATION DRIVER
  localparam int NTF_OFF = 0;
  localparam int NTF_FULL = 1;
  localparam int NTF_QUARTER = 2;
  localparam int NTF_RANDOM = 3;
  int          ntf_mode = NTF_OFF;
  int          ntf_density = 50;
  int          ntf_reserved_percent = 0;
  bit          ntf_junk = 1'b0;
  bit          ntf_taken = 1'b0;
  logic [63:0] ntf_items[$];
  int          hot_sources[$];
  bit          source_lock[SOURCES];
  longint      source_last_edge[SOURCES];
  int          queue_lock[int];
  int          vp_lock[2 * VPS];

  // MANAGEMENT DRIVER
  bit          tm_taken = 1'b0;
  logic [63:0] tm_queue_data[$];
  int          tm_queue_ticket[$];
  int          tm_current_ticket = 0;
  int          tm_tickets[$];
  logic [63:0] tm_responses[int];
  int          ticket_owner[int];
  int          ticket_next = 1;
  logic [7:0]  request_id = '0;
  int          tm_ready_percent = 100;
  bit          tm_junk = 1'b0;

  // THREAD AGENTS
  bit     agents_on = 1'b0;
  int     agent_outstanding[UNITS];
  longint agent_restore_at[UNITS];
  int     agent_restore_ring[UNITS];
  int     agent_ring_choice[UNITS];
  int     agent_restore_value = 8;
  int     agent_delay_high = 12;

  // APB DRIVER
  localparam int APB_WAIT_STATES = 3;
  bit     apb_busy = 1'b0;
  longint apb_accesses = 0;
  longint apb_wait_checks = 0;
  longint core_resets = 0;
  bit     core_settled = 1'b0;                            // initialization seen done since the last core reset
  bit     apb_after_reset = 1'b0;                         // no access started since presetn was released
  localparam int APB_WAIT_STATES_FIRST = 6;                 // first access after a presetn release
  longint apb_first_checks = 0;

  // MEMORY RESPONSE DRIVER
  bit mem_rsp_taken = 1'b0;

  // POSEDGE MONITOR
  // Everything is sampled at the rising edge, before the design's flops update, and inputs only
  // change at the falling edge.
  always @(posedge clk) begin
    logic [63:0] request;
    request_t    r;
    edge_count++;
    last_posedge_ns = $realtime;
    model.now = edge_count;

    if (trace && (exc_hv != last_hv || exc_os != last_os || exc_usr != last_usr)) begin
      $display("trace %0d lines hv %h os %h usr %h", edge_count - 1, exc_hv, exc_os, exc_usr);
    end
    last_hv = exc_hv;
    last_os = exc_os;
    last_usr = exc_usr;
    if (line_checks) begin
      model.check_lines(edge_count - 1, exc_hv, exc_os, exc_usr);
    end

    if (line_checks && ($isunknown({ntf_ready, tm_req_ready, mem_rsp_ready, tm_rsp_valid, mem_req_valid, exc_hv, exc_os, exc_usr}) ||
                        (tm_rsp_valid && $isunknown(tm_rsp_data)) || (mem_req_valid && $isunknown(mem_req_data)))) begin
      fail("unknown value on a control output, or on data with its valid");
    end

    // a valid not taken must stay, with its data, until the transfer
    if (rst_n && held_mem_req && (!mem_req_valid || mem_req_data != held_mem_req_data)) begin
      fail($sformatf("memory request %h withdrawn or changed before its transfer", held_mem_req_data));
    end
    if (rst_n && held_tm_rsp && (!tm_rsp_valid || tm_rsp_data != held_tm_rsp_data)) begin
      fail($sformatf("management response %h withdrawn or changed before its transfer", held_tm_rsp_data));
    end
    held_mem_req = rst_n && mem_req_valid && !mem_req_ready;
    held_mem_req_data = mem_req_data;
    held_tm_rsp = rst_n && tm_rsp_valid && !tm_rsp_ready;
    held_tm_rsp_data = tm_rsp_data;

    if (!rst_n) begin
      if (ntf_ready || tm_req_ready || mem_rsp_ready) begin
        fail($sformatf("ready high while the core reset is asserted (ntf %0b tm %0b mem %0b)", ntf_ready, tm_req_ready,
                       mem_rsp_ready));
      end
      if (mem_req_valid || tm_rsp_valid) begin
        fail($sformatf("mem_req_valid %0b tm_rsp_valid %0b while the core reset is asserted", mem_req_valid, tm_rsp_valid));
      end
    end else if (edge_count < ready_allowed_edge && (ntf_ready || tm_req_ready || mem_rsp_ready)) begin
      fail($sformatf("ready high %0d cycles after the core reset release, before the initialization can have finished",
                     edge_count - release_edge));
    end

    // every clock gate opens in reset, so the first edge clears the rings and the response register
    if (!rst_n) begin
      if (reset_edges >= 1 && (exc_hv != '0 || exc_os != '0 || exc_usr != '0)) begin
        fail($sformatf("exception lines hv %h os %h usr %h still high after the first edge of the core reset", exc_hv,
                       exc_os, exc_usr));
      end
      if (reset_edges == 1) begin
        response_cleared = 1;
      end
      reset_edges++;
    end else begin
      reset_edges = 0;
    end
    if (tm_rsp_valid) begin
      response_cleared = 0;
    end else if (response_cleared && tm_rsp_data != '0) begin
      fail($sformatf("tm_rsp_data %h after the core reset, before any response", tm_rsp_data));
      response_cleared = 0;
    end

    if (quiet_watch) begin
      if (mem_req_valid || tm_rsp_valid || exc_hv != idle_hv || exc_os != idle_os || exc_usr != idle_usr ||
          {ntf_ready, tm_req_ready, mem_rsp_ready} != idle_ready) begin
        fail($sformatf("activity at the ports in an idle cycle (mem_req_valid %0b tm_rsp_valid %0b)", mem_req_valid,
                       tm_rsp_valid));
        quiet_watch = 0;
      end
    end

    if (tm_rsp_valid && !tm_rsp_ready) begin
      model.note_backpressure(edge_count);
    end
    if (rst_n) begin
      if (ntf_valid && ntf_ready) begin
        if (trace) $display("trace %0d notification %h", edge_count, ntf_data);
        model.on_notify(edge_count, ntf_data);
        source_last_edge[ntf_data[12:0]] = edge_count;
        ntf_taken = 1;
        accepted++;
        last_ntf_edge = edge_count;
      end
      if (tm_req_valid && tm_req_ready) begin
        if (trace) $display("trace %0d tm request %h", edge_count, tm_req_data);
        model.on_tm_request(edge_count, tm_req_data);
        tm_tickets.push_back(tm_current_ticket);
        tm_taken = 1;
        last_tm_req_edge = edge_count;
      end
      if (tm_rsp_valid && tm_rsp_ready) begin
        int ticket;
        if (trace) $display("trace %0d tm response %h", edge_count, tm_rsp_data);
        model.on_tm_response(edge_count, tm_rsp_data, request);
        ticket = tm_tickets.size() > 0 ? tm_tickets.pop_front() : 0;
        tm_responses[ticket] = tm_rsp_data;
        if (ticket_owner.exists(ticket)) begin
          agent_response(ticket_owner[ticket], request, tm_rsp_data);
          ticket_owner.delete(ticket);
          tm_responses.delete(ticket);
        end
      end
      if (mem_req_valid && mem_req_ready) begin
        if (trace) $display("trace %0d mem request %h", edge_count, mem_req_data);
        model.on_mem_request(edge_count, mem_req_data, r);
        memory_agent.accept(r, edge_count);
      end
      if (mem_rsp_valid && mem_rsp_ready) begin
        r = memory_agent.transferred();
        if (trace) $display("trace %0d mem response %h", edge_count, mem_rsp_data);
        model.on_mem_response(edge_count, r, r.error, r.read_data);
        mem_rsp_taken = 1;
        last_mem_rsp_edge = edge_count;
      end
    end

    model.tick(edge_count);
    memory_agent.perform(edge_count);
    if (agents_on && rst_n) begin
      agents_tick();
    end
  end

  // Readies must fall as soon as the core reset asserts, not at the next edge.
  always @(negedge rst_n) begin
    #0.001;
    if (ntf_ready || tm_req_ready || mem_rsp_ready) begin
      fail("ready still high just after the core reset asserted");
    end
  end

  always @(posedge presetn) apb_after_reset = 1;

  always @(posedge pclk) begin
    if (!presetn && apb_ready) begin
      fail("apb_ready high while presetn is asserted");
    end
    if (presetn && line_checks && ($isunknown(apb_ready) || (apb_ready && $isunknown({apb_slverr, apb_rdata})))) begin
      fail("unknown value on the APB completer outputs");
    end
  end

  // TDO TIMING
  // The flop behind tap_tdo updates after the testbench has noted the falling edge in the same time step.
  // The assertion of trst_n forces tap_tdo low at once.
  realtime last_tck_fall = -1.0;
  realtime last_trst_fall = -1.0;
  bit      tdo_checks = 1'b0;
  longint  tdo_changes = 0;
  longint  tdo_resets = 0;

  always @(negedge tck) last_tck_fall = $realtime;

  always @(negedge trst_n) last_trst_fall = $realtime;

  always @(tap_tdo) begin
    if (tdo_checks) begin
      tdo_changes++;
      if ($realtime != last_tck_fall && $realtime == last_trst_fall && tap_tdo === 1'b0) begin
        tdo_resets++;
      end else if ($realtime != last_tck_fall) begin
        fail($sformatf("tap_tdo changed to %b away from a falling edge of tck (last one at %0.3f ns)", tap_tdo,
                       last_tck_fall));
      end
    end
  end

  // FALLING-EDGE DRIVERS
  always @(negedge clk) begin
    logic [127:0] response;

    // notifications
    if (ntf_taken) begin
      ntf_valid = 0;
      ntf_taken = 0;
    end
    if (!ntf_valid) begin
      logic [63:0] item;
      if (ntf_items.size() > 0) begin
        ntf_data = ntf_items.pop_front();
        ntf_valid = 1;
      end else if (next_notification(item)) begin
        ntf_data = item;
        ntf_valid = 1;
      end
    end

    // management requests
    if (tm_taken) begin
      tm_req_valid = 0;
      tm_taken = 0;
    end
    if (!tm_req_valid && tm_queue_data.size() > 0) begin
      tm_req_data = tm_queue_data.pop_front();
      tm_current_ticket = tm_queue_ticket.pop_front();
      tm_req_valid = 1;
    end
    tm_rsp_ready = random.chance(tm_ready_percent);

    // memory
    if (mem_rsp_taken) begin
      mem_rsp_valid = 0;
      mem_rsp_taken = 0;
    end
    if (!mem_rsp_valid && memory_agent.choose(edge_count, response)) begin
      mem_rsp_data = response;
      mem_rsp_valid = 1;
    end
    mem_req_ready = random.chance(memory_agent.ready_percent);
  end

  // NOTIFICATION SOURCE
  function automatic bit source_locked(int source);
    int key;
    int queue;
    if (source_lock[source]) return 1;
    queue = model.queue_of_source(source);
    if (queue >= 0 && queue_lock.exists(queue) && queue_lock[queue] > 0) return 1;
    key = model.key_of_source(source);
    return key >= 0 && vp_lock[key] > 0;
  endfunction

  function automatic logic [1:0] operation_for(int source);
    case (model.state[source])
      ES_RESET: return random.chance(90) ? NTF_TRIGGER : NTF_EOI;
      ES_PENDING: return random.chance(50) ? NTF_TRIGGER : NTF_EOI;
      ES_QUEUED: return random.chance(80) ? NTF_EOI : NTF_TRIGGER;
      default: return random.chance(50) ? NTF_TRIGGER : NTF_EOI;
    endcase
  endfunction

  function automatic bit next_notification(output logic [63:0] item);
    int source;
    item = '0;
    if (ntf_mode == NTF_OFF || hot_sources.size() == 0) return 0;
    if (ntf_mode == NTF_QUARTER && edge_count % 8 != 7) return 0;
    if (ntf_mode == NTF_RANDOM && !random.chance(ntf_density)) return 0;
    for (int attempt = 0; attempt < 4; attempt++) begin
      source = hot_sources[random.range(0, hot_sources.size() - 1)];
      if (!source_locked(source)) begin
        if (ntf_junk) begin
          item = {random.next32(), random.next32()};
        end
        item[12:0] = 13'(source);
        item[17:16] = random.chance(ntf_reserved_percent) ? 2'(random.range(2, 3)) : operation_for(source);
        return 1;
      end
    end
    return 0;
  endfunction

  // MANAGEMENT REQUESTS
  function automatic logic [63:0] tm_word(logic [3:0] operation, int ring, int thread, int vp = 0, int value = 0);
    logic [63:0] word;
    word = '0;
    if (tm_junk) begin
      word = {random.next32(), random.next32()};
      word[63:56] = '0;
      word[55] = random.next32() % 2;
      if (operation != TM_SET_PRIO) word[3:0] = random.next32() % 16;
    end
    word[63:60] = operation;
    word[57:56] = 2'(ring);
    word[54:48] = 7'(thread);
    word[47:40] = request_id;
    request_id++;
    word[24:16] = 9'(vp);
    if (operation == TM_SET_PRIO) word[3:0] = 4'(value);
    return word;
  endfunction

  function automatic int tm_send(logic [63:0] word);
    int ticket;
    ticket = ticket_next++;
    tm_queue_data.push_back(word);
    tm_queue_ticket.push_back(ticket);
    return ticket;
  endfunction

  task automatic tm_wait(int ticket, output logic [63:0] response);
    longint start;
    start = edge_count;
    while (!tm_responses.exists(ticket)) begin
      @(posedge clk);
      if (edge_count - start > 3000) begin
        fail($sformatf("no management response after 3000 cycles (ticket %0d)", ticket));
        finish_fail();
      end
    end
    response = tm_responses[ticket];
    tm_responses.delete(ticket);
  endtask

  task automatic tm_call(logic [63:0] word, output logic [63:0] response);
    tm_wait(tm_send(word), response);
  endtask

  task automatic tm_expect(logic [63:0] word, logic [32:0] expected, logic [32:0] mask = '1);
    logic [63:0] response;
    tm_call(word, response);
    if ((response[32:0] & mask) != (expected & mask)) begin
      fail($sformatf("request %h: response %h, expected result %h", word, response, expected));
    end
  endtask

  // Send many requests back to back and wait for all of them.
  task automatic tm_batch(logic [63:0] words[$]);
    int tickets[$];
    logic [63:0] response;
    foreach (words[i]) begin
      tickets.push_back(tm_send(words[i]));
    end
    foreach (tickets[i]) begin
      tm_wait(tickets[i], response);
    end
  endtask

  // THREAD AGENTS
  function automatic void agents_clear();
    foreach (agent_outstanding[u]) begin
      agent_outstanding[u] = 0;
      agent_restore_at[u] = 0;
      agent_restore_ring[u] = 0;
      agent_ring_choice[u] = 1;
    end
  endfunction

  function automatic int unit_ring(int unit);
    return unit % 3 == 0 ? agent_ring_choice[unit] : unit % 3 + 1;
  endfunction

  function automatic void agent_send(int unit, logic [63:0] word);
    int ticket;
    ticket = tm_send(word);
    ticket_owner[ticket] = unit;
    agent_outstanding[unit]++;
  endfunction

  function automatic void agents_tick();
    for (int u = 0; u < UNITS; u++) begin
      bit line;
      case (u % 3)
        0: line = exc_hv[u / 3];
        1: line = exc_os[u / 3];
        default: line = exc_usr[u / 3];
      endcase
      if (agent_outstanding[u] != 0 || tm_queue_data.size() > 12) continue;
      if (agent_restore_at[u] != 0) begin
        if (edge_count >= agent_restore_at[u]) begin
          agent_restore_at[u] = 0;
          agent_send(u, tm_word(TM_SET_PRIO, agent_restore_ring[u], u / 3, 0, agent_restore_value));
        end
      end else if (line) begin
        agent_send(u, tm_word(TM_ACK, unit_ring(u), u / 3));
      end
    end
  endfunction

  function automatic void agent_response(int unit, logic [63:0] request, logic [63:0] response);
    agent_outstanding[unit]--;
    if (request[63:60] == TM_ACK) begin
      if (response[3:0] != TM_NONE) begin
        agent_restore_at[unit] = edge_count + random.range(2, agent_delay_high);
        agent_restore_ring[unit] = int'(request[57:56]);
      end else if (unit % 3 == 0) begin
        agent_ring_choice[unit] = 1 - agent_ring_choice[unit];
      end
    end
  endfunction

  // APB
  function automatic bit is_command(logic [11:0] address);
    return address inside {REG_SRC_STATE, REG_SRC_QUERY, REG_ASN_INVAL, REG_DESC_SYNC, REG_ES_FILL};
  endfunction

  task automatic apb_access(bit write, logic [11:0] address, logic [31:0] wdata, output logic [31:0] rdata,
                            output bit slverr, output bit aborted);
    int waited;
    longint resets_before;
    bit settled_before;
    bit first_after_reset;
    while (apb_busy) @(posedge pclk);
    apb_busy = 1;
    aborted = 0;
    rdata = '0;
    slverr = 0;
    @(negedge pclk);
    resets_before = core_resets;
    settled_before = core_settled;
    first_after_reset = apb_after_reset;
    apb_after_reset = 0;
    apb_sel = 1;
    apb_enable = 0;
    apb_write = write;
    apb_addr = address;
    apb_wdata = wdata;
    @(negedge pclk);
    apb_enable = 1;
    waited = 0;
    forever begin
      @(posedge pclk);
      if (!presetn) begin
        aborted = 1;
        break;
      end
      if (apb_ready) begin
        rdata = apb_rdata;
        slverr = apb_slverr;
        break;
      end
      waited++;
      if (waited > 3000) begin
        fail($sformatf("APB access to %h never completed", address));
        finish_fail();
      end
    end
    apb_accesses++;
    if (trace) $display("trace %0d APB %s %h data %h rdata %h slverr %0b aborted %0b wait states %0d", edge_count,
                        write ? "write" : "read", address, wdata, rdata, slverr, aborted, waited);

    // wait states
    // An access cut by either reset, or made before the initialization is seen done, has no fixed count.
    // The first access after a presetn release also waits for the reset synchronizer and handshake.
    if (!aborted && core_resets != resets_before) begin
      if (!slverr) fail($sformatf("APB access to %h cut by a core reset completed without apb_slverr", address));
    end else if (!aborted && settled_before && first_after_reset && !(write && is_command(address))) begin
      apb_first_checks++;
      if (waited < APB_WAIT_STATES || waited > APB_WAIT_STATES_FIRST) begin
        fail($sformatf("first APB access after presetn (%h) completed after %0d wait states, expected %0d to %0d",
                       address, waited, APB_WAIT_STATES, APB_WAIT_STATES_FIRST));
      end
    end else if (!aborted && settled_before) begin
      apb_wait_checks++;
      if (write && is_command(address) ? waited < APB_WAIT_STATES : waited != APB_WAIT_STATES) begin
        fail($sformatf("APB %s of %h completed after %0d wait states, expected %s%0d", write ? "write" : "read", address,
                       waited, write && is_command(address) ? "at least " : "", APB_WAIT_STATES));
      end
    end
    @(negedge pclk);
    apb_sel = 0;
    apb_enable = 0;
    apb_busy = 0;
  endtask

  task automatic apb_write_reg(logic [11:0] address, logic [31:0] data, bit expect_error = 0);
    logic [31:0] rdata;
    bit slverr;
    bit aborted;
    apb_access(1, address, data, rdata, slverr, aborted);
    if (slverr != expect_error) begin
      fail($sformatf("APB write %h <= %h: slverr %0b, expected %0b", address, data, slverr, expect_error));
    end
  endtask

  // The write data of a read is don't-care, and a caller may drive it with junk.
  task automatic apb_read_reg(logic [11:0] address, output logic [31:0] data, input bit expect_error = 0,
                              input logic [31:0] junk = '0);
    bit slverr;
    bit aborted;
    apb_access(0, address, junk, data, slverr, aborted);
    if (slverr != expect_error) begin
      fail($sformatf("APB read %h: slverr %0b, expected %0b", address, slverr, expect_error));
    end
  endtask

  task automatic apb_expect(logic [11:0] address, logic [31:0] expected, logic [31:0] junk = '0);
    logic [31:0] data;
    apb_read_reg(address, data, 0, junk);
    if (data != expected) begin
      fail($sformatf("APB read %h = %h, expected %h", address, data, expected));
    end
  endtask

  // SOFTWARE COMMANDS
  // Notifications that the block has accepted but not yet taken through the state table may be ordered
  // either way against a command for the same source, so commands wait until the source has been quiet for
  // longer than the intake can hold a notification.
  task automatic wait_source_settled(int source);
    longint start;
    start = edge_count;
    while (ntf_valid && ntf_data[12:0] == 13'(source)) @(posedge clk);
    while (model.fill_source.size() != 0 || (edge_count - source_last_edge[source] < 300 &&
           !(ports_quiet() && edge_count - source_last_edge[source] > 30))) begin
      @(posedge clk);
      if (edge_count - start > 5000) begin
        fail($sformatf("testbench: source %0d never settled", source));
        break;
      end
    end
  endtask

  // A push or pull waits for the events already forwarded to its VP, and for one still held at the port.
  task automatic wait_vp_settled(int key);
    while (model.inflight[key] != 0 || (ntf_valid && model.key_of_source(int'(ntf_data[12:0])) == key)) begin
      @(posedge clk);
    end
  endtask

  task automatic sw_src_state(int source, logic [1:0] value);
    source_lock[source] = 1;
    @(posedge clk);
    wait_source_settled(source);
    apb_write_reg(REG_SRC_STATE, {14'b0, value, 3'b0, 13'(source)});
    model.state[source] = value;
    source_lock[source] = 0;
  endtask

  task automatic sw_src_query(int source);
    logic [31:0] data;
    source_lock[source] = 1;
    @(posedge clk);
    wait_source_settled(source);
    apb_write_reg(REG_SRC_QUERY, 32'(source));
    apb_read_reg(REG_SRC_RESULT, data);
    if (data != {1'b1, 29'b0, model.state[source]}) begin
      fail($sformatf("SRC_RESULT for source %0d is %h, expected state %0d", source, data, model.state[source]));
    end
    source_lock[source] = 0;
  endtask

  task automatic sw_es_fill(logic [1:0] value);
    int saved;
    saved = ntf_mode;
    ntf_mode = NTF_OFF;
    wait_notifications_done();
    apb_write_reg(REG_ES_FILL, {30'b0, value});
    foreach (model.state[s]) begin
      model.state[s] = value;
    end
    ntf_mode = saved;
  endtask

  task automatic sw_asn_inval(int source);
    apb_write_reg(REG_ASN_INVAL, 32'(source));
    model.asn_invalidated[source] = edge_count;
  endtask

  // Waits for the queue's events, syncs its descriptor and checks the word written back.
  task automatic sw_desc_sync(int queue, bit check = 1);
    QueueState q;
    longint start;
    q = model.queues[queue];
    queue_lock[queue] = queue_lock.exists(queue) ? queue_lock[queue] + 1 : 1;
    start = edge_count;
    while (q.expected.size() != 0 || q.writebacks != 0 ||
           (ntf_valid && model.queue_of_source(int'(ntf_data[12:0])) == queue)) begin
      @(posedge clk);
      if (edge_count - start > 5000) begin
        fail($sformatf("queue %0d events never written", queue));
        break;
      end
    end
    apb_write_reg(REG_DESC_SYNC, 32'(queue));
    q.invalidated = edge_count;
    if (q.writebacks != 0) begin
      fail($sformatf("DESC_SYNC of queue %0d completed before its write-back was acknowledged", queue));
    end
    if (check && model.read_word(model.desc_address(queue)) != q.word0_at(q.issued)) begin
      fail($sformatf("queue %0d descriptor in memory after sync is %h, expected %h", queue,
                     model.read_word(model.desc_address(queue)), q.word0_at(q.issued)));
    end
    queue_lock[queue]--;
  endtask

  // TEST ACCESS PORT
  task automatic tap_cycle(bit tms, bit tdi, output bit tdo);
    tap_tms = tms;
    tap_tdi = tdi;
    #10;
    tdo = tap_tdo;
    tck = 1;
    #10;
    tck = 0;
  endtask

  task automatic tap_idle(int cycles);
    bit tdo;
    repeat (cycles) tap_cycle(0, 0, tdo);
  endtask

  task automatic tap_reset_by_tms();
    bit tdo;
    repeat (5) tap_cycle(1, 0, tdo);
    tap_cycle(0, 0, tdo);
  endtask

  // From Run-Test/Idle back to Run-Test/Idle.
  task automatic tap_shift(bit instruction, logic [31:0] data_in, int length, output logic [31:0] data_out);
    bit tdo;
    data_out = '0;
    tap_cycle(1, 0, tdo);
    if (instruction) tap_cycle(1, 0, tdo);
    tap_cycle(0, 0, tdo);
    tap_cycle(0, 0, tdo);
    for (int i = 0; i < length; i++) begin
      tap_cycle(i == length - 1, data_in[i], tdo);
      data_out[i] = tdo;
    end
    tap_cycle(1, 0, tdo);
    tap_cycle(0, 0, tdo);
  endtask

  // A data scan of IDCODE split by Pause-DR, then an instruction scan split by Pause-IR.
  task automatic tap_check_pauses();
    logic [31:0] value;
    logic [3:0] captured;
    bit tdo;
    value = '0;
    tap_cycle(1, 0, tdo);
    tap_cycle(0, 0, tdo);
    tap_cycle(0, 0, tdo);
    for (int i = 0; i < 32; i++) begin
      tap_cycle(i == 12 || i == 31, 0, tdo);
      value[i] = tdo;
      if (i == 12) begin
        tap_cycle(0, 0, tdo);
        tap_cycle(0, 0, tdo);
        tap_cycle(1, 0, tdo);
        tap_cycle(0, 0, tdo);
      end
    end
    tap_cycle(1, 0, tdo);
    tap_cycle(0, 0, tdo);
    if (value != IDCODE) fail($sformatf("IDCODE read through Pause-DR %h, expected %h", value, IDCODE));
    tap_cycle(1, 0, tdo);
    tap_cycle(1, 0, tdo);
    tap_cycle(0, 0, tdo);
    tap_cycle(0, 0, tdo);
    tap_cycle(0, 1, tdo);
    captured[0] = tdo;
    tap_cycle(1, 1, tdo);
    captured[1] = tdo;
    tap_cycle(0, 0, tdo);
    tap_cycle(1, 0, tdo);
    tap_cycle(0, 0, tdo);
    tap_cycle(0, 1, tdo);
    captured[2] = tdo;
    tap_cycle(1, 1, tdo);
    captured[3] = tdo;
    tap_cycle(1, 0, tdo);
    tap_cycle(0, 0, tdo);
    if (captured != 4'b0001) fail($sformatf("instruction register captured %b through Pause-IR", captured));
    tap_shift(0, 32'h0000_0003, 3, value);
    if (value[2:0] != 3'b110) fail($sformatf("bypass after a paused instruction scan shifted out %b", value[2:0]));
  endtask

  task automatic tap_instruction(logic [3:0] code);
    logic [31:0] captured;
    tap_shift(1, 32'(code), 4, captured);
    if (captured[3:0] != 4'b0001) begin
      fail($sformatf("instruction register captured %b, expected 0001", captured[3:0]));
    end
  endtask

  task automatic tap_check_idcode();
    logic [31:0] value;
    tap_shift(0, '0, 32, value);
    if (value != IDCODE) begin
      fail($sformatf("IDCODE read %h, expected %h", value, IDCODE));
    end
  endtask

  task automatic bist_request(bit value);
    logic [31:0] unused;
    tap_instruction(IR_BIST_CTRL);
    tap_shift(0, 32'(value), 1, unused);
  endtask

  task automatic bist_status(output logic [15:0] status);
    logic [31:0] value;
    tap_instruction(IR_BIST_STATUS);
    tap_shift(0, '0, 16, value);
    status = value[15:0];
  endtask

  // RESETS AND INITIALIZATION
  task automatic random_phase();
    @(negedge clk);
    #(period_ns * (0.05 * real'(random.range(1, 17)) + 0.013));
  endtask

  // Keep reset changes off the sampling edge so that the checks at that edge are not a race.
  task automatic away_from_edge();
    real phase;
    phase = $realtime - last_posedge_ns;
    if (phase < 0.1 || phase > period_ns - 0.1) #0.2;
  endtask

  task automatic assert_core_reset();
    line_checks = 0;
    rst_n = 0;
    core_resets++;
    core_settled = 0;
    model.core_reset();
    memory_agent.core_reset();
    tm_tickets.delete();
    tm_queue_data.delete();
    tm_queue_ticket.delete();
    ticket_owner.delete();
    agents_clear();
    foreach (queue_lock[q]) begin
      queue_lock[q] = 0;
    end
    foreach (vp_lock[k]) begin
      vp_lock[k] = 0;
    end
    fork
      begin
        repeat (3) @(posedge clk);
        if (!rst_n) begin
          line_checks = 1;
        end
      end
    join_none
  endtask

  task automatic release_core_reset();
    rst_n = 1;
    release_edge = edge_count;
    ready_allowed_edge = edge_count + 256;
    model.core_reset_release();
    line_checks = 1;
  endtask

  task automatic core_reset(int cycles);
    random_phase();
    assert_core_reset();
    repeat (cycles) @(posedge clk);
    random_phase();
    release_core_reset();
  endtask

  // Polls STATUS end_edge the initialization after a core reset has finished.
  task automatic wait_initialization();
    logic [31:0] data;
    bit slverr;
    bit aborted;
    longint start;
    start = edge_count;
    forever begin
      apb_access(0, REG_STATUS, '0, data, slverr, aborted);
      if (!slverr && !aborted) begin
        if (data[0] !== 1'b1) begin
          fail($sformatf("STATUS read %h without error before the initialization finished", data));
        end else begin
          core_settled = 1;
          break;
        end
      end
      if (edge_count - start > 4000) begin
        fail("initialization never finished");
        finish_fail();
      end
    end
    if (edge_count - release_edge < 256) begin
      fail($sformatf("initialization reported done %0d cycles after the reset release", edge_count - release_edge));
    end
  endtask

  // The resets fall just after time zero so that their asynchronous assertion is an event.
  task automatic power_up();
    #0.2;
    rst_n = 0;
    core_resets++;
    presetn = 0;
    trst_n = 0;
    repeat (4) @(posedge clk);
    line_checks = 1;
    repeat (6) @(posedge clk);
    random_phase();
    release_core_reset();
    @(posedge pclk);
    @(posedge pclk);
    #3.1;
    presetn = 1;
    #7.7;
    trst_n = 1;
    tdo_checks = 1;
    wait_initialization();
    apb_expect(REG_ID, ID_VALUE);
    apb_expect(REG_CONFIG, 32'(THREADS));

    // the initialization leaves every source off
    sw_src_query(16'h0005);
    sw_src_query(16'h0FF2);
    sw_src_query(16'h1009);
    sw_src_query(16'h1FFE);
  endtask

  // SOFTWARE SET-UP
  task automatic software_setup();
    apb_write_reg(REG_ASN_BASE_LO, ASN_BASE[31:0]);
    apb_write_reg(REG_ASN_BASE_HI, {24'b0, ASN_BASE[39:32]});
    apb_write_reg(REG_DESC_BASE_LO, DESC_BASE[31:0]);
    apb_write_reg(REG_DESC_BASE_HI, {24'b0, DESC_BASE[39:32]});
    model.asn_base = ASN_BASE;
    model.desc_base = DESC_BASE;
    apb_expect(REG_ASN_BASE_LO, ASN_BASE[31:0]);
    apb_expect(REG_DESC_BASE_HI, {24'b0, DESC_BASE[39:32]});
    sw_es_fill(ES_RESET);
  endtask

  // Every ring accepts all priorities, and the listed VPs are dispatched.
  task automatic ring_setup(int os_vp[int], int usr_vp[int]);
    logic [63:0] words[$];
    for (int t = 0; t < THREADS; t++) begin
      for (int ring = 0; ring < 4; ring++) begin
        words.push_back(tm_word(TM_SET_PRIO, ring, t, 0, 8));
      end
    end
    foreach (os_vp[t]) begin
      words.push_back(tm_word(TM_PUSH, RING_OS, t, os_vp[t]));
    end
    foreach (usr_vp[t]) begin
      words.push_back(tm_word(TM_PUSH, RING_USR, t, usr_vp[t]));
    end
    tm_batch(words);
  endtask

  // WAITING
  task automatic wait_cycles(int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic wait_notifications_done();
    longint start;
    start = edge_count;
    while (ntf_valid || ntf_items.size() > 0) begin
      @(posedge clk);
      if (edge_count - start > 5000) begin
        fail("notification never accepted");
        finish_fail();
      end
    end
  endtask

  function automatic bit ports_quiet();
    return !ntf_valid && ntf_items.size() == 0 && !tm_req_valid && tm_queue_data.size() == 0 && memory_agent.idle() &&
           !mem_req_valid && model.quiet();
  endfunction

  task automatic wait_quiet(int limit = 6000);
    longint start;
    int calm;
    start = edge_count;
    calm = 0;
    while (calm < 8) begin
      @(posedge clk);
      calm = ports_quiet() ? calm + 1 : 0;
      if (edge_count - start > limit) begin
        fail($sformatf("the block did not drain within %0d cycles:%s; notification valid %0b, %0d queued requests, memory idle %0b",
                       limit, model.busy_report(), ntf_valid, tm_queue_data.size(), memory_agent.idle()));
        finish_fail();
      end
    end
  endtask

  // Watch a line rise and return the number of edges since the acknowledge at the memory port.
  task automatic line_latency(int unit, output int latency);
    longint start;
    bit line;
    start = edge_count;
    latency = -1;
    forever begin
      @(posedge clk);
      case (unit % 3)
        0: line = exc_hv[unit / 3];
        1: line = exc_os[unit / 3];
        default: line = exc_usr[unit / 3];
      endcase
      if (line) begin
        latency = int'(edge_count - 1 - last_mem_rsp_edge);
        break;
      end
      if (edge_count - start > 400) begin
        fail($sformatf("exception line of %s never rose", model.units[unit].name()));
        break;
      end
    end
  endtask

  // Idle with every check on: no SRAM enabled and nothing moves at the ports.
  task automatic idle_window(int cycles);
    @(negedge clk);
    idle_hv = exc_hv;
    idle_os = exc_os;
    idle_usr = exc_usr;
    idle_ready = {ntf_ready, tm_req_ready, mem_rsp_ready};
    ipc_sram_fault_pkg::idle_window = 1;
    quiet_watch = 1;
    repeat (cycles) @(posedge clk);
    @(negedge clk);
    quiet_watch = 0;
    ipc_sram_fault_pkg::idle_window = 0;
  endtask

  // END OF RUN
  task automatic check_counters();
    logic [31:0] data;
    for (int c = 0; c < COUNTERS; c++) begin
      apb_read_reg(REG_COUNTER + 12'(4 * c), data);
      if (data < 32'(model.counters[c]) || data > 32'(model.counters[c] + model.counter_slack[c])) begin
        fail($sformatf("counter at %h is %0d, expected %0d (up to %0d more allowed)", REG_COUNTER + 12'(4 * c), data,
                       model.counters[c], model.counter_slack[c]));
      end
      model.counters[c] = data;
      model.counter_slack[c] = 0;
    end
  endtask

  task automatic check_all_rings();
    logic [63:0] words[$];
    for (int t = 0; t < THREADS; t++) begin
      for (int ring = 0; ring < 4; ring++) begin
        words.push_back(tm_word(TM_READ, ring, t));
      end
    end
    tm_batch(words);
  endtask

  task automatic finish_fail();
    $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  endtask

  task automatic finish_run();
    ntf_mode = NTF_OFF;
    wait_quiet();
    agents_on = 0;
    wait_quiet();
    wait_cycles(32);
    idle_window(200);
    check_counters();
    check_all_rings();
    wait_quiet();
    report();
  endtask

  task automatic report();
    errors += ipc_sram_fault_pkg::idle_violations;
    $display("run %s: %0d cycles, %0d notifications accepted, %0d management responses, %0d errors", test_name,
             edge_count, accepted, model.response_count, errors);
    $display("checked %0d queue writes, %0d write-backs, %0d presentations, %0d escalations, %0d drops, %0d stale responses",
             model.writes_checked, model.writebacks_checked, model.counters[CNT_PRESENT], model.counters[CNT_ESCALATE],
             model.counters[CNT_DROP], model.counters[CNT_STALE]);
    $display("checked the wait states of %0d of %0d APB accesses (%0d first after presetn) and the edge of %0d tap_tdo changes (%0d with trst_n)",
             apb_wait_checks + apb_first_checks, apb_accesses, apb_first_checks, tdo_changes, tdo_resets);
    $display("%0d pushes of a VP already dispatched on another ring of its level", model.second_rings);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // TESTS
  int os_vp[int];
  int usr_vp[int];
  int mobile_vps[$];                                      // level * VPS + VP

  function automatic logic [63:0] notification(int source, logic [1:0] operation);
    logic [63:0] word;
    word = '0;
    word[12:0] = 13'(source);
    word[17:16] = operation;
    return word;
  endfunction

  function automatic void add_source(int source, int queue, bit valid = 1);
    model.set_assignment(source, valid, queue, random.next32());
    hot_sources.push_back(source);
  endfunction

  function automatic void add_queue(int queue, int level, int target, int event_priority, int escalate_thread = 0,
                                    int escalate_priority = 0, bit escalate = 0, int size = -1, bit enable = 1);
    int chosen;
    chosen = size >= 0 ? size : random.range(1, 5);
    model.set_queue(queue, chosen, enable, random.range(0, (1 << chosen) - 1), random.range(0, 1),
                    Model::make_word1(level, target, event_priority, escalate_thread, escalate_priority, escalate));
  endfunction

  // All threads have an OS and a user VP. Queues come in fours (OS match, user match, hypervisor,
  // hardware or an undispatched VP that escalates), spread over the threads so that every thread
  // gets two of its rings used when there are 128 queues; flip swaps the even and odd threads.
  function automatic void world_standard(int sources, int queues, bit flip = 0);
    int stride;
    stride = 2 * (128 / queues > 1 ? 128 / queues : 1);
    for (int t = 0; t < THREADS; t++) begin
      os_vp[t] = 64 + t;
      usr_vp[t] = 256 + t;
    end
    for (int q = 0; q < queues; q++) begin
      int even;
      int odd;
      even = ((q / 4) * stride + int'(flip)) % THREADS;
      odd = ((q / 4) * stride + 1 - int'(flip)) % THREADS;
      case (q % 4)
        0: add_queue(q, RING_OS, 64 + even, random.range(0, 7));
        1: add_queue(q, RING_USR, 256 + odd, random.range(0, 7));
        2: add_queue(q, RING_HV, odd, random.range(0, 7));
        default: begin
          if ((q / 4) % 4 == 3) begin
            add_queue(q, RING_OS, 400 + q, random.range(0, 7), even, random.range(0, 7), 1);
          end else begin
            add_queue(q, RING_HW, even, random.range(0, 7));
          end
        end
      endcase
    end
    for (int s = 0; s < sources; s++) begin
      add_source(s, s % queues);
    end
  endfunction

  // Rebuild the memory image after a core reset, as software would.
  function automatic void world_reload();
    foreach (model.queues[q]) begin
      model.set_queue(q, model.queues[q].size, model.queues[q].enable, model.queues[q].start_index,
                      model.queues[q].start_generation, model.queues[q].word1);
    end
  endfunction

  task automatic bring_up();
    power_up();
    software_setup();
    ring_setup(os_vp, usr_vp);
  endtask

  task automatic sync_after_edge();
    @(posedge clk);
    #(period_ns * 0.25);
  endtask

  // Notifications that make the source forward exactly one event.
  task automatic fire(int source);
    wait_notifications_done();
    case (model.state[source])
      ES_RESET: ntf_items.push_back(notification(source, NTF_TRIGGER));
      ES_PENDING: begin
        ntf_items.push_back(notification(source, NTF_EOI));
        ntf_items.push_back(notification(source, NTF_TRIGGER));
      end
      ES_QUEUED: ntf_items.push_back(notification(source, NTF_EOI));
      default: fail($sformatf("testbench: source %0d is off", source));
    endcase
    wait_notifications_done();
  endtask

  // Back-to-back notifications that forward one event for each listed source, in order.
  task automatic fire_burst(int sources[$]);
    logic [1:0] state[int];
    foreach (sources[i]) begin
      int s;
      s = sources[i];
      if (!state.exists(s)) state[s] = model.state[s];
      case (state[s])
        ES_RESET: begin
          ntf_items.push_back(notification(s, NTF_TRIGGER));
          state[s] = ES_PENDING;
        end
        ES_PENDING: begin
          ntf_items.push_back(notification(s, NTF_TRIGGER));
          ntf_items.push_back(notification(s, NTF_EOI));
          state[s] = ES_PENDING;
        end
        default: begin
          ntf_items.push_back(notification(s, NTF_EOI));
          state[s] = ES_PENDING;
        end
      endcase
    end
    wait_notifications_done();
  endtask

  task automatic wait_held_write();
    longint start;
    bit found;
    start = edge_count;
    found = 0;
    while (!found) begin
      @(posedge clk);
      foreach (memory_agent.pending[i]) begin
        if (memory_agent.pending[i].tag[6:5] == KIND_QUEUE_WRITE && memory_agent.pending[i].performed &&
            memory_agent.pending[i].respond_edge <= edge_count && !memory_agent.pending[i].stale) begin
          found = 1;
        end
      end
      if (edge_count - start > 2000) begin
        fail("queue write never issued");
        finish_fail();
      end
    end
  endtask

  // Release the held write acknowledge at edge A and transfer a management request at edge A + offset.
  task automatic release_and_request(logic [63:0] word, int offset, output int ticket, output longint ack_edge,
                                     output longint request_edge);
    longint a;
    longint t;
    bit released;
    bit sent;
    sync_after_edge();
    a = edge_count + 2 + (offset < 0 ? -offset : 0);
    t = a + offset;
    released = 0;
    sent = 0;
    ticket = 0;
    while (!released || !sent) begin
      if (edge_count + 1 == a) begin
        memory_agent.release_one = 1;
        released = 1;
      end
      if (edge_count + 1 == t) begin
        ticket = tm_send(word);
        sent = 1;
      end
      sync_after_edge();
    end
    while (edge_count < a || edge_count < t) sync_after_edge();
    ack_edge = last_mem_rsp_edge;
    request_edge = last_tm_req_edge;
    if (ack_edge != a || request_edge != t) begin
      fail($sformatf("testbench could not line up the acknowledge (edge %0d, wanted %0d) and the request (edge %0d, wanted %0d)",
                     ack_edge, a, request_edge, t));
    end
  endtask

  // Send a request at a known edge T and check the line before edge T + 1 and after it.
  task automatic tm_timed(logic [63:0] word, int unit, bit line_before, bit line_after, output logic [63:0] response);
    int ticket;
    bit line;
    sync_after_edge();
    ticket = tm_send(word);
    sync_after_edge();
    if (last_tm_req_edge != edge_count) begin
      fail("testbench: timed request not accepted at once");
    end
    line = unit % 3 == 0 ? exc_hv[unit / 3] : unit % 3 == 1 ? exc_os[unit / 3] : exc_usr[unit / 3];
    if (line != line_before) begin
      fail($sformatf("%s: line %0b at the request edge, expected %0b", model.units[unit].name(), line, line_before));
    end
    sync_after_edge();
    line = unit % 3 == 0 ? exc_hv[unit / 3] : unit % 3 == 1 ? exc_os[unit / 3] : exc_usr[unit / 3];
    if (line != line_after) begin
      fail($sformatf("%s: line %0b one edge after request %h, expected %0b", model.units[unit].name(), line, word, line_after));
    end
    tm_wait(ticket, response);
  endtask

  task automatic expect_latency(int unit, int bound, string what);
    int latency;
    line_latency(unit, latency);
    $display("latency %s: %0d cycles from the write acknowledge to the line (bound %0d)", what, latency, bound);
    if (latency > bound || latency < 1) begin
      fail($sformatf("%s latency %0d, bound %0d", what, latency, bound));
    end
  endtask

  function automatic int unit_of(int thread, int ring);
    return ring < 2 ? 3 * thread : 3 * thread + ring - 1;
  endfunction

  task automatic print_window(longint start_edge, longint start_accepted, real start_ns, string figure);
    real cycles;
    real count;
    cycles = real'(edge_count - start_edge);
    count = real'(accepted - start_accepted);
    if (count < 1) count = 1;
    $display("FIGURE %s %0.4f", figure, cycles / count);
    $display("FIGURE window_start_ns %0.1f", start_ns);
    $display("FIGURE window_end_ns %0.1f", $realtime);
  endtask

  // WORKLOAD
  task automatic test_workload();
    longint start_edge;
    longint start_accepted;
    real start_ns;
    int burst[$];
    world_standard(128, 128);
    bring_up();
    agents_on = 1;
    foreach (hot_sources[i]) begin
      ntf_items.push_back(notification(hot_sources[i], NTF_TRIGGER));
    end
    wait_quiet();

    // one source, one state word and one queue back to back
    burst = '{5, 5, 5, 6, 7, 6, 37, 5, 6};
    fire_burst(burst);
    wait_quiet();

    ntf_mode = NTF_FULL;
    wait_cycles(100);
    start_edge = edge_count;
    start_accepted = accepted;
    start_ns = $realtime;
    wait_cycles(2000);
    memory_agent.latency_low = 24;
    wait_cycles(2000);
    print_window(start_edge, start_accepted, start_ns, "notify_cycles");
    memory_agent.latency_low = 12;
    finish_run();
  endtask

  task automatic test_quarter();
    longint start_edge;
    longint start_accepted;
    real start_ns;
    world_standard(128, 128, 1);
    bring_up();
    agents_on = 1;
    foreach (hot_sources[i]) begin
      ntf_items.push_back(notification(hot_sources[i], NTF_TRIGGER));
    end
    wait_quiet();

    // the first write acknowledge of this stretch arrives with every unit asleep
    wait_cycles(200);
    ntf_mode = NTF_QUARTER;
    start_edge = edge_count;
    start_accepted = accepted;
    start_ns = $realtime;
    wait_cycles(3000);
    print_window(start_edge, start_accepted, start_ns, "quarter_notify_cycles");
    finish_run();
  endtask

  // IDLE
  task automatic test_idle();
    real start_ns;
    logic [63:0] response;
    logic [15:0] status;
    int hv_source;
    int unit;
    world_standard(64, 32);
    add_queue(40, RING_HV, 50, 3);
    model.set_assignment(100, 1, 40, 32'h1D1E_0100);
    bring_up();
    agents_on = 1;
    ntf_mode = NTF_RANDOM;
    ntf_density = 30;
    wait_cycles(600);
    ntf_mode = NTF_OFF;
    wait_quiet();
    wait_cycles(100);
    wait_quiet();
    agents_on = 0;
    wait_cycles(32);

    start_ns = $realtime;
    idle_window(2500);
    $display("FIGURE window_start_ns %0.1f", start_ns);
    $display("FIGURE window_end_ns %0.1f", $realtime);

    // a notification and, much later, its write acknowledge, each arriving with the block asleep
    hv_source = 100;
    unit = unit_of(50, RING_HV);
    memory_agent.freeze = 1;
    fire(hv_source);
    wait_held_write();
    wait_cycles(300);
    sync_after_edge();
    memory_agent.release_one = 1;
    expect_latency(unit, DIRECT_LATENCY, "direct presentation after idle");
    memory_agent.freeze = 0;
    wait_quiet();
    wait_cycles(32);
    idle_window(300);

    // an acknowledge from full idle takes effect at the next edge
    tm_timed(tm_word(TM_ACK, RING_HV, 50), unit, 1, 0, response);
    if (response[32:0] != 33'd3) fail($sformatf("acknowledge after idle returned %h, expected 3", response));
    wait_quiet();
    wait_cycles(32);
    idle_window(300);

    // the test clock never ran, so the BIST can never have started
    tap_cycle(1, 0, status[0]);
    tap_cycle(1, 0, status[0]);
    tap_reset_by_tms();
    bist_status(status);
    if (status[3:0] != 4'b0000) begin
      fail($sformatf("BIST status %h with the test clock stopped since power-up", status));
    end
    finish_run();
  endtask

  // RINGS, MANAGEMENT PORT AND REGISTERS
  task automatic test_ring();
    logic [63:0] response;
    logic [31:0] data;
    logic [63:0] batch[$];
    int ticket;
    int tickets[$];
    longint ack_edge;
    longint request_edge;
    int direct_latency;
    int u;
    logic [11:0] unlisted[8] = '{12'h00C, 12'h038, 12'h03C, 12'h05C, 12'h060, 12'h011, 12'h400, 12'hFFC};
    logic [11:0] commands[5] = '{REG_SRC_STATE, REG_SRC_QUERY, REG_ASN_INVAL, REG_DESC_SYNC, REG_ES_FILL};

    os_vp[5] = 100;
    os_vp[9] = 101;
    usr_vp[6] = 300;
    add_queue(0, RING_OS, 100, 6);
    add_queue(1, RING_HV, 7, 2);
    add_queue(2, RING_HW, 7, 5);
    add_queue(3, RING_USR, 300, 3);
    add_queue(4, RING_HV, 70, 1);
    add_queue(5, RING_HW, 8, 4);
    add_queue(6, RING_OS, 101, 1);
    add_queue(7, RING_HW, 11, 7);
    add_queue(8, RING_USR, 301, 0);
    add_queue(9, RING_HW, 8, 5);
    for (int q = 0; q < 10; q++) begin
      add_source(16 + q, q);
    end
    bring_up();

    // acknowledge on an empty ring
    tm_expect(tm_word(TM_ACK, RING_OS, 5), {1'b0, 28'b0, TM_NONE});
    tm_expect(tm_word(TM_SET_PRIO, RING_OS, 5, 0, 7), 33'd8);

    // a raised current priority is never lowered by an acknowledge
    u = unit_of(5, RING_OS);
    fire(16);
    expect_latency(u, MATCH_LATENCY, "match");
    tm_timed(tm_word(TM_SET_PRIO, RING_OS, 5, 0, 4), u, 1, 0, response);
    tm_timed(tm_word(TM_ACK, RING_OS, 5), u, 0, 0, response);
    if (response[32:0] != {1'b0, 28'b0, TM_NONE}) fail($sformatf("acknowledge under a raised priority returned %h", response));
    tm_expect(tm_word(TM_READ, RING_OS, 5), {1'b0, 6'b0, 1'b1, 9'd100, 4'b0, 4'd4, 8'h40});
    tm_timed(tm_word(TM_SET_PRIO, RING_OS, 5, 0, 8), u, 0, 1, response);
    tm_timed(tm_word(TM_ACK, RING_OS, 5), u, 1, 0, response);
    if (response[32:0] != 33'd6) fail($sformatf("acknowledge returned %h, expected 6", response));
    tm_expect(tm_word(TM_READ, RING_OS, 5), {1'b0, 6'b0, 1'b1, 9'd100, 4'b0, 4'd6, 8'h00});
    tm_expect(tm_word(TM_SET_PRIO, RING_OS, 5, 0, 8), 33'd6);

    // direct presentation to both rings behind exc_hv
    u = unit_of(7, RING_HV);
    fire(17);
    expect_latency(u, DIRECT_LATENCY, "direct");
    fire(18);
    wait_quiet();
    tm_timed(tm_word(TM_ACK, RING_HV, 7), u, 1, 1, response);
    tm_timed(tm_word(TM_ACK, RING_HW, 7), u, 1, 0, response);
    tm_expect(tm_word(TM_SET_PRIO, RING_HV, 7, 0, 8), 33'd2);
    tm_expect(tm_word(TM_SET_PRIO, RING_HW, 7, 0, 8), 33'd5);

    // a thread number out of range drops the event
    fire(20);
    fire(19);
    wait_quiet();

    // acknowledge and presentation on one ring in one cycle
    u = unit_of(8, RING_HW);
    fire(21);
    line_latency(u, direct_latency);
    tm_expect(tm_word(TM_ACK, RING_HW, 8), 33'd4);
    tm_expect(tm_word(TM_SET_PRIO, RING_HW, 8, 0, 8), 33'd4);
    wait_quiet();
    $display("direct presentation latency %0d", direct_latency);
    for (int offset = -1; offset <= 1; offset++) begin
      // same priority: the bit stays set
      fire(21);
      wait_quiet();
      memory_agent.freeze = 1;
      fire(21);
      wait_held_write();
      release_and_request(tm_word(TM_ACK, RING_HW, 8), direct_latency - 1 + offset, ticket, ack_edge, request_edge);
      memory_agent.freeze = 0;
      tm_wait(ticket, response);
      wait_quiet();
      if (offset == 0) begin
        if (response[32:0] != 33'd4) fail($sformatf("acknowledge met by a presentation returned %h, expected 4", response));
        tm_expect(tm_word(TM_READ, RING_HW, 8), {1'b0, 16'b0, 4'b0, 4'd4, 8'h10});
      end
      tm_call(tm_word(TM_ACK, RING_HW, 8), response);
      tm_expect(tm_word(TM_SET_PRIO, RING_HW, 8, 0, 8), 33'd0, 33'h0);
      tm_call(tm_word(TM_ACK, RING_HW, 8), response);
      tm_expect(tm_word(TM_SET_PRIO, RING_HW, 8, 0, 8), 33'd0, 33'h0);

      // other priority: the acknowledge sees the buffer from before the cycle
      fire(25);
      wait_quiet();
      memory_agent.freeze = 1;
      fire(21);
      wait_held_write();
      release_and_request(tm_word(TM_ACK, RING_HW, 8), direct_latency - 1 + offset, ticket, ack_edge, request_edge);
      memory_agent.freeze = 0;
      tm_wait(ticket, response);
      wait_quiet();
      if (offset == 0) begin
        if (response[32:0] != 33'd5) fail($sformatf("acknowledge met by a presentation returned %h, expected 5", response));
        tm_expect(tm_word(TM_READ, RING_HW, 8), {1'b0, 16'b0, 4'b0, 4'd5, 8'h10});
      end
      tm_expect(tm_word(TM_SET_PRIO, RING_HW, 8, 0, 8), 33'd0, 33'h0);
      tm_call(tm_word(TM_ACK, RING_HW, 8), response);
      tm_expect(tm_word(TM_SET_PRIO, RING_HW, 8, 0, 8), 33'd0, 33'h0);

      // set priority and presentation on one ring in one cycle
      memory_agent.freeze = 1;
      fire(21);
      wait_held_write();
      release_and_request(tm_word(TM_SET_PRIO, RING_HW, 8, 0, 3), direct_latency - 1 + offset, ticket, ack_edge,
                          request_edge);
      memory_agent.freeze = 0;
      tm_wait(ticket, response);
      wait_quiet();
      if (offset == 0) begin
        if (response[32:0] != 33'd8) fail($sformatf("set priority met by a presentation returned %h, expected 8", response));
        tm_expect(tm_word(TM_READ, RING_HW, 8), {1'b0, 16'b0, 4'b0, 4'd3, 8'h10});
      end
      tm_expect(tm_word(TM_SET_PRIO, RING_HW, 8, 0, 8), 33'd3);
      tm_call(tm_word(TM_ACK, RING_HW, 8), response);
      tm_expect(tm_word(TM_SET_PRIO, RING_HW, 8, 0, 8), 33'd0, 33'h0);
    end

    // responses held by back-pressure keep their data until they are taken
    tm_ready_percent = 0;
    tickets = {};
    for (int ring = 0; ring < 4; ring++) begin
      tickets.push_back(tm_send(tm_word(TM_READ, ring, 5)));
    end
    wait_cycles(40);
    tm_ready_percent = 100;
    foreach (tickets[i]) tm_wait(tickets[i], response);

    // requests that must fail
    batch = {};
    batch.push_back(tm_word(TM_ACK, RING_OS, THREADS));
    batch.push_back(tm_word(TM_READ, RING_HW, 127));
    batch.push_back(tm_word(4'd5, RING_HW, 0));
    batch.push_back(tm_word(4'd9, RING_OS, 1));
    batch.push_back(tm_word(4'd15, RING_USR, 2));
    batch.push_back(tm_word(TM_PUSH, RING_HW, 1, 50));
    batch.push_back(tm_word(TM_PUSH, RING_HV, 1, 50));
    batch.push_back(tm_word(TM_PULL, RING_HV, 1));
    batch.push_back(tm_word(TM_PUSH, RING_OS, 5, 111));
    batch.push_back(tm_word(TM_PULL, RING_OS, 0));
    batch.push_back(tm_word(TM_PULL, RING_USR, 0));
    tm_batch(batch);
    tm_expect(tm_word(TM_SET_PRIO, RING_HW, 0, 0, 12), 33'd8);
    tm_expect(tm_word(TM_SET_PRIO, RING_HW, 0, 0, 15), 33'd8);
    tm_expect(tm_word(TM_READ, RING_HW, 0), {1'b0, 16'b0, 4'b0, 4'd8, 8'h00});

    // requests waiting behind a push
    batch = {};
    batch.push_back(tm_word(TM_PUSH, RING_OS, 12, 120));
    batch.push_back(tm_word(TM_READ, RING_OS, 12));
    batch.push_back(tm_word(TM_ACK, RING_OS, 12));
    batch.push_back(tm_word(TM_SET_PRIO, RING_OS, 12, 0, 6));
    batch.push_back(tm_word(TM_PULL, RING_OS, 12));
    batch.push_back(tm_word(TM_READ, RING_OS, 12));
    batch.push_back(tm_word(TM_PUSH, RING_USR, 12, 120));
    batch.push_back(tm_word(TM_PULL, RING_USR, 12));
    tm_batch(batch);

    // pull, miss into the backlog, push elsewhere
    tm_expect(tm_word(TM_PULL, RING_OS, 9), {1'b0, 7'b0, 9'd101, 16'h0000});
    fire(22);
    wait_quiet();
    tm_expect(tm_word(TM_PUSH, RING_OS, 10, 101), {1'b0, 7'b0, 9'd101, 16'h0002});
    tm_expect(tm_word(TM_READ, RING_OS, 10), {1'b0, 6'b0, 1'b1, 9'd101, 4'b0, 4'd8, 8'h02});
    fire(24);
    wait_quiet();
    tm_expect(tm_word(TM_PUSH, RING_USR, 13, 301), {1'b0, 7'b0, 9'd301, 16'h0001});

    // every state against trigger and EOI
    for (int s = 0; s < 4; s++) begin
      for (int operation = 0; operation < 4; operation++) begin
        sw_src_state(23, 2'(s));
        ntf_items.push_back(notification(23, 2'(operation)));
        wait_notifications_done();
        wait_quiet();
        sw_src_query(23);
      end
    end

    // filling every source's state
    sw_es_fill(ES_OFF);
    ntf_items.push_back(notification(23, NTF_TRIGGER));
    wait_quiet();
    sw_src_query(23);
    sw_src_query(4000);
    sw_es_fill(ES_QUEUED);
    ntf_items.push_back(notification(23, NTF_EOI));
    wait_quiet();
    sw_src_query(23);
    sw_src_query(8191);
    sw_es_fill(ES_RESET);
    sw_src_query(23);

    // registers
    wait_quiet();
    apb_expect(REG_STATUS, 32'd1);
    apb_write_reg(REG_ASN_BASE_LO, 32'hFFFF_FFFF);
    apb_write_reg(REG_ASN_BASE_HI, 32'hFFFF_FFFF);
    apb_write_reg(REG_DESC_BASE_LO, 32'hFFFF_FFFF);
    apb_write_reg(REG_DESC_BASE_HI, 32'hFFFF_FFFF);
    apb_expect(REG_ASN_BASE_LO, 32'hFFFF_FFF8);
    apb_expect(REG_ASN_BASE_HI, 32'h0000_00FF);
    apb_expect(REG_DESC_BASE_LO, 32'hFFFF_FFF0);
    apb_expect(REG_DESC_BASE_HI, 32'h0000_00FF);
    apb_write_reg(REG_ASN_BASE_LO, ASN_BASE[31:0]);
    apb_write_reg(REG_ASN_BASE_HI, {24'b0, ASN_BASE[39:32]});
    apb_write_reg(REG_DESC_BASE_LO, DESC_BASE[31:0]);
    apb_write_reg(REG_DESC_BASE_HI, {24'b0, DESC_BASE[39:32]});
    apb_write_reg(REG_ID, 32'h1234_5678, 1);
    apb_write_reg(REG_CONFIG, 32'h0, 1);
    apb_write_reg(REG_STATUS, 32'h0, 1);
    apb_write_reg(REG_SRC_RESULT, 32'h0, 1);
    apb_expect(REG_ID, ID_VALUE);
    apb_expect(REG_CONFIG, 32'(THREADS));
    foreach (unlisted[i]) begin
      apb_read_reg(unlisted[i], data, 1);
      apb_write_reg(unlisted[i], 32'hFFFF_FFFF, 1);
    end
    // reads of the command registers carry out nothing, whatever their write data
    foreach (commands[i]) begin
      apb_expect(commands[i], 32'd0, 32'hFFFF_FFFF);
    end
    sw_src_query(23);
    sw_src_query(8191);
    fire(16);
    wait_quiet();
    apb_write_reg(REG_COUNTER + 12'(4 * CNT_PRESENT), 32'hFFFF_FFFF);
    model.counters[CNT_PRESENT] = 0;
    apb_expect(REG_COUNTER + 12'(4 * CNT_PRESENT), 32'd0);
    apb_write_reg(REG_COUNTER + 12'(4 * CNT_EOI_ERR), 32'h0);
    model.counters[CNT_EOI_ERR] = 0;
    apb_expect(REG_COUNTER + 12'(4 * CNT_EOI_ERR), 32'd0);
    finish_run();
  endtask

  // MISSES, FILLS AND DESCRIPTORS
  task automatic test_miss();
    int set_sources[$];
    int burst[$];
    longint reads_before;
    longint fill_edge;

    for (int q = 20; q < 28; q++) begin
      add_queue(q, RING_HW, 17 + q - 20, q % 8);
    end
    add_queue(10, RING_HW, 12, 3, 0, 0, 0, 2);
    add_queue(138, RING_HV, 12, 4, 0, 0, 0, 1);
    add_queue(11, RING_HW, 12, 3, 0, 0, 0, 2, 0);
    add_queue(12, RING_HW, 13, 2, 0, 0, 0, 0);
    add_queue(13, RING_HV, 14, 1);
    add_queue(14, RING_HV, 15, 1);
    add_queue(15, RING_OS, 150, 2);
    os_vp[16] = 150;
    for (int k = 0; k < 6; k++) begin
      set_sources.push_back(16'h10 + 256 * k);
      add_source(16'h10 + 256 * k, 20 + k % 4);
    end
    set_sources.push_back(16'h1F2A);
    add_source(16'h1F2A, 22);
    add_source(16'h11, 20, 0);
    add_source(16'h12, 11);
    add_source(16'h13, 12);
    add_source(16'h14, 21);
    add_source(16'h15, 13);
    add_source(16'h16, 10);
    add_source(16'h17, 138);
    add_source(16'h18, 15);
    hot_sources = set_sources;
    bring_up();
    agents_on = 1;

    // more sources in one set than it has ways
    for (int round = 0; round < 3; round++) begin
      foreach (set_sources[i]) fire(set_sources[i]);
    end
    fire_burst(set_sources);
    wait_quiet();

    // an invalid assignment is dropped and not cached
    reads_before = model.asn_reads.exists(16'h11) ? model.asn_reads[16'h11] : 0;
    fire(16'h11);
    fire(16'h11);
    wait_quiet();
    if (model.asn_reads[16'h11] != reads_before + 2) begin
      fail($sformatf("invalid assignment read %0d times for two events", model.asn_reads[16'h11] - reads_before));
    end

    // a disabled queue drops the event and keeps its descriptor
    fire(16'h12);
    wait_quiet();
    sw_desc_sync(11);

    // a one-entry queue
    for (int i = 0; i < 3; i++) fire(16'h13);
    wait_quiet();

    // an assignment read that returns an error
    model.asn_error_next[16'h14] = 1;
    fire(16'h14);
    wait_quiet();
    fire(16'h14);
    wait_quiet();

    // fill against invalidate: the waiting event uses the fill, later ones miss again
    memory_agent.hold_fills = 1;
    memory_agent.reorder_against_writebacks = 1;
    source_lock[16'h15] = 1;
    ntf_items.push_back(notification(16'h15, model.state[16'h15] == ES_RESET ? NTF_TRIGGER : NTF_EOI));
    while (model.fill_source.size() == 0) @(posedge clk);
    wait_cycles(3);
    model.set_assignment(16'h15, 1, 14, 32'hCAFE_0015);
    fork
      sw_asn_inval(16'h15);
    join_none
    wait_cycles(40);
    memory_agent.hold_fills = 0;
    memory_agent.reorder_against_writebacks = 0;
    fill_edge = -1;
    while (apb_busy) begin
      @(posedge clk);
      if (fill_edge < 0 && model.fill_source.size() == 0) fill_edge = edge_count;
    end
    if (fill_edge < 0) begin
      fail("ASN_INVAL completed before the fill it met was answered");
    end
    wait_quiet();
    source_lock[16'h15] = 0;
    fire(16'h15);
    wait_quiet();

    // descriptor eviction and refill with reads passing write-backs
    memory_agent.reorder_against_writebacks = 1;
    burst = {};
    for (int i = 0; i < 12; i++) begin
      burst.push_back(16'h16);
      burst.push_back(16'h17);
    end
    burst.push_back(16'h16);
    burst.push_back(16'h16);
    burst.push_back(16'h16);
    burst.push_back(16'h17);
    fire_burst(burst);
    wait_quiet();
    for (int i = 0; i < 10; i++) begin
      fire(16'h16);
      fire(16'h17);
    end
    wait_quiet();
    memory_agent.reorder_against_writebacks = 0;

    // sync, then change the descriptor in memory
    sw_desc_sync(10);
    sw_desc_sync(138);
    sw_desc_sync(27);
    add_queue(10, RING_HV, 12, 6, 0, 0, 0, 3);
    for (int i = 0; i < 9; i++) fire(16'h16);
    wait_quiet();
    sw_desc_sync(10);

    // queues larger than a page, wrapping at their end
    add_queue(40, RING_HW, 20, 1, 0, 0, 0, 10);
    add_queue(41, RING_HW, 21, 2, 0, 0, 0, 12);
    add_queue(42, RING_HV, 22, 3, 0, 0, 0, 15);
    model.queues[40].start_index = 1022;
    model.queues[41].start_index = 4093;
    model.queues[42].start_index = 32765;
    for (int q = 40; q < 43; q++) begin
      model.set_queue(q, model.queues[q].size, 1, model.queues[q].start_index, model.queues[q].start_generation,
                      model.queues[q].word1);
      model.set_assignment(16'h500 + q, 1, q, 32'h1A26_0000 + 32'(q));
    end
    burst = {};
    for (int i = 0; i < 5; i++) begin
      burst.push_back(16'h500 + 40);
      burst.push_back(16'h500 + 41);
      burst.push_back(16'h500 + 42);
    end
    fire_burst(burst);
    wait_quiet();
    for (int q = 40; q < 43; q++) sw_desc_sync(q);

    // every completion entry in use while the write acknowledges are held
    burst = {};
    for (int i = 0; i < 32; i++) begin
      model.set_assignment(16'h600 + i, 1, 20 + i % 8, 32'hC0DE_0000 + 32'(i));
      burst.push_back(16'h600 + i);
    end
    fire_burst(burst);
    wait_quiet();
    memory_agent.freeze = 1;
    foreach (burst[i]) ntf_items.push_back(notification(burst[i], NTF_EOI));
    foreach (burst[i]) ntf_items.push_back(notification(burst[i], NTF_TRIGGER));
    foreach (burst[i]) ntf_items.push_back(notification(burst[i], NTF_EOI));
    wait_cycles(400);
    $display("%0d queue writes outstanding at most", model.most_queue_writes);
    memory_agent.freeze = 0;
    wait_notifications_done();
    wait_quiet();

    // responses with unknown tags, write errors and back-pressure
    hot_sources = set_sources;
    hot_sources.push_back(16'h16);
    hot_sources.push_back(16'h17);
    hot_sources.push_back(16'h18);
    memory_agent.spurious_percent = 5;
    memory_agent.error_percent = 25;
    memory_agent.ready_percent = 40;
    ntf_mode = NTF_RANDOM;
    ntf_density = 40;
    wait_cycles(1500);
    memory_agent.spurious_percent = 0;
    memory_agent.error_percent = 0;
    memory_agent.ready_percent = 100;
    finish_run();
  endtask

  // ESCALATION, BACKLOG, PUSH AND PULL
  task automatic vp_mover(int level, int vp, int threads[$], int rounds);
    logic [63:0] response;
    int key;
    key = level * VPS + vp;
    for (int i = 0; i < rounds; i++) begin
      int thread;
      thread = threads[i % threads.size()];
      vp_lock[key]++;
      wait_vp_settled(key);
      tm_call(tm_word(TM_PUSH, level + 2, thread, vp), response);
      vp_lock[key]--;
      wait_cycles(random.range(5, 30));
      vp_lock[key]++;
      wait_vp_settled(key);
      tm_call(tm_word(TM_PULL, level + 2, thread), response);
      vp_lock[key]--;
      wait_cycles(random.range(5, 30));
    end
  endtask

  // Every OS and user ring takes all eight priorities and hands them back in order: eight VPs,
  // each with a queue per level and priority, move across the threads eight at a time. The last
  // group wraps round to the first threads.
  task automatic ring_sweep();
    int sources[$];
    logic [63:0] words[$];
    for (int level = 0; level < 2; level++) begin
      for (int v = 0; v < 8; v++) begin
        for (int p = 0; p < 8; p++) begin
          int queue;
          queue = 300 + 64 * level + 8 * v + p;
          add_queue(queue, level + 2, 480 + v, p);
          model.set_assignment(16'h1000 + queue - 300, 1, queue, 32'h5EE9_0000 + 32'(queue));
          sources.push_back(16'h1000 + queue - 300);
        end
      end
    end
    for (int group = 0; group < (THREADS + 7) / 8; group++) begin
      words = {};
      for (int v = 0; v < 8; v++) begin
        words.push_back(tm_word(TM_PUSH, RING_OS, (8 * group + v) % THREADS, 480 + v));
        words.push_back(tm_word(TM_PUSH, RING_USR, (8 * group + v) % THREADS, 480 + v));
      end
      tm_batch(words);
      fire_burst(sources);
      wait_quiet();
      words = {};
      for (int v = 0; v < 8; v++) begin
        for (int ring = RING_OS; ring <= RING_USR; ring++) begin
          for (int p = 0; p < 8; p++) begin
            words.push_back(tm_word(TM_ACK, ring, (8 * group + v) % THREADS));
            words.push_back(tm_word(TM_SET_PRIO, ring, (8 * group + v) % THREADS, 0, 8));
          end
          words.push_back(tm_word(TM_PULL, ring, (8 * group + v) % THREADS));
        end
      end
      tm_batch(words);
    end
    wait_quiet();
  endtask

  task automatic test_escalate();
    logic [63:0] response;
    logic [63:0] read;
    int burst[$];
    int ticket;
    longint ack_edge;
    longint request_edge;
    int mover_threads[$];

    add_queue(20, RING_OS, 200, 2, 9, 3, 1);
    add_queue(21, RING_OS, 200, 5, 9, 3, 1);
    add_queue(22, RING_USR, 200, 1, 10, 4, 1);
    add_queue(23, RING_OS, 201, 0);
    add_queue(24, RING_OS, 205, 4, 30, 2, 1);
    add_queue(25, RING_OS, 230, 6, 100, 5, 1);
    for (int q = 20; q < 26; q++) add_source(32 + q - 20, q);
    add_queue(26, RING_OS, 220, 1, 12, 2, 1);
    add_queue(27, RING_OS, 220, 4, 12, 2, 1);
    add_queue(28, RING_OS, 220, 6, 12, 2, 1);
    for (int q = 26; q < 29; q++) add_source(38 + q - 26, q);
    for (int i = 0; i < 9; i++) begin
      add_queue(30 + i, RING_OS, 210 + i, 3, 11, 6, 1);
      add_source(64 + i, 30 + i);
    end
    bring_up();
    ring_sweep();

    // misses go to the backlog of their own level and escalate
    fire(32);
    expect_latency(unit_of(9, RING_HV), ESCALATE_LATENCY, "escalation");
    fire(33);
    fire(34);
    wait_quiet();
    tm_expect(tm_word(TM_PUSH, RING_OS, 20, 200), {1'b0, 7'b0, 9'd200, 16'h0024});
    tm_expect(tm_word(TM_PUSH, RING_USR, 21, 200), {1'b0, 7'b0, 9'd200, 16'h0002});
    tm_expect(tm_word(TM_PUSH, RING_OS, 25, 201), {1'b0, 7'b0, 9'd201, 16'h0000});
    fire(35);
    expect_latency(unit_of(25, RING_OS), MATCH_LATENCY, "match");
    fire(32);
    wait_quiet();
    tm_expect(tm_word(TM_PULL, RING_OS, 20), {1'b0, 7'b0, 9'd200, 16'h0024});
    tm_expect(tm_word(TM_PUSH, RING_OS, 22, 200), {1'b0, 7'b0, 9'd200, 16'h0024});
    tm_expect(tm_word(TM_PULL, RING_OS, 22), {1'b0, 7'b0, 9'd200, 16'h0024});
    tm_expect(tm_word(TM_PULL, RING_USR, 21), {1'b0, 7'b0, 9'd200, 16'h0002});
    tm_expect(tm_word(TM_PULL, RING_OS, 25), {1'b0, 7'b0, 9'd201, 16'h0001});

    // an escalation to a thread out of range is dropped, the backlog keeps the event
    fire(37);
    wait_quiet();
    tm_expect(tm_word(TM_PUSH, RING_USR, 26, 230), {1'b0, 7'b0, 9'd230, 16'h0000});
    tm_expect(tm_word(TM_PUSH, RING_OS, 26, 230), {1'b0, 7'b0, 9'd230, 16'h0040});
    tm_expect(tm_word(TM_PULL, RING_OS, 26), {1'b0, 7'b0, 9'd230, 16'h0040});
    agents_on = 1;
    wait_quiet();
    agents_on = 0;
    wait_quiet();

    // one VP on two OS rings: both take each event, which counts once, and a pull leaves the other ring
    fire(38);
    wait_quiet();
    tm_expect(tm_word(TM_ACK, RING_HV, 12), 33'd2);
    tm_expect(tm_word(TM_SET_PRIO, RING_HV, 12, 0, 8), 33'd2);
    tm_expect(tm_word(TM_PUSH, RING_OS, 50, 220), {1'b0, 7'b0, 9'd220, 16'h0002});
    tm_expect(tm_word(TM_PUSH, RING_OS, 51, 220), {1'b0, 7'b0, 9'd220, 16'h0000});
    fire(39);
    wait_quiet();
    check_counters();
    tm_expect(tm_word(TM_READ, RING_OS, 50), {1'b0, 6'b0, 1'b1, 9'd220, 4'b0, 4'd8, 8'h12});
    tm_expect(tm_word(TM_READ, RING_OS, 51), {1'b0, 6'b0, 1'b1, 9'd220, 4'b0, 4'd8, 8'h10});
    tm_expect(tm_word(TM_PULL, RING_OS, 50), {1'b0, 7'b0, 9'd220, 16'h0012});
    fire(40);
    wait_quiet();
    check_counters();
    tm_expect(tm_word(TM_READ, RING_OS, 50), {1'b0, 6'b0, 1'b0, 9'd0, 4'b0, 4'd8, 8'h00});
    tm_expect(tm_word(TM_READ, RING_OS, 51), {1'b0, 6'b0, 1'b1, 9'd220, 4'b0, 4'd8, 8'h50});

    // the backlog left by that pull goes to the next push, and the last two pulls join theirs
    tm_expect(tm_word(TM_PUSH, RING_OS, 52, 220), {1'b0, 7'b0, 9'd220, 16'h0012});
    tm_expect(tm_word(TM_PULL, RING_OS, 51), {1'b0, 7'b0, 9'd220, 16'h0050});
    tm_expect(tm_word(TM_PULL, RING_OS, 52), {1'b0, 7'b0, 9'd220, 16'h0012});
    tm_expect(tm_word(TM_PUSH, RING_OS, 50, 220), {1'b0, 7'b0, 9'd220, 16'h0052});
    tm_expect(tm_word(TM_PULL, RING_OS, 50), {1'b0, 7'b0, 9'd220, 16'h0052});
    check_counters();

    // a push racing an event that has already missed
    for (int offset = -2; offset <= 6; offset++) begin
      int i;
      int thread;
      int vp;
      bit escalated;
      i = offset + 2;
      thread = 40 + i;
      vp = 210 + i;
      model.racing_key = vp;
      model.units[unit_of(thread, RING_OS)].unchecked = 1;
      model.units[unit_of(11, RING_HV)].unchecked = 1;
      memory_agent.freeze = 1;
      fire(64 + i);
      wait_held_write();
      release_and_request(tm_word(TM_PUSH, RING_OS, thread, vp), offset, ticket, ack_edge, request_edge);
      memory_agent.freeze = 0;
      tm_wait(ticket, response);
      wait_quiet();
      wait_cycles(10);
      if (response[32] || response[24:16] != 9'(vp) || (response[7:0] != 8'h00 && response[7:0] != 8'h08)) begin
        fail($sformatf("racing push returned %h", response));
      end
      tm_call(tm_word(TM_READ, RING_OS, thread), read);
      if (!read[3]) begin
        fail($sformatf("event for VP %0d stranded: push at offset %0d moved %h and the ring holds %h", vp, offset,
                       response[7:0], read[7:0]));
      end
      model.units[unit_of(thread, RING_OS)].resynchronize(0, read[31:0]);
      escalated = response[3];
      tm_call(tm_word(TM_READ, RING_HV, 11), read);
      if (read[6] != escalated) begin
        fail($sformatf("escalation %0b after a racing push that moved %h", read[6], response[7:0]));
      end
      model.units[unit_of(11, RING_HV)].resynchronize(1, read[31:0]);
      if (escalated) begin
        model.counters[CNT_ESCALATE]++;
        tm_expect(tm_word(TM_ACK, RING_HV, 11), 33'd6);
        tm_expect(tm_word(TM_SET_PRIO, RING_HV, 11, 0, 8), 33'd6);
      end else begin
        model.counters[CNT_PRESENT]++;
      end
      model.units[unit_of(thread, RING_OS)].unchecked = 0;
      model.units[unit_of(11, RING_HV)].unchecked = 0;
      model.racing_key = -1;
      $display("racing push at offset %0d: %s", offset, escalated ? "event missed, push moved it" : "event matched after the push");
    end

    // every event misses while pushes and pulls go on
    agents_on = 1;
    hot_sources = '{32, 33, 34, 35};
    mover_threads = '{30, 31, 32};
    ntf_mode = NTF_FULL;
    vp_mover(0, 205, mover_threads, 6);
    hot_sources.push_back(36);
    vp_mover(0, 205, mover_threads, 4);
    ntf_mode = NTF_OFF;
    finish_run();
  endtask

  // BIST
  task automatic bist_wait_done(output logic [15:0] status, input bit reset_tap_midway);
    longint start;
    bit seen_running;
    start = edge_count;
    seen_running = 0;
    forever begin
      bist_status(status);
      if (status[3]) seen_running = 1;
      if (status[3] && reset_tap_midway) begin
        reset_tap_midway = 0;
        #7.3;
        trst_n = 0;
        #50;
        trst_n = 1;
        tap_cycle(1, 0, status[0]);
        tap_cycle(1, 0, status[0]);
        tap_cycle(0, 0, status[0]);
        tap_check_idcode();
        continue;
      end
      if (status[0]) break;
      if (edge_count - start > 20000) begin
        fail($sformatf("BIST never finished, status %h", status));
        finish_fail();
      end
      tap_idle(10);
    end
    if (!seen_running) begin
      note("BIST finished before its running flag was seen");
    end
  endtask

  task automatic test_bist();
    logic [15:0] status;
    logic [31:0] value;
    bit tdo;
    string sram_names[10] = '{"u_asn_data0", "u_asn_data1", "u_asn_data2", "u_asn_data3", "u_asn_tag", "u_es0", "u_es1",
                              "u_qd0", "u_qd1", "u_vpb"};
    world_standard(32, 16);
    model.set_assignment(200, 1, 3, 32'h0B15_7200);
    bring_up();
    agents_on = 1;

    // first TAP access after its reset, with the test clock stopped end_edge now
    tap_cycle(1, 0, tdo);
    tap_cycle(1, 0, tdo);
    tap_cycle(0, 0, tdo);
    tap_check_idcode();
    tap_instruction(IR_BYPASS);
    tap_shift(0, 32'h0000_00A5, 9, value);
    if (value[8:0] != 9'h14A) fail($sformatf("bypass shifted out %h", value[8:0]));
    tap_instruction(4'b0110);
    tap_shift(0, 32'h0000_005A, 9, value);
    if (value[8:0] != 9'h0B4) fail($sformatf("unused instruction shifted out %h, expected bypass", value[8:0]));
    tap_reset_by_tms();
    tap_check_pauses();
    tap_instruction(IR_IDCODE);
    tap_check_idcode();

    // a start with writes in flight is refused
    memory_agent.freeze = 1;
    ntf_mode = NTF_RANDOM;
    ntf_density = 40;
    wait_cycles(100);
    ntf_mode = NTF_OFF;
    bist_request(1);
    tap_idle(20);
    bist_status(status);
    if (!status[2] || status[3]) fail($sformatf("BIST status %h with writes in flight, expected refused", status));
    bist_request(0);
    tap_idle(10);
    memory_agent.freeze = 0;
    wait_quiet();
    agents_on = 0;
    wait_quiet();

    // nor does it run with only a fill, or only a management response, in flight
    memory_agent.hold_fills = 1;
    ntf_items.push_back(notification(200, NTF_TRIGGER));
    while (model.fill_source.size() == 0) @(posedge clk);
    bist_request(1);
    tap_idle(20);
    bist_status(status);
    if (status[3] || status[0]) fail($sformatf("BIST status %h with a fill in flight", status));
    bist_request(0);
    tap_idle(10);
    memory_agent.hold_fills = 0;
    wait_quiet();
    tm_ready_percent = 0;
    void'(tm_send(tm_word(TM_READ, RING_HV, 3)));
    while (!tm_rsp_valid) @(posedge clk);
    bist_request(1);
    tap_idle(20);
    bist_status(status);
    if (status[3] || status[0]) fail($sformatf("BIST status %h with a management response held", status));
    bist_request(0);
    tap_idle(10);
    tm_ready_percent = 100;
    wait_quiet();

    // nor while notifications to a queued source keep the intake busy
    sw_src_state(200, ES_QUEUED);
    repeat (600) ntf_items.push_back(notification(200, NTF_TRIGGER));
    bist_request(1);
    tap_idle(20);
    bist_status(status);
    if (!status[2] || status[3]) fail($sformatf("BIST status %h with notifications streaming, expected refused", status));
    bist_request(0);
    tap_idle(10);
    wait_notifications_done();
    wait_quiet();

    // a run on a drained core, with a TAP reset while it runs
    bist_request(1);
    bist_wait_done(status, 1);
    if (status[1] != 1 || status[13:4] != 0) fail($sformatf("BIST status %h, expected a pass", status));
    bist_request(0);

    // runs with planted faults flag exactly those SRAMs, in the status bit order
    ipc_sram_fault_pkg::fault_address = 77;
    ipc_sram_fault_pkg::fault_bit = 13;
    ipc_sram_fault_pkg::fault_value = 1;
    for (int run = 0; run < 2; run++) begin
      logic [9:0] expected;
      core_reset(6);
      wait_initialization();
      ipc_sram_fault_pkg::fault_instances.delete();
      expected = '0;
      foreach (sram_names[i]) begin
        if (i % 2 == run) begin
          ipc_sram_fault_pkg::fault_instances.push_back(sram_names[i]);
          expected[i] = 1'b1;
        end
      end
      wait_cycles(20);
      bist_request(1);
      bist_wait_done(status, 0);
      if (status[1] != 0 || status[13:4] != expected) begin
        fail($sformatf("BIST status %h with faults planted in the SRAMs of flags %b", status, expected));
      end
      bist_request(0);
    end
    ipc_sram_fault_pkg::fault_instances.delete();

    // reset and normal traffic after the BIST
    core_reset(6);
    wait_initialization();
    world_reload();
    software_setup();
    ring_setup(os_vp, usr_vp);
    agents_on = 1;
    ntf_mode = NTF_RANDOM;
    ntf_density = 50;
    wait_cycles(1200);
    finish_run();
  endtask

  // CORE RESET
  task automatic apb_parity(bit odd);
    logic [31:0] data;
    if ((apb_accesses % 2 == 1) != odd) begin
      apb_read_reg(REG_ID, data);
    end
  endtask

  task automatic restart_after_core_reset();
    wait_initialization();
    apb_expect(REG_ASN_BASE_LO, 32'd0);
    apb_expect(REG_SRC_RESULT, 32'd0);
    check_all_rings();
    world_reload();
    software_setup();
    ring_setup(os_vp, usr_vp);
  endtask

  task automatic test_reset_core();
    int trials;
    real step;
    bit slverr;
    bit aborted;
    world_standard(64, 32);
    bring_up();
    agents_on = 1;
    ntf_mode = NTF_RANDOM;
    ntf_density = 60;
    memory_agent.latency_low = 20;
    wait_cycles(600);

    // mid-traffic, with writes outstanding and senders holding valid
    apb_write_reg(REG_ASN_BASE_LO, ASN_BASE[31:0]);
    apb_parity(1);
    memory_agent.freeze = 1;
    while (model.kind_count[KIND_QUEUE_WRITE] < 4) @(posedge clk);
    memory_agent.freeze = 0;
    memory_agent.hold_stale = 1;
    random_phase();
    assert_core_reset();
    ntf_mode = NTF_OFF;
    agents_on = 0;
    @(negedge clk);
    if (!ntf_valid) begin
      ntf_items.push_back(notification(hot_sources[3], NTF_TRIGGER));
    end
    void'(tm_send(tm_word(TM_READ, RING_OS, 3)));
    repeat (6) @(posedge clk);
    random_phase();
    release_core_reset();
    memory_agent.latency_low = 12;
    restart_after_core_reset();
    if (last_ntf_edge < release_edge + 256 || last_tm_req_edge < release_edge + 256) begin
      fail("notification or management request held through the reset was not taken after it");
    end

    // old acknowledges arrive while new writes use the same tags
    agents_on = 1;
    ntf_mode = NTF_RANDOM;
    wait_cycles(800);
    memory_agent.hold_stale = 0;
    wait_cycles(200);
    ntf_mode = NTF_OFF;
    wait_quiet();
    check_counters();
    $display("%0d responses from before the reset were dropped as stale", model.counters[CNT_STALE]);
    if (model.counters[CNT_STALE] < 3) fail("too few writes outstanding at the reset to test the epoch");

    // a core reset shorter than a pclk period while an APB write waits
    trials = 12;
    step = 2.5;
    void'($value$plusargs("short_trials=%d", trials));
    void'($value$plusargs("short_step=%f", step));
    for (int trial = 0; trial < trials; trial++) begin
      fork
        begin
          logic [31:0] unused;
          apb_access(1, REG_ASN_BASE_HI, 32'h0000_0077, unused, slverr, aborted);
        end
      join_none
      @(posedge pclk);
      @(posedge pclk);
      #(0.7 + step * trial);
      if (apb_busy) begin
        away_from_edge();
        assert_core_reset();
        repeat (5) @(posedge clk);
        #(period_ns * 0.3);
        release_core_reset();
        while (apb_busy) @(posedge pclk);
        if (!slverr) fail($sformatf("APB write met by a short core reset %0.2f ns into the access completed without apb_slverr",
                                    0.7 + step * trial));
        wait_initialization();
        apb_expect(REG_ASN_BASE_HI, 32'd0);
      end else begin
        note("APB write finished before the short reset");
      end
      while (apb_busy) @(posedge pclk);
    end
    world_reload();
    software_setup();
    ring_setup(os_vp, usr_vp);

    // an access while the core is held in reset
    random_phase();
    assert_core_reset();
    fork
      begin
        logic [31:0] unused;
        apb_access(0, REG_ID, '0, unused, slverr, aborted);
      end
    join_none
    repeat (80) @(posedge clk);
    random_phase();
    release_core_reset();
    while (apb_busy) @(posedge pclk);
    if (!slverr) fail("APB read during a core reset completed without apb_slverr");
    restart_after_core_reset();

    // a core reset while a command waits for memory
    fire(hot_sources[0]);
    wait_quiet();
    memory_agent.hold_writebacks = 1;
    fork
      begin
        logic [31:0] unused;
        apb_access(1, REG_DESC_SYNC, 32'(model.queue_of_source(hot_sources[0])), unused, slverr, aborted);
      end
    join_none
    wait_cycles(150);
    core_reset(8);
    memory_agent.hold_writebacks = 0;
    while (apb_busy) @(posedge pclk);
    if (!slverr) fail("DESC_SYNC interrupted by a core reset completed without apb_slverr");
    restart_after_core_reset();
    agents_on = 1;
    ntf_mode = NTF_RANDOM;
    wait_cycles(600);
    finish_run();
  endtask

  // APB RESET
  task automatic presetn_pulse();
    @(posedge pclk);
    #2.7;
    presetn = 0;
    repeat (3) @(posedge pclk);
    #6.1;
    presetn = 1;
  endtask

  task automatic test_reset_apb();
    bit slverr;
    bit aborted;
    int queue;
    int synced[2];
    world_standard(64, 32);
    bring_up();
    agents_on = 1;
    ntf_mode = NTF_RANDOM;
    ntf_density = 50;
    wait_cycles(300);

    // alone, after an odd and after an even number of accesses, with an access right after
    for (int parity = 1; parity >= 0; parity--) begin
      apb_write_reg(REG_ASN_BASE_HI, {24'b0, ASN_BASE[39:32]});
      apb_parity(parity);
      presetn_pulse();
      apb_expect(REG_ID, ID_VALUE);
      apb_expect(REG_ASN_BASE_LO, ASN_BASE[31:0]);
      apb_expect(REG_CONFIG, 32'(THREADS));
      apb_expect(REG_ASN_BASE_HI, {24'b0, ASN_BASE[39:32]});
      apb_expect(REG_STATUS, 32'd1);
    end

    // in the middle of a command that the core is carrying out
    queue = model.queue_of_source(hot_sources[1]);
    ntf_mode = NTF_OFF;
    wait_quiet();
    memory_agent.freeze = 1;
    memory_agent.hold_writebacks = 1;
    fire(hot_sources[1]);
    queue_lock[queue] = 1;
    wait_held_write();
    fork
      begin
        logic [31:0] unused;
        apb_access(1, REG_DESC_SYNC, 32'(queue), unused, slverr, aborted);
      end
    join_none
    repeat (12) @(posedge pclk);
    presetn_pulse();
    if (!aborted) fail("APB access survived presetn");
    apb_expect(REG_ID, ID_VALUE);
    apb_expect(REG_ASN_BASE_HI, {24'b0, ASN_BASE[39:32]});
    memory_agent.freeze = 0;
    memory_agent.hold_writebacks = 0;
    wait_cycles(100);
    apb_expect(REG_CONFIG, 32'(THREADS));
    model.queues[queue].invalidated = edge_count;
    if (model.read_word(model.desc_address(queue)) != model.queues[queue].word0_at(model.queues[queue].issued)) begin
      fail("DESC_SYNC cut off by presetn did not finish at the core");
    end
    queue_lock[queue] = 0;
    ntf_mode = NTF_RANDOM;

    // a command cut by presetn, then a second one that must wait for its own write-back
    ntf_mode = NTF_OFF;
    wait_quiet();
    synced[0] = model.queue_of_source(hot_sources[2]);
    synced[1] = model.queue_of_source(hot_sources[3]);
    fire(hot_sources[2]);
    fire(hot_sources[3]);
    wait_quiet();
    foreach (synced[i]) queue_lock[synced[i]] = 1;
    memory_agent.hold_writebacks = 1;
    fork
      begin
        logic [31:0] unused;
        apb_access(1, REG_DESC_SYNC, 32'(synced[0]), unused, slverr, aborted);
      end
    join_none
    while (model.queues[synced[0]].writebacks == 0) @(posedge clk);
    presetn_pulse();
    if (!aborted) fail("DESC_SYNC survived presetn");
    fork
      begin
        logic [31:0] unused;
        apb_access(1, REG_DESC_SYNC, 32'(synced[1]), unused, slverr, aborted);
      end
    join_none
    wait_cycles(100);
    memory_agent.writebacks_let_through = 1;
    wait_cycles(300);
    if (!apb_busy) fail("DESC_SYNC completed while the write-back of its queue was held");
    memory_agent.hold_writebacks = 0;
    while (apb_busy) @(posedge pclk);
    if (slverr || aborted) fail("DESC_SYNC queued behind a command cut by presetn failed");
    apb_expect(REG_ID, ID_VALUE);
    foreach (synced[i]) begin
      QueueState q;
      q = model.queues[synced[i]];
      q.invalidated = edge_count;
      if (q.writebacks != 0 || model.read_word(model.desc_address(synced[i])) != q.word0_at(q.issued)) begin
        fail($sformatf("queue %0d descriptor in memory is %h after DESC_SYNC, expected %h", synced[i],
                       model.read_word(model.desc_address(synced[i])), q.word0_at(q.issued)));
      end
      queue_lock[synced[i]] = 0;
    end
    ntf_mode = NTF_RANDOM;

    // right after the setup phase, before the core has seen the access
    fork
      begin
        logic [31:0] unused;
        apb_access(1, REG_ASN_BASE_HI, {24'b0, ASN_BASE[39:32]}, unused, slverr, aborted);
      end
    join_none
    @(posedge pclk);
    @(posedge pclk);
    #1.3;
    presetn = 0;
    repeat (2) @(posedge pclk);
    #4.4;
    presetn = 1;
    while (apb_busy) @(posedge pclk);
    apb_expect(REG_ASN_BASE_HI, {24'b0, ASN_BASE[39:32]});
    apb_expect(REG_ID, ID_VALUE);
    apb_expect(REG_ASN_BASE_LO, ASN_BASE[31:0]);
    wait_cycles(300);
    finish_run();
  endtask

  // TAP RESET
  task automatic test_reset_tap();
    logic [15:0] status;
    bit tdo;
    world_standard(64, 32);
    bring_up();
    agents_on = 1;
    ntf_mode = NTF_RANDOM;
    ntf_density = 50;
    tap_cycle(1, 0, tdo);
    tap_cycle(1, 0, tdo);
    tap_cycle(0, 0, tdo);
    tap_check_idcode();

    // in the middle of a scan, then an access right after
    tap_instruction(IR_BYPASS);
    tap_cycle(1, 0, tdo);
    tap_cycle(0, 0, tdo);
    tap_cycle(0, 0, tdo);
    repeat (5) tap_cycle(0, 1, tdo);
    #3.1;
    trst_n = 0;
    #31;
    trst_n = 1;
    tap_cycle(1, 0, tdo);
    tap_cycle(1, 0, tdo);
    tap_cycle(0, 0, tdo);
    tap_check_idcode();

    // with the test clock running through the reset
    tap_instruction(IR_BIST_STATUS);
    tap_cycle(1, 0, tdo);
    fork
      begin
        #13.3;
        trst_n = 0;
        #45;
        trst_n = 1;
      end
    join_none
    repeat (6) tap_cycle(1, 0, tdo);
    tap_cycle(0, 0, tdo);
    tap_check_idcode();

    // a refused request is withdrawn by the reset and never starts later
    memory_agent.freeze = 1;
    wait_cycles(100);
    bist_request(1);
    tap_idle(20);
    #5.5;
    trst_n = 0;
    #40;
    trst_n = 1;
    tap_cycle(1, 0, tdo);
    tap_cycle(1, 0, tdo);
    tap_cycle(0, 0, tdo);
    memory_agent.freeze = 0;
    ntf_mode = NTF_OFF;
    wait_quiet();
    tap_idle(40);
    bist_status(status);
    if (status[3] || status[0]) fail($sformatf("BIST status %h after its request was withdrawn by trst_n", status));
    ntf_mode = NTF_RANDOM;
    wait_cycles(400);
    finish_run();
  endtask

  // RANDOM TRAFFIC
  function automatic void world_random();
    int queues[$];
    for (int t = 0; t < 32; t++) begin
      os_vp[t] = 64 + t;
      usr_vp[t] = 256 + t;
    end
    for (int i = 0; i < 8; i++) begin
      os_vp[32 + i] = 130 + i;
      usr_vp[32 + i] = 330 + i;
      mobile_vps.push_back(130 + i);
      mobile_vps.push_back(VPS + 330 + i);
    end
    for (int i = 0; i < 128; i++) begin
      int queue;
      queue = i < 96 ? i : i + 32;
      case (random.range(0, 7))
        0, 1: add_queue(queue, RING_OS, 64 + random.range(0, 31), random.range(0, 7), random.range(0, THREADS - 1),
                        random.range(0, 7), 1, random.range(0, 5), !random.chance(4));
        2: add_queue(queue, RING_USR, 256 + random.range(0, 31), random.range(0, 7), 0, 0, 0, random.range(0, 5));
        3: add_queue(queue, RING_HV, random.range(0, THREADS - 1), random.range(0, 7), 0, 0, 0, random.range(0, 5));
        4: add_queue(queue, RING_HW, random.chance(10) ? random.range(THREADS, 127) : random.range(0, THREADS - 1), random.range(0, 7),
                     0, 0, 0, random.range(0, 5));
        5: add_queue(queue, RING_OS, 130 + random.range(0, 7), random.range(0, 7), random.range(0, THREADS - 1), random.range(0, 7),
                     1, random.range(0, 5));
        6: add_queue(queue, RING_USR, 330 + random.range(0, 7), random.range(0, 7), random.range(0, THREADS - 1),
                     random.range(0, 7), random.chance(50), random.range(0, 5));
        default: add_queue(queue, RING_OS, 450 + random.range(0, 15), random.range(0, 7),
                           random.chance(10) ? random.range(THREADS, 127) : random.range(0, THREADS - 1), random.range(0, 7),
                           random.chance(60), random.range(0, 5));
      endcase
      queues.push_back(queue);
    end
    for (int i = 0; i < 240; i++) begin
      add_source((i * 37 + 5) % SOURCES, queues[random.range(0, queues.size() - 1)], !random.chance(4));
    end
    for (int k = 0; k < 7; k++) begin
      add_source(16'h33 + 256 * (k + 1), queues[random.range(0, queues.size() - 1)]);
    end
  endfunction

  task automatic random_management(longint end_edge);
    logic [63:0] response;
    while (edge_count < end_edge) begin
      int thread;
      int ring;
      wait_cycles(random.range(5, 40));
      thread = random.range(0, THREADS - 1);
      ring = random.range(0, 3);
      case (random.range(0, 9))
        0, 1, 2: void'(tm_send(tm_word(TM_READ, ring, thread)));
        3: void'(tm_send(tm_word(TM_SET_PRIO, ring, thread, 0, random.range(0, 15))));
        4: void'(tm_send(tm_word(TM_ACK, ring, thread)));
        5: void'(tm_send(tm_word(4'(random.range(5, 15)), ring, thread)));
        6: void'(tm_send(tm_word(TM_READ, ring, random.range(THREADS, 127))));
        7: void'(tm_send(tm_word(TM_PUSH, random.range(0, 1), thread, random.range(0, 511))));
        8: void'(tm_send(tm_word(TM_PULL, random.range(0, 1), thread)));
        default: void'(tm_send(tm_word(TM_PUSH, random.range(2, 3), random.range(0, 31), random.range(0, 511))));
      endcase
    end
  endtask

  function automatic int free_ring(int level);
    for (int attempt = 0; attempt < 20; attempt++) begin
      int unit;
      unit = unit_of(random.range(32, 63), level + 2);
      if (!model.units[unit].busy() && !model.units[unit].candidates[0].vp_valid) return unit;
    end
    return -1;
  endfunction

  task automatic random_mobility(longint end_edge);
    logic [63:0] response;
    while (edge_count < end_edge) begin
      int key;
      int level;
      int vp;
      int thread;
      int unit;
      wait_cycles(random.range(40, 160));
      key = mobile_vps[random.range(0, mobile_vps.size() - 1)];
      level = key / VPS;
      vp = key % VPS;
      vp_lock[key]++;
      wait_vp_settled(key);
      thread = -1;
      if (model.dispatch[level][vp].size() != 0) begin
        thread = model.dispatch[level][vp][random.range(0, model.dispatch[level][vp].size() - 1)];
      end
      if (thread < 0 || (model.dispatch[level][vp].size() == 1 && random.chance(30))) begin
        unit = free_ring(level);
        if (unit >= 0) tm_call(tm_word(TM_PUSH, level + 2, unit / 3, vp), response);
      end else begin
        tm_call(tm_word(TM_PULL, level + 2, thread), response);
      end
      vp_lock[key]--;
    end
  endtask

  task automatic random_software(longint end_edge);
    while (edge_count < end_edge) begin
      int source;
      int queue;
      wait_cycles(random.range(20, 120));
      source = hot_sources[random.range(0, hot_sources.size() - 1)];
      case (random.range(0, 7))
        0: sw_src_query(source);
        1: sw_src_state(source, 2'(random.chance(80) ? ES_RESET : random.range(1, 3)));
        2: begin
          source_lock[source] = 1;
          @(posedge clk);
          wait_source_settled(source);
          while (!source_idle(source)) @(posedge clk);
          if (random.chance(50)) begin
            model.set_assignment(source, !random.chance(10), model.queue_of_source(source) >= 0 ?
                                 model.queue_of_source(source) : 0, random.next32());
          end
          sw_asn_inval(source);
          source_lock[source] = 0;
        end
        3, 4: begin
          queue = model.queue_of_source(source);
          if (queue >= 0) begin
            sw_desc_sync(queue);
            if (random.chance(30) && model.queues[queue].enable) begin
              queue_lock[queue]++;
              add_queue(queue, int'(model.queues[queue].word1[10:9]), int'(model.queues[queue].word1[8:0]),
                        random.range(0, 7), int'(model.queues[queue].word1[22:16]), random.range(0, 7),
                        model.queues[queue].word1[27], random.range(0, 5));
              queue_lock[queue]--;
            end
          end
        end
        5: apb_expect(REG_ID, ID_VALUE);
        6: apb_expect(REG_DESC_BASE_LO, DESC_BASE[31:0]);
        default: apb_expect(REG_STATUS, 32'd1);
      endcase
    end
  endtask

  function automatic bit source_idle(int source);
    foreach (model.queues[q]) begin
      foreach (model.queues[q].expected[i]) begin
        if (model.queues[q].expected[i].source == source) return 0;
      end
    end
    return !(ntf_valid && ntf_data[12:0] == 13'(source));
  endfunction

  task automatic test_random();
    longint end_edge;
    world_random();
    tm_junk = !$test$plusargs("nojunk");
    ntf_junk = 1;
    bring_up();
    agents_on = 1;
    agent_delay_high = 30;
    ntf_mode = NTF_RANDOM;
    ntf_density = 55;
    ntf_reserved_percent = 2;
    memory_agent.ready_percent = 85;
    memory_agent.error_percent = 3;
    memory_agent.spurious_percent = 1;
    tm_ready_percent = 85;
    end_edge = edge_count + 7000;
    fork
      random_management(end_edge);
      random_mobility(end_edge);
      random_software(end_edge);
      begin
        while (edge_count < end_edge) begin
          wait_cycles(random.range(300, 900));
          memory_agent.reorder_against_writebacks = !memory_agent.reorder_against_writebacks;
          agent_restore_value = random.chance(70) ? 8 : random.range(4, 8);
        end
      end
    join
    memory_agent.error_percent = 0;
    memory_agent.spurious_percent = 0;
    memory_agent.ready_percent = 100;
    tm_ready_percent = 100;
    agent_restore_value = 8;
    finish_run();
  endtask

  task automatic run_test();
    case (test_name)
      "workload": test_workload();
      "quarter": test_quarter();
      "idle": test_idle();
      "ring": test_ring();
      "miss": test_miss();
      "escalate": test_escalate();
      "bist": test_bist();
      "reset_core": test_reset_core();
      "reset_apb": test_reset_apb();
      "reset_tap": test_reset_tap();
      "random": test_random();
      default: begin
        fail($sformatf("unknown test %s", test_name));
        finish_fail();
      end
    endcase
  endtask

  initial begin
    int limit_us;
    Random memory_random;
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    trace = $test$plusargs("trace");

    // Runs differ in the SRAM contents at power-up, so that a word that the initialization misses
    // is seen whichever value it should have had.
    case (test_name)
      "ring", "miss", "escalate", "reset_apb": ipc_sram_fault_pkg::powerup_fill = ipc_sram_fault_pkg::FILL_ONES;
      "idle", "reset_tap": ipc_sram_fault_pkg::powerup_fill = ipc_sram_fault_pkg::FILL_ZEROS;
      "random": ipc_sram_fault_pkg::powerup_fill = seed % 2 == 1 ? ipc_sram_fault_pkg::FILL_ONES : ipc_sram_fault_pkg::FILL_ZEROS;
      default: ipc_sram_fault_pkg::powerup_fill = ipc_sram_fault_pkg::FILL_RANDOM;
    endcase
    random = new(longint'(seed));
    model = new();
    memory_random = new(longint'(seed) + 77);
    memory_agent = new(model, memory_random);
    foreach (source_lock[s]) begin
      source_lock[s] = 0;
      source_last_edge[s] = -1000;
    end
    foreach (vp_lock[k]) begin
      vp_lock[k] = 0;
    end
    agents_clear();
    limit_us = 400;
    fork
      forever #(period_ns / 2.0) clk = ~clk;
      begin
        #3.3;
        forever #5.0 pclk = ~pclk;
      end
      begin
        #(limit_us * 1000.0);
        fail($sformatf("watchdog: run %s still going after %0d us", test_name, limit_us));
        finish_fail();
      end
      begin
        run_test();
      end
    join_none
  end

endmodule
