Release 2.0: plan of the 16,384-source derivative
=================================================

Release 2.0 is a derivative of the block, ``ipc_16k``, for a processor
variant with twice the interrupt sources. It has the function of release 1.1
(the frozen RTL with the ``CNT_DROP_THREAD`` counter, 69 thread contexts)
with 14-bit source numbers and four event-state SRAMs, 12 macros in all. It
is a new layout in a new outline at 850 MHz. The top module stays ``ipc``,
and the clocks, modes, port list, port budgets, uncertainties, corners and
every target of ``ipc`` hold for it unchanged. Releases 1.0 to 1.3 keep
their sources, scripts, constraints and build folders, and their stamps read
nothing of the derivative.

The derivative's sources are the 1.1 sources (``make eco-src``) with one RTL
patch and one testbench patch in ``ipc_16k/``, which make applies to a copy
under ``build/ipc_16k/src``. It is synthesized and laid out in
``build/ipc_16k`` with its own constraints (``constraints/ipc_16k``) and
layout scripts (``flow/ipc_16k``), and signed off by
``signoff/ipc_16k.toml``.

What changes at the ports and registers
---------------------------------------

A source number ``S`` is 14 bits. Everything not in this table is as in
release 1.1.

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
   * - source field of ``SRC_STATE``, ``SRC_QUERY``, ``ASN_INVAL``
     - ``[12:0]``
     - ``[13:0]``
   * - assignment table at ``ASN_BASE + 8*S``
     - 64 KiB
     - 128 KiB
   * - assignment cache tag
     - ``S[12:8]``
     - ``S[13:8]``, set ``S[7:0]`` as before
   * - event-state SRAMs
     - ``u_es0``, ``u_es1``
     - ``u_es0`` to ``u_es3``
   * - ``BIST_STATUS``
     - ``[15:14]`` zero
     - ``[15:14]`` fail flags of ``u_es2``, ``u_es3``
   * - ``ES_FILL`` and the post-reset initialization
     - both event-state SRAMs, 256 cycles
     - all four in parallel, 256 cycles
   * - ``ID`` register (APB 0x000)
     - 0x4950_4301
     - 0x4950_4302
   * - TAP ``IDCODE``
     - 0x11C7_0001
     - 0x21C7_0001 (version 2)

A 1.1 block ignored ``ntf_data[13]`` and bit 13 of the APB source fields,
so a notification or command for a source from 8192 to 16383 acted on the
source 8192 lower, with that source's state and assignment, and its queue
entry carried the lower number. The derivative treats them as distinct
sources. Reserved bits are ignored on input, so a sender that set bit 13
on a 1.1 block was served as if it were clear, and reaches another source on
the derivative. Software and test programs tell the derivative apart by
its ``ID`` register and its ``IDCODE``, whose version fields change, since
a 1.1 block would otherwise pass the same identity check and read
``BIST_STATUS[15:14]`` as two passing SRAMs that it does not have. Register
addresses, access types and every counter are unchanged.

The assignment table needs no alignment beyond 8 bytes: the fill address is
the full 40-bit sum ``ASN_BASE + 8*S``, so a base at an odd multiple of
64 KiB with ``S`` from 8192 up carries into bit 16 and above, which a test
must cover.

Event-state mapping
  The word of source ``S`` is row ``S[11:4]`` of macro ``S[13:12]``, and its
  two bits are bits ``2*S[3:0]+1`` and ``2*S[3:0]`` of that word, so
  ``u_es0`` holds sources 0 to 4095 and ``u_es3`` sources 12288 to 16383.
  Only the macro select widens. A notification reads one macro on an even
  cycle and writes the same word back in the next cycle, so the next read,
  whichever macro it reaches, sees the finished word with no bypass, as in
  1.1. Two sources that are equal in their low 13 bits (``S`` and
  ``S+8192``) share a row and a slot but sit in different macros, so neither
  write-back can touch the other's state.

