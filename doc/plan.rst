Interrupt presentation controller: design plan
===============================================

The block ``ipc`` is the interrupt presentation controller of a 16-core,
four-way threaded server processor, one instance a chip. It takes event
notifications from the fabric, keeps the state of 8,192 sources, looks up the
queue of each event, writes the event into that queue in memory and, once the
write is acknowledged, presents it to the hardware thread on which its target
virtual processor (VP) runs. It is one flat block in ASAP7 at 850 MHz, with
about 52,000 cells and ten single-port SRAM macros. What is seen at its ports
and registers is specified in the interface note (*Interface of the interrupt
presentation controller*). This note gives the structure, the pipeline, the
memories, the clocking and the floorplan, with the sizes and margins that
follow from them.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Job
   * - notification intake
     - ``ipc_intake``
     - port skid buffer, event-state read-modify-write, assignment cache
       lookup, fill and invalidate, APB commands on the state table
   * - queue writer
     - ``ipc_queue_writer``
     - descriptor cache, queue address, write request, completion buffer
   * - memory port
     - ``ipc_mem_port``
     - arbitration, tags and epoch, response routing
   * - match and escalation
     - ``ipc_match``
     - broadcast to the rings, gather, backlog, escalation, push and pull
       sequencing
   * - ring array
     - ``ipc_ring_array``, ``ipc_thread_rings``
     - four rings per thread in flops, most favored select, exception lines,
       the atomic update merge
   * - thread management port
     - ``ipc_tm_port``
     - acknowledge, set priority, push, pull and read
   * - APB registers
     - ``ipc_apb_regs``
     - APB completer on ``pclk`` and the core-domain register file
   * - test
     - ``ipc_tap``, ``ipc_mbist``
     - IEEE 1149.1 TAP, March C- BIST of all ten SRAMs, initialization sweep
       after reset
   * - wrappers
     - ``ipc_sram_*``, ``ipc_clock_gate``, ``ipc_sync``, ``ipc_reset_sync``
     - the only places where kit macros and cells are instantiated

Sizing parameter ``NUM_THREADS`` sets the number of thread contexts. 64 are
planned, and any value from 48 to 96 is allowed once synthesis has given the
area. The notification rate does not depend on it.

Event flow
----------

A notification names a source (13 bits) and a trigger or end-of-interrupt.
The intake reads the event-state word that holds the source's two bits (16
sources a word) and writes it back in the next cycle. A forwarded event
reads the assignment cache (256 sets of 4 ways, set ``S[7:0]``, tag
``S[12:8]``), which gives the queue and the event data. On a miss the intake
stops, reads the assignment from memory, installs it and replays the lookup.

The queue writer reads the queue's descriptor from its direct-mapped cache of
128 entries, writes the event into the queue at the write index with the
generation bit, advances the index and writes the descriptor back. The event
then waits in the completion buffer until memory acknowledges the write. Only
then does the match stage broadcast it to every OS and user ring. A ring whose
dispatched VP equals the target sets the priority's bit in its pending
buffer. With no hit the bit is ORed into the VP's backlog for that level, and
the event escalates to the hypervisor ring of the descriptor's escalation
thread.

Rate
----

Every SRAM is single-ported and has no write mask, and a notification needs a
read and a write of the event-state word and of the descriptor. The intake
therefore works on a two-cycle cadence. Reads go on even cycles and each
write-back in the cycle right after its read, so the next read sees the
finished word whichever sources share it, and no bypass is needed. The
backlog follows the same rule. This gives one notification every two cycles,
425 million a second, on cache hits.

The completion buffer holds 24 writes. An entry lives for the memory latency
plus about five cycles of port and lookup stages, and one write is issued
every two cycles, so 24 entries cover ``2 * 24 - 5 = 43`` cycles of memory
latency before the rate falls. The testbench's memory answers in 12 to 24
cycles.

Latency
-------

