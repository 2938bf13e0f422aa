package ipc_tb_pkg;

  import ipc_pkg::*;

  // SIZES
  localparam int THREADS = NUM_THREADS_BUILT;
  localparam int SOURCES = 8192;
  localparam int VPS = 512;
  localparam int UNITS = 3 * THREADS;

  // ADDRESS MAP
  localparam logic [39:0] ASN_BASE = 40'hA5_0010_0000;
  localparam logic [39:0] DESC_BASE = 40'h5A_0020_0000;
  localparam logic [27:0] QUEUE_PAGE = 28'h33_0000;      // queue q lives in page QUEUE_PAGE + q
  localparam logic [27:0] LARGE_PAGE = 28'h44_0000;      // a queue of more than 512 entries at LARGE_PAGE + 64 q

  // APB OFFSETS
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
  localparam logic [11:0] REG_COUNTER = 12'h040;          // seven counters from here

  // COUNTERS
  localparam int CNT_NOTIFY = 0;
  localparam int CNT_EOI_ERR = 1;
  localparam int CNT_DROP = 2;
  localparam int CNT_STALE = 3;
  localparam int CNT_MEM_ERR = 4;
  localparam int CNT_PRESENT = 5;
  localparam int CNT_ESCALATE = 6;
  localparam int COUNTERS = 7;

  // TAP
  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_BIST_CTRL = 4'b1000;
  localparam logic [3:0] IR_BIST_STATUS = 4'b1001;
  localparam logic [3:0] IR_BYPASS = 4'b1111;
  localparam logic [31:0] IDCODE = 32'h11C7_0001;
  localparam logic [31:0] ID_VALUE = 32'h4950_4301;

  // LATENCIES
  localparam int MATCH_LATENCY = 4;
  localparam int ESCALATE_LATENCY = 6;
  localparam int DIRECT_LATENCY = 6;
  localparam int PRESENT_SPACING = 3;                     // allowance between presentations under contention

  // ERROR REPORTING
  int errors = 0;
  int error_limit = 12;

  function automatic void fail(string message);
    errors++;
    if (errors <= error_limit) begin
      $display("ERROR %0.3f ns: %s", $realtime, message);
    end
  endfunction

  function automatic void note(string message);
    $display("NOTE %0.3f ns: %s", $realtime, message);
  endfunction

  // RANDOM NUMBERS
  // A private generator keeps runs repeatable from +seed whatever else draws on $urandom.
  class Random;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed * 64'h9E37_79B9_7F4A_7C15 + 64'h0123_4567_89AB_CDEF;
      if (state == 0) begin
        state = 1;
      end
    endfunction

    function longint unsigned next64();
      state ^= state >> 12;
      state ^= state << 25;
      state ^= state >> 27;
      return state * 64'h2545_F491_4F6C_DD1D;
    endfunction

    function int unsigned next32();
      return int'(next64() >> 32);
    endfunction

    function int range(int low, int high);
      longint unsigned span;
      span = longint'(high - low + 1);
      return low + int'(next64() % span);
    endfunction

    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction
  endclass

  // RING STATE
  typedef struct packed {
    logic [32:0] value;
    logic [32:0] mask;
  } result_t;

  typedef struct packed {
    logic [1:0][7:0] pending;
    logic [1:0][3:0] current;
    logic [8:0]      vp;
    logic            vp_valid;
    logic [31:0]     landed;                              // deliveries applied
    logic [31:0]     done;                                // operations applied
    result_t [7:0]   results;                             // by operation number modulo 8
  } candidate_t;

  typedef struct {
    int     ring;                                         // 0 or 1 inside a hardware and hypervisor pair
    int     event_priority;
    longint ack_edge;
    longint deadline;
    longint stall_at_ack;
  } delivery_t;

  typedef struct {
    logic [3:0] operation;
    int         ring;
    logic [8:0] vp;
    logic [3:0] argument;
    logic [7:0] moved;                                    // backlog that a push brings in
    longint     earliest;
    bit         exact;
  } unit_op_t;

  function automatic int lowest(logic [7:0] bits);
    for (int p = 0; p < 8; p++) begin
      if (bits[p]) begin
        return p;
      end
    end
    return 8;
  endfunction

  function automatic bit signals(logic [7:0] pending, logic [3:0] current);
    return pending != 0 && lowest(pending) < int'(current);
  endfunction

  function automatic result_t error_result();
    result_t result;
    result.value = {1'b1, 32'b0};
    result.mask = {1'b1, 32'b0};
    return result;
  endfunction

  // One exception line and the rings behind it: the hardware and hypervisor pair, or one OS or user ring.
  // Presentations and management operations whose exact edge is not fixed by the specification are
  // tracked as a set of candidate states, pruned by the line and by every response.
  class Unit;
    int thread;
    int group;                                            // 0 hardware and hypervisor, 1 OS, 2 user
    candidate_t candidates[$];
    delivery_t deliveries[$];
    longint delivery_base;
    unit_op_t operations[$];
    longint operation_base;
    longint operation_total;
    bit unchecked;

    function new(int thread, int group);
      this.thread = thread;
      this.group = group;
      clear();
    endfunction

    function void clear();
      candidate_t zero;
      zero = '0;
      candidates.delete();
      candidates.push_back(zero);
      deliveries.delete();
      operations.delete();
      delivery_base = 0;
      operation_base = 0;
      operation_total = 0;
      unchecked = 0;
    endfunction

    function string name();
      string groups[3] = '{"hv", "os", "usr"};
      return $sformatf("thread %0d %s", thread, groups[group]);
    endfunction

    function bit busy();
      return deliveries.size() != 0 || operations.size() != 0 || candidates.size() != 1;
    endfunction

    function bit line_of(candidate_t c);
      if (group == 0) begin
        return signals(c.pending[0], c.current[0]) || signals(c.pending[1], c.current[1]);
      end
      return signals(c.pending[0], c.current[0]);
    endfunction

    function bit line();
      return line_of(candidates[0]);
    endfunction

    function void add_delivery(int ring, int event_priority, longint ack_edge, longint deadline, longint stall);
      delivery_t d;
      d.ring = ring;
      d.event_priority = event_priority;
      d.ack_edge = ack_edge;
      d.deadline = deadline;
      d.stall_at_ack = stall;
      deliveries.push_back(d);
    endfunction

    function longint add_operation(unit_op_t op);
      operations.push_back(op);
      return operation_total++;
    endfunction

    function candidate_t apply_operation(candidate_t c, unit_op_t op);
      result_t result;
      int r;
      int low;
      logic [7:0] pending;
      r = op.ring;
      pending = c.pending[r];
      result.value = '0;
      result.mask = '1;
      case (op.operation)
        TM_ACK: begin
          low = lowest(pending);
          if (low < 8 && low < int'(c.current[r])) begin
            c.pending[r][low] = 1'b0;
            c.current[r] = 4'(low);
            result.value[3:0] = 4'(low);
          end else begin
            result.value[3:0] = TM_NONE;
          end
        end
        TM_SET_PRIO: begin
          result.value[3:0] = c.current[r];
          c.current[r] = op.argument > 8 ? 4'd8 : op.argument;
        end
        TM_READ: begin
          result.value[7:0] = pending;
          result.value[11:8] = c.current[r];
          result.value[24:16] = c.vp;
          result.value[25] = c.vp_valid;
          if (!c.vp_valid) begin
            result.mask[24:16] = '0;
          end
        end
        TM_PUSH: begin
          if (c.vp_valid) begin
            result = error_result();
          end else begin
            result.value[24:16] = op.vp;
            result.value[7:0] = op.moved;
            c.pending[r] |= op.moved;
            c.vp = op.vp;
            c.vp_valid = 1'b1;
          end
        end
        TM_PULL: begin
          if (!c.vp_valid) begin
            result = error_result();
          end else begin
            result.value[24:16] = c.vp;
            result.value[7:0] = pending;
            c.pending[r] = '0;
            c.vp_valid = 1'b0;
          end
        end
        default: begin
          result = error_result();
        end
      endcase
      c.results[c.done % 8] = result;
      c.done++;
      return c;
    endfunction

    function candidate_t land(candidate_t c, delivery_t d);
      c.pending[d.ring][d.event_priority] = 1'b1;
      c.landed++;
      return c;
    endfunction

    static function void add_unique(ref candidate_t list[$], input candidate_t c);
      foreach (list[i]) begin
        if (list[i] == c) begin
          return;
        end
      end
      list.push_back(c);
    endfunction

    // Advance to the state after edge e and keep the candidates that show the observed line.
    function void step(longint e, bit observed, longint stall_now);
      candidate_t next[$];
      string shown;
      foreach (candidates[i]) begin
        candidate_t options[$];
        candidate_t c;
        longint index;
        c = candidates[i];
        index = longint'(c.done) - operation_base;
        options.push_back(c);
        if (index < operations.size() && operations[index].earliest <= e) begin
          candidate_t applied;
          applied = apply_operation(c, operations[index]);
          if (operations[index].exact) begin
            options[0] = applied;
          end else begin
            options.push_back(applied);
          end
        end
        foreach (options[k]) begin
          candidate_t walk;
          longint first;
          int available;
          int forced;
          walk = options[k];
          first = longint'(walk.landed) - delivery_base;
          available = 0;
          forced = 0;
          for (longint j = first; j < deliveries.size(); j++) begin
            if (deliveries[j].ack_edge + 1 > e) begin
              break;
            end
            available++;
            if (deliveries[j].deadline + (stall_now - deliveries[j].stall_at_ack) <= e) begin
              forced = available;
            end
          end
          for (int m = 0; m <= available; m++) begin
            if (m >= forced && (unchecked || line_of(walk) == observed)) begin
              add_unique(next, walk);
            end
            if (m < available) begin
              walk = land(walk, deliveries[first + m]);
            end
          end
        end
      end
      if (next.size() == 0) begin
        shown = "";
        foreach (candidates[i]) begin
          shown = {shown, $sformatf(" [pending %h/%h current %0d/%0d landed %0d done %0d]", candidates[i].pending[1],
                                    candidates[i].pending[0], candidates[i].current[1], candidates[i].current[0],
                                    candidates[i].landed, candidates[i].done)};
        end
        foreach (operations[i]) begin
          shown = {shown, $sformatf(" (operation %0d ring %0d earliest %0d exact %0b base %0d)", operations[i].operation,
                                    operations[i].ring, operations[i].earliest, operations[i].exact, operation_base)};
        end
        fail($sformatf("%s: exception line %0b after edge %0d fits no allowed state (%0d deliveries waiting, %0d operations waiting)%s",
                       name(), observed, e, deliveries.size(), operations.size(), shown));
        next.push_back(candidates[0]);
        next[0].landed = 32'(delivery_base + deliveries.size());
        foreach (deliveries[j]) begin
          next[0].pending[deliveries[j].ring][deliveries[j].event_priority] = 1'b1;
        end
      end
      if (unchecked && next.size() > 1) begin
        next = next[next.size() - 1:next.size() - 1];
      end
      if (next.size() > 64) begin
        fail($sformatf("%s: %0d candidate states", name(), next.size()));
        next = next[0:0];
      end
      candidates = next;
      trim();
    endfunction

    function void trim();
      longint least_landed;
      longint least_done;
      least_landed = candidates[0].landed;
      least_done = candidates[0].done;
      foreach (candidates[i]) begin
        if (candidates[i].landed < least_landed) least_landed = candidates[i].landed;
        if (candidates[i].done < least_done) least_done = candidates[i].done;
      end
      while (delivery_base < least_landed) begin
        void'(deliveries.pop_front());
        delivery_base++;
      end
      while (operation_base < least_done) begin
        void'(operations.pop_front());
        operation_base++;
      end
    endfunction

    // Keep the candidates that applied operation number seq with the observed result.
    function bit check_response(longint seq, logic [32:0] observed, output string expected);
      candidate_t kept[$];
      expected = "";
      foreach (candidates[i]) begin
        if (longint'(candidates[i].done) > seq) begin
          result_t r;
          r = candidates[i].results[seq % 8];
          if (unchecked || ((observed & r.mask) == (r.value & r.mask))) begin
            candidate_t c;
            c = candidates[i];
            c.results[seq % 8] = '0;
            add_unique(kept, c);
          end else begin
            expected = {expected, $sformatf(" %h", r.value)};
          end
        end else begin
          expected = {expected, " (not yet applied)"};
        end
      end
      if (kept.size() == 0) begin
        return 0;
      end
      candidates = kept;
      trim();
      return 1;
    endfunction

    // Take the state that a read showed as the only one, after a scenario that the model does not predict.
    function void resynchronize(int ring, logic [31:0] read_result);
      foreach (candidates[i]) begin
        candidates[i].pending[ring] = read_result[7:0];
        candidates[i].current[ring] = read_result[11:8];
        candidates[i].vp = read_result[24:16];
        candidates[i].vp_valid = read_result[25];
        candidates[i].landed = 32'(delivery_base + deliveries.size());
      end
      candidates = candidates[0:0];
      deliveries.delete();
      delivery_base = candidates[0].landed;
    endfunction
  endclass

  // MEMORY SIDE
  typedef struct {
    logic [7:0]  tag;
    logic [39:0] address;
    bit          write;
    logic [63:0] data;
    longint      accept_edge;
    longint      perform_edge;
    longint      respond_edge;
    bit          performed;
    bit          error;
    logic [63:0] read_data;
    bit          stale;
    bit          spurious;
  } request_t;

  typedef struct {
    int          id;
    int          source;
    int          queue;
    logic [63:0] word1;
    logic [39:0] address;
    logic [63:0] entry;
    int          key;                                     // level and VP for OS and user targets, else -1
    longint      accept_edge;
  } event_t;

  typedef struct {
    int     key;
    longint deadline;
    longint stall;
  } release_t;

  class QueueState;
    int          number;
    logic [27:0] base;
    int          size;
    bit          enable;
    logic [63:0] word1;
    int          start_index;
    bit          start_generation;
    longint      forwarded;
    longint      issued;
    event_t      expected[$];
    longint      invalidated;                             // sync or reset
    longint      filled;                                  // last read of word 0
    longint      filled_word1;                            // last read of word 1
    int          writebacks;

    function int index_at(longint position);
      return int'((longint'(start_index) + position) % (longint'(1) << size));
    endfunction

    function bit generation_at(longint position);
      return start_generation ^ bit'(((longint'(start_index) + position) >> size) & 1);
    endfunction

    function logic [63:0] word0_at(longint position);
      logic [63:0] word;
      word = '0;
      word[27:0] = base;
      word[31:28] = 4'(size);
      word[46:32] = 15'(index_at(position));
      word[47] = generation_at(position);
      word[63] = enable;
      return word;
    endfunction

    function logic [39:0] entry_address(longint position);
      return {base, 12'b0} | (40'(index_at(position)) << 3);
    endfunction
  endclass

  class Model;
    Unit units[UNITS];
    logic [1:0] state[SOURCES];
    logic [63:0] memory[logic [36:0]];
    QueueState queues[int];
    int dispatch[2][VPS][$];                              // threads whose ring of the level holds the VP
    longint second_rings;                                 // pushes of a VP already dispatched at that level
    logic [7:0] backlog[2][VPS];
    int inflight[2 * VPS];
    release_t releases[$];
    longint counters[COUNTERS];
    longint counter_slack[COUNTERS];                     // counts the specification leaves open
    int most_queue_writes;
    longint asn_invalidated[SOURCES];
    longint asn_filled[SOURCES];
    longint now;
    bit asn_error_next[SOURCES];
    bit asn_error_armed[SOURCES];
    logic [39:0] asn_base;
    logic [39:0] desc_base;
    int epoch;
    int next_event;

    // memory port
    request_t outstanding[logic [7:0]];
    event_t writes[logic [7:0]];
    int fill_source[logic [7:0]];
    int kind_count[4];
    int asn_reads[int];
    longint writes_checked;
    longint writebacks_checked;

    // presentation chain
    longint last_deadline;
    longint last_stall;
    longint stall_total;
    int push_pull_outstanding;
    int racing_key;

    // thread management port
    typedef struct {
      logic [63:0] request;
      int          unit;                                  // -1 for a request that must fail
      longint      seq;
      longint      accept_edge;
      bit          exact;
    } tm_expect_t;
    tm_expect_t tm_expected[$];
    longint last_backpressure;
    longint response_count;

    function new();
      for (int t = 0; t < THREADS; t++) begin
        for (int g = 0; g < 3; g++) begin
          units[3 * t + g] = new(t, g);
        end
      end
      epoch = -1;
      now = 0;
      stall_total = 0;
      last_backpressure = -1000;
      next_event = 0;
      response_count = 0;
      writes_checked = 0;
      writebacks_checked = 0;
      second_rings = 0;
      core_reset();
    endfunction

    // Everything that a core reset clears, with the state that the initialization sweep leaves.
    function void core_reset();
      foreach (units[u]) begin
        units[u].clear();
      end
      foreach (state[s]) begin
        state[s] = ES_OFF;
        asn_invalidated[s] = now;
        asn_filled[s] = -1;
        asn_error_next[s] = 0;
        asn_error_armed[s] = 0;
      end
      foreach (queues[q]) begin
        queues[q].invalidated = now;
        queues[q].filled = -1;
        queues[q].filled_word1 = -1;
        queues[q].expected.delete();
        queues[q].forwarded = queues[q].issued;
        queues[q].writebacks = 0;
      end
      for (int l = 0; l < 2; l++) begin
        for (int v = 0; v < VPS; v++) begin
          dispatch[l][v].delete();
          backlog[l][v] = '0;
        end
      end
      foreach (inflight[k]) begin
        inflight[k] = 0;
      end
      releases.delete();
      foreach (counters[c]) begin
        counters[c] = 0;
        counter_slack[c] = 0;
      end
      most_queue_writes = 0;
      asn_base = '0;
      desc_base = '0;
      outstanding.delete();
      writes.delete();
      fill_source.delete();
      foreach (kind_count[k]) begin
        kind_count[k] = 0;
      end
      last_deadline = 0;
      last_stall = stall_total;
      push_pull_outstanding = 0;
      racing_key = -1;
      tm_expected.delete();
    endfunction

    function void core_reset_release();
      if (epoch >= 0) begin
        epoch = 1 - epoch;
      end
    endfunction

    // MEMORY IMAGE
    function logic [63:0] read_word(logic [39:0] address);
      if (memory.exists(address[39:3])) begin
        return memory[address[39:3]];
      end
      return '0;
    endfunction

    function void write_word(logic [39:0] address, logic [63:0] data);
      memory[address[39:3]] = data;
    endfunction

    function logic [39:0] asn_address(int source);
      return asn_base + 40'(source) * 8;
    endfunction

    function logic [39:0] desc_address(int queue);
      return desc_base + 40'(queue) * 16;
    endfunction

    // Software view: set a source's assignment in memory.
    function void set_assignment(int source, bit valid, int queue, logic [31:0] data);
      logic [63:0] word;
      word = '0;
      word[31:0] = data;
      word[43:32] = 12'(queue);
      word[63] = valid;
      write_word(ASN_BASE + 40'(source) * 8, word);
    endfunction

    // Software view: write a queue's descriptor into memory and start its expected entries there.
    function void set_queue(int queue, int size, bit enable, int start_index, bit start_generation, logic [63:0] word1);
      QueueState q;
      if (!queues.exists(queue)) begin
        q = new();
        q.number = queue;
        q.forwarded = 0;
        q.issued = 0;
        q.invalidated = now;
        q.filled = -1;
        q.filled_word1 = -1;
        q.writebacks = 0;
        queues[queue] = q;
      end
      q = queues[queue];
      q.base = size > 9 ? LARGE_PAGE + 28'(64 * queue) : QUEUE_PAGE + 28'(queue);
      q.size = size;
      q.enable = enable;
      q.word1 = word1;
      q.start_index = start_index;
      q.start_generation = start_generation;
      q.forwarded = 0;
      q.issued = 0;
      q.expected.delete();
      write_word(DESC_BASE + 40'(queue) * 16, q.word0_at(0));
      write_word(DESC_BASE + 40'(queue) * 16 + 8, word1);
    endfunction

    static function logic [63:0] make_word1(int level, int target, int event_priority, int escalate_thread,
                                            int escalate_priority, bit escalate);
      logic [63:0] word;
      word = '0;
      word[8:0] = 9'(target);
      word[10:9] = 2'(level);
      word[14:12] = 3'(event_priority);
      word[22:16] = 7'(escalate_thread);
      word[26:24] = 3'(escalate_priority);
      word[27] = escalate;
      return word;
    endfunction

    // Level and VP that a source's events reach through a ring match, or -1.
    function int key_of_source(int source);
      logic [63:0] assignment;
      int queue;
      logic [63:0] word1;
      assignment = read_word(ASN_BASE + 40'(source) * 8);
      if (!assignment[63]) return -1;
      queue = int'(assignment[43:32]);
      if (!queues.exists(queue)) return -1;
      word1 = queues[queue].word1;
      if (word1[10:9] < 2) return -1;
      return (int'(word1[10:9]) - 2) * VPS + int'(word1[8:0]);
    endfunction

    function int queue_of_source(int source);
      logic [63:0] assignment;
      assignment = read_word(ASN_BASE + 40'(source) * 8);
      return assignment[63] ? int'(assignment[43:32]) : -1;
    endfunction

    // NOTIFICATIONS
    function void on_notify(longint e, logic [63:0] data);
      int source;
      logic [1:0] operation;
      logic [1:0] prior;
      bit forward;
      source = int'(data[12:0]);
      operation = data[17:16];
      counters[CNT_NOTIFY]++;
      if (operation > NTF_EOI) begin
        counters[CNT_DROP]++;
        return;
      end
      prior = state[source];
      forward = 0;
      case (prior)
        ES_RESET: begin
          if (operation == NTF_TRIGGER) begin
            state[source] = ES_PENDING;
            forward = 1;
          end else begin
            counters[CNT_EOI_ERR]++;
          end
        end
        ES_PENDING: begin
          state[source] = operation == NTF_TRIGGER ? ES_QUEUED : ES_RESET;
        end
        ES_QUEUED: begin
          if (operation == NTF_EOI) begin
            state[source] = ES_PENDING;
            forward = 1;
          end
        end
        default: begin
        end
      endcase
      if (forward) begin
        forward_event(source);
      end
    endfunction

    function void forward_event(int source);
      logic [63:0] assignment;
      QueueState q;
      event_t ev;
      int queue;
      assignment = read_word(asn_address(source));
      if (asn_error_next[source]) begin
        asn_error_next[source] = 0;
        asn_error_armed[source] = 1;
        counters[CNT_MEM_ERR]++;
        return;
      end
      if (!assignment[63]) begin
        counters[CNT_DROP]++;
        return;
      end
      queue = int'(assignment[43:32]);
      if (!queues.exists(queue)) begin
        fail($sformatf("testbench: source %0d assigned to unconfigured queue %0d", source, queue));
        return;
      end
      q = queues[queue];
      if (!q.enable) begin
        counters[CNT_DROP]++;
        return;
      end
      ev.id = next_event++;
      ev.accept_edge = now;
      ev.source = source;
      ev.queue = queue;
      ev.word1 = q.word1;
      ev.address = q.entry_address(q.forwarded);
      ev.entry = '0;
      ev.entry[31:0] = assignment[31:0];
      ev.entry[44:32] = 13'(source);
      ev.entry[63] = q.generation_at(q.forwarded);
      ev.key = -1;
      if (q.word1[10:9] >= 2) begin
        ev.key = (int'(q.word1[10:9]) - 2) * VPS + int'(q.word1[8:0]);
        inflight[ev.key]++;
      end
      q.forwarded++;
      q.expected.push_back(ev);
    endfunction

    function QueueState queue_of_address(logic [39:0] address);
      int queue;
      if (address[39:12] >= LARGE_PAGE) begin
        queue = int'((address[39:12] - LARGE_PAGE) / 64);
      end else begin
        queue = int'(address[39:12] - QUEUE_PAGE);
      end
      if (address[39:12] < QUEUE_PAGE || !queues.exists(queue)) begin
        return null;
      end
      return queues[queue];
    endfunction

    // MEMORY REQUESTS
    function void on_mem_request(longint e, logic [127:0] data, ref request_t r);
      logic [7:0] tag;
      logic [1:0] kind;
      int index;
      bit write;
      logic [39:0] address;
      tag = data[111:104];
      kind = tag[6:5];
      index = int'(tag[4:0]);
      write = data[112];
      address = data[103:64];
      r.tag = tag;
      r.address = address;
      r.write = write;
      r.data = data[63:0];
      r.accept_edge = e;
      r.performed = 0;
      r.error = 0;
      r.stale = 0;
      r.spurious = 0;
      if (data[127:113] != '0) begin
        fail($sformatf("memory request %h has reserved bits set", data));
      end
      if (address[2:0] != 0) begin
        fail($sformatf("memory request address %h is not 8-byte aligned", address));
      end
      if (epoch < 0) begin
        epoch = int'(tag[7]);
      end else if (int'(tag[7]) != epoch) begin
        fail($sformatf("memory request tag %h carries epoch %0d, expected %0d", tag, tag[7], epoch));
      end
      if (outstanding.exists(tag)) begin
        fail($sformatf("memory request tag %h reused while outstanding", tag));
      end
      outstanding[tag] = r;
      kind_count[kind]++;
      case (kind)
        KIND_QUEUE_WRITE: begin
          QueueState q;
          event_t ev;
          if (!write || index >= COMPLETION_ENTRIES) begin
            fail($sformatf("queue write tag %h write %0d", tag, write));
          end
          if (kind_count[kind] > COMPLETION_ENTRIES) begin
            fail("more than 24 queue writes outstanding");
          end
          if (kind_count[kind] > most_queue_writes) begin
            most_queue_writes = kind_count[kind];
          end
          q = queue_of_address(address);
          if (q == null) begin
            fail($sformatf("queue write to %h, which is in no queue", address));
            return;
          end
          if (q.expected.size() == 0) begin
            fail($sformatf("queue %0d written at %h with %h, but no event is due there", q.number, address, data[63:0]));
            return;
          end
          ev = q.expected.pop_front();
          if (address != ev.address || data[63:0] != ev.entry) begin
            fail($sformatf("queue %0d write %h <= %h, expected %h <= %h (event of source %0d, entry %0d)",
                           q.number, address, data[63:0], ev.address, ev.entry, ev.source, q.issued));
          end
          if (ev.accept_edge > asn_invalidated[ev.source] && asn_filled[ev.source] <= asn_invalidated[ev.source]) begin
            fail($sformatf("event of source %0d written without its assignment being read since reset or invalidation",
                           ev.source));
          end
          if (ev.accept_edge > q.invalidated && (q.filled <= q.invalidated || q.filled_word1 <= q.invalidated)) begin
            fail($sformatf("event for queue %0d written without both descriptor words being read since reset or sync",
                           q.number));
          end
          q.issued++;
          writes_checked++;
          writes[tag] = ev;
        end
        KIND_ASN_FILL: begin
          int source;
          if (write || index != 0 || kind_count[kind] > 1) begin
            fail($sformatf("assignment read tag %h write %0d, %0d outstanding", tag, write, kind_count[kind]));
          end
          source = int'((address - asn_base) >> 3);
          if (address < asn_base || source >= SOURCES) begin
            fail($sformatf("assignment read at %h outside the table", address));
            source = 0;
          end
          asn_filled[source] = e;
          fill_source[tag] = source;
          asn_reads[source] = asn_reads.exists(source) ? asn_reads[source] + 1 : 1;
          if (asn_error_armed[source]) begin
            asn_error_armed[source] = 0;
            r.error = 1;
          end
        end
        KIND_DESC_FILL, KIND_DESC_WRITEBACK: begin
          int queue;
          queue = int'((address - desc_base) >> 4);
          if (address < desc_base || queue >= 4096 || !queues.exists(queue)) begin
            fail($sformatf("descriptor access at %h outside the configured queues", address));
            return;
          end
          if (kind == KIND_DESC_FILL) begin
            if (write || index > 1 || int'(address[3]) != index || kind_count[kind] > 2) begin
              fail($sformatf("descriptor read tag %h at %h write %0d", tag, address, write));
            end
            if (queues[queue].writebacks > 0) begin
              fail($sformatf("descriptor of queue %0d read while its write-back is not yet acknowledged", queue));
            end
            if (index == 0) begin
              queues[queue].filled = e;
            end else begin
              queues[queue].filled_word1 = e;
            end
          end else begin
            QueueState q;
            bit found;
            q = queues[queue];
            if (!write || index != 0 || address[3] || kind_count[kind] > 1) begin
              fail($sformatf("descriptor write-back tag %h at %h write %0d", tag, address, write));
            end
            found = 0;
            for (longint p = q.issued; p <= q.forwarded; p++) begin
              if (data[63:0] == q.word0_at(p)) begin
                found = 1;
              end
            end
            if (!found) begin
              fail($sformatf("descriptor write-back of queue %0d is %h, expected %h (%0d events written)", queue,
                             data[63:0], q.word0_at(q.issued), q.issued));
            end
            q.writebacks++;
            writebacks_checked++;
          end
        end
      endcase
    endfunction

    // MEMORY RESPONSES
    function void on_mem_response(longint e, request_t r, bit error, logic [63:0] read_data);
      logic [1:0] kind;
      kind = r.tag[6:5];
      if (r.spurious) begin
        counters[CNT_MEM_ERR]++;
        return;
      end
      if (r.stale) begin
        counters[CNT_STALE]++;
        return;
      end
      if (!outstanding.exists(r.tag)) begin
        fail($sformatf("testbench: response for tag %h that is not outstanding", r.tag));
        return;
      end
      outstanding.delete(r.tag);
      kind_count[kind]--;
      case (kind)
        KIND_QUEUE_WRITE: begin
          event_t ev;
          ev = writes[r.tag];
          writes.delete(r.tag);
          if (error) begin
            counters[CNT_MEM_ERR]++;
            if (ev.key >= 0) begin
              inflight[ev.key]--;
            end
          end else begin
            present(e, ev);
          end
        end
        KIND_ASN_FILL: begin
          int source;
          source = fill_source[r.tag];
          fill_source.delete(r.tag);
          if (error) begin
            asn_invalidated[source] = e;
          end else if (!read_data[63]) begin
            asn_invalidated[source] = e;
          end
        end
        KIND_DESC_WRITEBACK: begin
          int queue;
          queue = int'((r.address - desc_base) >> 4);
          if (queues.exists(queue)) begin
            queues[queue].writebacks--;
          end
        end
        default: begin
        end
      endcase
    endfunction

    // PRESENTATION
    function void present(longint e, event_t ev);
      logic [63:0] word1;
      int level;
      int target;
      int event_priority;
      int latency;
      longint deadline;
      int thread;
      word1 = ev.word1;
      level = int'(word1[10:9]);
      target = int'(word1[8:0]);
      event_priority = int'(word1[14:12]);
      if (level < 2) begin
        latency = DIRECT_LATENCY;
      end else if (dispatch[level - 2][target].size() != 0) begin
        latency = MATCH_LATENCY;
      end else begin
        latency = ESCALATE_LATENCY;
      end
      deadline = e + latency;
      if (last_deadline + (stall_total - last_stall) + PRESENT_SPACING > deadline) begin
        deadline = last_deadline + (stall_total - last_stall) + PRESENT_SPACING;
      end
      last_deadline = deadline;
      last_stall = stall_total;
      if (ev.key >= 0) begin
        release_t rel;
        rel.key = ev.key;
        rel.deadline = deadline;
        rel.stall = stall_total;
        releases.push_back(rel);
      end
      if (ev.key >= 0 && ev.key == racing_key) begin
        return;
      end
      if (level < 2) begin
        thread = int'(word1[6:0]);
        if (thread >= THREADS) begin
          counters[CNT_DROP]++;
          return;
        end
        units[3 * thread].add_delivery(level, event_priority, e, deadline, stall_total);
        counters[CNT_PRESENT]++;
        return;
      end
      if (dispatch[level - 2][target].size() != 0) begin
        foreach (dispatch[level - 2][target][i]) begin
          thread = dispatch[level - 2][target][i];
          units[3 * thread + level - 1].add_delivery(0, event_priority, e, deadline, stall_total);
        end
        counters[CNT_PRESENT]++;
        return;
      end
      backlog[level - 2][target][event_priority] = 1'b1;
      if (word1[27]) begin
        thread = int'(word1[22:16]);
        if (thread < THREADS) begin
          units[3 * thread].add_delivery(1, int'(word1[26:24]), e, deadline, stall_total);
          counters[CNT_ESCALATE]++;
        end else begin
          counter_slack[CNT_ESCALATE]++;
          counter_slack[CNT_DROP]++;
        end
      end
    endfunction

    // Called once for every clock edge, after the edge's transfers.
    function void note_backpressure(longint e);
      last_backpressure = e;
    endfunction

    function void tick(longint e);
      if (push_pull_outstanding > 0) begin
        stall_total++;
      end
      while (releases.size() > 0 && releases[0].deadline + (stall_total - releases[0].stall) < e) begin
        inflight[releases[0].key]--;
        void'(releases.pop_front());
      end
    endfunction

    // EXCEPTION LINES
    // Lines sampled before edge e + 1 show the rings after edge e.
    function void check_lines(longint e, logic [THREADS-1:0] hv, logic [THREADS-1:0] os, logic [THREADS-1:0] usr);
      for (int u = 0; u < UNITS; u++) begin
        Unit unit;
        bit observed;
        unit = units[u];
        case (u % 3)
          0: observed = hv[u / 3];
          1: observed = os[u / 3];
          default: observed = usr[u / 3];
        endcase
        if (unit.busy()) begin
          unit.step(e, observed, stall_total);
        end else if (!unit.unchecked && unit.line() != observed) begin
          fail($sformatf("%s: exception line %0b after edge %0d, expected %0b (pending %h/%h current %0d/%0d)", unit.name(),
                         observed, e, unit.line(), unit.candidates[0].pending[1], unit.candidates[0].pending[0],
                         unit.candidates[0].current[1], unit.candidates[0].current[0]));
          unit.candidates[0].current = '0;
          unit.candidates[0].pending = '0;
        end
      end
    endfunction

    // THREAD MANAGEMENT
    // A request takes effect at the edge after its transfer only when every request ahead of it did so too,
    // and no response has been held back since the oldest of them.
    function bit ahead_exact();
      foreach (tm_expected[i]) begin
        if (!tm_expected[i].exact) begin
          return 0;
        end
      end
      return tm_expected.size() == 0 || last_backpressure < tm_expected[0].accept_edge;
    endfunction

    function void on_tm_request(longint e, logic [63:0] data);
      tm_expect_t x;
      logic [3:0] operation;
      int ring;
      int thread;
      operation = data[63:60];
      ring = int'(data[57:56]);
      thread = int'(data[54:48]);
      x.request = data;
      x.unit = -1;
      x.seq = 0;
      x.accept_edge = e;
      x.exact = operation != TM_PUSH && operation != TM_PULL && ahead_exact();
      if (operation == TM_PUSH || operation == TM_PULL) begin
        push_pull_outstanding++;
      end
      if (thread < THREADS && operation <= TM_READ && !((operation == TM_PUSH || operation == TM_PULL) && ring < 2)) begin
        unit_op_t op;
        x.unit = ring < 2 ? 3 * thread : 3 * thread + ring - 1;
        op.operation = operation;
        op.ring = ring < 2 ? ring : 0;
        op.vp = data[24:16];
        op.argument = data[3:0];
        op.moved = ring >= 2 ? backlog[ring - 2][data[24:16]] : '0;
        op.earliest = e + 1;
        op.exact = x.exact;
        x.seq = units[x.unit].add_operation(op);
      end
      tm_expected.push_back(x);
    endfunction

    // Returns the checked response for the agent that sent the request.
    function void on_tm_response(longint e, logic [63:0] data, output logic [63:0] request);
      tm_expect_t x;
      string expected;
      logic [3:0] operation;
      response_count++;
      if (tm_expected.size() == 0) begin
        fail($sformatf("management response %h with no request outstanding", data));
        request = '0;
        return;
      end
      x = tm_expected.pop_front();
      request = x.request;
      operation = x.request[63:60];
      if (data[63:33] != {x.request[63:60], 2'b0, x.request[57:56], 1'b0, x.request[54:48], x.request[47:40], 7'b0}) begin
        fail($sformatf("management response %h does not echo request %h", data, x.request));
      end
      if (operation == TM_PUSH || operation == TM_PULL) begin
        push_pull_outstanding--;
      end
      if (x.unit < 0) begin
        if (!data[32]) begin
          fail($sformatf("management request %h must fail, response %h", x.request, data));
        end
        return;
      end
      if (!units[x.unit].check_response(x.seq, data[32:0], expected)) begin
        fail($sformatf("%s: response %h to request %h, expected one of%s", units[x.unit].name(), data, x.request, expected));
        return;
      end
      if (!data[32] && (operation == TM_PUSH || operation == TM_PULL)) begin
        int level;
        level = int'(x.request[57:56]) - 2;
        if (operation == TM_PUSH) begin
          if (dispatch[level][x.request[24:16]].size() != 0) begin
            second_rings++;
          end
          dispatch[level][x.request[24:16]].push_back(x.unit / 3);
          backlog[level][x.request[24:16]] = '0;
        end else begin
          foreach (dispatch[level][data[24:16]][i]) begin
            if (dispatch[level][data[24:16]][i] == x.unit / 3) begin
              dispatch[level][data[24:16]].delete(i);
              break;
            end
          end
          backlog[level][data[24:16]] |= data[7:0];
        end
      end
    endfunction

    // QUIESCENCE
    function bit quiet();
      foreach (units[u]) begin
        if (units[u].deliveries.size() != 0 || units[u].operations.size() != 0) return 0;
      end
      foreach (queues[q]) begin
        if (queues[q].expected.size() != 0) return 0;
      end
      return outstanding.size() == 0 && tm_expected.size() == 0 && releases.size() == 0;
    endfunction

    function string busy_report();
      string text;
      text = "";
      foreach (units[u]) begin
        if (units[u].busy()) begin
          text = {text, $sformatf(" %s(%0d deliveries, %0d operations, %0d states)", units[u].name(),
                                  units[u].deliveries.size(), units[u].operations.size(), units[u].candidates.size())};
        end
      end
      foreach (queues[q]) begin
        if (queues[q].expected.size() != 0) begin
          text = {text, $sformatf(" queue %0d waits for %0d writes (next %h for source %0d)", q,
                                  queues[q].expected.size(), queues[q].expected[0].address, queues[q].expected[0].source)};
        end
      end
      return {text, $sformatf(" %0d memory requests, %0d management requests, %0d presentations outstanding",
                              outstanding.size(), tm_expected.size(), releases.size())};
    endfunction

  endclass

  // Memory that performs requests in random order and answers 12 to 24 cycles after accepting them.
  class MemoryAgent;
    Model model;
    Random random;
    request_t pending[$];
    int latency_low;
    int latency_high;
    bit reorder_against_writebacks;                       // reads at once, writes at the last moment
    int ready_percent;
    int error_percent;
    int spurious_percent;
    bit freeze;                                           // hold queue-write acknowledges
    bit hold_writebacks;
    int writebacks_let_through;                           // acknowledges that pass hold_writebacks
    bit release_one;
    bit hold_stale;
    bit hold_fills;
    bit response_valid;
    request_t current;

    function new(Model model, Random random);
      this.model = model;
      this.random = random;
      latency_low = 12;
      latency_high = 24;
      reorder_against_writebacks = 0;
      ready_percent = 100;
      error_percent = 0;
      spurious_percent = 0;
      freeze = 0;
      release_one = 0;
      hold_stale = 0;
      hold_fills = 0;
      hold_writebacks = 0;
      writebacks_let_through = 0;
      response_valid = 0;
    endfunction

    function void accept(request_t r, longint e);
      int latency;
      latency = random.range(latency_low, latency_high);
      r.respond_edge = e + latency;
      if (reorder_against_writebacks) begin
        r.perform_edge = r.write ? e + latency : e + 1;
      end else begin
        r.perform_edge = e + random.range(1, latency);
      end
      if (r.tag[6:5] == KIND_QUEUE_WRITE && random.chance(error_percent)) begin
        r.error = 1;
      end
      pending.push_back(r);
    endfunction

    function void perform(longint e);
      foreach (pending[i]) begin
        if (!pending[i].performed && pending[i].perform_edge <= e) begin
          pending[i].performed = 1;
          if (pending[i].write) begin
            if (!pending[i].error) begin
              model.write_word(pending[i].address, pending[i].data);
            end
          end else begin
            pending[i].read_data = model.read_word(pending[i].address);
          end
        end
      end
    endfunction

    function void core_reset();
      foreach (pending[i]) begin
        pending[i].stale = 1;
      end
      if (response_valid && !current.spurious) begin
        current.stale = 1;
      end
    endfunction

    // Picks the response to drive next, if any.
    function bit choose(longint e, output logic [127:0] data);
      int ready[$];
      int pick;
      data = '0;
      if (response_valid) begin
        return 0;
      end
      if (!freeze && model.epoch >= 0 && random.chance(spurious_percent)) begin
        current = '{default: 0};
        current.tag = {1'(model.epoch), KIND_QUEUE_WRITE, 5'(random.range(24, 31))};
        current.write = 1;
        current.spurious = 1;
        data = build(current);
        response_valid = 1;
        return 1;
      end
      foreach (pending[i]) begin
        if (pending[i].performed && pending[i].respond_edge <= e &&
            !(hold_stale && pending[i].stale && model.kind_count[KIND_QUEUE_WRITE] < 2)) begin
          if (release_one) begin
            if (pending[i].tag[6:5] == KIND_QUEUE_WRITE) begin
              ready.push_back(i);
              break;
            end
          end else if (!(freeze && pending[i].tag[6:5] == KIND_QUEUE_WRITE) &&
                       !(hold_writebacks && writebacks_let_through == 0 && pending[i].tag[6:5] == KIND_DESC_WRITEBACK) &&
                       !(hold_fills && pending[i].tag[6:5] == KIND_ASN_FILL)) begin
            ready.push_back(i);
          end
        end
      end
      if (ready.size() == 0) begin
        return 0;
      end
      pick = ready[random.range(0, ready.size() - 1)];
      current = pending[pick];
      pending.delete(pick);
      if (current.write) begin
        release_one = 0;
      end
      if (hold_writebacks && current.tag[6:5] == KIND_DESC_WRITEBACK) begin
        writebacks_let_through--;
      end
      data = build(current);
      response_valid = 1;
      return 1;
    endfunction

    function logic [127:0] build(request_t r);
      logic [127:0] data;
      data = {random.next64(), random.next64()};
      data[111:104] = r.tag;
      data[112] = r.write;
      data[113] = r.error;
      if (!r.write) begin
        data[63:0] = r.read_data;
      end
      return data;
    endfunction

    function request_t transferred();
      response_valid = 0;
      return current;
    endfunction

    function bit idle();
      return pending.size() == 0 && !response_valid;
    endfunction
  endclass

endpackage
