--- a/tb/README.rst
+++ b/tb/README.rst
@@ -290,3 +290,214 @@
 The second draw therefore stays one mutant under its bar over all modules. These survivors could
 only be shown by watching signals inside the block. Sign-off's rules do not let the testbench reach
 inside ``dut``, and the same testbench runs on the netlists, where those names are gone.
+
+Release 1.1
+-----------
+
+Release 1.1 adds one register, ``CNT_DROP_THREAD`` at 0x05C. It counts the events that are dropped
+because the thread of a direct presentation (``target[6:0]``, hardware or hypervisor level) or of an
+escalation is ``NUM_THREADS`` or more, and each of them is also counted in ``CNT_DROP``. The testbench
+change is a patch that the build applies to a copy of this folder, so the release 1.0 runs stay as
+they are in the sources.
+
+The model counts each such drop in ``CNT_DROP`` and ``CNT_DROP_THREAD``, and a dropped escalation no
+longer in ``CNT_ESCALATE``. The interface specification now gives that count, so the allowance for an
+escalation out of range under What is not checked is gone and the model holds all eight counters
+exactly. Every counter check reads the eight of them. In ``ring``, 0x05C has left the list of
+unlisted offsets and 0x05E has taken its place.
+
+All twelve runs pass in Verilator under sign-off's bench and coverage checks on the patched RTL
+(99.8% of lines and 98.8% of branches, as in release 1.0) and in the simulator. They simulate 180,470
+clk cycles together, 14% more than the release 1.0 runs (158,761), and took 20 to 25 s in Verilator on
+the shared machine. The release 1.0 testbench still passes sign-off's bench check on the release 1.0
+sources.
+
+The runs add the following:
+
+.. list-table::
+   :header-rows: 1
+
+   * - Run
+     - Added in release 1.1
+   * - ``ring``
+     - direct presentations to threads 69 and 127 at the hardware and hypervisor levels and to the
+       target 0x145 (thread 69), and one to the target 0x18A, which must reach thread 10 because only
+       ``target[6:0]`` names the thread. The counters are read after these events and after the
+       reserved operations. ``CNT_DROP_THREAD`` is read with junk write data, read again and cleared.
+       The sweeps below follow.
+   * - ``miss``
+     - the counters are read after the invalid assignment and the disabled queue
+   * - ``escalate``
+     - every hardware and hypervisor ring takes one event and is read before it is acknowledged, with
+       memory answering within two cycles. Escalations from the OS and user levels to threads 69 and
+       127 follow, with one whose escalation is disabled and one whose VP is dispatched. The counters
+       are read, and a push and a pull of each VP show its backlog.
+   * - ``reset_core``
+     - three thread drops (hardware to thread 69, hypervisor to 127, an escalation to 100) before the
+       reset in traffic, and again before a reset that is held while ``ID`` and then 0x05C are read,
+       both ending with ``apb_slverr``. The first access after each of these two releases reads 0x05C
+       and must end with ``apb_slverr``, since the initialization has not finished. After every core
+       reset of the run, the first access once the initialization is seen done reads 0x05C as 0.
+   * - ``reset_apb``
+     - the same three drops before the ``presetn`` pulses, and one more pulse whose first access reads
+       0x05C and must find the three drops kept, in three to six wait states
+   * - ``random``
+     - unchanged. About one hardware queue in ten targets a thread out of range and one escalating
+       queue in ten escalates to one, and these drops are now counted exactly.
+
+Clear and read against a count
+~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~
+
+An event that a counter takes in the cycle of its clearing write is counted after the clear. The
+ports do not show that cycle, so ``ring`` sweeps one event across the write. Each trial holds the
+event back (a notification, or a queue-write acknowledge) and releases it at clk edge S + k, where S is
+the clk edge count at the setup phase of the APB access to the counter. The offset k runs from 8 down
+to -2. The access is set up only at a pclk falling edge that comes 0.26 to 0.72 of a clk period after
+a rising clk edge. From such an edge, each of the next eight pclk edges falls a fixed number of clk
+edges later, so in zero-delay simulation the access reaches the core at the same clk edge after S in
+every trial. With the window widened to 0.06 to 0.94, the sweeps of ``CNT_DROP`` and
+``CNT_DROP_THREAD`` over the same drop turned at offsets one apart.
+
+For every counter but ``CNT_STALE``, each sweep checks that:
+
+- the counter reads 0 or 1 once the block is quiet after the clearing write. The trial before leaves
+  1 in the counter, so a clear lost to the event reads 2.
+- the reads turn from 1 to 0 exactly once as the event moves earlier, and both values occur.
+
+For ``CNT_DROP_THREAD`` two comparisons stand in for the cycle that the ports hide:
+
+- ``CNT_DROP`` counts the same drop, and its own sweep must keep the drop from the same offset.
+- A read of ``CNT_DROP_THREAD``, swept in the same way, must stop seeing the drop at the offset from
+  which the clear keeps it, or at the next one. A read may or may not see an event of its own cycle.
+
+Both comparisons rest on assumptions that the specification does not state: one drop reaches both
+counters in the same cycle, and a read and a write of a counter are carried out in the same cycle of
+their access. Without them, a counter that loses the event of its clearing cycle cannot be told apart
+at the ports from a correct one whose write lands a cycle later.
+
+.. list-table::
+   :header-rows: 1
+
+   * - Counter
+     - Event
+     - Kept after the clear from offset
+   * - ``CNT_NOTIFY``
+     - trigger to a source that is off
+     - 5
+   * - ``CNT_EOI_ERR``
+     - EOI to a source in the reset state
+     - 4
+   * - ``CNT_DROP``
+     - hardware presentation to thread 69
+     - 2
+   * - ``CNT_MEM_ERR``
+     - queue-write acknowledge with the error bit
+     - 4
+   * - ``CNT_PRESENT``
+     - hardware presentation to thread 7
+     - 2
+   * - ``CNT_ESCALATE``
+     - escalation to thread 3
+     - 2
+   * - ``CNT_DROP_THREAD``
+     - hardware presentation to thread 69
+     - 2, and a read misses it from offset 2
+
+Checks seen to fail
+~~~~~~~~~~~~~~~~~~~
+
+We applied each change below by hand to a copy of the patched RTL, outside the repository, and ran
+the twelve runs in the simulator. Each change made the runs listed fail, and the copy was then
+discarded.
+
+.. list-table::
+   :header-rows: 1
+
+   * - Change to the RTL
+     - Runs that fail
+     - First error of the first run
+   * - ``CNT_DROP_THREAD`` fed by the direct drops alone, while ``CNT_DROP`` keeps the escalations
+     - ``escalate``, ``reset_core``, ``reset_apb``, both ``random``
+     - ``counter at 05c is 0, expected 5``
+   * - no dropped escalation reaches either counter
+     - the same five
+     - ``counter at 048 is 0, expected 5``
+   * - the clearing write of ``CNT_DROP_THREAD`` loads 0, so an event of its cycle is lost
+     - ``ring``
+     - ``CNT_DROP_THREAD keeps a drop after its clear from offset 3, CNT_DROP from offset 2``
+   * - the same in all eight counters
+     - ``ring``
+     - ``CNT_DROP_THREAD keeps a drop after its clear from offset 3, but a read misses it from offset 2``
+   * - the clearing write of ``CNT_DROP_THREAD`` is skipped when an event comes in its cycle
+     - ``ring``
+     - ``counter at 05c met by a clearing write at offset 2 counts its one event 2 times``
+   * - 0x05C left out of the counter decode, so it still ends with ``apb_slverr``
+     - all twelve
+     - ``APB read 05c: slverr 1, expected 0``
+
+Mutation results for release 1.1
+~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~
+
+We ran sign-off's mutation check on the patched RTL in its default draw and with ``--seed 2``
+(``--only mutants -j 4``). The patch adds a counter instance, so a few draws can differ from those of
+release 1.0.
+
+.. list-table::
+   :header-rows: 1
+
+   * - Draw
+     - All modules (bar 26 of 30)
+     - Control logic (bar 14 of 20)
+   * - default
+     - 30
+     - 18
+   * - ``--seed 2``, first patch
+     - 24, under the bar
+     - 18
+   * - ``--seed 2``, with the ring reads in ``escalate``
+     - 25, under the bar
+     - 18
+
+Two mutants of the second draw lie in the logic that feeds the new counter: ``~vp_level`` stuck at 0
+in the match stage's drop pulse (control 98) and ``direct_in_range`` stuck at 0 (control 104). Both
+were caught, first by ``reset_apb``. No mutant was drawn in the lines that the patch adds.
+
+The first run of the second draw left a lost update alive: the reset condition of ``pending_q`` in
+thread 19's hardware ring stuck, so that the ring reloads 0 whenever its clock gate opens (20). The
+line and the favored priority still follow the event, so a single event and its acknowledge look
+right. The release 1.0 testbench catches it in ``miss`` on the patched RTL, through an acknowledge that
+meets the ring in a particular state, and the changed timing of that run lost it. ``escalate`` now gives every hardware
+and hypervisor ring one event and reads it before the acknowledge, which shows such a loss in any
+thread, and the second run of the draw catches the mutant there.
+
+The survivors default 91 and 96 and second draw 2, 3, 8, 23, 24 and 105 are the ones listed above for
+release 1.0, with the same reasons. One survivor is new:
+
+.. list-table::
+   :header-rows: 1
+
+   * - Draw, number
+     - Mutation
+     - Why no port shows it
+   * - seed 2, 96 (control)
+     - ``cmd_set`` stuck at 1 in ``ring_select[r] & cmd_set`` of thread 0's ring ``update``
+     - ``update`` only enables the clock gates of the rings, so any management request to a ring of
+       thread 0 clocks its flops, and each is loaded with the value that it holds
+
+Release 1.0 listed control 105 as the only control survivor of the second draw, and the release 1.0
+testbench does not catch this mutant on the patched RTL either (apart from expecting ``apb_slverr``
+at 0x05C), so we take it to be one of the moved draws. The second draw stays one mutant under its
+bar over all modules, as in release 1.0.
+
+What release 1.1 does not check
+~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~
+
+- ``CNT_STALE`` is not swept against its clear, because its event needs a core reset between the
+  write and the stale response.
+- The offsets -2 to 8 were placed around the turning offsets of this RTL. A design with other
+  latencies would need them moved, which the check that both values occur would show.
+- A loss of the event of the clearing cycle in every counter, together with reads that see an event
+  of their own cycle, would pass both comparisons.
+- The sweeps rely on zero-delay simulation, in which the access reaches the core at a fixed clk edge.
+- Sign-off's gate-level runs were not run with this testbench, and the release 1.1 netlists were not
+  built here.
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
@@ -1483,8 +1610,11 @@
     longint request_edge;
     int direct_latency;
     int u;
