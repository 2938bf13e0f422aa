--- a/tb/ipc_tb.sv
+++ b/tb/ipc_tb.sv
@@ -171,6 +171,7 @@
   bit     apb_after_reset = 1'b0;                         // no access started since presetn was released
   localparam int APB_WAIT_STATES_FIRST = 6;                 // first access after a presetn release
   longint apb_first_checks = 0;
+  longint apb_setup_edge = 0;                             // clk edges counted at the last setup phase
 
   // MEMORY RESPONSE DRIVER
   bit mem_rsp_taken = 1'b0;
@@ -574,6 +575,7 @@
     settled_before = core_settled;
     first_after_reset = apb_after_reset;
     apb_after_reset = 0;
+    apb_setup_edge = edge_count;
     apb_sel = 1;
     apb_enable = 0;
     apb_write = write;
@@ -1084,12 +1086,10 @@
     logic [31:0] data;
     for (int c = 0; c < COUNTERS; c++) begin
       apb_read_reg(REG_COUNTER + 12'(4 * c), data);
-      if (data < 32'(model.counters[c]) || data > 32'(model.counters[c] + model.counter_slack[c])) begin
-        fail($sformatf("counter at %h is %0d, expected %0d (up to %0d more allowed)", REG_COUNTER + 12'(4 * c), data,
-                       model.counters[c], model.counter_slack[c]));
+      if (data != 32'(model.counters[c])) begin
+        fail($sformatf("counter at %h is %0d, expected %0d", REG_COUNTER + 12'(4 * c), data, model.counters[c]));
       end
       model.counters[c] = data;
-      model.counter_slack[c] = 0;
     end
   endtask
 
@@ -1125,9 +1125,9 @@
     errors += ipc_sram_fault_pkg::idle_violations;
     $display("run %s: %0d cycles, %0d notifications accepted, %0d management responses, %0d errors", test_name,
              edge_count, accepted, model.response_count, errors);
-    $display("checked %0d queue writes, %0d write-backs, %0d presentations, %0d escalations, %0d drops, %0d stale responses",
+    $display("checked %0d queue writes, %0d write-backs, %0d presentations, %0d escalations, %0d drops (%0d on a thread out of range), %0d stale responses",
              model.writes_checked, model.writebacks_checked, model.counters[CNT_PRESENT], model.counters[CNT_ESCALATE],
-             model.counters[CNT_DROP], model.counters[CNT_STALE]);
+             model.counters[CNT_DROP], model.counters[CNT_DROP_THREAD], model.counters[CNT_STALE]);
     $display("checked the wait states of %0d of %0d APB accesses (%0d first after presetn) and the edge of %0d tap_tdo changes (%0d with trst_n)",
              apb_wait_checks + apb_first_checks, apb_accesses, apb_first_checks, tdo_changes, tdo_resets);
     $display("%0d pushes of a VP already dispatched on another ring of its level", model.second_rings);
@@ -1139,6 +1139,133 @@
     $finish;
   endtask
 
+  // ACCESS AGAINST COUNT
+  // An access that meets an event is set up only at a pclk falling edge whose phase to clk lies in this window, as a
+  // fraction of the clk period. Inside it, every pclk edge of the access falls the same number of clk edges after
+  // the setup edge, so the access reaches the core at the same clk edge after its setup in every trial.
+  localparam real MEET_PHASE_LOW = 0.26;
+  localparam real MEET_PHASE_HIGH = 0.72;
+  localparam real PCLK_PERIOD_NS = 10.0;
+  localparam int MEET_FIRST = -2;                         // event offsets from the setup edge
+  localparam int MEET_LAST = 8;
+  localparam int EVENT_NOTIFY = 0;                        // a notification transferred at the edge
+  localparam int EVENT_ACK = 1;                           // a queue-write acknowledge transferred at the edge
+  localparam int EVENT_ACK_ERROR = 2;                     // the same, with the error bit
+
+  // Waits for the pclk falling edge one period before a setup edge at least lead clk edges ahead, and returns the
+  // clk edge count that the setup edge will see.
+  task automatic meet_setup_edge(int lead, output longint setup_edge);
+    real phase;
+    real ahead;
+    int periods;
+    do begin
+      @(negedge pclk);
+      phase = ($realtime - last_posedge_ns) / period_ns;
+    end while (phase < 0.05 || phase > 0.95);
+    periods = 0;
+    do begin
+      periods++;
+      ahead = phase + PCLK_PERIOD_NS * periods / period_ns;
+    end while ($floor(ahead) < lead || ahead - $floor(ahead) < MEET_PHASE_LOW || ahead - $floor(ahead) > MEET_PHASE_HIGH);
+    setup_edge = edge_count + longint'($floor(ahead));
+    repeat (periods - 1) @(negedge pclk);
+  endtask
+
+  // The event at clk edge setup + offset, against an access to the counter set up at edge setup: a clearing write,
+  // followed by a read once the block is quiet, or a read. Returns the count that the access leaves for the event:
+  // 1 if the clear kept it or the read already saw it.
+  task automatic meet_trial(int counter, bit clearing, int kind, int source, logic [1:0] operation, int offset,
+                            output logic [31:0] value);
+    logic [11:0] address;
+    longint base;
+    longint setup_edge;
+    longint event_edge;
+    longint seen_edge;
+    logic [31:0] seen;
+    address = REG_COUNTER + 12'(4 * counter);
+    if (kind != EVENT_NOTIFY) begin
+      memory_agent.freeze = 1;
+      fire(source);
+      wait_held_write();
+      foreach (memory_agent.pending[i]) begin
+        if (memory_agent.pending[i].tag[6:5] == KIND_QUEUE_WRITE) begin
+          memory_agent.pending[i].error = kind == EVENT_ACK_ERROR;
+        end
+      end
+    end
+    base = model.counters[counter];
+    meet_setup_edge(offset < 0 ? 6 - offset : 6, setup_edge);
+    event_edge = setup_edge + offset;
+    fork
+      begin
+        if (clearing) begin
+          apb_write_reg(address, 32'hFFFF_FFFF);
+        end else begin
+          apb_read_reg(address, seen);
+        end
+      end
+      begin
+        do begin
+          sync_after_edge();
+        end while (edge_count + 1 < event_edge);
+        if (kind == EVENT_NOTIFY) begin
+          ntf_items.push_back(notification(source, operation));
+        end else begin
+          memory_agent.release_one = 1;
+        end
+        sync_after_edge();
+      end
+    join
+    memory_agent.freeze = 0;
+    seen_edge = kind == EVENT_NOTIFY ? last_ntf_edge : last_mem_rsp_edge;
+    if (apb_setup_edge != setup_edge || seen_edge != event_edge) begin
+      fail($sformatf("testbench could not line up the access (setup at edge %0d, wanted %0d) and the event (edge %0d, wanted %0d)",
+                     apb_setup_edge, setup_edge, seen_edge, event_edge));
+    end
+    wait_quiet();
+    if (clearing) begin
+      apb_read_reg(address, value);
+      model.counters[counter] = value;
+    end else begin
+      value = seen - 32'(base);
+    end
+  endtask
+
+  // Latest event first. A clear then meets its event with 1 in the counter from the trial before, so that a clear
+  // lost to the event reads 2. Returns the earliest offset at which the clear kept the event, or from which the read
+  // no longer saw it.
+  task automatic meet_sweep(int counter, bit clearing, int kind, int source, logic [1:0] operation,
+                            output int from);
+    logic [31:0] value;
+    logic [31:0] late;
+    bit turned;
+    string access;
+    access = clearing ? "clearing write" : "read";
+    late = clearing ? 32'd1 : 32'd0;
+    from = MEET_LAST + 1;
+    turned = 0;
+    for (int offset = MEET_LAST; offset >= MEET_FIRST; offset--) begin
+      meet_trial(counter, clearing, kind, source, operation, offset, value);
+      if (value > 1) begin
+        fail($sformatf("counter at %h met by a %s at offset %0d counts its one event %0d times",
+                       REG_COUNTER + 12'(4 * counter), access, offset, value));
+      end else if (value == late && turned) begin
+        fail($sformatf("counter at %h met by a %s: the count for the event at offset %0d is %0d, unlike at a later offset",
+                       REG_COUNTER + 12'(4 * counter), access, offset, value));
+      end else if (value == late) begin
+        from = offset;
+      end else begin
+        turned = 1;
+      end
+    end
+    if (from > MEET_LAST || !turned) begin
+      fail($sformatf("counter at %h: the %s never met its event between offsets %0d and %0d",
+                     REG_COUNTER + 12'(4 * counter), access, MEET_FIRST, MEET_LAST));
+    end
+    $display("%s against count: counter at %h %s the event from offset %0d (swept %0d to %0d)", access,
+             REG_COUNTER + 12'(4 * counter), clearing ? "keeps" : "misses", from, MEET_FIRST, MEET_LAST);
+  endtask
+
   // TESTS
   int os_vp[int];
   int usr_vp[int];
@@ -1483,7 +1610,10 @@
     longint request_edge;
     int direct_latency;
     int u;
-    logic [11:0] unlisted[8] = '{12'h00C, 12'h038, 12'h03C, 12'h05C, 12'h060, 12'h011, 12'h400, 12'hFFC};
+    logic [11:0] unlisted[8] = '{12'h00C, 12'h038, 12'h03C, 12'h05E, 12'h060, 12'h011, 12'h400, 12'hFFC};
+    int drop_kept_from;
+    int thread_kept_from;
+    int from;
     logic [11:0] commands[5] = '{REG_SRC_STATE, REG_SRC_QUERY, REG_ASN_INVAL, REG_DESC_SYNC, REG_ES_FILL};
 
     os_vp[5] = 100;
@@ -1502,6 +1632,16 @@
     for (int q = 0; q < 10; q++) begin
       add_source(16 + q, q);
     end
+    add_queue(10, RING_HW, THREADS, 3);
+    add_queue(11, RING_HW, 127, 2);
+    add_queue(12, RING_HV, THREADS, 6);
+    add_queue(13, RING_HV, 127, 0);
+    add_queue(14, RING_HW, 9'h180 + 10, 1);                // thread 10
+    add_queue(15, RING_HV, 9'h100 + THREADS, 4);
+    add_queue(16, RING_OS, 302, 2, 3, 4, 1);
+    for (int q = 10; q < 17; q++) begin
+      add_source(16 + q, q);
+    end
     bring_up();
 
     // acknowledge on an empty ring
@@ -1538,6 +1678,15 @@
     fire(19);
     wait_quiet();
 
+    // threads NUM_THREADS and 127 at both levels, and the target bits above the thread number
+    for (int source = 26; source < 32; source++) begin
+      fire(source);
+    end
+    wait_quiet();
+    check_counters();
+    tm_expect(tm_word(TM_ACK, RING_HW, 10), 33'd1);
+    tm_expect(tm_word(TM_SET_PRIO, RING_HW, 10, 0, 8), 33'd1);
+
     // acknowledge and presentation on one ring in one cycle
     u = unit_of(8, RING_HW);
     fire(21);
@@ -1662,6 +1811,7 @@
         sw_src_query(23);
       end
     end
+    check_counters();
 
     // filling every source's state
     sw_es_fill(ES_OFF);
@@ -1716,6 +1866,37 @@
     apb_write_reg(REG_COUNTER + 12'(4 * CNT_EOI_ERR), 32'h0);
     model.counters[CNT_EOI_ERR] = 0;
     apb_expect(REG_COUNTER + 12'(4 * CNT_EOI_ERR), 32'd0);
+
+    // CNT_DROP_THREAD is read without error, kept by a read with write data, and cleared by a write
+    if (model.counters[CNT_DROP_THREAD] == 0) fail("testbench: no drop on a thread out of range before the register checks");
+    apb_expect(REG_COUNTER + 12'(4 * CNT_DROP_THREAD), 32'(model.counters[CNT_DROP_THREAD]), 32'hFFFF_FFFF);
+    apb_expect(REG_COUNTER + 12'(4 * CNT_DROP_THREAD), 32'(model.counters[CNT_DROP_THREAD]));
+    apb_write_reg(REG_COUNTER + 12'(4 * CNT_DROP_THREAD), 32'h0);
+    model.counters[CNT_DROP_THREAD] = 0;
+    apb_expect(REG_COUNTER + 12'(4 * CNT_DROP_THREAD), 32'd0);
+    check_counters();
+
+    // each counter cleared by a write that meets one of its events, swept over the clk edges around it
+    sw_src_state(40, ES_OFF);
+    meet_sweep(CNT_NOTIFY, 1, EVENT_NOTIFY, 40, NTF_TRIGGER, from);
+    meet_sweep(CNT_EOI_ERR, 1, EVENT_NOTIFY, 41, NTF_EOI, from);
+    meet_sweep(CNT_DROP, 1, EVENT_ACK, 26, 0, drop_kept_from);
+    meet_sweep(CNT_MEM_ERR, 1, EVENT_ACK_ERROR, 18, 0, from);
+    meet_sweep(CNT_PRESENT, 1, EVENT_ACK, 18, 0, from);
+    meet_sweep(CNT_ESCALATE, 1, EVENT_ACK, 32, 0, from);
+    meet_sweep(CNT_DROP_THREAD, 1, EVENT_ACK, 26, 0, thread_kept_from);
+    meet_sweep(CNT_DROP_THREAD, 0, EVENT_ACK, 26, 0, from);
+
+    // One drop is counted by both counters, so their clears keep it from the same offset. A read is carried out in
+    // the same cycle of its access as a write, and it may or may not see an event of that cycle.
+    if (thread_kept_from != drop_kept_from) begin
+      fail($sformatf("CNT_DROP_THREAD keeps a drop after its clear from offset %0d, CNT_DROP from offset %0d",
+                     thread_kept_from, drop_kept_from));
+    end
+    if (from != thread_kept_from && from != thread_kept_from + 1) begin
+      fail($sformatf("CNT_DROP_THREAD keeps a drop after its clear from offset %0d, but a read misses it from offset %0d",
+                     thread_kept_from, from));
+    end
     finish_run();
   endtask
 
@@ -1775,6 +1956,7 @@
     fire(16'h12);
     wait_quiet();
     sw_desc_sync(11);
+    check_counters();
 
     // a one-entry queue
     for (int i = 0; i < 3; i++) fire(16'h13);
@@ -1986,6 +2168,15 @@
       add_queue(30 + i, RING_OS, 210 + i, 3, 11, 6, 1);
       add_source(64 + i, 30 + i);
     end
+    add_queue(50, RING_OS, 240, 3, THREADS, 5, 1);
+    add_queue(51, RING_USR, 241, 6, 127, 1, 1);
+    add_queue(52, RING_OS, 242, 1, 127, 7, 1);
+    add_queue(53, RING_USR, 243, 2, THREADS, 0, 1);
+    add_queue(54, RING_OS, 244, 5, 127, 2, 0);
+    add_queue(55, RING_OS, 245, 4, 127, 3, 1);
+    for (int q = 50; q < 56; q++) begin
+      add_source(80 + q - 50, q);
+    end
     bring_up();
     ring_sweep();
 
@@ -2014,6 +2205,26 @@
     tm_expect(tm_word(TM_PUSH, RING_USR, 26, 230), {1'b0, 7'b0, 9'd230, 16'h0000});
     tm_expect(tm_word(TM_PUSH, RING_OS, 26, 230), {1'b0, 7'b0, 9'd230, 16'h0040});
     tm_expect(tm_word(TM_PULL, RING_OS, 26), {1'b0, 7'b0, 9'd230, 16'h0040});
+
+    // escalations to threads NUM_THREADS and 127 from both levels are thread drops; a disabled escalation and a
+    // match count nothing of the kind
+    tm_expect(tm_word(TM_PUSH, RING_OS, 60, 245), {1'b0, 7'b0, 9'd245, 16'h0000});
+    for (int source = 80; source < 86; source++) begin
+      fire(source);
+    end
+    wait_quiet();
+    check_counters();
+    tm_expect(tm_word(TM_PULL, RING_OS, 60), {1'b0, 7'b0, 9'd245, 16'h0010});
+    tm_expect(tm_word(TM_PUSH, RING_OS, 61, 240), {1'b0, 7'b0, 9'd240, 16'h0008});
+    tm_expect(tm_word(TM_PUSH, RING_USR, 61, 241), {1'b0, 7'b0, 9'd241, 16'h0040});
+    tm_expect(tm_word(TM_PUSH, RING_OS, 62, 242), {1'b0, 7'b0, 9'd242, 16'h0002});
+    tm_expect(tm_word(TM_PUSH, RING_USR, 62, 243), {1'b0, 7'b0, 9'd243, 16'h0004});
+    tm_expect(tm_word(TM_PUSH, RING_OS, 63, 244), {1'b0, 7'b0, 9'd244, 16'h0020});
+    tm_expect(tm_word(TM_PULL, RING_OS, 61), {1'b0, 7'b0, 9'd240, 16'h0008});
+    tm_expect(tm_word(TM_PULL, RING_USR, 61), {1'b0, 7'b0, 9'd241, 16'h0040});
+    tm_expect(tm_word(TM_PULL, RING_OS, 62), {1'b0, 7'b0, 9'd242, 16'h0002});
+    tm_expect(tm_word(TM_PULL, RING_USR, 62), {1'b0, 7'b0, 9'd243, 16'h0004});
+    tm_expect(tm_word(TM_PULL, RING_OS, 63), {1'b0, 7'b0, 9'd244, 16'h0020});
     agents_on = 1;
     wait_quiet();
     agents_on = 0;
@@ -2272,8 +2483,28 @@
     end
   endtask
 
+  // Queues 40 to 42, reached by sources 100 to 102, which the random traffic never sends: presentations at the
+  // hardware and hypervisor levels and an escalation, each to a thread out of range.
+  function automatic void world_thread_drops();
+    model.set_queue(40, 2, 1, 0, 0, Model::make_word1(RING_HW, THREADS, 3, 0, 0, 0));
+    model.set_queue(41, 2, 1, 1, 0, Model::make_word1(RING_HV, 127, 5, 0, 0, 0));
+    model.set_queue(42, 2, 1, 2, 1, Model::make_word1(RING_OS, 470, 6, 100, 1, 1));
+    for (int q = 40; q < 43; q++) begin
+      model.set_assignment(100 + q - 40, 1, q, 32'h7D00_0000 + 32'(q));
+    end
+  endfunction
+
+  task automatic fire_thread_drops();
+    for (int source = 100; source < 103; source++) begin
+      fire(source);
+    end
+    wait_quiet();
+    check_counters();
+  endtask
+
   task automatic restart_after_core_reset();
     wait_initialization();
+    apb_expect(REG_COUNTER + 12'(4 * CNT_DROP_THREAD), 32'd0);
     apb_expect(REG_ASN_BASE_LO, 32'd0);
     apb_expect(REG_SRC_RESULT, 32'd0);
     check_all_rings();
@@ -2287,8 +2518,13 @@
     real step;
     bit slverr;
     bit aborted;
+    bit thread_slverr;
+    bit reads_done;
+    logic [31:0] data;
     world_standard(64, 32);
+    world_thread_drops();
     bring_up();
+    fire_thread_drops();
     agents_on = 1;
     ntf_mode = NTF_RANDOM;
     ntf_density = 60;
@@ -2315,6 +2551,7 @@
     random_phase();
     release_core_reset();
     memory_agent.latency_low = 12;
+    apb_read_reg(REG_COUNTER + 12'(4 * CNT_DROP_THREAD), data, 1);
     restart_after_core_reset();
     if (last_ntf_edge < release_edge + 256 || last_tm_req_edge < release_edge + 256) begin
       fail("notification or management request held through the reset was not taken after it");
@@ -2367,20 +2604,26 @@
     software_setup();
     ring_setup(os_vp, usr_vp);
 
-    // an access while the core is held in reset
+    // accesses while the core is held in reset, after counted drops
+    fire_thread_drops();
     random_phase();
     assert_core_reset();
+    reads_done = 0;
     fork
       begin
         logic [31:0] unused;
         apb_access(0, REG_ID, '0, unused, slverr, aborted);
+        apb_access(0, REG_COUNTER + 12'(4 * CNT_DROP_THREAD), '0, unused, thread_slverr, aborted);
+        reads_done = 1;
       end
     join_none
     repeat (80) @(posedge clk);
+    while (!reads_done) @(posedge clk);
     random_phase();
     release_core_reset();
-    while (apb_busy) @(posedge pclk);
     if (!slverr) fail("APB read during a core reset completed without apb_slverr");
+    if (!thread_slverr) fail("APB read of CNT_DROP_THREAD during a core reset completed without apb_slverr");
+    apb_read_reg(REG_COUNTER + 12'(4 * CNT_DROP_THREAD), data, 1);
     restart_after_core_reset();
 
     // a core reset while a command waits for memory
@@ -2421,7 +2664,9 @@
     int queue;
     int synced[2];
     world_standard(64, 32);
+    world_thread_drops();
     bring_up();
+    fire_thread_drops();
     agents_on = 1;
     ntf_mode = NTF_RANDOM;
     ntf_density = 50;
@@ -2439,6 +2684,10 @@
       apb_expect(REG_STATUS, 32'd1);
     end
 
+    // the counters are in the core, which presetn leaves running
+    presetn_pulse();
+    apb_expect(REG_COUNTER + 12'(4 * CNT_DROP_THREAD), 32'(model.counters[CNT_DROP_THREAD]));
+
     // in the middle of a command that the core is carrying out
     queue = model.queue_of_source(hot_sources[1]);
     ntf_mode = NTF_OFF;
--- a/tb/ipc_tb_pkg.sv
+++ b/tb/ipc_tb_pkg.sv
@@ -28,7 +28,7 @@
   localparam logic [11:0] REG_ASN_INVAL = 12'h02C;
   localparam logic [11:0] REG_DESC_SYNC = 12'h030;
   localparam logic [11:0] REG_ES_FILL = 12'h034;
-  localparam logic [11:0] REG_COUNTER = 12'h040;          // seven counters from here
+  localparam logic [11:0] REG_COUNTER = 12'h040;          // eight counters from here
 
   // COUNTERS
   localparam int CNT_NOTIFY = 0;
@@ -38,7 +38,8 @@
   localparam int CNT_MEM_ERR = 4;
   localparam int CNT_PRESENT = 5;
   localparam int CNT_ESCALATE = 6;
-  localparam int COUNTERS = 7;
+  localparam int CNT_DROP_THREAD = 7;
+  localparam int COUNTERS = 8;
 
   // TAP
   localparam logic [3:0] IR_IDCODE = 4'b0001;
@@ -527,7 +528,6 @@
     int inflight[2 * VPS];
     release_t releases[$];
     longint counters[COUNTERS];
-    longint counter_slack[COUNTERS];                     // counts the specification leaves open
     int most_queue_writes;
     longint asn_invalidated[SOURCES];
     longint asn_filled[SOURCES];
@@ -617,7 +617,6 @@
       releases.delete();
       foreach (counters[c]) begin
         counters[c] = 0;
-        counter_slack[c] = 0;
       end
       most_queue_writes = 0;
       asn_base = '0;
@@ -1062,6 +1061,7 @@
         thread = int'(word1[6:0]);
         if (thread >= THREADS) begin
           counters[CNT_DROP]++;
+          counters[CNT_DROP_THREAD]++;
           return;
         end
         units[3 * thread].add_delivery(level, event_priority, e, deadline, stall_total);
@@ -1083,8 +1083,8 @@
           units[3 * thread].add_delivery(1, int'(word1[26:24]), e, deadline, stall_total);
           counters[CNT_ESCALATE]++;
         end else begin
-          counter_slack[CNT_ESCALATE]++;
-          counter_slack[CNT_DROP]++;
+          counters[CNT_DROP]++;
+          counters[CNT_DROP_THREAD]++;
         end
       end
     endfunction
