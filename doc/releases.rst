Release notes
=============

``ipc`` has six releases. Release 1.0 is the frozen design. Release 1.1
adds one register by a functional ECO on the 1.0 routed layout, release 1.2
cuts the standard-cell leakage by threshold swaps on the 1.1 routed layout,
release 1.3 is a 950 MHz grade of the 1.1 function in the same place at the
top, release 1.4 is that grade with a timing ECO on its routed layout, and
release 2.0 is a derivative with 16,384 sources in an outline of its own. The figures of every release against the targets
are tabled in the README, and its open list holds the weaknesses of each.

Release 1.0
-----------

Version 1.0 is the design of commit ``bd02c13``, on which the release
sign-off ran. Its figures are the 1.0 column of the targets table in the
README. Later commits change the documents, the run records, the
integration notes' tables and the worst-path report, add the mode
constraints at FF to ``make views``, and add release 1.1 beside 1.0. None of
them changes the 1.0 RTL, testbench, constraints, layout or released views.
The clean-checkout run of ``2a022ea`` signed 1.0 off again with the release
bars (``SIGNOFF PASS ipc: 30 passed``), its ``record`` check holding every
figure to the 1.0 record and its ``rebuilt`` check the released views to the
build.

.. list-table::
   :header-rows: 1

   * - Item
     - Result
   * - sign-off, ``--release``
     - ``SIGNOFF PASS``: 30 passed, not applicable frozen, antenna, levels
       and faults; nothing open
   * - project checks
     - 8 of 8 pass, 12 of 12 bad inputs refused, both floorplan bad cases and
       the mode-constraint bad case refused
   * - released views, in ``views/``
     - abstract ``ipc.lef``, timing models ``ipc_ss.lib`` and ``ipc_ff.lib``
   * - built views, by ``make views`` (``make release-1.0-views``) under
       ``build/ipc``
     - ``ipc.gds``, ``7_final.v``, ``7_final.spef``,
       ``views/ipc_func.sdc``, ``views/ipc_shift.sdc``, ``views/ipc_mbist.sdc``
       and the same at FF (``views/ipc_func_ff.sdc`` and so on)

``make release-views`` copies newly built abstracts into ``views/``, and
sign-off's ``rebuilt`` check fails while the copies differ from the build.

Release 1.1
-----------

Release 1.1 adds one read-only counter, ``CNT_DROP_THREAD`` at APB offset
0x05C. It counts the events dropped because a direct presentation's thread,
or an escalation's thread, is ``NUM_THREADS`` or more. ``CNT_DROP`` counts
those drops together with reserved operations, invalid assignments and
disabled queues, so at bring-up a misprogrammed assignment target or
escalation thread could not be told from the other causes. ``CNT_DROP``
still counts every event that the new counter counts, so software written for
1.0 is unaffected. An access to 0x05C no longer ends in ``apb_slverr``. The
interface specification gives the release of each register.

The change was made as a late functional change on the signed-off layout
(*Release 1.1: plan of the functional ECO*, run record *ECO of release
1.1*). The frozen 1.0 sources stay as they are; ``eco/rtl.patch`` and
``eco/tb.patch`` are applied to a copy under ``build/eco/src``. The patched
copy is synthesized with the 1.0 script and settings, and a scripted ECO
stage patches the 1.0 routed database: the changed registers' cones and the
new registers, scan flops in chain 0, a clock gate hung beside its
neighbours', placement beside the APB register file with every 1.0 cell
held, incremental routing and repair on new logic only, fill and GDS. Its
own sign-off configuration, ``signoff/ipc_eco.toml``, includes the same
locked limits, holds ports, pins, pin order, outline, placement and clock
tree to the 1.0 layout with the patch's exceptions, and sets the ECO's goals.

Release 1.1 is the design of commit ``2a022ea``. A clean checkout of it ran
``make signoff SIGNOFF_FLAGS=--release``, which rebuilt and signed off 1.0
with its recorded figures and then built and signed off 1.1 (run record *ECO
of release 1.1*, Clean checkout). That run stopped before the ECO's project
checks on a date check of copied views; after the fix (``f39ed69``) the ECO
stage ran again in the same folder with byte-identical results, and the
checks passed. The figures below come from that run.

