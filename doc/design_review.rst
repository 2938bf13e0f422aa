Design review of the plan
=========================

The plan was reviewed before design work from the requirements and the plan
alone. Each finding below has the case that fails, its severity, the fix
taken into the plan and the specification, and the testbench run, assertion
or sign-off check that covers it. A second review of the plan added the
findings S1 to S6, and the review of release 1.1 the findings E1 to E10.
Runs are named by their plusargs (``test=NAME``).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A write-back two cycles after the read collides with the next
       notification's read of the same event-state word, so either the rate
       drops to one in three cycles or the second notification writes back a
       stale word.
     - serious
     - Reads on even cycles, each write-back in the next cycle.
     - ``test=workload`` (back-to-back notifications to one source and one
       word, rate figure); the pipeline model
   * - R2
     - A transfer that completes while every root gate is closed loads the
       valid flop but not the data, so stale data is processed.
     - serious
     - The first skid-buffer entry of each input port is on a leaf gate off
       the ungated trunk, enabled by valid AND ready.
     - ``test=idle`` (a notification and a write acknowledge each after a
       long idle stretch) and ``test=quarter``
   * - R3
     - A registered root-gate enable delays the acknowledge by a cycle and
       breaks the 6-cycle escalation path.
     - serious
     - Root-gate enables are a plain OR of registered valid bits.
     - ``test=idle`` and ``test=ring`` (acknowledge from full idle, line
       checked on the next edge); the latency check in every run
   * - R4
     - Flops behind closed gates never see the synchronous reset, so the
       exception lines are unknown after reset and old pending bits survive
       a reset.
     - serious
     - Every gate enable is ORed with the synchronized reset; ``rst_n`` is at
       least four cycles.
     - every run checks the lines from the fourth edge of reset;
       ``test=reset_core`` reads every ring after a reset in traffic; the
       four-state reset check
   * - R5
     - A ready flop that resets synchronously accepts one transfer after the
       reset asserts, and the sender counts a transfer that is dropped.
     - serious
     - Ready outputs are ANDed with the reset synchronizer output.
     - the port assertions (no ready at an edge in reset) in every run;
       ``test=reset_core``, ``test=reset_apb``, ``test=reset_tap``
   * - R6
     - An acknowledge from before a core reset releases a new event that
       reuses its tag.
     - serious
     - An epoch bit in every tag, changed at each reset release; responses
       of the other epoch are dropped and counted.
     - ``test=reset_core`` (stale acknowledges held until new writes reuse
       their tags, ``CNT_STALE``)
   * - R7
     - After a reset of one side alone, the toggle handshake repeats the last
       APB access or invents one.
     - serious
     - Each side loads its toggle from the other side on release;
       ``apb_slverr`` while the core is in reset.
     - ``test=reset_core`` and ``test=reset_apb`` (odd and even access
       counts, then an access in the first cycle after release)
   * - R8
     - A source that sees an EOI while pending stays pending, and a forwarded
       EOI that passes the state step again stops there.
     - serious
     - The full eight-entry state table; forwarded EOIs go straight to the
       lookup.
     - ``test=ring`` (every state against every operation, read back with
       ``SRC_QUERY``); the message model
   * - R9
     - An acknowledge after software raised the current priority lowers it
       again.
     - serious
     - The acknowledge takes effect only when the pending priority is more
       favored than the current one.
     - ``test=ring`` (acknowledge under a raised priority and on an empty
       ring)
   * - R10
     - The exception line lagged the acknowledge by a cycle.
     - minor
     - Exception flops from the rings' next values.
     - ``test=ring`` and ``test=idle`` (line sampled on the edge after each
       request)
   * - R11
     - Sixteen completion entries cover only about 27 cycles of latency.
     - minor
     - 24 entries, about 43 cycles.
     - ``test=workload`` (half of the window at 24 cycles of memory latency)
   * - R12
     - The macro row is tight for 6 to 8 um channels.
     - minor
     - Pins may sit over the macros; the east group moves up if the row does
       not fit.
     - the floorplan check and the placement run
   * - R13
     - A BIST started in mid-traffic corrupts state.
     - minor
     - The start is refused unless the core is drained; leaving BIST needs a
       core reset.
     - ``test=bist``
   * - R14
     - The backlog is fully busy when every event misses.
     - minor
     - Push and pull stall the match stage; the rate is stated for hits.
     - ``test=escalate``
   * - R15
     - About 650 SRAM input pins miss hold at the fast corner.
     - minor
     - Hold buffers, allowed for in the cell count.
     - hold at FF in sign-off
   * - R16
     - North-edge outputs look short against clock insertion delay.
     - none
     - None needed: budgets count from the mean clock arrival, so insertion
       cancels.
     - port budgets and port-register skew at sign-off

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Queues A and B share a descriptor location. A's descriptor is written
       back and then refilled, and memory performs the refill read before the
       write-back, so the refill returns the old index and an acknowledged
       entry is overwritten.
     - serious
     - A descriptor read is not issued while a write-back of it is
       unacknowledged. The testbench memory reorders execution, not only
       responses.
     - ``test=miss`` (eviction and refill with reads passing write-backs);
       the message and cycle models
   * - S2
     - An event misses, then a push of its VP holds the match stage and reads
       the empty backlog, and the event sets its backlog bit after the push,
       so it waits while its VP runs.
     - serious
     - Push and pull drain the match stage before they start.
     - ``test=escalate`` (a push racing a missed event at nine offsets); the
       cycle model
   * - S3
     - SRAM contents are random at power-up, so a first trigger can use a
       random tag and descriptor and write to an arbitrary address.
     - serious
     - An initialization sweep after every core reset; ports closed until it
       ends.
     - every run: the SRAM models start with random contents
   * - S4
     - With TCK stopped, the TAP flops are never reset, and a BIST start flop
       that powers up set starts the BIST during boot.
     - serious
     - The BIST request is ANDed with the TAP reset synchronizer output.
     - ``test=idle`` (BIST status after a power-up with ``tck`` stopped)
   * - S5
     - The backlog had no level, so a user-level event could be presented on
       an OS ring after a push.
     - serious
     - The backlog is indexed by level and VP.
     - ``test=escalate`` (backlog per level); both models
   * - S6
     - A core reset shorter than a ``pclk`` period loses an APB write that is
       reported as successful; an APB reset during a core access leaves the
       toggles unequal.
     - serious
     - Each side holds its reset indication until the other acknowledges it;
       interrupted accesses end with ``apb_slverr``; toggles are realigned.
     - ``test=reset_core`` (short resets swept across an APB write) and
       ``test=reset_apb``

