Release 2.0: first pass of the 16,384-source derivative
=======================================================

The derivative was built from the 1.1 sources with ``ipc_16k/rtl.patch`` and
``ipc_16k/tb.patch`` in ``build/ipc_16k``, with its own constraints
(``constraints/ipc_16k``), layout scripts (``flow/ipc_16k``) and sign-off
configuration (``signoff/ipc_16k.toml``), at eight layout threads. From
synthesis to the filled layout a run takes about five minutes. Slacks below
are the router's timer at SS (setup) and at SS and FF (hold) unless a line
says sign-off. Leakage is the standard-cell leakage at SS from the kit's
state-independent values (``make derivative-leakage``).

First synthesis
---------------

Synthesis at 1.176 ns, RVT first with RVT registers, no SLVT and a leakage
price of 0.3 (``tools/synth_16k.tcl``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Derivative
     - Plan's estimate
     - Release 1.0
   * - cells (synthesis's count)
     - 52,089
     - about 52,500
     - 51,872
   * - cells (sign-off's count)
     - 52,077
     -
     - 51,862
   * - registers
     - 9,206
     -
     -
   * - cells at the floorplan
     - 6,921 um2
     -
     - 6,870 um2
   * - macros
     - 5,989 um2 (12)
     - 5,989 um2
     - 5,287 um2 (10)

The count came 0.8% under the estimate: the 1.1 function with two more
wrappers, their BIST paths and one more source bit added about 215 cells to
1.1's 52,007 before layout. The hold buffers that the estimate counted come
later, in the clock stage.

Outline and floorplan
---------------------

The outline follows from the floorplan stage's count, as for ``ipc``:
12,910 um2 of cells and macros at 54% gives 23,907 um2 of core, and 1.6:1
rounds to 3,622 sites by 453 rows. A first try sized from synthesis's area
figure (12,769 um2, which leaves out the tie cells and the synchronizers'
LVT swap) came to 54.6% at the floorplan and was redone.

.. list-table::
   :header-rows: 1

   * - Item
     - Size
   * - die
     - 197.748 x 124.47 um, 24,614 um2
   * - core
     - 195.588 x 122.31 um, 23,922 um2, 1.60:1
   * - starting utilization
     - 54.0% (cells and macros over the core)
   * - macro row
     - 193.42 um of 195.59 um, east group in the row
   * - bumps
     - 12, first column at 20 um and first row at 10 um from the die's
       corner, 50 um pitch, as for ``ipc``

The floorplan script states these boxes as numbers. The four event-state
macros stand at the east end of the west group beside the pin window, and
``u_vpb`` keeps a 7.02 um channel to the core edge.

Placement and clock tree
------------------------

Placed timing at SS, with scan flops, clock gates, OCV and uncertainty in
and ideal clocks, was +32.7 ps (2.8% of the period) with no failing
endpoint, so no RTL change was needed before the freeze.

Once the tree was built, three of the four port clock gates missed on their
enables (``tm_req_valid`` and ``tm_rsp_ready`` straight from the pins), as
in 1.3, so the clock stage cloned all four (the skid gate kept only 8.5 ps,
under the 30 ps margin)::

  port gates: u_tm_port.u_head_gate.u_icg is cloned, enable slack -22.3 ps
  port gates: u_tm_port.u_skid_gate.u_icg is cloned, enable slack 8.5 ps
  port gates: u_tm_port.u_out_gate.u_icg is cloned, enable slack -21.0 ps
  port gates: u_tm_port.u_back_gate.u_icg is cloned, enable slack -15.2 ps

The 14 copies clock their registers 274.7 to 297.5 ps after the clock
entry, against a mean of 281.9 ps.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup (ps)
     - Hold (ps)
     - Standard-cell area (um2)
   * - placement
     - +32.7
     - -4.9 (ideal clocks, before hold repair)
     - 7,970
   * - tree built, before repair
     - -28.4
     - -41.0
     -
   * - clock stage
     - +19.0
     - +10.0
     - 8,214
   * - global route
     - +7.4
     - -3.0
     - 8,214
   * - routed
     - +33.3
     - +7.9
     - 8,306
   * - final, after the timing ECO
     - +33.0
     - +9.1
     - 8,346

Global routing left two gcell edges over their adjusted capacity by two
tracks (horizontal, at x = 161 um along the south edge, where the memory
pins cross over the descriptor stack), both with free tracks. Detailed
routing ended with 0 violations.

First whole sign-off
--------------------

``signoff run signoff/ipc_16k.toml``, however dirty, on the first filled
layout (commit ``39db64b``)::

  SIGNOFF FAIL ipc_16k (not signed off): 27 passed; failed: ir, record;
  not applicable: frozen, antenna, rebuilt, levels, faults
  FAIL  ir           1 of 2 items passed, 1438 s
          fail drop/VDD: 2.721 % (at most 2.4), 19 mV at u_qd1.u_macro (169.68, 11.904)
  ERROR record       0 of 1 items passed, 0 s
          error run: runs/signoff.csv has no row for ipc_16k: run once with --record, and commit it

Every other group passed: setup +47.9 ps at SS, hold +9.8 ps at FF, power
34.98 mW, bench 17 of 17, coverage 99.8% of lines and 98.8% of branches,
mutants 30 of 30 and control 18 of 20, gatesim 24 of 24, DRC and LVS.

The drop map put VDD's worst at the east end of the macro row, 16 to 19 mV
from x = 140 um to the east edge, against 2 to 5 mV under the north bumps.
VSS read 1.97%. The checkerboard puts a VSS bump at (167, 10) right over the
descriptor stack, and the nearest VDD bumps, (123, 10) and (173, 60), stand
47 um away. With the longer row the descriptor stack and the backlog
(2.4 mW of stated power in 27 um) moved 25 um east, from 136.5 to 163.0 um
in ``ipc``, between a VDD and a VSS column, to 161.3 to 187.5 um, around the
VSS column.

The fix is the one the plan named, more M8 and M9 metal for VDD: one more
VDD strap in the middle of every 4.5 um gap between the pairs on both
layers. The grid generator kept straps of 0.96 um there and left out straps
of 1.2 um and wider, and two straps in one gap, without a message; a scratch
session that counted the M9 shapes found it. M8 and M9 carry no signals, so
routing lost nothing.

.. list-table::
   :header-rows: 1

   * - Drop at the workload's power
     - Pairs only
     - With the gap straps
   * - VDD
     - 2.72%
     - 1.56%
   * - VSS
     - 1.97%
     - 1.97%

The layout was then rebuilt from the grid on, and sign-off was run whole
again (below).

Second whole sign-off
---------------------

The same command on the layout with the gap straps (commit ``1a82d0a``, the
grid; the layout scripts are otherwise those of the first run)::

  SIGNOFF FAIL ipc_16k (not signed off): 28 passed; failed: record;
  not applicable: frozen, antenna, rebuilt, levels, faults
  PASS  ir           2 of 2 items passed, 1534 s
  ERROR record       0 of 1 items passed, 0 s

The record check fails because the derivative has no recorded figures yet.
It stands in ``signoff/pending`` until the release. ``make
derivative-signoff`` at commit ``56fb4da`` then ran the whole rule on the
same layout in 35 minutes: the floorplan, leakage and synchronizer checks,
``SIGNOFF OPEN ipc_16k (not signed off): 28 passed; open: record`` with the
same figures to the last digit, the worst paths, and the project's checks
(8 of 8 passed, 15 of 15 bad inputs refused).

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - First run
     - Second run
   * - setup slack, SS, every mode
     - +47.9 ps
     - +29.7 ps
   * - hold slack, FF and SS
     - +9.8 ps
     - +9.0 ps
   * - drop, VDD and VSS
     - 2.72%, 1.97%
     - 1.56%, 1.97%
   * - power at the workload (stated SRAM power in)
     - 34.98 mW
     - 34.97 mW
   * - synthesized cells (sign-off's count)
     - 52,077
     - 52,077
   * - standard-cell area
     - 8,253 um2
     - 8,242 um2
   * - wire length
     - 448,340 um
     - 450,880 um
   * - checks passed
     - 27, failed ir and record
     - 28, failed record

The setup slack fell by 18 ps between the runs although the logic did not
change. The layout was rebuilt from the grid on, so placement, tree and
routes differ, and the worst path is now ``tm_req_data[63]`` rather than
``[61]``, on the same class of path; we did not trace the difference
further. ``tap_tdo`` in ``shift`` is timed
to the TAP's quarter period with no false path and keeps +2.20 ns.

Worst paths by class
--------------------

From the second run's reports (``make worst-paths``):

.. list-table::
   :header-rows: 1

   * - Class
     - Worst
     - Slack (ps)
     - Cause
   * - setup, ``func`` and ``mbist``, SS
     - ``tm_req_data[63]`` to ``u_tm_port.head[33]``
     - +29.7
     - input budget; seven buffers from the pin to a head register whose
       clock arrives 48 ps before the reference register's
   * - hold, every mode, FF
     - ``apb_addr[8]`` to ``u_apb_regs.held_addr[8]``
     - +9.0
     - input with zero minimum delay into a register whose clock arrives
       11 ps after the reference register's
   * - hold, every mode, SS
     - ``u_apb_regs.response_rdata[5]`` to ``[22]``
     - +29.4
     - scan hop
   * - port margins, setup
     - exception lines +165.4, notification +238.2, memory +157.8
     -
     -

Project checks
--------------

On the final netlist of the second run, at 1.176 ns with the derivative's
constraints (``make derivative-checks``), every check passed and each bad
case was refused (15 of 15):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - power ratios, TT
     - idle 7.4%, quarter 32.5% (limits 15%, 40%)
   * - power ratios, SS
     - idle 13.0%, quarter 36.4%
   * - standard-cell leakage at SS
     - 0.160 mW at full load in the power check; 0.165 mW from the kit's
       state-independent values, 1,758 LVT and 57,627 RVT cells, no SLVT
       (``make derivative-leakage``, line 0.24 mW)
   * - flops behind clock gates
     - 99.0% of 9,206
   * - SRAM enables in idle
     - 0 in 2,501 cycles
   * - SLVT share
     - 0.0% (LVT 3.0%)
   * - scan
     - 16 of 16 chains shift exactly, 9,194 flops
   * - four-state
     - 11 of 11 control outputs known, RTL and netlist, both epochs
   * - floorplan figures
     - 1.59:1 die, 54.0% at the start, 59.5% final, root-gate skew 26 ps
   * - floorplan check
     - pass: outline, macros facing channels, pins on their edges, chains,
       layers
   * - synchronizers
     - 65 of 65 stages LVT; the synthesized netlist is refused
   * - bad cases of the derivative's own reports
     - the leakage report refuses the 1.0 layout (0.697 mW at SS, over
       0.24 mW), and the floorplan check refuses the derivative's layout
       held to 1.0's outline (``make derivative-bad-cases``)

The four-state check needed a harness of its own: the project's harness
leaves the reserved bits of ``ntf_data`` unknown, and bit 13 is now a source
bit, so its traffic read twenty faults on the derivative. The derivative's
copy (``ipc_16k/xcheck_harness.patch``) drives 14-bit sources, expects the
derivative's ``ID`` and ``IDCODE`` and sends one event through ``u_es2``.

Mutants
-------

The default draw caught 30 of 30, control 18 of 20. The second draw
(``--seed 2``, a run of its own) caught 25 of 30, one under the bar of 26,
as in releases 1.0 and 1.1, with control passing. The survivors are those of
1.0 and 1.1 but one, a clock gate enable stuck open, which only changes
power; the testbench note lists each with its reason.

Failed or not checked
---------------------

- The record check has no row for the derivative until its release.
- The second mutant draw is one under its bar.
- The views (abstract and timing models) of the derivative were not written.
- The SRAM timing, power and drop rest on typical-only views and the stated
  SRAM power, and are estimates. The drop counts all four event-state macros
  at one access per cycle.
- Hold at FF is +9.0 ps on an APB input; no margin beyond sign-off's was
  added there.
- No synchronizer resolution time was computed for the derivative.