Protocol models
  The message and cycle models of the ordering rules keep their sizes. Their
  sources are abstract (two sources, one word), and the width of a source
  number enters neither the message order nor the read and write slots of
  the pipeline: a wider macro select sends a notification's read and its
  write-back to one macro, exactly as before. The models are therefore not
  changed. The case that the wider number brings, two sources with the same
  row in two macros, is a testbench run.

Size
----

Release 1.0 has 51,862 cells in sign-off's count and 1.1 adds about 220.
The derivative adds two SRAM wrappers with their BIST multiplexers (about
45 cells each), hold buffers on the two new macros' 84 input pins at the
fast corner (about 150 cells), a four-way read-data select of 32 bits and the BIST's two new
comparators and flags, and one bit on the source paths (capture, skid,
state, lookup, fill, completion and queue-entry registers, about 12 flops
and their logic). We estimate about 52,500 cells, and the first synthesis
counts them. The macros take 5,989 um2 (five 256x64 at 702.2 um2, five
256x32 at 351.1 um2, two 128x64 at 361.2 um2), against 5,287 um2 in
``ipc``.

Outline
-------

The outline is sized from the first synthesized netlist: the core area is
the cell area plus the macro area over 0.54, the core is 1.6 times as wide
as it is tall, rounded to whole rows (0.27 um) and sites (0.054 um), and the
die adds four rows (1.08 um) on each side, as in ``ipc``. With 1.0's
6,743 um2 of cells grown by 1.5%, the core is about 23,800 um2, near
195.2 x 122.0 um, and the die about 197.3 x 124.1 um (24,500 um2). The
outline is fixed at the RTL freeze below, stated as numbers in the floorplan
script, and then joins the locked limits as die area, width and height
goals.

Floorplan
---------

The macros sit in one row along the south edge with their pins (left edge,
M4) facing shared channels in mirrored pairs, as in ``ipc``. The event-state
macros sit at the east end of the west group, beside the intake and the
notification pins:

.. list-table::
   :header-rows: 1

   * - From west
     - Macros
     - Width (um)
   * - pairs facing a 7.02 um channel
     - ``u_asn_data3`` and ``u_asn_data2``, ``u_asn_data1`` and
       ``u_asn_data0``, ``u_asn_tag`` and ``u_es0``, ``u_es1`` and
       ``u_es2``
     - 4 x 7.02 of channels
   * - alone, facing the pin window
     - ``u_es3``
     -
   * - window for the south pins
     -
     - 10.8
   * - east group
     - ``u_qd1`` on ``u_qd0`` (43.2 um tall), ``u_vpb``
     -

