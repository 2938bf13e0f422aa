Design review of the plan
=========================

The plan was reviewed before design work from the requirements and the plan
alone. Each finding below has the case that fails, its severity, the fix
taken into the plan and the specification, and the testbench run, assertion
or sign-off check that covers it. A second review of the plan added the
findings S1 to S6. Runs are named by their plusargs (``test=NAME``).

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
