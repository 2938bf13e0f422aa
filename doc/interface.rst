Interface of the interrupt presentation controller
===================================================

The block ``ipc`` receives event notifications from the fabric, keeps a two-bit
state for each of 8,192 sources, finds each source's queue through a cached
assignment table, writes the event into that queue in memory and, once memory
acknowledges the write, presents it to the hardware thread on which the target
virtual processor (VP) is dispatched. This note gives everything that can be
seen at the ports and registers. ``NUM_THREADS`` is 69 in this build, the
count that brings the block nearest its planned size, and may be set from 48
to 96.

Bit positions are given as ``[msb:lsb]``. Fields marked reserved are ignored on
input and driven as zero on output.

This note describes release 1.1. Release 1.1 differs from release 1.0 in one
register only, ``CNT_DROP_THREAD`` at offset 0x05C, which release 1.0 does not
have (see APB registers). Ports, timing and everything else are the same in
both releases. The derivative ``ipc_16k`` (release 2.0) differs in its
source width only, as the last section lists.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock, 850 MHz
   * - ``pclk``
     - in
     - 1
     -
     - APB clock, 100 MHz, asynchronous to ``clk``
   * - ``tck``
     - in
     - 1
     -
     - test clock, 50 MHz at most, asynchronous, normally stopped
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low, at least four ``clk`` cycles
   * - ``presetn``
     - in
     - 1
     - async
     - APB reset, active low, at least two ``pclk`` cycles
   * - ``trst_n``
     - in
     - 1
     - async
     - test access port reset, active low
   * - ``tm_req_valid``, ``tm_req_ready``, ``tm_req_data``
     - in, out, in
     - 1, 1, 64
     - ``clk``
     - thread management requests
   * - ``tm_rsp_valid``, ``tm_rsp_ready``, ``tm_rsp_data``
     - out, in, out
     - 1, 1, 64
     - ``clk``
     - thread management responses, one for each request, in order
   * - ``exc_hv``, ``exc_os``, ``exc_usr``
     - out
     - ``NUM_THREADS`` each
     - ``clk``
     - exception lines, bit ``t`` for thread ``t``
   * - ``ntf_valid``, ``ntf_ready``, ``ntf_data``
     - in, out, in
     - 1, 1, 64
     - ``clk``
     - event notifications
   * - ``mem_req_valid``, ``mem_req_ready``, ``mem_req_data``
     - out, in, out
     - 1, 1, 128
     - ``clk``
     - memory requests
   * - ``mem_rsp_valid``, ``mem_rsp_ready``, ``mem_rsp_data``
     - in, out, in
     - 1, 1, 128
     - ``clk``
     - memory responses
   * - ``apb_sel``, ``apb_enable``, ``apb_write``, ``apb_addr[11:0]``, ``apb_wdata[31:0]``
     - in
     -
     - ``pclk``
     - APB requester signals
   * - ``apb_rdata[31:0]``, ``apb_ready``, ``apb_slverr``
     - out
     -
     - ``pclk``
     - APB completer signals
   * - ``tap_tms``, ``tap_tdi``
     - in
     - 1
     - ``tck``
     - sampled on the rising edge
   * - ``tap_tdo``
     - out
     - 1
     - ``tck``
     - changes on the falling edge, and falls at once when ``trst_n`` is
       asserted
   * - ``scan_en``, ``test_mode``, ``scan_in[15:0]``
     - in
     -
     -
     - scan controls; 0 in functional use
   * - ``scan_out[15:0]``
     - out
     -
     -
     - scan chain outputs

Every valid/ready port transfers one beat at a rising ``clk`` edge where both
are high. A sender never withdraws valid or changes data before the transfer,
except that ``mem_req_valid`` and ``tm_rsp_valid`` fall when the core reset
asserts. The ready outputs (``ntf_ready``, ``tm_req_ready``, ``mem_rsp_ready``)
are low while the core is in reset and until the memory initialization after
reset has finished (see Reset). Ready may also fall for back-pressure at any
time, and the block never relies on the other side's ready being high.