Review of release 1.1
---------------------

Release 1.1 adds ``CNT_DROP_THREAD`` at 0x05C by a functional ECO on the
signed-off routed layout. The change was reviewed by reading before its
layout is taken as final. The material read was the requirements, the
interface specification (APB registers, Presentation, Reset, Requests that
meet), Release 1.1: plan of the functional ECO (all sections), the RTL patch
and the 1.0 APB register file it patches, the match stage, the clock gate
wrapper, the list of changed registers, the netlist patch and ECO stage
scripts, the scan stitching script, the mode constraints, the ECO's sign-off
configuration and design description, the testbench with its model, and the
floorplan and chain check. The ECO stage's log and patch report of two builds
of the change, and the bench report of the ECO's sign-off, were read as well.
Nothing was simulated, laid out or signed off for this review.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The ECO's testbench patch is empty, so release 1.1 is tested with the
       1.0 testbench. ``test=ring`` still counts 0x05C among the unlisted
       offsets and fails on the patched RTL (``APB read 05c: slverr 0,
       expected 1``). The model has seven counters, so no run reads
       ``CNT_DROP_THREAD``, and the planned ``test=drop_thread`` was taken
       off the run list. A new counter that counts the wrong pulse, or
       nothing, passes.
     - serious
     - A testbench patch for 1.1. Offset 0x05C leaves the unlisted offsets,
       the model gains ``CNT_DROP_THREAD`` as an eighth counter, and every
       counter check reads it. The design check allows twelve runs, so the
       new cases go into existing runs.
     - taken: ``test=ring`` and ``test=escalate`` send direct events to
       threads 69 and 127 at hardware and hypervisor level and escalations to
       69 and 127, with exact counts of all eight counters; the testbench
       patch's bite tests (a counter that misses escalation drops, 0x05C
       still answering with an error) fail; sign-off's bench, gatesim and
       mutants groups on the ECO's configuration
   * - E2
     - The model gives an out-of-range escalation one count of slack in both
       ``CNT_DROP`` and ``CNT_ESCALATE``, so the testbench accepts it counted
       in either, in both or in neither. Carried over to the new counter,
       a design that sends ``esc_dropped`` to ``cnt_escalate``, or loses it,
       passes ``test=escalate`` (queue 25 escalates to thread 100).
     - serious
     - The model counts it exactly as the specification states:
       ``CNT_DROP`` and ``CNT_DROP_THREAD`` go up by one and
       ``CNT_ESCALATE`` does not.
     - taken: the model now counts the drop exactly; ``test=escalate``,
       ``test=reset_core``, ``test=reset_apb`` and both random runs fail on
       an RTL copy that loses escalation drops (testbench note, release 1.1)
   * - E3
     - None of the project's own checks runs on the 1.1 layout. ``make
       signoff`` builds and signs off 1.0 only, and the checks read the 1.0
       build. The 34 new flops sit in clk chain 0, now 677 flops long, but
       no scan shift simulation passes through it, the chain rules of the
       floorplan check are not applied to the ECO's layout and chain list,
       and the four-state reset check, gating ratio, idle SRAM and power
       ratios are not measured. Sign-off does not judge scan paths, so a
       broken chain would be released.
     - serious
     - ``make signoff`` also runs the ECO stage, sign-off on the ECO's
       configuration, and every project check and bad case on the ECO's
       build and chain list.
     - taken: ``make signoff`` runs ``make eco-signoff``, which builds the
       ECO, its views and the floorplan and chain check on its final layout
       and chain list, runs sign-off on the ECO's configuration, then every
       project check and bad case on the ECO's build (run record *ECO of
       release 1.1*)
   * - E4
     - The ECO's sign-off configuration has no ``[frozen]`` table, though
       its header comment names one, so nothing shows that the 1.0 layout
       was kept. The ECO stage does change it beyond the new logic.
       ``estimate_parasitics -global_routing`` replaces the extracted
       parasitics of every net, hold then reads -2.6 ps on 1.0 shift paths
       where the 1.0 layout's last stage read +10.4 ps, and ``repair_timing
       -hold`` buffers those 1.0 nets, because an instance's dont_touch does
       not protect its nets. The two builds added 57 and 243 hold buffers, the first
       endpoint being the ``SI`` pin of
       ``u_ring_array.g_thread[3].u_rings.g_ring[0].favored_q[0]``. In one
       build the incremental route also took the detailed wires off 6,004
       untouched nets.
     - serious
     - A ``[frozen]`` table against the 1.0 routed database that keeps
       ports, pins, pin order, outline, placement and clock tree, with the
       patch's removed gates and new clock sinks as its only exceptions.
       During repair the 1.0 nets are marked dont_touch as well as the
       cells, and hold is judged on extracted parasitics.
     - taken: ``[frozen]`` keeps ports, pins, pin order, outline, placement
       and clock tree, its exceptions written by the patch; the 1.0 cells
       are held FIRM and reported if they move, and repair runs on extracted
       wires with every 1.0 cell and untouched net dont_touch. Sign-off's
       frozen check on the ECO's configuration, cells moved and resized 0
       (run record *ECO of release 1.1*)
   * - E5
     - The 1.1 hand-off views are never built. The ECO target writes the
       GDS, netlist and parasitics but no abstract, timing models or mode
       constraints, the ECO's configuration drops the ``[[rebuilt]]``
       entries, and the released views stay those of 1.0. The ECO reroutes
       and rebuffers nets (E4), so nothing shows that port timing is the
       same in both releases, as the interface specification says.
     - serious
     - Build the abstract, the SS and FF timing models and the mode
       constraints from the ECO's routed layout, release them for 1.1, and
       restore the ``[[rebuilt]]`` entries in the ECO's configuration.
     - taken: ``make eco-views`` and ``make eco-release-views`` (views in
       ``views/1.1/``), ``[[rebuilt]]`` entries in the ECO's configuration,
       the mode-constraint check on the 1.1 views, and both releases' port
       timing side by side (*Integration notes*, Release 1.1)
   * - E6
     - ``CNT_DROP_THREAD`` counts another kind of drop or misses one of its
       two causes, or ``CNT_DROP`` counts a thread drop twice.
     - none
     - None needed. ``cnt_drop_match`` is raised only for a hardware or
       hypervisor event whose ``target[6:0]`` is ``NUM_THREADS`` or more,
       and for an enabled escalation of a missed event whose escalation
       thread is out of range. The two terms exclude each other by level.
       The other drops come from the intake's and the queue writer's pulses,
       which feed only ``increment[2]``, and that sum is unchanged.
     - E1 and E2
   * - E7
     - A clearing write to 0x05C meets a count in the same core cycle, or a
       count lands while the write waits in the handshake.
     - none
     - None needed. The eighth counter comes from the same generate loop as
       the others. On the clearing edge it loads ``increment[7]``, so the
       event of that cycle reads as 1, and a count taken before the write
       executes is cleared with the rest, as specified.
     - taken: ``test=ring`` sweeps a clearing write across one event of
       seven counters, and a read across one ``CNT_DROP_THREAD`` drop, from
       -2 to 8 cycles (testbench note, release 1.1, with the assumptions
       that the ports force on it)
   * - E8
     - A read of 0x05C during or just after a core or APB reset returns an
       old count, or completes without an error during the core reset.
     - none
     - None needed. The count and ``increment[7]`` reset synchronously
       through the gate enable term ``!rst_n``, like the other counters.
       The APB side refuses every access with ``apb_slverr`` from the core
       reset until initialization ends, whatever the offset. An APB reset
       leaves the core's counters alone.
     - taken: ``test=reset_core`` reads 0x05C during a held core reset and
       after release (``apb_slverr``) and once initialization is done (0);
       ``test=reset_apb`` reads it first after ``presetn`` and finds the
       earlier drops kept
   * - E9
     - The wider read mux adds a cycle or misses setup, so a read of 0x05C
       takes a fourth wait state or returns a wrong value.
     - none
     - None needed. The mux stays combinational from ``access_addr`` to
       ``response_rdata``, so the access sequence and its three wait states
       are unchanged. Its setup is timed by sign-off, and the routed ECO
       layouts of both builds met setup.
     - the testbench's wait-state check on every APB access; setup in every
       mode in the ECO's sign-off
   * - E10
     - A register whose next state changes is left out of the list of
       changed registers, or a new clock sink is hung on the wrong branch.
     - none
     - None needed. Only ``response_rdata``, ``response_error`` and the
       root gate's enable see the wider decode or ``increment[7]``. The
       clears of counters 0 to 6 match the same addresses as before, since
       0x05C decodes to index 7 only. The root gate's new term is redundant
       in reachable states, because ``increment[2]`` is nonzero whenever
       ``increment[7]`` is, but its function changes, so it is rightly
       listed.
     - sign-off's equivalence check on the ECO's configuration, which
       compares every register's next state, clock source and edge with
       the resynthesized netlist