``u_vpb`` is mirrored, so its pins face east into a channel of its own
between it and the core edge. The macros take 5 x 16.72 + 5 x 8.36 + 16.72
= 142.1 um of the row, the five channels (four pairs and ``u_vpb``'s)
35.1 um, the five back gaps of four rows 5.4 um, and the pin window 10.8 um,
so the row needs 193.4 um against about 195 um of core. A facing pair sends
200 to 276 nets north through its channel on M3, M5 and M7, 64 tracks a
micron together. At half of those tracks the assignment-data pairs would
need 8.6 um, but the same pairs routed without overflow or DRC errors
through 7.02 um channels in every 1.x layout, so 7.02 um is kept and the
derivative's congestion map at global route is the test. Soft blockages
keep the placer's logic out of the channels, and repair may still put hold
buffers there. Should the row, ``u_vpb``'s channel included, not fit the
core that the first synthesis gives, the descriptor stack and the backlog
stand at the east edge above the row as one facing pair, which the
floorplan script does when the row is longer than the core.

Pins keep the 1.0 edges and order, spread over the new edges:

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Span and layers
   * - north
     - 207 exception lines in thread order, three a thread
     - the whole core width on M5, about 0.94 um apart
   * - north
     - 132 thread management pins
     - the middle third on M7, about 0.49 um apart
   * - south
     - 66 notification and 260 memory pins
     - 65.2 um centred on the pin window, on M5 and M7, over the macros
       where the window is narrower
   * - west
     - 81 APB pins, six clock and reset pins, three TAP pins, ``test_mode``,
       ``scan_en`` and 32 scan pins
     - above the macro row on M4 and M6

The ring array fills the north part in thread columns in the order of the
exception pins, the thread management port sits at the middle of the north
edge, match and escalation in the middle, and the APB, TAP and BIST logic on
the west edge, as in ``ipc``.

Grid and bumps
--------------

The layer plan is that of ``ipc``: M1/M2 followpins, M5/M6 straps over the
core and the macros, M7 straps, and an M8/M9 mesh under the bumps, with the
1.0 strap widths and pitches. The bumps sit on a 50 um checkerboard over the
new outline with 1.0's offset to the core, VDD and VSS alternating, and each
feeds its rail at three points on its M9 strap under the pad. The die is
about 5 um wider and 3.4 um taller than ``ipc``'s, which keeps four bump
columns and three rows, 12 bumps with six on each rail, as in ``ipc``.

IR budget
---------

The limit stays 3% at 1.25 times full-load power, 2.4% at the workload's
power, which sign-off computes. Sign-off counts every macro at its stated
power, 13.1 mW in all (five 256x64 macros at 1.5 mW, seven smaller ones at
0.8 mW), against 11.5 mW in ``ipc``. That counts each of the four
event-state macros at one access per cycle, although the workload reaches
one of them at a time, so the two new macros add 1.6 mW that the workload
does not draw. With standard-cell power as in 1.0 (about 19 mW) the
workload's power is near 32 mW on 24,500 um2, about the density of 1.0
(30.5 mW on 23,169 um2). Most of 1.0's drop lay in the M8/M9 mesh between
the bumps and the SRAM row, which now holds 1.6 mW more on the same six
bumps a rail, so if the drop follows the row's power, 1.0's 2.06% becomes
2.26 to 2.35%, close to the line. The first sign-off reads it. If it reads
more than 2.4%, M8/M9 straps are added between the existing pairs over the
row, with the feed points unchanged.

Thresholds and power
--------------------

Synthesis and repair are RVT first, registers and clock gates included, and
take LVT where a path needs it, with a leakage price of 0.3, as in release
1.3. SLVT is barred from synthesis and from every repair, and any SLVT cell
would need a written reason in the run record. The synchronizer stages are
set to LVT at the floorplan and kept there after every repair. The clock
tree stays LVT.

The power ratios are the target, at TT and at SS. Leakage does not scale
with activity, so the idle ratio at SS is the first to break: at 850 MHz it
reaches 15% near 0.24 mW of standard-cell leakage at SS (0.27 mW at 950 MHz
scaled by 850/950; release 1.2 has 0.229 mW and 14.4%). Release 1.3 held
0.198 mW at 1.052 ns with 5,497 LVT cells, so at 1.176 ns the derivative
should need fewer. The leakage at SS by flavour is reported at the
floorplan, placement, clock, route and final stages with 0.24 mW as the
line, and the ratios are measured by the power check at TT and SS on the
final netlist.

Clock tree
----------

The root gates stay right after the clock entry on the west edge, as in
``ipc``, with enables that are a plain OR of registered valid bits. At
1.176 ns the 1.0 layout met the port's clock gate enables by 35 ps with LVT
registers and SLVT cells, with the gates clocked 160 to 175 ps ahead of the
port registers. Release 1.3 showed that the tree builder hangs a buffered
branch under each gate, and that cloning each gate after the tree, one copy
for every 16 registers, clocked one gate delay ahead of its registers, gives
back about 120 ps without moving the registers from the mean arrival. With
RVT first the derivative loses part of 1.0's margin. The port gates sit on
the ungated trunk by design, since they capture a transfer while every root
gate is closed, but cloning has a cost in idle: the buffers that feed the
clones toggle every cycle, where the branch under one gate toggled only when
it was enabled. The clock stage therefore builds the tree first and times
the enables, and the gates are cloned as in 1.3 only if those paths miss.
The 1.3 RTL change of the response gates is not taken: it was made for
124 ps less period. The port registers stay within 5% of the period of the
mean arrival (58.8 ps), and the idle ratio at SS is measured on the final
netlist with whichever tree was built.

Constraints
-----------

The derivative has its own constraints by mode, at 1.176 ns in ``func`` and
``mbist``. The SRAM views are typical only, so their cell delays and their
setup and hold checks carry a 10% derate (``-cell_check`` beside
``-cell_delay``), as in release 1.3. In ``shift``, ``tap_tdo`` is timed to
the TAP's 25% output budget: it leaves a falling-edge flop at 5 ns of the
10 ns shift clock and must arrive 2.5 ns before the next rising edge, so the
1.x false path on it in ``shift`` is not carried over.

Tests of the derivative
-----------------------

Each difference gets a testbench run that a 13-bit block would fail:

* sources from 8192 to 16383 in every run class that names a source
  (trigger, end-of-interrupt, assignment fill and invalidate, ``SRC_STATE``,
  ``SRC_QUERY``, ``ES_FILL``, the queue entry), the workload included, so
  that its activity reaches all four event-state macros,
* ``S`` and ``S+8192`` back to back in both orders, with different
  assignments cached together and an invalidate of one that leaves the other
  cached,
* ``ES_FILL`` followed by a query of source 16383, and an assignment base
  at an odd multiple of 64 KiB with sources from 8192 up,
* each reset alone in mid-traffic with sources above 8191, among them an APB
  reset while a ``SRC_STATE`` of such a source crosses into the core, and an
  access in the first cycle after each reset ends,
* faults planted in ``u_es2`` and ``u_es3`` and found through the TAP, then
  a core reset, with notifications refused until the initialization is done
  and the first one after it seeing the initial state,
* the ``ID`` register and ``IDCODE`` of the derivative.

First pass
----------

The first pass ran synthesis, floorplan, scan, placement, the clock tree,
routing, fill and GDS, and then a whole sign-off, however dirty, with the
project's checks on its final netlist (run record *Release 2.0: first pass
of the 16,384-source derivative*). Placed timing at SS was +32.7 ps with no
failing endpoint, so no long path called for an RTL change. After the tree
three of the four port gates missed on their enables, so all four were
cloned as in 1.3. The first sign-off read 2.72% of drop on VDD at the
descriptor stack, which now sits under a VSS bump, and one more VDD strap in
every gap between the M8 and M9 pairs brought it to 1.56%.

RTL freeze
----------

The derivative's RTL is frozen with ``ipc_16k/rtl.patch`` as committed in
``23ebaec``, on the 1.1 sources. Its first synthesis gave 52,089 cells
(52,077 in sign-off's count), and the outline that 54% starting utilization
gives at 1.6:1 is fixed with it:

.. list-table::
   :header-rows: 1

   * - Item
     - Size
   * - die
     - 0 0 197.748 124.47 (197.748 x 124.47 um, 24,614 um2)
   * - core
     - 1.08 1.08 196.668 123.39 (195.588 x 122.31 um, 23,922 um2, 1.60:1)
   * - macros
     - 5,989 um2, twelve in one row along the south edge
   * - utilization
     - 54.0% of the core at the floorplan (12,910 um2 of cells and macros),
       59.5% final (the floorplan figures of the project's checks)

The floorplan script (``flow/ipc_16k/floorplan.tcl``) states these boxes as
numbers, and the derivative's floorplan check refuses any other outline.
From here on an RTL change needs a reason from a report, a review or a
failing test. The outline joins the locked limits as die area, width and
height goals before closure.