.. list-table::
   :header-rows: 1

   * - Item
     - Result
   * - sign-off of release 1.1, ``--release``
     - ``SIGNOFF PASS``: 31 passed, not applicable antenna, levels and faults;
       nothing open; ``frozen`` found no change of ports, pins, pin order,
       outline, placement or clock tree beyond the patch's exceptions
   * - cells added, removed, resized, moved; nets rerouted
     - 434, 216, 0, 0; 1,191 (goals at most 480, 216, 0, 0; 1,800)
   * - setup, hold (SS, FF); drop VDD, VSS; power
     - +35.1 ps; +27.9 ps, +9.7 ps; 2.06%, 1.73%; 30.4 mW
   * - cells synthesized and placed; utilization (cells, taps and macros)
     - 52,007 and 63,168; 61.9%
   * - coverage, lines and branches; mutants, default draw
     - 99.8%, 98.8%; 30 of 30 and 18 of 20 in control logic
   * - project checks on the 1.1 netlist
     - 8 of 8 pass (scan: 16 of 16 chains, the 34 new flops in chain 0),
       12 of 12 bad inputs refused; the floorplan check and the mode
       constraints' check pass, and the mode-constraint bad case is refused
   * - released views, in ``views/1.1/``
     - abstract ``ipc.lef`` (the 1.0 abstract apart from its first line),
       timing models ``ipc_ss.lib`` and ``ipc_ff.lib``
   * - built views, by ``make views`` (``make eco-views``) under
       ``build/eco``
     - as for 1.0: ``ipc.gds``, ``7_final.v``, ``7_final.spef`` and the
       mode constraints at SS and FF

.. image:: layout_1_1.png
   :width: 600

The 1.1 layout, with the cells of the patch in red beside the APB register
file on the west edge (``make eco-picture``).

For the top, release 1.1 is a new register only: pins, outline and bump
sites are unchanged, and the port timing of the models moves by at most
2.7 ps (*Integration notes*, Release 1.1).

Release 1.2
-----------

Release 1.2 gives back leakage that timing no longer needs, on the signed-off
1.1 routed layout. Repair chose LVT and SLVT cells before routing, against the
slack of that moment, and the flow keeps every register LVT, so in 1.1 the
standard cells leak 0.716 mW at SS (0.63 V, 100 C), eight times their TT
figure. At SS the idle block draws 26.9% and the quarter-loaded block 47.6%
of the full-load standard-cell power, over the 15% and 40% that hold at TT.

A scripted stage (*Release 1.2: plan of the leakage recovery*, run record
*Release 1.2*) moves cells with slack to spare to the next higher flavour of
the same footprint, SLVT to LVT and LVT to RVT, best saving per picosecond
first. A move is kept only if every pin through the cell keeps a setup floor
at SS and hold stays above 1.1's worst, and every mode and corner is checked
after. The clock tree, its clock gates and the synchronizers are left alone.
Fill cells that a swap would leave as threshold-implant slivers are retyped to
RVT. No cell is added, removed or moved, and no wire or via changes, which
sign-off's frozen check shows. Its configuration is ``signoff/ipc_pwr.toml``,
and the sections that all three releases share are in
``signoff/ipc_common.toml``.