Minor points, and what was done with each:

* The netlist patch could put the new flops between a synchronizer's first
  and second stage. It now skips any position after a ``.stage1`` flop; the
  flops go between two counter flops of chain 0.
* Chain 0 grows from 643 to 677 flops while the other clk chains keep 640 to
  642, so the shift takes about 5% longer. Left as it is.
* New registers' inputs were taken from the equal routed net that comes first
  by name. They are now taken from the one nearest the register's sibling,
  and a gate whose routed driver is over 40 um away is copied beside the new
  logic.
* Legalization moved new cells from their starting points, and in the
  builds then read six 1.0 cells moved by one to four sites. The 1.0 cells
  are now held FIRM, the stage reports any that moves, and none does.
* The ECO stage now stops if a new net's name is already in use.
* The read path's slack before and after is in the run record *ECO of
  release 1.1*.

Review of release 1.2
---------------------

Release 1.2 moves cells with slack to spare to a higher threshold flavour on
the signed-off 1.1 layout. The plan (Release 1.2: plan of the leakage
recovery) and its scripts were reviewed by reading before the first whole
sign-off of 1.2, by someone who did not write them. The material read was the
requirements, the README, the plan, the stage and trial scripts, the
estimate, match and implant scripts, the make rules, the sign-off
configuration with its included files, the kit's design rule deck and
section 3.7 of its design rule manual. The GDS of one stage run was streamed
and its implants checked; the review ran no sign-off, timing or DRC on 1.2.
The review stopped at five serious faults.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - The 1.1 fill has 4,658 LVT and 685 SLVT fill cells one site wide, each
       drawing its flavour's implant. Once the cells on both sides move to
       RVT, such a cell is left as a 54 nm sliver, under the 108 nm width
       that the design rule manual gives the threshold layers. Sign-off's
       deck checks their overlap only, and the implant check ran nowhere
       and passed any count. The GDS of the first stage run had 665 such
       slivers.
     - serious
     - The stage retypes a fill, decap or tap cell left as a sliver to RVT,
       in the step that leaves it, and counts it in the cell budget; every
       session ends by looking for slivers row by row. ``make
       pwr-implant-check`` runs in ``make pwr-signoff`` and holds 1.2 to
       1.1's count.
     - taken: the final stage run retyped 512 fill cells and ended with no
       sliver; ``make pwr-implant-check`` gives none on the 1.2 GDS, as on
       1.1, and refuses a copy with one added LVT sliver
   * - P2
     - The goals come from trials that each start from 1.1, while the stage
       swaps one cell after another, so a register refused for hold alone
       can pass later. The first run kept 11,423 cells against the goal's
       10,149, and sign-off's goals check would fail. The plan called the
       estimate of cells taken alone an upper bound.
     - serious
     - The goal is a budget of changed cells: the stage takes no new cell
       once the count is reached, fill retyped for implants included, and
       the moves come best first. The plan says that neither estimate
       bounds the stage and what the first run gave.
     - taken: the final stage run changed 9,841 cells, 9,329 of them logic
       cells, which sign-off counts as ``cells_resized`` against the goal of
       9,865; the first runs are in the run record *Release 1.2*
   * - P3
     - The 1.2 abstract and timing models were neither released nor held by
       sign-off, although port registers and port buffers are swapped, so
       the models' arcs change.
     - serious
     - ``views/1.2`` holds the abstract and both models, three
       ``[[rebuilt]]`` entries hold them, and ``make pwr-signoff`` sets the
       port timing of the three releases side by side.
     - taken: sign-off's ``rebuilt`` check on the 1.2 configuration holds
       the three released files to the build; the integration notes give the
       port timing of 1.0, 1.1 and 1.2
   * - P4
     - The leakage cut at SS, the release's main figure, was measured
       nowhere: the power check read TT only, sign-off reads TT, and the
       estimate's state-independent values are not the timer's
       state-dependent sum.
     - serious
     - The power check reads SS on the same activity. ``make
       pwr-leakage-check`` holds its standard-cell leakage at SS in every
       run to the 64.2% cut and refuses 1.1 set against itself.
     - taken: the power check on 1.2 gives 0.229 mW of standard-cell
       leakage at SS at full load against 0.716 mW for 1.1 (68.1% less), and
       ``make pwr-leakage-check`` passes; its bad case is refused
   * - P5
     - The floors rested on "sign-off's +10 ps", which sign-off does not
       have, on a record not yet written, and on 1.1's worst paths only,
       counted twice where the BIST mode repeats the functional one. Many
       more endpoints sit near the floor after the swap.
     - serious
     - The plan states the +10 ps as the release's own floor, counts 140
       distinct paths, and runs the same comparison on the 1.2 layout
       against 1.2's sign-off reports (``make pwr-match-final``).
     - taken: ``make pwr-match-final`` after the 1.2 sign-off (run record
       *Release 1.2*, Match with sign-off)