Counted from the edge at which the memory port accepts a write acknowledge:

.. list-table::
   :header-rows: 1

   * - Edge
     - Step
   * - 1
     - tag lookup in the completion buffer, presentation registered
   * - 2
     - broadcast registered
   * - 3
     - compare and pending-bit set
   * - 4
     - exception flop at the latest
   * - 5
     - gather (OR of all hits)
   * - 6
     - hypervisor ring update and its exception flop

The specification allows 6 cycles, so no stage can be added on this path and
no clock gate may cost a wake-up cycle on it.

Acknowledge
-----------

A management request is registered at the port. Each ring keeps its most
favored pending priority in a flop, recomputed from the next pending buffer,
so the acknowledge path is decode, fan-out, compare, clear one bit and load
the current priority, all in the cycle after the request is registered. The
acknowledge takes effect only when the most favored pending priority is more
favored than the current one. A presentation in the same cycle is merged as
``next = (pending & ~cleared) | set``. The exception flops are computed from
the rings' next values, so a line drops on the edge at which the acknowledge
takes effect.

Push and pull
-------------

A push writes the VP into an OS or user ring and merges the VP's backlog for
that level into the pending buffer. A pull clears the VP and ORs the pending
buffer into the backlog. Both first drain the match stage: every event that
has passed the compare finishes its gather and backlog write, and new
broadcasts are held until the push or pull is done. A plain hold is not
enough, because an event that missed before a push would otherwise set its
bit in the backlog after the push had read it, and stay there while its VP is
running. The backlog is indexed by level and VP, 1,024 buffers for 512 VPs
at each of the two levels, so a user-level event can never reach an OS ring.

Protocol models
---------------

The ordering of event state, queue writes, acknowledges, presentation,
escalation, push and pull was model-checked in Murphi before the RTL of those
units was written (``make model``, outside CI). The message model follows
events between units at the smallest size at which requests collide, and the
cycle model steps the intake, queue-writer and match pipelines with their SRAM
read and write slots. Both check ownership, data, order and deadlock. What they
cover and leave out, and their run times, are in the note *Protocol models of
the event-ordering units* beside them. They settled these points of the
specification:

* A descriptor read waits until every write-back of that descriptor has been
  acknowledged, because memory may perform a read ahead of an earlier write.
* A push or pull drains the match stage first, and the backlog is indexed by
  level and VP.
* An invalidate that meets a fill is carried out after the install and the
  replayed lookup.
* The merge is clear-then-set, ``(pending & ~cleared) | set``. Set-then-clear
  loses an escalation that meets an acknowledge of the same priority.
* One epoch bit separates one generation of requests only. Memory must answer
  or drop the requests from before a core reset before the next reset is
  released, and software rebuilds descriptors and queues after a reset only
  once the writes accepted before it have landed.
* The thread management port takes one request at a time, and the match stage
  releases at most one event every two cycles, which matches the backlog's
  cadence.

Each counterexample that the models found with a rule removed is a directed
scenario of the testbench.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Use
     - Macro
     - Instances
     - Word
   * - assignment data, one way each
     - ``fakeram_256x64``
     - ``u_asn_data0`` to ``u_asn_data3``
     - one assignment
   * - assignment tags
     - ``fakeram_256x64``
     - ``u_asn_tag``
     - four 16-bit way tags
   * - event state
     - ``fakeram7_256x32``
     - ``u_es0``, ``u_es1``
     - 16 sources of 2 bits
   * - queue descriptors
     - ``fakeram7_128x64``
     - ``u_qd0`` (word 0), ``u_qd1`` (word 1)
     - half a descriptor
   * - VP backlog
     - ``fakeram7_256x32``
     - ``u_vpb``
     - four 8-bit buffers