.. list-table::
   :header-rows: 1

   * - Item
     - 1.1
     - 1.2
   * - cells swapped (sign-off's ``cells_resized``)
     - none
     - 9,329: 6,395 registers and 518 other cells LVT to RVT, 2,316 SLVT
       to RVT, 100 SLVT to LVT; and 512 fill cells to RVT
   * - LVT, RVT, SLVT share of the logic cells
     - 18.1%, 78.1%, 3.9%
     - 7.3%, 92.7%, 0.1%
   * - standard-cell leakage at SS, full load
     - 0.716 mW
     - 0.229 mW (68.1% less; target at least 64.2%)
   * - standard-cell leakage at TT, full load
     - 0.090 mW
     - 0.021 mW (77.0% less)
   * - idle and quarter-load ratios at TT (limits 15%, 40%)
     - 8.9%, 34.8%
     - 7.0%, 33.5%
   * - idle and quarter-load ratios at SS (reported)
     - 26.9%, 47.6%
     - 14.4%, 38.8%
   * - sign-off's ``leakage_power_mw`` and ``power_mw`` (TT)
     - 1.3798 mW, 30.41 mW
     - 1.3098 mW (goal at most 1.3121), 30.33 mW
   * - setup at SS; hold at SS and FF
     - +35.1 ps; +27.9 ps, +9.7 ps
     - +15.0 ps (floor +10 ps); +30.0 ps, +10.2 ps
   * - endpoints within 20 ps of the floor (stage's timer, func at SS)
     - 2
     - 76

Release 1.2 is the layout of commit ``09e8f31``. A clean checkout of it,
fast-forwarded before its 1.2 part to ``b844280`` (which adds the released
views, the record of main figures and make-rule fixes of 1.2 only), ran
``make signoff SIGNOFF_FLAGS=--release``: ``SIGNOFF PASS`` for 1.0 (30
passed) and 1.1 (31 passed), both with ``record`` holding their recorded
figures, and ``SIGNOFF PASS ipc_pwr: 31 passed``, not applicable antenna,
levels and faults, with ``frozen``, ``goals``, ``record`` and ``rebuilt``
passed (run record *Release 1.2*, Clean checkout). The project's checks, the
implant check and the leakage check passed on the 1.2 netlist. The figures
above come from that run.

The release's floor is +10 ps of setup slack at SS in every mode at
sign-off; the stage works to 15 ps in its own timer, which read at most 1.7 ps
above sign-off on 1.1's paths. For the top, the pins, outline, bump sites and
abstract are those of 1.1, and the timing models change on the port paths that
were swapped, by up to 73 ps at SS; sign-off times the port budgets in every
mode, and the floor holds on those paths (*Integration notes*, Release 1.2).

.. image:: layout_1_2.png
   :width: 600

The 1.2 layout with the swapped logic cells in red (``make pwr-picture``).
The queue writer's registers in the south-east keep LVT, since their paths
have no slack to give.

Release 1.3: the 950 MHz grade
------------------------------

Release 1.3 is a second speed grade of the block, ``ipc_950``, with ``clk``
at 1.052 ns in ``func`` and ``mbist``. It has the function of release 1.1
and drops into the place of ``ipc`` at the top: the same outline, pins, pin
order, bump feed points and abstract. Synthesis, the clock tree, placement
and repair were done again for the shorter period in ``build/ipc_950``, with
the grade's own constraints (``constraints/ipc_950``), layout scripts
(``flow/ipc_950``) and sign-off configuration (``signoff/ipc_950.toml``), so
the 850 MHz releases keep their builds and stamps (*Release 1.3: plan of the
950 MHz grade*, run record *Release 1.3*).

* Registers and logic are RVT first, and SLVT is barred, since at 950 MHz the
  power ratios hold at SS only while standard-cell leakage there stays under
  about 0.27 mW. Repair takes LVT where a path needs it.
* The port's clock gates are cloned, one copy for every 16 registers, and
  clocked one gate delay ahead of their registers instead of 160 to 175 ps.
* One RTL patch (``ipc_950/rtl.patch``, with its report) takes
  ``tm_rsp_ready`` out of the response gates' enables, which three of the
  four layouts with rebuilt gates left 23 to 65 ps short. The locked testbench passes on the patched sources.
* SRAM setup and hold checks carry the 10% derate of their typical-only views
  in the grade's constraints.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Measured
     - By
   * - notification rate on cache hits
     - at most 2.0 cycles each
     - 2.0
     - sign-off, workload run at 1.052 ns
   * - setup slack, SS, every mode
     - at least 0 (release floor +10 ps)
     - +7.7 ps (``func`` and ``mbist``), under the +10 ps floor; +4.54 ns (``shift``)
     - sign-off
   * - hold slack, SS and FF, SRAM checks derated
     - at least 0
     - +10.4 ps (FF), +21.3 ps (SS)
     - sign-off
   * - port-register skew, SS
     - within 5% (52.6 ps) of the mean
     - 33.2 ps
     - sign-off
   * - static IR drop (SRAMs at 1.68 and 0.90 mW)
     - 2.4%
     - 2.27% (VDD), 1.91% (VSS), estimate
     - sign-off
   * - idle and quarter-load standard-cell power, TT
     - at most 15% and 40%
     - 8.1%, 33.2%
     - ``make grade-checks``
   * - the same ratios at SS
     - at most 15% and 40%
     - 14.3%, 37.5%
     - ``make grade-checks``
   * - standard-cell leakage at SS, full load
     - about 0.27 mW (budget)
     - 0.198 mW (5,497 LVT, 53,981 RVT, no SLVT cells)
     - ``make grade-checks``
   * - flops behind clock gates
     - at least 90%
     - 99.1%
     - ``make grade-checks``
   * - SRAM enabled in an idle cycle
     - never
     - 0 enables in 2,500 idle cycles
     - ``make grade-checks``
   * - SLVT cells
     - at most 25%
     - 0.0%
     - ``make grade-checks``
   * - die outline, width and height
     - 191.97 x 120.69 um (23,100 to 23,240 um2)
     - 191.97 x 120.69 um, 23,169 um2; pins, order and outline as 1.0
     - sign-off goals and frozen
   * - starting utilization
     - reported against 1.0's 54.0%
     - 54.3% (52,288 synthesized cells against 51,862 for 1.0)
     - ``make grade-checks``
   * - scan chains, four-state reset
     - every chain shifts, no unknown control output
     - 16 of 16 chains; 11 of 11 outputs known
     - ``make grade-checks``
   * - synchronizer stages
     - LVT, resolution time reported
     - 63 of 63 LVT; 881 ps or more to resolve into ``clk`` at SS
     - ``make grade-synchronizers``
   * - MBIST and TAP on the final netlist at 950 MHz
     - shown by simulation
     - every testbench run on the final netlist at 1.052 ns, ``final/test=bist`` and ``final/test=reset_tap`` among them, from three random starts and all ones
     - sign-off, ``gatesim``

Release 1.3 is the layout of commit ``f891979``. A clean checkout of it
built the grade and recorded its figures in a sign-off run of their own,
since a release run may not record. Fast-forwarded to ``e7b68d8``, which
adds the record and documents only but for one flag variable of the grade's
sign-off rule, it ran ``make signoff SIGNOFF_FLAGS=--release``: ``SIGNOFF
PASS ipc_950: 31 passed``, not applicable antenna, levels and faults, with
``frozen`` (ports, pins, pin order and outline against 1.0), ``goals``,
``rebuilt`` and ``record`` passed, and then ``SIGNOFF PASS`` for 1.0 (30
passed), 1.1 (31) and 1.2 (31), each holding its recorded figures
(record group 19 of 19; run record *Release 1.3*). The project's checks passed on each release's
build. The figures above come from that run and the checks on its
netlist. Setup slack at SS is +7.7 ps, 2.3 ps under the +10 ps floor that
the grade was to keep, on ``tm_req_data`` into the port's head register;
this is on the open list in the README. The grade's synthesized netlist has 52,288 cells and
its final layout 59,478 placed cells, against 51,862 and 62,950 for 1.0.

.. image:: layout_1_3.png
   :width: 600

The 1.3 layout (``make grade-picture``). The macro row, pins and grid are
those of 1.0; the thread rings (blue) fill the north, the port's logic
(pink) stands at the north pins.

Release 1.4: timing ECO of the 950 MHz grade
--------------------------------------------

Release 1.4, ``ipc_950_eco``, is the 1.3 routed layout with a scripted
timing ECO. 1.3 kept +7.7 ps of setup slack at SS, under the +10 ps floor
that the grade was to keep, on ``tm_req_data`` into the port's head and skid
registers, whose legs carried more hold buffers than their hold needed. The
stage (*Release 1.4: plan of the timing ECO of the 950 MHz grade*, run
record *Release 1.4*) takes out the delay buffer in front of five port gate
copies whose registers the extracted wires clock late, takes 83 hold buffers
off those legs while each keeps +15 ps of hold at FF, and puts one hold
buffer beside each of the 14 scan hops that the earlier clock took under
+12 ps. No placed cell moves, only the 199 changed nets are routed again,
and fill is put back. The sources, constraints, ports, pins, outline and
abstract are 1.3's; the top takes 1.4's timing models in place of 1.3's.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - 1.3
     - 1.4
   * - setup slack, SS, ``func`` and ``mbist``
     - at least +10 ps (aim +15 ps)
     - +7.7 ps, 18 ends under +15 ps
     - +19.3 ps, none under +15 ps
   * - hold slack, FF
     - at least +10 ps
     - +10.4 ps
     - +10.4 ps
   * - cells added, removed, resized, moved; nets rerouted
     - at most the estimate and a tenth (15, 96, 0, 0; 226)
     - 
     - 14, 88, 0, 0; 199
   * - static IR drop
     - 2.4%
     - 2.27% (VDD), 1.91% (VSS)
     - 2.27% (VDD), 1.91% (VSS)
   * - power ratios, TT and SS
     - at most 15% and 40%
     - 8.1%, 33.2%; 14.3%, 37.5%
     - 7.8%, 33.0%; 14.0%, 37.3%
   * - standard-cell leakage at SS, full load
     - under 0.27 mW
     - 0.198 mW
     - 0.197 mW
   * - SLVT cells, gating, idle SRAM enables
     - 0%, at least 90%, never
     - 0.0%, 99.1%, none
     - 0.0%, 99.1%, none
   * - scan, four-state
     - every chain, no unknown control output
     - 16 of 16, 11 of 11
     - 16 of 16, 11 of 11
   * - synchronizer stages
     - LVT, resolution time reported
     - 63 of 63 LVT, 881 ps or more into ``clk``
     - 63 of 63 LVT, 880.7 ps or more into ``clk`` in ``func`` and ``mbist``

Release 1.4 is the layout of commit ``728ae0e``, which also holds its
record. A clean checkout of it ran ``make signoff SIGNOFF_FLAGS=--release``
in one make (2 h 51 min on 15 cores): ``SIGNOFF PASS`` for ``ipc_950``,
``ipc_950_eco`` (31 passed), ``ipc``, ``ipc_eco``, ``ipc_pwr`` and
``ipc_16k``, each holding its recorded figures, with every project check,
views bad case and abstract check after each (run record *Release 1.4*,
Release run). The figures above come from that run and the checks on its
netlist, which repeated those of the recording sign-off. Sign-off's second mutant draw on the
grade's sources catches 25 of 30, one under its bar; the idle clock-gate
check and a new gate-reset check refuse two of its survivors, and the other
four change nothing that the ports or stated figures show.

.. image:: layout_1_4.png
   :width: 600

The 1.4 layout (``make grade-eco-picture``): the cells that the ECO took
out ringed in blue, at the north pins and beside the port gates, and its
new hold buffers ringed in red.

Release 2.0: the 16,384-source derivative
-----------------------------------------

Release 2.0, ``ipc_16k``, is the block for a processor variant with 16,384
sources: the 1.1 function with 14-bit source numbers and four event-state
SRAMs, at 850 MHz, in an outline of its own (197.748 x 124.47 um). The top
swaps it for ``ipc`` with the same module, ports, budgets and clocks; the
changed fields, outline, pins, bumps, power and views are in the
*Integration notes*, Release 2.0. Its plan, review and RTL freeze are in
*Release 2.0: plan of the 16,384-source derivative* and the *Design review*
(D1 to D10), its first layout in the run record *Release 2.0: first pass of
the 16,384-source derivative*, and its closure and record in the run record
*Release 2.0: closure of the 16,384-source derivative*.

* The RTL is ``ipc_16k/rtl.patch`` on the 1.1 sources, frozen at its first
  layout and unchanged since. Its testbench patch was written from the
  specification by another author.
* Registers and logic are RVT first and SLVT is barred, as for 1.3, so the
  power ratios hold at SS too.
* The grid has one more VDD strap on M8 and M9 between each pair, which the
  first sign-off's drop called for.
* Hold from ``tm_req_data`` is repaired once, after extraction, when the
  port gate copies' delay buffers have been set on extracted wires. This
  took the worst setup slack from +29.7 to +71.0 ps.
* The abstract's supply pins are the M9 straps, with the M8 straps blocked,
  as in the GDS. The abstracts of 1.0 to 1.3 were rewritten the same way
  from their unchanged layouts.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Measured
     - By
   * - notification rate on cache hits
     - at most 2.0 cycles each
     - 2.0
     - sign-off, workload run
   * - setup slack, SS, every mode
     - at least 0 (aim +20 ps in ``func`` and ``mbist``)
     - +71.0 ps (``func`` and ``mbist``); ``tap_tdo`` in ``shift`` timed
     - sign-off
   * - hold slack, SS and FF, SRAM checks derated
     - at least 0 (aim at least the first pass's +9.0 ps)
     - +9.55 ps (FF)
     - sign-off
   * - static IR drop at the workload's power
     - 2.4% (aim under 2.2%)
     - 1.56% (VDD), 1.97% (VSS), estimate, 12 SRAMs at their stated power
     - sign-off
   * - idle and quarter-load standard-cell power, TT
     - at most 15% and 40%
     - 7.3%, 32.3%
     - ``make derivative-checks``
   * - the same ratios at SS
     - at most 15% and 40%
     - 12.8%, 36.3%
     - ``make derivative-checks``
   * - standard-cell leakage at SS, full load
     - at most 0.24 mW (the line for 15% idle at SS)
     - 0.166 mW (1,778 LVT, 57,566 RVT, no SLVT cells)
     - ``make derivative-leakage``
   * - flops behind clock gates
     - at least 90%
     - 99.0%
     - ``make derivative-checks``
   * - clock gates closed in idle cycles
     - every gate the plan closes in idle
     - 306 of 306 watched gates closed through 3,300 idle cycles
     - ``make derivative-idle-gates``
   * - SRAM enabled in an idle cycle
     - never
     - 0 enables in 2,501 idle cycles
     - ``make derivative-checks``
   * - SLVT cells
     - at most 25%
     - 0.0%
     - ``make derivative-checks``
   * - die outline, width and height
     - 24,540 to 24,690 um2, 197.74 to 197.76 um, 124.46 to 124.48 um
     - 24,614 um2, 197.75 x 124.47 um
     - sign-off goals, ``make derivative-floorplan-check``
   * - starting utilization, outline
     - about 54%, 1.6:1
     - 54.0%, 1.60:1
     - ``make derivative-checks``
   * - cells
     - about 52,000
     - 52,077 synthesized, 59,344 placed without fill, decap and taps
     - sign-off
   * - scan chains, four-state reset
     - every chain shifts, no unknown control output
     - 16 of 16 chains; 11 of 11 outputs known (the derivative's harness)
     - ``make derivative-checks``
   * - synchronizer stages
     - LVT, resolution time reported
     - 65 of 65 LVT; 1,007 ps or more to resolve into ``clk`` at SS
     - ``make derivative-synchronizers``
   * - MBIST and TAP on the final netlist
     - shown by simulation
     - every testbench run on the final netlist, ``final/test=bist`` with
       faults in ``u_es2`` and ``u_es3`` among them
     - sign-off, ``gatesim``

The figures above are from the release run of a clean checkout of
``852c393``, which rebuilt all five releases and signed each off with
``SIGNOFF PASS`` holding its recorded figures, and from the project's checks
on the derivative's netlist, which ran in a second make of the derivative
alone at ``fb9a6ea`` after the first stopped at its four-state check (run
record *Release 2.0: closure*, Release run). They equal those of the
recording sign-off, ``signoff run signoff/ipc_16k.toml --record``. The
release run of ``728ae0e`` repeated them, with every check, in one make.

.. image:: layout_2_0.png
   :width: 600

The released 2.0 layout (``make derivative-picture``), 198 x 124 um. The row
of twelve SRAMs (black) runs along the south edge, with the assignment data
and tag macros to the west, the event-state macros in the middle and the
descriptor stack and ``u_vpb`` to the east. The thread rings (blue) fill the
north, the management port (pink) stands at the north pins, and the intake
(green), queue writer (purple) and memory port (yellow) sit over the row;
grey is logic without a unit name, buffers and the clock tree.

What each release closed
------------------------

Release 1.4:

- The grade's setup floor: +19.3 ps at SS in ``func`` and ``mbist``, from
  +7.7 ps in 1.3, with no endpoint under +15 ps, by a scripted timing ECO
  on the 1.3 routed layout with its plan, estimate and review (*Design
  review*, Review of the 950 MHz grade's timing ECO, G1 to G12).
- The trace of the class: no hold buffer stood between a pin and its fork,
  the legs' hold buffers were over what their hold needed, and the layout
  tool's hold repair pads ends that meet hold narrowly. The 1.4 stage adds
  its own hold buffers.
- Sign-off's second mutant draw on the grade, with the idle clock-gate
  check and a gate-reset check on the grade's RTL, which refuse two of its
  survivors.
- The 1.4 views in ``views/1.4/``; the abstract is 1.3's.
- One make that rebuilds and signs off every release and runs every check
  to the end: the release run of ``728ae0e``. The release run of 2.0 had
  needed a second make for the derivative's checks.

Release 2.0:

- A 16,384-source derivative, ``ipc_16k``, specified, reviewed, patched and
  laid out in its own outline, closed with +71.0 ps of setup slack at SS,
  recorded, and signed off in the release run of all five releases. Its
  outline is a locked goal.
- The trace of the port's input paths: the port gate copies' delay buffers
  were set on placement estimates, and hold repair on global routes then
  padded the pins ahead of the head registers. The derivative repairs that
  hold after extraction (run record *Release 2.0: closure*, Trace).
- The idle clock-gate check, which refuses the derivative's new mutant
  survivor and one inherited from 1.0.
- The derivative's synchronizer resolution times, and its views released
  in ``views/2.0/``.
- A check of the abstract against the GDS for every release with views
  (``make abstract-check``). It found the M8 straps listed as supply pins
  in every abstract while the layout's pins are on M9 only, and the
  abstracts of 1.0 to 1.3 were rewritten from their layouts.

Release 1.3:

- A 950 MHz grade, ``ipc_950``, of the 1.1 function in the place of
  ``ipc``: its own synthesis, clock tree, placement and repair at 1.052 ns,
  with 1.0's outline, pins, pin order, bump feed points and abstract. The
  power ratios hold at TT and at SS, and its standard-cell leakage at SS is
  0.198 mW.
- The port's clock gates cloned and clocked one gate delay ahead of their
  registers, and one RTL patch of the response gates, each with the paths
  that called for it (run record *Release 1.3*).
- The plan of the grade and its review (*Design review*, Review of the 950
  MHz grade, G1 to G10).
- The 1.3 views released in ``views/1.3/``; the abstract is 1.0's.
- SRAM input hold at FF on the 1.2 layout with the SRAM check derate, +16.5
  ps (open list below).

Release 1.2:

- Leakage at the slow corner, which the power check now measures beside TT:
  the standard cells leak 68.1% less at SS at full load (0.716 to 0.229 mW),
  and the idle and quarter-load ratios at SS, 26.9% and 47.6% in 1.1, are
  14.4% and 38.8%. Setup keeps at least +10 ps at SS in every mode (+15.0
  ps), and hold is no worse than 1.1's at SS and FF.
- The 1.2 views released in ``views/1.2/``; the abstract is 1.1's.
- The sign-off sections that the three releases share are in one file,
  ``signoff/ipc_common.toml``, and 1.0 and 1.1 still give their recorded
  figures.

Release 1.1:

- ``CNT_DROP_THREAD`` at APB offset 0x05C, specified in the interface
  specification with the release of each register, tested by a testbench
  patch, reviewed by reading before the layout was taken as final
  (*Design review*, Review of release 1.1), and laid in by a scripted ECO
  that keeps the ports, pins, outline, placement and clock tree of 1.0.
- The 1.1 views released beside the 1.0 ones, in ``views/1.1/``.
- The records now say what each of the three utilization figures counts
  (run record *ECO of release 1.1*, Utilization figures). Sign-off's figure,
  61.8% for 1.0 and 61.9% for 1.1, is the final core utilization.

Open items and weaknesses
-------------------------

These are the items that the README's open list names, in full.

- Release 1.3 keeps +7.7 ps of setup slack at SS, 2.3 ps under the +10 ps
  floor that the grade was to keep, and stays buildable and unchanged.
  Release 1.4, its timing ECO, has +19.3 ps on the same layout (run record
  *Release 1.4*). The derivative's trace had put three hold buffers of
  ``tm_req_data[51]`` on the pin side of the fork into ``head[24]``; read
  again on the 1.3 layout, they stand on the skid leg, and the worst path
  is ``tm_req_data[56]`` into ``head[28]``.
- The grade's hold slack at FF is +10.4 ps in 1.3 and 1.4, and its drop
  2.27% against 2.4%, with 1.0's grid and the scaled SRAM power (an estimate).
- The grade's four-state check runs its harness clock at 1.176 ns (a netlist
  run with no delays), and no failure rate is computed for its synchronizers,
  since the kit gives no resolution time constant.
- The grade's second mutant draw (``--seed 2``) catches 25 of 30 over all
  modules, one under its bar, and 19 of 20 in control logic. Survivors 2 and
  23 are refused by the gate-reset and idle clock-gate checks, which the
  draw does not count; 3, 8, 24 and 105 change nothing that the ports or
  stated figures show, and no test refuses them (run record *Release 1.4*).
- In 1.4, three scan hops out of the head and skid registers hold at +11.5
  to +12.2 ps at FF, which the stage's timer read 1.6 ps higher, and the
  legs of ``tm_req_data`` hold at +14.8 ps or more; a top that times the
  block flat reads hold a few ps worse (*Integration notes*, Release 1.4).
- SRAM timing, power and drop rest on typical-only views and the stated SRAM
  power, and are estimates. The drop counts the typical views' power and the
  stated power together, so it is pessimistic by the first.
- The 850 MHz constraints derate the SRAM views' access time but not their
  setup and hold checks. Timed with the checks derated by 10%, as the 950
  MHz grade's constraints do, SRAM input hold at FF on the 1.2 layout falls
  from +21.5 to +16.5 ps in ``func`` and ``mbist`` (``make pwr-sram-hold``;
  run record *Release 1.2*, SRAM input hold with the check derate). 1.0 and
  1.1 were not timed this way, and no 850 MHz release was changed.
- Hold slack at FF is +9.7 ps in 1.0 and 1.1 and +10.2 ps in 1.2. The five
  worst paths of 1.0 are scan hops with no logic whose ends share their
  unit's tree (run record *Sign-off from a clean checkout*, Worst paths). No
  delay was added on them.
- In 1.2, 76 endpoints lie within 20 ps of the +10 ps floor in the stage's
  own timer (2 in 1.1), and setup slack at SS is +15.0 ps, against +35.1 ps
  in 1.1; the slack was given up for leakage.
- The 1.2 estimate did not bound the stage: the first run kept 11,423 cells
  and cut 71.2% of the SS leakage (state-independent values), and the stage
  now stops at the goal's 9,865 cells with a cut of 66.4% on the same
  measure. The synchronizer stages stay LVT on reasoning, with no resolution
  time computed, and ``leakage_power_mw`` is 0.002 mW inside its goal
  (run record *Release 1.2*).
- Two control mutants survive in the default draw and change nothing at the
  ports. A second draw (``--seed 2``) catches 25 of 30, under the bar of 26,
  in 1.0, 1.1 and 2.0 (1.2 has 1.1's sources); its survivors change nothing
  that the specification lets the ports show (*Testbench*, Mutation results,
  and its release 1.1 section). In 2.0, survivors 23 and 94, which leave a
  clock gate open, are refused by the idle clock-gate check, which sign-off's
  draw does not count; the others stay listed with their reasons.
- The new counter's incrementer keeps its resynthesized cells and has +57 ps
  of setup slack at sign-off, against +251 ps on its neighbour in the same
  layout (run record *ECO of release 1.1*). Chain 0 is 34 flops longer than
  the other clk chains.
- The ports cannot show a counter that loses an event arriving in the cycle
  of its clearing write; the testbench's sweep catches it only under two
  assumptions that it states (*Testbench*, release 1.1).
- The timing models leave out paths under ``-to`` and ``-through``
  exceptions, and the abstract check compares outline, pin names, layers and
  shapes but not the obstructions (*Integration notes*, Left to the top).
- The abstracts of 1.0 to 1.3 were rewritten after their release, when the
  abstract check found their M8 straps listed as supply pins that the GDS
  does not mark. Their layouts, GDS and timing models are unchanged.
- The four-state check covers one reset sequence and one traffic pattern
  (*Tools*, Four-state check).
- 2.0's hold slack at FF is +9.55 ps, on ``pclk`` inputs into the APB held
  request, set by the ECO stage's 5 ps hold margin in the router's timer and
  one buffer's step.
- 2.0's drop counts each of the four event-state SRAMs at one access per
  cycle, although the workload reaches one at a time, and every SRAM figure
  rests on typical-only views and stated power.
- 2.0's port gate copies still hang on the tap that the tree builder gave
  the original gates, beside the clock pin, 130 um from the copies; only
  their delay buffers are set on extracted wires. The final netlist holds
  3,184 hold buffers, 1,968 of them on scan shift paths alone.
- The idle clock-gate checks of 2.0 and of the grade run on the RTL only,
  and leave out the TAP's data gate, whose enable is undefined until
  ``tck`` has run.