Minor points, and what was done with each:

* A failed stage left its database in place, so a rerun of make took it as
  made. A failed swap or check session now removes it.
* The trials and the stage's mending named cells by the timer's names, which
  lack the database's escapes, so mending could not find a swapped register
  with an indexed name, and the estimate undercounted the candidates on a
  path. Both now take the database's names. The corrected estimate is
  smaller, and each goal takes the tighter of the two estimates.

Review of the 950 MHz grade
---------------------------

Release 1.3 is a second speed grade, ``ipc_950``, at 1.052 ns in the place
of ``ipc``. The plan (Release 1.3: plan of the 950 MHz grade) was reviewed
twice by reading. The first review read the requirements, the grade's
section of the architecture, its proposed limits and the 850 MHz records,
and gave G1 to G5. The second read only the requirements and the plan, after
the plan was written and before any layout of the grade was judged, and
stopped at five serious faults (G6 to G10). Neither review ran a tool.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - Dynamic power grows by 950/850 and leakage does not. With 1.1's
       threshold mix the SS ratios come to about 25% idle and 46% quarter
       load. Both hold only while standard-cell leakage at SS stays under
       about 0.27 mW.
     - serious
     - A leakage budget from synthesis on: RVT by default, registers
       included, and low threshold only where a path needs it. Each stage
       reports its leakage at SS by flavour (``make grade-leakage``).
     - the power check at TT and SS on the grade's final netlist
   * - G2
     - ``tm_req_ready`` takes 238 ps from the mean clock arrival to the pin,
       and about 205 ps remain at 1.052 ns, so about -34 ps.
     - serious
     - Named as a pressure point beside the inputs. The last stage of each
       port reset synchronizer, which gates the handshake outputs, is
       clocked from its leaf buffer's input, about 29 ps ahead of the mean.
     - port budgets at SS in ``func`` and ``mbist``, and port-register skew,
       in the grade's sign-off
   * - G3
     - A 160.0 x 144.8 um die (23,168 um2) passes an area goal alone.
     - serious
     - Die width and height goals in the locked limits, and [frozen]
       ports, pins, pin order and outline against 1.0. The bump feed points
       stay as they are.
     - sign-off's goals and frozen checks on the grade
   * - G4
     - The outline was sized for the 1.0 netlist at 54%. Growth of more than
       about 3% would fail a floorplan check that held 54%, although the
       outline is right.
     - serious
     - The grade's floorplan check holds the outline and reports the
       utilization against 54.0%.
     - ``make grade-floorplan-check``
   * - G5
     - The constraints derate the typical-only SRAM views with
       ``-cell_delay`` only, so sign-off times SRAM input hold at 58 ps, not
       63 ps, and setup at 50 ps, not 55 ps. The 850 MHz releases carry
       this too.
     - serious
     - The grade's constraints add ``-cell_check`` derates of 10% on the
       three SRAM cells. The 1.2 layout is timed once with the check derate
       added, without changing it.
     - hold at FF in the grade's sign-off; ``make pwr-sram-hold`` on 1.2
   * - G6
     - Moving the clock of a port register trades the slack of its input
       paths for that of its output paths. The head register captures
       ``tm_req_data`` (-52.1 ps on the 1.0 layout) and launches the
       acknowledge (-13.5 ps), and the ``ready`` flop both captures
       ``tm_req_valid`` and launches ``tm_req_ready``.
     - serious
     - The gate rebuild moves the clock of the port's gates, not of their
       registers, which stay at the mean arrival. The only registers clocked
       early are the port reset synchronizers' last stages, whose input is
       the first stage with most of a period to spare. The response gates'
       enables leave ``tm_rsp_ready`` out (``ipc_950/rtl.patch``), since
       three of four layouts left those enables 23 to 65 ps short.
     - setup of the head register's input and acknowledge paths, and of
       ``tm_req_ready``, in the grade's sign-off
   * - G7
     - The plan's split of 3,500 LVT and 500 SLVT cells comes to 0.287 mW
       once the clock tree is counted, over its own 0.27 mW. A leakage price
       of 0.3 charges SLVT like LVT, though it leaks 5.4 times as much. A
       stage over the budget was only read.
     - serious
     - SLVT is barred from synthesis and repair. The budget counts every
       cell with a timing view, the clock tree included, and the grade aims
       at 0.25 mW. ``make grade-leakage`` fails a stage over 0.27 mW, and
       refuses the 1.0 layout (0.697 mW).
     - ``make grade-leakage`` on every stage; the power check at SS
   * - G8
     - The claim that only 36 endpoints miss rests on 1.0's mix, which
       spent 0.6 mW on low threshold. The acknowledge writes at least 3,036
       ring flops.
     - serious
     - The 1.2 layout, mostly RVT, was timed against the grade's
       constraints as well: 590 endpoints miss, 412 of them in the ring
       array, worst -108.2 ps. The grade is built anew with LVT taken by
       repair where a path needs it.
     - the grade's leakage by flavour at each stage and its setup at SS
   * - G9
     - ``update_source`` into an event-state SRAM enable misses by 29.9 ps on
       the 1.0 layout, and the plan gives it no fix. The ``mbist`` mode was
       not timed.
     - serious
     - Repair on the grade's own layout, in LVT where needed. Sign-off
       times ``func``, ``shift`` and ``mbist`` at SS with the check derate.
       The idle testbench run counts SRAM enables.
     - setup in every mode in the grade's sign-off; the idle SRAM check
   * - G10
     - The 1.2 swap stage, run last, would turn the synchronizer stages
       back to RVT first, and the plan gives no figure for their
       resolution.
     - serious
     - The grade does not run the swap stage. The floorplan stage sets the
       synchronizer stages to LVT, and every repair after it sets them back,
       since setup repair at placement was seen to take RVT twins of ten
       reset synchronizer flops. The integration notes give each ``clk``
       synchronizer's resolution time at SS.
     - ``make grade-synchronizers``: every ``*.stage1`` and ``*.stage2``
       cell of the final netlist is LVT, and the all-RVT synthesized
       netlist is refused; the resolution times in the integration notes