Notification port
-----------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - ``[12:0]``
     - source number
   * - ``[17:16]``
     - operation: 0 trigger, 1 end-of-interrupt (EOI), 2 and 3 reserved
   * - other
     - reserved

A notification with a reserved operation is accepted, dropped and counted in
``CNT_DROP``.

Each source has a two-bit event state, which the notification reads and
writes back:

.. list-table::
   :header-rows: 1

   * - State (code)
     - Trigger
     - EOI
   * - reset (0)
     - pending, forward
     - reset, counted in ``CNT_EOI_ERR``
   * - pending (1)
     - queued, stop
     - reset, stop
   * - queued (2)
     - queued, stop
     - pending, forward
   * - off (3)
     - off, drop
     - off, drop

A forwarded event goes to the assignment lookup. A forwarded EOI is not
passed through the state table again. A dropped trigger or EOI on an off
source is not counted.

The assignment of source ``S`` is the 64-bit word at ``ASN_BASE + 8*S`` in
memory:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - ``[31:0]``
     - event data, written into the queue entry
   * - ``[43:32]``
     - queue number
   * - ``[63]``
     - valid
   * - other
     - reserved

The block caches up to 1,024 assignments (256 sets of 4 ways, set ``S[7:0]``).
A miss reads the word from memory and blocks the intake until it returns. An
assignment whose valid bit is clear, or whose read returns an error, drops
the event and counts it in ``CNT_DROP`` or ``CNT_MEM_ERR``, and is not
cached. Software must invalidate a cached assignment (``ASN_INVAL``) after
changing it in memory.

Queues
------

Each of the 4,096 queues has a 16-byte descriptor at ``DESC_BASE + 16*Q``.
Word 0 is at the lower address.

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Field
   * - 0
     - ``[27:0]``
     - queue base, address bits ``[39:12]``
   * - 0
     - ``[31:28]``
     - size: the queue has ``2**size`` entries of 8 bytes
   * - 0
     - ``[46:32]``
     - write index
   * - 0
     - ``[47]``
     - generation bit
   * - 0
     - ``[63]``
     - enable
   * - 0
     - other
     - reserved
   * - 1
     - ``[8:0]``
     - target: VP number for OS and user levels, thread number for the
       hardware and hypervisor levels
   * - 1
     - ``[10:9]``
     - level: 0 hardware, 1 hypervisor, 2 OS, 3 user
   * - 1
     - ``[14:12]``
     - priority, 0 most favored, 7 least
   * - 1
     - ``[22:16]``
     - escalation thread
   * - 1
     - ``[26:24]``
     - escalation priority
   * - 1
     - ``[27]``
     - escalation enable

