Release 1.3: plan of the 950 MHz grade
======================================

Release 1.3 is a second speed grade of the block, ``ipc_950``. It has the
function of release 1.1 (the frozen RTL with the CNT_DROP_THREAD counter, 69
thread contexts) and drops into the place of ``ipc`` at the processor top:
the same outline (191.97 x 120.69 um), pin shapes, pin order and bump feed
points. ``clk`` runs at 1.052 ns in ``func`` and ``mbist``. ``pclk``,
``tck``, scan shift at 100 MHz, the uncertainties (35 ps setup, 8 ps hold),
the corners and every other target stay as for ``ipc``.

Synthesis, macro places, the grid below the bumps, placement, the clock tree
and repair are done again for the shorter period, in a build folder of their
own (``build/ipc_950``), with the grade's own layout scripts (``flow/ipc_950``)
and constraints (``constraints/ipc_950``). Releases 1.0 to 1.2 keep their
scripts, constraints and build folders, and their stamps read nothing of the
grade.

Budgets
-------

The port budgets keep their times, since they stand for the top's wires and
repeaters. The block's own share of the cycle shrinks by the full 124 ps:

.. list-table::
   :header-rows: 1

   * - Interface
     - Budget (ps)
     - Block's share at 1.176 ns
     - Block's share at 1.052 ns
     - After 35 ps uncertainty
   * - ``tm_*``
     - 765
     - 411
     - 287
     - 252
   * - ``exc_*``
     - 650
     - 526
     - 402
     - 367
   * - ``ntf_*``
     - 470
     - 706
     - 582
     - 547
   * - ``mem_*``
     - 530
     - 646
     - 522
     - 487

Register-to-register paths lose 124 ps, about 10.5% of the period, so
logic that met 1.176 ns with no margin needs about 12% more speed.

The layout of 1.0 timed as built
--------------------------------

To find the paths that 1.052 ns breaks, we timed the routed 1.0 layout with
its parasitics against the grade's functional constraints at SS (a timer
run, ``build/scratch`` in the development folder; nothing in the layout
changed). The worst slack is -96.3 ps and the total -1,617 ps over 36
endpoints. Every other endpoint keeps its slack above zero, because 1.0
had most of its paths well inside 1.176 ns and 3.9% SLVT cells with LVT
registers. The 36 endpoints fall into four classes:

.. list-table::
   :header-rows: 1

   * - Class
     - Endpoints
     - Worst (ps)
     - Cause
   * - Descriptor and fill address adders (``desc_base``, ``asn_base`` to
       ``miss_line``, ``writeback_line``, ``fill_address``)
     - 19
     - -96.3
     - 40-bit sum built as a ripple chain of full adders, 28 cells deep
   * - ``tm_rsp_ready``, ``tm_req_valid`` into the port's clock gates
     - 4
     - -86.5
     - the gates are clocked 159 to 174 ps before the port registers
   * - ``tm_req_data`` into the head register, ``tm_req_valid`` into
       ``skid_valid``, ``tm_busy``, ``ready``
     - 13
     - -52.1
     - the head register sits behind its gate and a two-buffer branch that
       arrive early against the mean
   * - Others: ``update_source`` into an event-state SRAM enable, the
       acknowledge into a ring, ``rst_n`` to ``tm_req_ready``
     - 4
     - -29.9
     - SRAM setup with the check derate, fan-out of the acknowledge

A layout with 1.0's threshold mix cannot be taken as it stands, however:
its standard cells leak 0.716 mW at SS, and the grade's leakage budget below
is 0.27 mW. The grade is therefore built anew, RVT first.

Leakage budget
--------------