Review of the 16,384-source derivative
--------------------------------------

Release 2.0 is the derivative ``ipc_16k`` (Release 2.0: plan of the
16,384-source derivative). D1 to D4 come from the review of the
derivative's section of the architecture, its proposed limits and the
earlier records. D5 to D10 come from a second review that read only the
requirements and the plan, before the RTL patch was written, and worked its
cases by hand and by arithmetic. Neither review ran a tool. The plan was
fixed after both.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - The derivative's locked limits hold only the notification rate among
       the power and gating targets, so a netlist with 1.1's threshold mix
       passes every locked entry.
     - serious
     - Not changed in the limits: sign-off measures one workload's power
       and none of these figures. The project's checks (power at TT and SS,
       gating, idle SRAM enables, threshold share) and the testbench's
       latency assertions run in ``make signoff`` and fail on a miss.
     - the project's checks on the derivative's final netlist, each
       refusing its bad input
   * - D2
     - ``tap_tdo`` in ``shift`` fell to the 50% rule: it leaves a
       falling-edge flop at 5.0 ns of the 10 ns shift clock, so a 50%
       output delay leaves nothing, and the 1.x shift constraints cut it
       with a false path.
     - serious
     - The derivative's limits bind the TAP rule in ``shift`` too (25%
       out), and its shift constraints time ``tap_tdo`` with no false path.
     - shift-mode slack in the derivative's sign-off
   * - D3
     - Spare cells would be cells with no function, and a combinational set
       could not have added 1.1's counter register in metal only.
     - serious
     - No spare cells. A later function change is a scripted ECO on the
       routed database, as in 1.1.
     - the structure check of the derivative's sign-off
   * - D4
     - A leakage budget under 0.22 mW at SS would refuse a layout that
       meets the idle ratio and push RVT onto the acknowledge paths.
     - minor
     - The plan gives 0.24 mW as where the idle ratio at SS reaches 15% at
       850 MHz, and keeps the ratios as the target.
     - the leakage report at each stage; the power check at SS
   * - D5
     - Cloning the port clock gates, as 1.3 does, puts the buffers that
       feed the clones on the ungated trunk. They toggle in every idle
       cycle, where the branch under one gate did not, which costs an
       estimated 0.05 to 0.08 mW at SS and lowers the leakage line for
       15% idle at SS.
     - serious
     - The port gates stay on the ungated trunk by design (they capture a
       transfer while the root gates are closed), so no root gate is lost.
       The clock stage builds the tree first and times the enables, and
       clones the gates only if those paths miss.
     - the port gate enables' slack after the tree; the idle ratio at SS on
       the final netlist
   * - D6
     - The 128 KiB table at ``ASN_BASE + 8*S`` has no alignment rule. With
       a base of 0x0001_0000 and ``S`` = 8192, a concatenated address would
       read source 0's entry.
     - serious if the address were concatenated
     - The fill address is the full 40-bit sum in 1.1 already, so any
       8-byte aligned base serves. The specification says so, and a test
       uses a base at an odd multiple of 64 KiB.
     - the derivative's testbench runs with sources from 8192 up
   * - D7
     - The IR estimate added 0.8 mW of SRAM power for the two new macros,
       called the die 7% denser and counted 24 bumps; the two macros add
       1.6 mW, the density is about 1.0's, and there are 12 bumps. If the
       drop follows the row's power it comes to 2.26 to 2.35%.
     - minor
     - The plan's figures are corrected, and it states that sign-off counts
       every macro at its stated power. M8/M9 straps over the row are the
       fix if the drop passes 2.4%.
     - the IR check of the derivative's first sign-off
   * - D8
     - ``u_vpb`` is mirrored and its pins face east into space that the
       row's fit test did not count, so a core under about 188.8 um would
       pass the test with no channel for them.
     - minor
     - ``u_vpb``'s channel counts in the row (193.4 um), and the east group
       moves to the east edge when the row does not fit. The 7.02 um
       channels are kept since the same pairs routed clean in every 1.x
       layout.
     - the floorplan check (every macro's pins face a channel of at least
       6 um); congestion at global route
   * - D9
     - An unchanged ``IDCODE`` and ``ID`` let a 1.1 block pass the
       derivative's identity check and read ``BIST_STATUS[15:14]`` as two
       passing SRAMs that it does not have.
     - minor
     - The derivative's ``ID`` reads 0x4950_4302 and its ``IDCODE``
       0x21C7_0001.
     - the testbench's register and TAP runs on the derivative
   * - D10
     - Only one new test was named. Initialization or ``ES_FILL`` covering
       two macros, ``BIST_STATUS[15:14]`` tied to zero, or a 5-bit tag
       compare would pass it.
     - minor
     - The plan lists the derivative's runs: sources above 8191 in every
       run class, ``S`` and ``S+8192`` with both cached and one
       invalidated, ``ES_FILL`` then a query of 16383, BIST faults in
       ``u_es2`` and ``u_es3`` then a core reset, each reset alone with
       such sources.
     - the derivative's testbench runs, each failing on the 1.1 RTL