Each macro sits in an ``ipc_sram_*`` wrapper with the BIST multiplexer, and
chip enable is asserted only on an access. The kit's views of these macros
are typical only, so their timing and power figures are estimates and carry
a 10% derate. Their clock-to-output is 218 ps, 240 ps with the derate, and
their setup is 50 ps, 55 ps with the derate. A read-modify-write in one cycle
then leaves ``1176 - 240 - 55 - 35 = 846`` ps for the logic and the wires
between the read data and the write data, less the 5% OCV on that path. The
kit's 50 ps hold on every macro input, 63 ps with derate and uncertainty,
needs a hold buffer on most of the 650 or so macro input pins at the fast
corner. The kit's behavioural models are not usable (the 256x64 model ORs
writes and the 128x64 has none), so the project has its own, which start
with random contents and take a planted fault from the testbench.

Memory contents are random at power-up. After every core reset the BIST
engine writes every word of the event-state (every source off),
assignment-tag, descriptor word 0 and backlog macros, 256 cycles, and the
ports stay closed until it is done.

Clocks and reset
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Domain
   * - ``clk``
     - 1.176 ns (850 MHz; 1.176 rather than 1.17647 so the constraint is never
       longer than the requirement)
     - everything but the two below
   * - ``pclk``
     - 10 ns
     - APB completer and its half of the handshake
   * - ``tck``
     - 20 ns
     - TAP controller and its registers

The three clocks are asynchronous. APB reaches the core registers through a
toggle handshake with held data. The TAP starts the BIST and reads its status
through synchronizers. Nothing else crosses.

Each reset asserts asynchronously and is released through a two-flop
synchronizer per domain. All other flops reset synchronously, because the
kit's scan flops have no reset pin. ``rst_n`` must stay low for at least four
``clk`` cycles. Ready outputs are ANDed with their domain's synchronized
reset, so no transfer is accepted from the moment a reset asserts. Because a
four-cycle core reset is shorter than one ``pclk`` period, each side of the
APB handshake holds its reset indication until the other side has
acknowledged it through its synchronizers, and the toggles are realigned
before the next access. The BIST request from the TAP is ANDed with the TAP's
reset synchronizer output, so a TAP that was never clocked since power-up
cannot start the BIST.

Clock gating
------------

Root clock gates sit right after the clock entry, one each for the intake,
the queue writer with the memory port, the match stage, the ring array, the
APB register file and the BIST. A root gate's enable is a plain OR of the
registered valid bits that can wake its unit, with no enable register, so a
unit's first gated edge is the edge after its request is registered. Leaf
gates serve each ring and each pipeline register. The first entry of each
input skid buffer (``ntf_``, ``tm_req_``, ``mem_rsp_``) hangs on a leaf gate
fed from the ungated trunk and enabled by the pin's valid AND ready, so a
transfer that arrives while every root gate is closed is still captured.
Every gate enable is ORed with its domain's synchronized reset, so the
synchronous reset reaches every flop, except where the gated registers hold
data with no reset: the APB request, capture and command words and the TAP's
data register. The APB response gate is held closed in a core reset, so that
the word the APB side may be sampling never changes under it. Idle means
every root gate closed, and no SRAM is enabled in an idle cycle.

Modes
-----

.. list-table::
   :header-rows: 1

   * - Mode
     - Clocks
     - Settings
   * - ``func``
     - ``clk`` 1.176 ns, ``pclk`` 10 ns, ``tck`` 20 ns
     - ``scan_en`` 0, ``test_mode`` 0
   * - ``shift``
     - every clock port 10 ns
     - ``scan_en`` 1, ``test_mode`` 1
   * - ``mbist``
     - as ``func``
     - the BIST drives every SRAM at the core clock

There are 16 scan chains: 14 on ``clk``, one on ``pclk`` and one on ``tck``,
so no chain mixes clocks. Clock gates take ``scan_en`` as their test enable.
In test mode the reset pins drive their domains directly.

Port budgets
------------