-    logic [11:0] unlisted[8] = '{12'h00C, 12'h038, 12'h03C, 12'h05C, 12'h060, 12'h011, 12'h400, 12'hFFC};
+    logic [11:0] unlisted[8] = '{12'h00C, 12'h038, 12'h03C, 12'h05E, 12'h060, 12'h011, 12'h400, 12'hFFC};
     logic [11:0] commands[5] = '{REG_SRC_STATE, REG_SRC_QUERY, REG_ASN_INVAL, REG_DESC_SYNC, REG_ES_FILL};
+    int drop_kept_from;
+    int thread_kept_from;
+    int from;
 
     os_vp[5] = 100;
     os_vp[9] = 101;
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
+    // a clearing write, and for CNT_DROP_THREAD a read, swept over the clk edges around one event of each counter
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
+    // These comparisons assume that one drop reaches both counters in the same cycle, and that a read is carried out
+    // in the same cycle of its access as a write. A read may or may not see an event of that cycle.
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
@@ -1962,6 +2144,38 @@
     wait_quiet();
   endtask
 
+  // Every hardware and hypervisor ring takes one event, which a read must show before an acknowledge takes it. Queue
+  // 600 + 2 t + ring is reached by source 0x1400 + 2 t + ring. Each event misses twice and the intake waits for
+  // the assignment, so memory answers at once to keep the sweep short.
+  task automatic privileged_sweep();
+    int sources[$];
+    logic [63:0] words[$];
+    for (int t = 0; t < THREADS; t++) begin
+      for (int ring = RING_HW; ring <= RING_HV; ring++) begin
+        int queue;
+        queue = 600 + 2 * t + ring;
+        model.set_queue(queue, 1, 1, 0, 0, Model::make_word1(ring, t, (t + 5 * ring) % 8, 0, 0, 0));
+        model.set_assignment(16'h1400 + queue - 600, 1, queue, 32'h9A1E_0000 + 32'(queue));
+        sources.push_back(16'h1400 + queue - 600);
+      end
+    end
+    memory_agent.latency_low = 1;
+    memory_agent.latency_high = 2;
+    fire_burst(sources);
+    wait_quiet();
+    memory_agent.latency_low = 12;
+    memory_agent.latency_high = 24;
+    check_all_rings();
+    for (int t = 0; t < THREADS; t++) begin
+      for (int ring = RING_HW; ring <= RING_HV; ring++) begin
+        words.push_back(tm_word(TM_ACK, ring, t));
+        words.push_back(tm_word(TM_SET_PRIO, ring, t, 0, 8));
+      end
+    end
+    tm_batch(words);
+    wait_quiet();
+  endtask
+
   task automatic test_escalate();
     logic [63:0] response;
     logic [63:0] read;
@@ -1986,8 +2200,18 @@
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
+    privileged_sweep();
 
     // misses go to the backlog of their own level and escalate
     fire(32);
@@ -2014,6 +2238,25 @@
     tm_expect(tm_word(TM_PUSH, RING_USR, 26, 230), {1'b0, 7'b0, 9'd230, 16'h0000});
     tm_expect(tm_word(TM_PUSH, RING_OS, 26, 230), {1'b0, 7'b0, 9'd230, 16'h0040});
     tm_expect(tm_word(TM_PULL, RING_OS, 26), {1'b0, 7'b0, 9'd230, 16'h0040});
+
+    // escalations to threads NUM_THREADS and 127, a disabled escalation and a match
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
@@ -2272,8 +2515,28 @@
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
@@ -2287,8 +2550,13 @@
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
@@ -2315,6 +2583,7 @@
     random_phase();
     release_core_reset();
     memory_agent.latency_low = 12;
+    apb_read_reg(REG_COUNTER + 12'(4 * CNT_DROP_THREAD), data, 1);
     restart_after_core_reset();
     if (last_ntf_edge < release_edge + 256 || last_tm_req_edge < release_edge + 256) begin
       fail("notification or management request held through the reset was not taken after it");
@@ -2367,20 +2636,26 @@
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
@@ -2421,7 +2696,9 @@
     int queue;
     int synced[2];
     world_standard(64, 32);
+    world_thread_drops();
     bring_up();
+    fire_thread_drops();
     agents_on = 1;
     ntf_mode = NTF_RANDOM;
     ntf_density = 50;
@@ -2439,6 +2716,10 @@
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