Review of the closed derivative
-------------------------------

Before the release run, a reviewer who had not worked on the derivative read
its closed layout as a chip integrator would: the plan and run records, the
constraints, the layout scripts, the worst paths in sign-off's reports, the
layout picture, the views and the integration notes. The reviewer ran static
timing sessions at SS and FF on the final netlist with the written mode
constraints, wrote a timing model with and without the derate, and scanned
the layout, but ran no sign-off. R1 is the one serious finding.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The released abstract ``views/2.0/ipc.lef`` had been written by an
       uncommitted abstract script, which also changes the 1.0 to 1.3
       abstracts, so no commit rebuilt it.
     - serious
     - The script was committed with the abstracts of every release written
       again (``dd9a16f``); the 1.x re-release is listed in the release
       notes.
     - ``rebuilt`` in every release's sign-off, and the abstract check, in
       the release run of a clean checkout
   * - R2
     - The integration notes called the timing models nominal, while their
       input arcs, minimum period and pulse widths carry the 5% OCV derate
       (``tm_req_data[63]`` setup 36.9 ps, 14.3 ps without it).
     - moderate
     - The notes now say which arcs carry the derate. The models were not
       rewritten.
     - listed in the release notes' open items
   * - R3
     - The derivative's notes lacked its scan chains, BIST readings,
       synchronizer times and hold, and the general sections gave 1.0's.
     - moderate
     - A section of the derivative's own for test, scan, synchronizers and
       what is left to the top.
     - *Integration notes*, Release 2.0
   * - R4
     - The notes did not say how the 2.4% drop is shared with the top.
     - moderate
     - The notes give what the block uses (1.97% on VSS, 1.56% on VDD) and
       what is left at the workload's power.
     - *Integration notes*, Release 2.0
   * - R5
     - The port gate copies hang on the tree's taps beside the clock pin,
       130 um from the port, behind delay buffers that toggle in idle; the
       capture clocks share only the first buffer with the reference
       register's, so the derate costs about 24 ps on each side.
     - moderate
     - Not changed. Clocking the copies from the nearest leaf of the
       ungated trunk was tried and dropped at the clock stage (run record
       *Release 2.0: closure*, Fix).
     - listed in the release notes' open items
   * - R6
     - 3,184 hold buffers, 1,968 of them on scan shift paths alone; 105
       endpoints under 15 ps of hold at FF.
     - minor
     - Not changed; listed, with the figure at FF in the notes.
     - open items
   * - R7
     - Output budgets count from the reference register's late arrival,
       23 ps after the mean at SS.
     - minor
     - Stated in the notes; the port table's margins count from the mean.
     - *Integration notes*, Release 2.0
   * - R8
     - 2.17 um of ``u_vpb``'s east channel, beside the core edge, holds
       about 310 cells outside the soft blockage.
     - minor
     - Not changed: the channel routed with no violation.
     - sign-off ``routing``
   * - R9
     - The printed pin table said M8 is blocked over the whole die, and
       gave one width for VDD straps of two widths.
     - minor
     - The views report prints whole-die and partial blockages apart, and
       the straps of each width.
     - the reprinted tables
   * - R10
     - The timing models give the cells' and macros' area (14,101 um2), not
       the outline's.
     - minor
     - Not changed; the abstract holds the outline.
     - none
   * - R11
     - The committed picture was of the first pass.
     - minor
     - Drawn again from the closed layout, with its caption in the release
       notes.
     - ``make derivative-picture``
   * - R12
     - ``scan_en`` and ``test_mode`` are held by case analysis in every
       mode, so sign-off times neither.
     - minor
     - The notes give the tester's settling requirement.
     - *Integration notes*, Release 2.0
   * - R13
     - The record run ended FAIL on its pending row, and DRC ran on 52 of
       the die's 260 windows, which the record did not say.
     - minor
     - The closure record states both.
     - run record *Release 2.0: closure*