The queue base must be aligned to the larger of 4 KiB and the queue's size in
bytes. An event for an enabled queue is written as one 8-byte entry at
``{base, 12'b0} | 8*index``:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - ``[31:0]``
     - event data from the assignment
   * - ``[44:32]``
     - source number
   * - ``[63]``
     - generation bit from the descriptor
   * - other
     - zero

The index then advances by one. When it reaches ``2**size`` it returns to 0
and the generation bit is inverted. An event for a disabled queue is dropped
and counted in ``CNT_DROP``, and the descriptor is left as it was.

The block caches 128 descriptors, direct-mapped on ``Q[6:0]``. Word 0 of a
cached descriptor is written back to memory when it is evicted or synced by
``DESC_SYNC``. Word 1 is never written. A descriptor is read again from
memory only after every write-back of that descriptor has been acknowledged,
so after a write-back that memory acknowledges without an error a refill can
never return an index older than the one written back. A write-back answered
with an error is counted in ``CNT_MEM_ERR`` and not repeated, and
``DESC_SYNC`` still completes without ``apb_slverr``. Memory then keeps the
older word 0, so software must rebuild that queue. Software must sync a
descriptor before it reads or changes it in memory.

A descriptor read answered with an error drops the waiting event, which is
counted in ``CNT_MEM_ERR`` once for each failing word and not in
``CNT_DROP``, and the descriptor is not cached but read again for the next
event.

Presentation
------------

Once the queue write is acknowledged, the event is presented:

* hardware or hypervisor level: the priority's bit is set in that ring of
  thread ``target[6:0]``. A thread number of ``NUM_THREADS`` or more drops the
  event and counts it in ``CNT_DROP`` and in ``CNT_DROP_THREAD``.
* OS or user level: the bit is set in every ring of that level whose
  dispatched VP equals the target. If none matches, the bit is ORed into the
  backlog of that level and VP, and, if escalation is enabled, the escalation
  priority's bit is set in the hypervisor ring of the escalation thread
  (counted in ``CNT_ESCALATE``). An escalation thread number out of range
  drops the escalation, which is counted in ``CNT_DROP`` and in
  ``CNT_DROP_THREAD``, and not in ``CNT_ESCALATE``.

Software should dispatch a VP on one thread at a time. Dispatching it on a
second ring of the same level is not an error, and the block then behaves as
follows:

* every event for the VP sets its bit in each ring of that level that holds
  the VP, and is counted once in ``CNT_PRESENT``;
* the push on the second ring moves whatever the VP's backlog for that level
  holds, and clears it, as any push does;
* a pull from one of the rings moves that ring's pending buffer into the
  backlog and leaves the other ring dispatched. Later events for the VP go to
  the ring that still holds it, and the bits in the backlog stay there until
  the next push of the VP at that level, or are joined by those of the next
  pull.

This is the only case in which a backlog can hold bits while its VP is
dispatched at that level.

An event is never presented, escalated or added to a backlog before its
queue write has been acknowledged. Without contention, the exception line
rises at most 6 cycles after the edge at which ``mem_rsp`` transfers the
acknowledge (4 for a match, 6 for an escalation). Events are presented in the
order of their acknowledges.

Rings and exception lines
-------------------------

Each thread has four rings: hardware (0), hypervisor (1), OS (2) and user (3).
Each ring has an eight-bit pending buffer (bit ``p`` for priority ``p``) and a
four-bit current priority from 0 to 8. The OS and user rings also hold a
dispatched VP number (9 bits) with a valid bit. After reset every pending
buffer is empty, every current priority is 0 (nothing accepted) and no VP is
dispatched.

A ring signals when its pending buffer is not empty and its most favored
pending priority (the lowest set bit) is numerically below its current
priority. ``exc_hv[t]`` is the OR of thread ``t``'s hardware and hypervisor
rings, ``exc_os[t]`` and ``exc_usr[t]`` follow the OS and user rings. Each
line is driven from a flop, and changes on the same edge at which the ring
changes.

Thread management port
----------------------

.. list-table:: Request
   :header-rows: 1

   * - Bits
     - Field
   * - ``[63:60]``
     - operation: 0 acknowledge, 1 set priority, 2 push, 3 pull, 4 read
   * - ``[57:56]``
     - ring
   * - ``[54:48]``
     - thread
   * - ``[47:40]``
     - request identifier, returned in the response
   * - ``[24:16]``
     - VP number (push)
   * - ``[3:0]``
     - priority (set priority); values above 8 are taken as 8

.. list-table:: Response
   :header-rows: 1

   * - Bits
     - Field
   * - ``[63:60]``, ``[57:56]``, ``[54:48]``, ``[47:40]``
     - operation, ring, thread and identifier of the request
   * - ``[32]``
     - error: the request was refused (cases below)
   * - ``[31:0]``
     - result, by operation (below)
   * - other
     - zero

.. list-table:: Operations
   :header-rows: 1

   * - Operation
     - Effect
     - Result
   * - acknowledge
     - if the most favored pending priority ``p`` is below the current
       priority, clears bit ``p`` and sets the current priority to ``p``;
       otherwise nothing changes
     - ``[3:0]`` ``p``, or 15 when nothing was taken, without the error bit
   * - set priority
     - sets the current priority
     - ``[3:0]`` the previous current priority
   * - push (OS or user ring)
     - dispatches the VP on the ring, moves the VP's backlog for that level
       into the pending buffer and clears the backlog
     - ``[24:16]`` VP, ``[7:0]`` the bits moved
   * - pull (OS or user ring)
     - clears the dispatched VP and moves the pending buffer into the VP's
       backlog for that level
     - ``[24:16]`` VP, ``[7:0]`` the bits moved
   * - read
     - nothing
     - ``[7:0]`` pending, ``[11:8]`` current priority, ``[24:16]`` VP,
       ``[25]`` VP valid

The error bit is set, and nothing changes, for a thread number of
``NUM_THREADS`` or more, an unknown operation, a push or pull on the hardware
or hypervisor ring, a push to a ring that already holds a VP, and a pull from
a ring that holds none.

Acknowledge, set priority and read take effect at the edge after the request
is registered at the port, that is one cycle after the transfer edge, and the
exception line follows on that same edge. A request that waits behind earlier
ones takes effect once the port has room for its response, and at the latest
on the edge at which ``tm_rsp_valid`` presents that response. A push or a pull
waits until every event that has passed the compare has finished, and blocks
new presentations from then until its response has been registered. This
takes a few cycles, and lasts while two earlier responses wait for
``tm_rsp_ready``.

Memory port
-----------

.. list-table:: Request
   :header-rows: 1

   * - Bits
     - Field
   * - ``[63:0]``
     - write data
   * - ``[103:64]``
     - byte address, 8-byte aligned
   * - ``[111:104]``
     - tag
   * - ``[112]``
     - 1 write, 0 read
   * - other
     - zero

.. list-table:: Response
   :header-rows: 1

   * - Bits
     - Field
   * - ``[63:0]``
     - read data (reads only)
   * - ``[111:104]``
     - tag of the request
   * - ``[112]``
     - 1 write acknowledge, 0 read data
   * - ``[113]``
     - error
   * - other
     - ignored

Every request is 8 bytes. Each request gets exactly one response with its
tag. Memory may perform requests and return responses in any order. The block
keeps at most one request outstanding for each tag.

.. list-table:: Tag
   :header-rows: 1

   * - Bits
     - Field
   * - ``[7]``
     - epoch
   * - ``[6:5]``
     - kind: 0 queue write, 1 assignment read, 2 descriptor read,
       3 descriptor write-back
   * - ``[4:0]``
     - index: the completion entry (0 to 23) for a queue write, the word (0
       or 1) for a descriptor read, else 0

The epoch bit changes at every release of the core reset (see Reset). A
response whose epoch is not the current one, whatever its error bit, is
accepted, dropped and counted in ``CNT_STALE``, so no response to a request
from before a reset can release a new event. A response whose tag names nothing outstanding is dropped and
counted in ``CNT_MEM_ERR``. A write acknowledge with the error bit set drops
its event (counted in ``CNT_MEM_ERR``). Up to 24 queue writes, one assignment
read, two descriptor reads and one descriptor write-back can be outstanding.

APB registers
-------------

APB accesses are served by the core-domain register file through a
handshake, so every access that the core serves has wait states. With
``clk`` and ``pclk`` at their nominal periods, each of them, to a listed
offset or not, has exactly three. The first access after ``presetn`` is
released also waits for the APB reset synchronizer and the reset handshake
with the core, so it has three to six wait states. A write to a command
register (``SRC_STATE``, ``SRC_QUERY``, ``ASN_INVAL``, ``ES_FILL``,
``DESC_SYNC``) waits in addition until the command has been carried out at
the core (below). An access refused for a core reset or initialization
(see Reset) completes with ``apb_slverr`` after at most two wait states.
Offsets not listed, and writes to read-only registers, complete with
``apb_slverr`` and change nothing. Reads of command registers return 0.
Offset 0x05C is listed from release 1.1 on: in release 1.0 an access to it
completes with ``apb_slverr``, and in release 1.1 it is ``CNT_DROP_THREAD``
and completes without. The column Release gives the first release that has
each register.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Fields
     - Release
   * - 0x000
     - ``ID``
     - RO
     - 0x4950_4301
     - 1.0
   * - 0x004
     - ``CONFIG``
     - RO
     - ``[7:0]`` ``NUM_THREADS``
     - 1.0
   * - 0x008
     - ``STATUS``
     - RO
     - ``[0]`` initialization done
     - 1.0
   * - 0x010
     - ``ASN_BASE_LO``
     - RW
     - ``[31:3]`` address bits ``[31:3]``
     - 1.0
   * - 0x014
     - ``ASN_BASE_HI``
     - RW
     - ``[7:0]`` address bits ``[39:32]``
     - 1.0
   * - 0x018
     - ``DESC_BASE_LO``
     - RW
     - ``[31:4]`` address bits ``[31:4]``
     - 1.0
   * - 0x01C
     - ``DESC_BASE_HI``
     - RW
     - ``[7:0]`` address bits ``[39:32]``
     - 1.0
   * - 0x020
     - ``SRC_STATE``
     - WO
     - ``[12:0]`` source, ``[17:16]`` state: sets the source's state
     - 1.0
   * - 0x024
     - ``SRC_QUERY``
     - WO
     - ``[12:0]`` source: reads its state into ``SRC_RESULT``
     - 1.0
   * - 0x028
     - ``SRC_RESULT``
     - RO
     - ``[1:0]`` state, ``[31]`` valid (a query has completed)
     - 1.0
   * - 0x02C
     - ``ASN_INVAL``
     - WO
     - ``[12:0]`` source: invalidates its cached assignment
     - 1.0
   * - 0x030
     - ``DESC_SYNC``
     - WO
     - ``[11:0]`` queue: writes back and invalidates its cached descriptor
     - 1.0
   * - 0x034
     - ``ES_FILL``
     - WO
     - ``[1:0]`` state: sets every source's state
     - 1.0
   * - 0x040
     - ``CNT_NOTIFY``
     - RO, write clears
     - notifications taken by the intake, which can be up to two behind those
       transferred
     - 1.0
   * - 0x044
     - ``CNT_EOI_ERR``
     - RO, write clears
     - EOIs found in the reset state
     - 1.0
   * - 0x048
     - ``CNT_DROP``
     - RO, write clears
     - events dropped by a reserved operation, an invalid assignment, a
       disabled queue or a thread out of range
     - 1.0
   * - 0x04C
     - ``CNT_STALE``
     - RO, write clears
     - responses of the previous epoch
     - 1.0
   * - 0x050
     - ``CNT_MEM_ERR``
     - RO, write clears
     - memory responses with the error bit, or with an unknown tag
     - 1.0
   * - 0x054
     - ``CNT_PRESENT``
     - RO, write clears
     - events set into a ring by a match or a direct presentation
     - 1.0
   * - 0x058
     - ``CNT_ESCALATE``
     - RO, write clears
     - escalations
     - 1.0
   * - 0x05C
     - ``CNT_DROP_THREAD``
     - RO, write clears
     - events dropped because the presentation's thread, or the escalation's
       thread, is ``NUM_THREADS`` or more; each is also counted in
       ``CNT_DROP``
     - 1.1

The eight counters behave alike. Each is 32 bits, wraps, and is cleared by
the core reset and by a write to it, whatever the data. A counter's events
are never lost to its clearing write: an event that the counter takes in the
same core clock cycle as the write is counted after the clear, so the counter
then reads 1, and an event taken in an earlier cycle is cleared with the
rest. A read returns the count as it stands in the core clock cycle in which
the access is carried out, the cycle in which a write would clear it, so a
read does not see an event taken in that cycle. ``CNT_DROP`` counts every event that ``CNT_DROP_THREAD`` counts, so
software written for release 1.0 reads the same ``CNT_DROP`` from release 1.1.

A write of a command register completes
only when the command has been carried out: ``SRC_STATE``, ``SRC_QUERY``,
``ASN_INVAL`` and ``ES_FILL`` once the intake has done them, and
``DESC_SYNC`` once every write-back of that descriptor has been acknowledged
and no read of it is in flight (at once if none is, and the descriptor was
not cached or not modified).

Test access port
----------------

An IEEE 1149.1 test access port with a 4-bit instruction register (capture
value ``0001``), without boundary scan. It differs from IEEE 1149.1 in one
point: after ``trst_n`` rises, the first two ``tck`` edges reset the TAP and
leave it in Test-Logic-Reset whatever TMS holds, and the third edge follows
TMS.

.. list-table::
   :header-rows: 1

   * - Instruction
     - Code
     - Data register
   * - ``IDCODE``
     - 0001
     - 32 bits, 0x11C7_0001 (the manufacturer field is assigned at chip
       integration)
   * - ``BIST_CTRL``
     - 1000
     - 1 bit: updating it with 1 requests a BIST run, with 0 withdraws the
       request
   * - ``BIST_STATUS``
     - 1001
     - 16 bits: ``[0]`` done, ``[1]`` pass, ``[2]`` refused (done stays
       clear), ``[3]`` running, ``[13:4]`` fail flag of each SRAM
   * - ``BYPASS``
     - 1111, and every other code
     - 1 bit

The fail flags are in the order ``u_asn_data0`` to ``u_asn_data3``,
``u_asn_tag``, ``u_es0``, ``u_es1``, ``u_qd0``, ``u_qd1``, ``u_vpb``, from bit
4 up. The BIST runs March C- on all ten SRAMs at the core clock. A request is
refused (status bit 2) unless the core is drained: no notification,
management request, fill, queue write or presentation in progress. A BIST run
overwrites every SRAM, so the core must be reset before it is used again,
with the request withdrawn first, since a request still held starts another
run after the initialization.
A request reaches the core only once the test access port's reset has been
released and its flops have been reset by ``tck`` edges, so a test access port
that is never clocked can never start the BIST.

Reset
-----

Each reset asserts asynchronously and is released through a two-flop
synchronizer in its own clock domain.

* Core reset (``rst_n``). Every core flop is reset: rings, pipelines,
  completion buffer, counters and base registers. ``ntf_ready``,
  ``tm_req_ready`` and ``mem_rsp_ready`` fall at once, and a memory request
  or management response not yet transferred is withdrawn. After release the
  epoch bit changes, and the block writes every word of the event-state,
  assignment-tag, descriptor and backlog SRAMs (every source off, every
  assignment and descriptor invalid, every backlog empty), which takes 256
  cycles. The ready outputs stay low until this initialization is done
  (``STATUS[0]``), and APB accesses until then complete with ``apb_slverr``,
  and so do those whose setup phase begins within one ``pclk`` cycle after
  the ready outputs rise. A release of ``rst_n`` for fewer than three ``clk`` edges
  does not reach the core and does not change the epoch. Software then sets
  the base registers and the source states. The memory side's agent is reset
  with the block, and responses still in flight are dropped by the epoch. The
  epoch is one bit, so it tells only one generation of requests apart: memory
  must answer or drop every request from before a core reset before the next
  core reset is released. Writes that memory accepted before a reset can still land
  after it, so software must rebuild descriptors and queues in memory only
  once they have landed.
* APB reset (``presetn``). ``apb_ready`` is low while it is asserted. The core
  side is not reset. An access in progress at the core finishes there, and no
  access is repeated or invented after release.
* Core reset while APB is running. An APB access that the reset interrupts
  completes with ``apb_slverr``. Whether its write took effect before the
  reset is not defined. No access is repeated or invented after release.
* Test access port reset (``trst_n``). The TAP controller goes to
  Test-Logic-Reset once ``tck`` runs, and any BIST request is withdrawn. A
  BIST run in progress in the core continues.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - acknowledge and presentation on one ring in one cycle
     - both take effect: the new pending buffer is the old one with the
       acknowledged bit cleared and the presented bit set. The acknowledge
       returns the priority pending before that cycle. If the presented
       priority equals the acknowledged one, the bit stays set.
   * - set priority and presentation on one ring in one cycle
     - both take effect
   * - push or pull against a presentation to that VP
     - the event is either presented before the push or pull starts, and the
       push or pull then moves it, or it is presented after it ends. It is
       never lost and, unless the VP is dispatched on two rings of that level
       (see Presentation), never left in the backlog while its VP is
       dispatched at that level.
   * - back-to-back notifications to one source, or to sources in one
       event-state word
     - processed in arrival order, each seeing the state that the one before
       left
   * - back-to-back events to one queue
     - written to consecutive entries, in order
   * - assignment fill against an invalidate of that source
     - the invalidate is carried out after the fill has been installed and the
       waiting event has used it
   * - descriptor eviction against an event for that queue
     - the event misses, and its fill waits until the write-back has been
       acknowledged; no entry is overwritten
   * - APB ``SRC_STATE`` against notifications to that source
     - carried out in intake order. Notifications accepted before the APB
       write completes may be ordered either way. Those accepted after it
       see the new state.
   * - two management requests to one ring
     - carried out in order. The port takes one request at a time, so a push
       or pull that waits for the match stage holds the requests behind it,
       and a pull and an acknowledge never meet on one ring in one cycle.
   * - acknowledge and escalation to one hypervisor ring in one cycle
     - both take effect, as for a presentation

Release 2.0: 16,384 sources
---------------------------

The derivative ``ipc_16k`` (release 2.0) has 16,384 sources. Its source
number ``S`` is 14 bits, and everything not listed here is as described
above for release 1.1.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.1
     - Release 2.0
   * - notification source, ``ntf_data``
     - ``[12:0]``, ``[15:13]`` reserved
     - ``[13:0]``, ``[15:14]`` reserved
   * - queue entry's source field
     - ``[44:32]``
     - ``[45:32]``
   * - source field of ``SRC_STATE``, ``SRC_QUERY`` and ``ASN_INVAL``
     - ``[12:0]``
     - ``[13:0]``
   * - assignment table, ``ASN_BASE + 8*S``
     - 64 KiB
     - 128 KiB
   * - assignment cache
     - 256 sets of 4 ways, set ``S[7:0]``, tag ``S[12:8]``
     - 256 sets of 4 ways, set ``S[7:0]``, tag ``S[13:8]``
   * - event-state SRAMs
     - ``u_es0`` (sources 0 to 4095), ``u_es1`` (4096 to 8191)
     - ``u_es0`` to ``u_es3``
   * - ``BIST_STATUS[15:14]``
     - zero
     - fail flags of ``u_es2`` and ``u_es3``
   * - ``ID`` (APB 0x000)
     - 0x4950_4301
     - 0x4950_4302
   * - TAP ``IDCODE``
     - 0x11C7_0001
     - 0x21C7_0001

Sources ``S`` and ``S + 8192`` are distinct: each has its own state,
assignment, cache entry and queue entry. A release 1.1 block ignored bit 13,
so a notification or command naming a source from 8192 to 16383 acted on the
source 8192 lower, and its queue entry carried that lower number.

The event state of source ``S`` is held in row ``S[11:4]`` of SRAM
``S[13:12]`` (``u_es0`` for sources 0 to 4095, ``u_es1`` for 4096 to 8191,
``u_es2`` for 8192 to 12287, ``u_es3`` for 12288 to 16383), in bits
``2*S[3:0]+1`` and ``2*S[3:0]``. The table of states and the ordering rules
are unchanged, so notifications to sources in one word, or to ``S`` and
``S + 8192`` back to back, are processed in arrival order, each seeing the
state that the one before left. ``ES_FILL`` and the initialization after a
core reset write all four event-state SRAMs in parallel and still take 256
cycles. The BIST tests all 12 SRAMs, and its fail flags are in the order
``u_asn_data0`` to ``u_asn_data3``, ``u_asn_tag``, ``u_es0``, ``u_es1``,
``u_qd0``, ``u_qd1``, ``u_vpb``, ``u_es2``, ``u_es3``, from bit 4 of
``BIST_STATUS`` up. Apart from the fields above, the registers, their
offsets and the counters are those of release 1.1. The assignment table
needs no alignment beyond 8 bytes, since the fill address is the full sum
``ASN_BASE + 8*S``.