Dynamic power grows by 950/850 and leakage does not. With 1.1's mix, the
idle and quarter-load ratios at SS come to about 25% and 46%, over their 15%
and 40%. Both hold at SS while standard-cell leakage there stays under about
0.27 mW. Per cell at SS, from the kit's state-independent values, an RVT
cell leaks 2.0 nW on the mean (1.2's mix of logic and registers), an LVT one
25 nW and an SLVT one 135 nW. Release 1.2 has 58,538 RVT cells, which take
0.115 mW. The LVT clock tree (about 900 cells) takes some 0.023 mW more, so
about 0.13 mW is left: roughly 5,600 LVT cells. An SLVT cell costs as much as
five LVT ones for about a tenth more speed, so the grade takes none, and it
aims at 0.25 mW to keep the idle ratio at SS clear of 15%.

* Synthesis reads RVT and LVT only, with a leakage price of 0.3, so that an
  LVT twin counts 30% larger than its RVT cell and is taken only where a path
  needs it. Registers and clock gates are RVT from synthesis, and repair may
  take LVT flops. SLVT is barred from synthesis and from every repair.
* The clock tree stays LVT, since its insertion delay sets the port timing.
* Each stage reports standard-cell leakage at SS by flavour from the kit's
  values, clock tree included (``make grade-leakage``), and the report fails
  a stage over 0.27 mW.
* The 1.2 swap stage is not run on the grade. It would turn the
  synchronizer stages back to RVT first, and the budget holds without it.

Utilization
-----------

The outline was sized for the 1.0 netlist at 54.0% of the core. The grade's
first synthesis at 1.052 ns gives 52,281 cells and 12,077 um2 of cell area
against 51,872 cells and 12,030 um2 for 1.0, 0.4% more. With the same
macros that is about 54.2% of the same core, reported by the floorplan
stage. Growth in placement and repair is reported stage by stage against
1.0's 58.6% placed and 61.8% final.

Fixes of each pressure point
----------------------------

Thread management inputs into the clock gates
  The head, skid, output and back registers of the port each sit behind one
  clock gate from the RTL, and the tree builder hangs a buffered branch under
  each gate, so the gate's clock pin is 159 to 174 ps ahead of the port
  registers. At 1.052 ns that leaves about -89 ps. The gates' branches are
  rebuilt after the tree: each gate is cloned, one copy for every 16
  registers, each copy drives its registers with no buffer below it, and
  buffers in front of each copy bring its registers back to the mean
  arrival, so the gate is clocked one gate delay (40 to 50 ps) ahead of its
  registers. That gives back some 120 ps. The registers themselves keep
  their arrival, so no slack moves between a register's input and output
  paths, and the port registers stay within the 5% port-register skew
  (52.6 ps). Should the enables of the response gates, which take
  ``tm_rsp_ready``, still miss, the fallback is an RTL patch that holds the
  response register through its data input and leaves the pin out of the
  enables.

``tm_*`` outputs
  ``tm_req_ready`` takes 238 ps from the mean clock arrival to the pin
  (the port's reset synchronizer or ready flop, two gates and the port
  buffer), against about 205 ps left after uncertainty, derate and the
  reference register's early arrival, so about -34 ps. The ready logic and
  its flops are placed by the north pins, in LVT where needed, and repair
  sizes the port buffers. The port reset synchronizer's last stage, which
  gates ``tm_req_ready`` and ``tm_rsp_valid``, may be clocked from its leaf
  buffer's input, about 25 ps early, since its own input has most of a
  period to spare. The ``ready`` flop is not moved, since it also captures
  ``tm_req_valid``.

Descriptor and fill address adders
  At 1.176 ns synthesis built the 40-bit sum of base and offset as a ripple
  chain (+37.8 ps then, about -86 ps at 1.052 ns). At 1.052 ns synthesis
  plans these sums for speed (a 37-bit and two 36-bit sums in the first
  synthesis report). If the layout still misses them, the base registers,
  which change only by APB writes, are placed beside the adders. An RTL
  change is the last step and needs a report that no layout fix reaches.

Acknowledge and match broadcast
  The single-cycle acknowledge fans out from the port registers to the 276
  rings, and the match pipeline broadcasts a VP number and priority to the
  138 OS and user rings. On the 1.0 layout at 1.052 ns only one acknowledge
  path misses (-13.5 ps), but 1.0 reached that with LVT registers and SLVT
  cells on these paths. With RVT first they need repair's buffer trees on
  the broadcast nets and LVT back on the critical paths, with the match
  unit and the port placed amid the ring array as in 1.0.

SRAM access, setup and hold
  The SRAM views are typical only and carry a 10% derate. The grade's
  constraints derate their setup and hold checks too (``-cell_check``), so
  50 ps of setup and hold become 55 ps, 63 ps with the hold uncertainty. On
  the 1.0 layout, SRAM input hold at FF falls from +21.7 to +16.7 ps with
  the check derate, and ``update_source`` into an event-state enable misses
  setup by 29.9 ps at 1.052 ns. Hold repair runs with the derate in, and the
  same timer run is made on the 1.2 layout for its record.

Static drop
  At 850 MHz the drop was 2.06% on VDD against 2.4%. Standard-cell and SRAM
  power both scale by about 1.12 (SRAMs 1.68 and 0.90 mW), so the same grid
  gives about 2.31%. Most of the drop lies in the thin M8/M9 mesh between
  the bumps and the SRAM row. The grade keeps 1.0's grid and bump feed
  points, and adds M8/M9 straps between the existing pairs only if sign-off
  reads more than 2.4% on a layout of the grade.

Synchronizer resolution
  At 1.052 ns a two-flop synchronizer into ``clk`` has the period less the
  first stage's clock-to-output, the wire and the second stage's setup to
  resolve, about 0.95 ns at SS against 1.07 ns at 1.176 ns. Synthesis maps
  every register to RVT, so the floorplan stage sets the synchronizer stages
  to their LVT twins, whose resolution time constant is shorter, and every
  repair after it sets them back if it has changed them. The resolution time of each ``clk`` synchronizer is read
  from the grade's routed layout at SS and given in the integration notes.

Macro places
  The SRAM row along the south edge serves the notification and memory
  pins, which sit between its two groups, and the port and ring array stay
  north of it. The first grade layout keeps 1.0's places, and moves a macro
  only where its paths or the congestion map ask for it.

Attempts
--------

If 950 MHz is still missed after three different attempts, each founded on
the paths and maps of the one before, the best period and what limits it go
into the pending list and the README, and the rest of the release goes on.
No target is relaxed.