Review of the 950 MHz grade's timing ECO
----------------------------------------

Before the stage's first run, a reviewer who had not worked on the ECO read
its plan and estimate (Release 1.4: plan of the timing ECO of the 950 MHz
grade), the estimate's script and reports, the 1.3 layout scripts and logs,
and sign-off's reports of the 1.3 layout. The reviewer ran read-only scripts
on those files, among them a net-by-net comparison of the 1.0 and 1.1 final
DEFs, and ran no timing session, layout tool or sign-off. G1 is the one
serious finding. The plan, the estimate and the stage were changed before
the first run.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The goal of 168 nets rerouted counted touched nets only. Sign-off
       counts new, deleted and changed nets (the 1.1 figure of 1,191 is 435
       new, 216 deleted and 540 changed), so each buffer taken out costs two.
     - serious
     - The estimate counts deleted, changed and new nets (199) and the
       router's neighbours by the 1.1 share; the goal is 226.
     - ``goals`` in the record run
   * - G2
     - The tool's hold repair in memory put 24 buffers on the 14 short scan
       hops, where one each suffices, and the goal left two.
     - moderate
     - The stage puts one BUFx2 beside each short register pin itself and
       adds a second only if the end is still short; estimate 14, goal 15.
     - the stage's log and ``goals``
   * - G3
     - The stage's timer reads port paths apart from sign-off: the legs up
       to 2.9 ps under it in setup and up to 1.6 ps over it in hold, and the
       reset outputs 48 ps under it.
     - moderate
     - The constraints are read again once the SPEF is in. The remaining
       offset comes from the reference register, which a session with both
       corners picks apart from sign-off's corner-by-corner runs; the plan
       states it, the hold aims carry it, and the stage stops on a setup end
       under +13.5 ps.
     - the record run's ``slack`` against the stage's log
   * - G4
     - The plan put the extra hold delay on estimates alone, while 1.3's
       last repair padded 690 ends that met hold and added 450 buffers.
     - moderate
     - The cause is restated, and the stage no longer uses the tool's hold
       repair.
     - the stage's log (no padding line)
   * - G5
     - The balance moves the port gates' clocks about 23 ps earlier, which
       takes ``tm_req_valid`` into their enables from +41 to about +17 ps,
       and the stage judged register data pins only and had no budget for
       a setup fix.
     - moderate
     - The stage judges every endpoint, enables and outputs included, and
       stops on an end it took under +13.5 ps; the plan names the class.
     - the stage's final report and ``slack`` in the record run
   * - G6
     - The plan said no other class was under +25 ps; 36 ends of three
       classes are.
     - minor
     - Corrected in the plan.
     - the plan's table
   * - G7
     - The router may rip up a clock trunk beside a changed net, and only
       the five changed clock nets were watched.
     - minor
     - The stage compares every clock net's wires with the start and stops
       on a change it did not make.
     - the stage's checks
   * - G8
     - CI's lock step reads the frozen list, which exists only after the
       stage's first run.
     - minor
     - The list is committed with the stage's first layout.
     - ``bash .ci/run`` on a fresh clone
   * - G9
     - The repair in memory resized one cell unnamed, and a resized start
       cell would break the goal of none.
     - minor
     - The tool's repair is gone; the stage compares every start cell's
       master with the start and stops on a change.
     - the stage's checks and ``goals``
   * - G10
     - An end that the repair could not close within its own net only
       printed a line.
     - minor
     - The stage stops on any end whose hold it took under +10 ps, and an
       end with under 50 ps of setup takes no hold buffer.
     - the first stage run, which stopped on ``out_data[53]``
   * - G11
     - The plan said little of how the views change.
     - minor
     - The plan and the integration notes give the hold margin of
       ``tm_req_data`` in the FF model and the moved enables.
     - *Integration notes*, Release 1.4
   * - G12
     - Fill put back beside cells of another threshold can leave implant
       slivers, as in the first 1.2 run.
     - minor
     - The implant check runs on the 1.4 GDS against 1.3's count.
     - ``make grade-eco-implant-check``