Port delays count from the mean clock arrival at the registers, so clock
insertion delay cancels and the port registers are balanced with the rest of
the tree, within 5% of the period of the mean.

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget
     - Left for the block at SS, after 35 ps of uncertainty
   * - ``tm_*`` in and out
     - 765 ps
     - 376 ps
   * - ``exc_*`` out
     - 650 ps
     - 491 ps
   * - ``ntf_*``
     - 470 ps
     - 671 ps
   * - ``mem_*``
     - 530 ps
     - 611 ps
   * - ``apb_*``
     - 5 ns of 10 ns
     - 4.96 ns

Every output with a budget under 800 ps leaves a flop near its pin with no
logic after it, except the ready and the withdrawn valid outputs, which are
ANDed with the reset. Every such input goes into a flop, or a clock gate's
enable, near its pin. Valid/ready handshakes use a two-entry skid buffer on
the receiving side, so ready can be registered.

Floorplan
---------

The outline is a rectangle of about 1.6:1, sized for 54% utilization (cells
and macros over the core) after the first synthesis, and fixed at RTL freeze.
The long north and south edges take the wide interfaces.

* The ten macros sit in one row along the south edge, pins (left edge, M4)
  facing shared channels in mirrored pairs. The west group holds event state,
  tags and assignment data, the east group the two descriptor halves stacked
  (2 x 21.6 = 43.2 um tall) and the backlog. The macros take 5 x 16.72 +
  3 x 8.36 + 16.72 = 125.4 um of the row.
* The notification and memory pins sit on the south edge between the two
  groups, and may sit over the macros, whose obstructions stop at M4. The
  intake and queue writer sit just north of their macros.
* The ring array fills the north part in thread columns from west to east, in
  the order of the exception pins. The thread management pins and request
  registers sit at the middle of the north edge. Match and escalation sit in
  the middle, between the queue writer and the rings.
* APB, TAP, scan, clocks and resets are on the west edge above the macro row.
* Signals route on M1 to M7. The grid has M1/M2 followpins, M5/M6 straps over
  the core and the macros, M7 straps, and an M8/M9 mesh under the VDD and VSS
  bumps, which sit on a 50 um checkerboard.

Power and IR budget
-------------------

The static IR drop must stay within 3% per rail at 1.25 times full-load
power. Sign-off computes the drop at the workload's own power, so the limit
there is ``3% / 1.25 = 2.4%``. The SRAMs count at 1.5 mW for each 256x64
macro and 0.8 mW for each smaller one at one access per cycle. Figures that
rest on this SRAM power, or on the typical-only SRAM timing views, are
estimates.

Idle power (clock running, no traffic) must be at most 15% of the full-load
standard-cell power, quarter load at most 40%, at least 90% of flops must be
behind clock gates, and at most 25% of cells may be SLVT. These are measured
by the project's own scripts on the final netlist with its parasitics, at
sign-off's power corner.

RTL freeze
----------

The RTL is frozen at commit ``90a54a2`` with ``NUM_THREADS`` at 69. The
first synthesis at 64 threads gave 48,525 cells. At about 630 cells a
thread, 69 threads come nearest the planned 52,000 (51,862 cells in
sign-off's count, 70 threads would give about 52,380).

The outline that 54% starting utilization gives at 1.6:1 is fixed with it:

.. list-table::
   :header-rows: 1

   * - Item
     - Size
   * - die
     - 191.97 x 120.69 um, 23,169 um2
   * - core
     - 189.81 x 118.53 um, 22,498 um2, 1.60:1
   * - macros
     - 5,287 um2 in one row along the south edge
   * - utilization
     - 54.0% of the core at the floorplan (synthesized cells and macros),
       61.8% after scan, clock tree, hold repair and taps

The floorplan script states these die and core boxes as numbers, so a later
change of the netlist no longer moves the outline, the bump grid's offset to
the core or the macro row. The placed-layout floorplan check refuses any other
outline. From here on an RTL change needs a reason from a report, a review or
a failing test, and is made as an ECO on the frozen layout.
