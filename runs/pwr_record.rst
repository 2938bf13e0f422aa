Release 1.2
===========

Release 1.2 moves cells with slack to spare to a higher threshold flavour on
the signed-off 1.1 layout (*Release 1.2: plan of the leakage recovery*). This
record gives the baseline, the estimate, the stage's runs, the sign-off and
the project's checks, and what failed on the way.

Baseline
--------

The power check (``make check-power``), which now reads the slow corner as
well, on the 1.1 final netlist with its parasitics and the activity of each
testbench run (standard cells, mW):

.. list-table::
   :header-rows: 1

   * - Run
     - Corner
     - Internal
     - Switching
     - Leakage
     - Cells
   * - full load
     - TT
     - 1.608
     - 1.659
     - 0.090
     - 3.357
   * - quarter load
     - TT
     - 0.556
     - 0.523
     - 0.091
     - 1.170
   * - idle
     - TT
     - 0.138
     - 0.067
     - 0.092
     - 0.298
   * - full load
     - SS
     - 1.316
     - 1.304
     - 0.716
     - 3.335
   * - quarter load
     - SS
     - 0.454
     - 0.411
     - 0.722
     - 1.588
   * - idle
     - SS
     - 0.113
     - 0.052
     - 0.733
     - 0.899

At TT the idle and quarter-load ratios are 8.9% and 34.8% of full load,
within 15% and 40%. At SS they are 26.9% and 47.6%: release 1.1 misses both
ratios at the slow corner, because leakage, eight times its TT value there, is
four fifths of the idle block's standard-cell power. The SRAMs' 1.289 mW of
leakage comes from their typical-only views at both corners and stays out of
the ratios.

Leakage by flavour at SS in the full-load run: LVT 0.278 mW (11,409 cells),
RVT 0.082 mW (49,309 cells), SLVT 0.356 mW (2,450 cells). SLVT is 3.9% of the
logic cells and half of the leakage. Of the 2,450 SLVT cells, 2,183 are
timing-repair buffers. Every one of the 9,180 registers is LVT.

Sign-off measures power at TT, its default corner, since the configuration
sets none: ``leakage_power_mw`` was 1.3798 mW for 1.1, the SRAMs' 1.289 mW and
about 0.09 mW of standard cells.

Match with sign-off
-------------------

``make pwr-match`` timed the paths of sign-off's 1.1 reports (``build/signoff/
ipc_eco``, the sign-off of the 1.1 release) again with the stage's timer on
the same database and parasitics (stage minus sign-off, ps):

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Check
     - Paths
     - Mean
     - Least
     - Most
     - Worst, sign-off
     - Worst, stage
   * - func
     - SS
     - setup
     - 20
     - -6.50
     - -21.70
     - 1.70
     - 35.06
     - 30.55
   * - func
     - SS
     - hold
     - 15
     - 0.63
     - 0.10
     - 1.30
     - 27.87
     - 28.33
   * - func
     - FF
     - setup
     - 20
     - -2.08
     - -12.60
     - 1.70
     - 179.13
     - 180.27
   * - func
     - FF
     - hold
     - 15
     - 0.20
     - -0.50
     - 0.80
     - 9.68
     - 9.99
   * - shift
     - SS
     - setup
     - 20
     - -9.79
     - -54.10
     - 0.90
     - 4515.83
     - 4510.00
   * - shift
     - SS
     - hold
     - 15
     - 0.63
     - 0.10
     - 1.30
     - 27.87
     - 28.33
   * - shift
     - FF
     - setup
     - 20
     - -3.21
     - -12.50
     - 1.20
     - 4713.80
     - 4711.09
   * - shift
     - FF
     - hold
     - 15
     - 0.20
     - -0.50
     - 0.80
     - 9.68
     - 9.99

The BIST mode's rows equal the functional ones, since its constraints are
the functional ones. The stage is at most 1.7 ps optimistic on setup and
1.3 ps on hold, which sets its setup floor of 15 ps (the release's +10 ps,
1.7 ps and 3.3 ps to spare) and its hold margin of 2 ps.

Estimate
--------

``make pwr-estimate`` tried each of 13,180 candidates (the LVT and SLVT
cells outside the 924 cells of the clock tree, its 307 clock gates among
them, and the 62 synchronizer stage registers) in each mode, and its report is
``build/pwr/estimate.rst``:

.. list-table::
   :header-rows: 1

   * - Estimate
     - Cells
     - LVT to RVT
     - SLVT to LVT
     - SLVT to RVT
     - SS saving (mW)
     - TT saving (mW)
   * - each cell alone
     - 10,158
     - 7,711
     - 13
     - 2,434
     - 0.469 (67.1%)
     - 0.070 (77.6%)
   * - shared, first
     - 9,227
     - 6,874
     - 286
     - 2,067
     - 0.450 (64.2%)
     - 0.068 (74.9%)
   * - shared, corrected
     - 8,969
     - 6,647
     - 296
     - 2,026
     - 0.444 (63.5%)
     - 0.067 (74.1%)

The figures use each cell's state-independent leakage from the kit's
libraries, 0.700 mW at SS and 0.090 mW at TT for all 63,168 standard cells
of 1.1. The goals were set from the first shared estimate before the stage's
first run, and after the correction each takes the tighter figure: at most
9,865 cells resized and ``leakage_power_mw`` at most 1.3121 mW. The leakage
target at SS is a cut of 64.2%.

The stage
---------

Five runs of ``make pwr`` in ``build/pwr``. Runs 1 to 3 took the first
trials; the trials were run again for the corrected estimate before run 4.
Runs 2 and 3 were made from changes not yet committed, which ``8156675`` and
``09e8f31`` then hold.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Logic cells swapped
     - Fill retyped
     - Setup, func at SS (ps)
     - Hold at SS, FF (ps)
     - Endpoints within 20 ps of the floor
   * - 1, ``2a40895``
     - first run
     - 11,423
     - 0
     - 15.01
     - 30.07, 10.65
     - 149
   * - 2
     - budget of 10,149 cells
     - 10,127
     - 0
     - 15.09
     - 30.07, 10.65
     - 85
   * - 3
     - fill slivers retyped, in the budget
     - 9,594
     - 533
     - 15.04
     - 30.07, 10.65
     - 77
   * - 4
     - corrected estimate; stopped, for the budget of 9,865
     - 
     - 
     - 
     - 
     - 
   * - 5, ``09e8f31``
     - budget of 9,865 cells
     - 9,329
     - 512
     - 15.19
     - 30.07, 10.63
     - 76

1.1 gave 30.55 ps of setup, 28.33 and 9.99 ps of hold, and 2 endpoints within
20 ps of the floor in the same timer. In run 5 the swap session kept 11,669
moves, refused 199 for setup and 1,330 for hold, and left 2,405 for the
budget; mending undid 24 swaps on 7 paths. The checks in the shift, BIST and
functional modes then undid nothing. The electrical slack fell from 86.3 to
45.4 ps on slew and stayed at 19.8 fF on capacitance. Run 5 changed, by
flavour and kind (``pwr/report.py``):

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Kind
     - Cells
   * - LVT
     - RVT
     - registers
     - 6,395
   * - LVT
     - RVT
     - other logic
     - 518
   * - SLVT
     - RVT
     - logic
     - 2,316
   * - SLVT
     - LVT
     - logic
     - 100
   * - LVT
     - RVT
     - fill
     - 353
   * - SLVT
     - RVT
     - fill
     - 159

By unit, the state-independent leakage saved at SS is 0.305 mW in the repair
buffers (2,365 cells), 0.098 mW in the thread rings (4,536), 0.015 mW in
logic with flat names (444), 0.012 mW in the queue writer (568), and 0.007 mW
or less in each other unit. The queue writer's registers mostly keep LVT,
since their paths to the miss and write-back lines have little slack.

How sign-off counts a threshold swap
------------------------------------

A partial sign-off of run 5 (``--only frozen,goals``) found the layout
unchanged but for masters: ``frozen`` gave 0 changes of ports, pins, pin
order, outline, placement, clock tree and logic, and of the wires, vias and
fill on M1 to M9 and V0 to V8. A swapped logic cell counts as resized, so
``cells_resized`` is 9,329; the 512 retyped fill cells are not counted, and a
swapped register is not taken as a change of the clock tree. Cells added,
removed and moved and nets rerouted are all 0.

Timing and power at sign-off
----------------------------

A partial sign-off of run 5 (``--only slack,electrical,rebuilt,goals,power,
ir,clocks``, ``build/signoff/pwr_partial``) gave, against the 1.1 release
sign-off:

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup 1.1 (ps)
     - Setup 1.2 (ps)
     - Hold 1.1 (ps)
     - Hold 1.2 (ps)
   * - func
     - SS
     - +35.1
     - +15.0
     - +27.9
     - +30.0
   * - func
     - TT
     - +128.0
     - +116.4
     - +16.2
     - +16.9
   * - func
     - FF
     - +179.1
     - +174.2
     - +9.7
     - +10.2
   * - mbist
     - SS
     - +35.1
     - +15.0
     - +27.9
     - +30.0
   * - mbist
     - TT
     - +128.0
     - +116.4
     - +16.2
     - +16.9
   * - mbist
     - FF
     - +179.1
     - +174.2
     - +9.7
     - +10.2
   * - shift
     - SS
     - +4515.8
     - +4445.9
     - +27.9
     - +30.0
   * - shift
     - TT
     - +4643.8
     - +4606.0
     - +16.2
     - +16.9
   * - shift
     - FF
     - +4713.8
     - +4696.5
     - +9.7
     - +10.2

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1
     - 1.2
   * - ``power_mw`` and ``leakage_power_mw``, TT
     - 30.41 mW, 1.3798 mW
     - 30.33 mW, 1.3098 mW (goal at most 1.3121)
   * - drop, VDD
     - 2.06%
     - 2.06%
   * - clock skew, latency (func at SS)
     - 25.4 ps, 257.6 ps
     - 25.4 ps, 257.4 ps
   * - slew and capacitance checks
     - pass
     - pass
   * - endpoints within 20 ps of the floor (the stage's timer, func at SS)
     - 2
     - 76

Sign-off's power is at TT, its default corner; its leakage is the SRAMs'
1.289 mW and the standard cells' 0.021 mW. Every check of that run passed but
``goals``, which lacked the figures of the checks left out; the leakage goal
passed. A further partial run on the same layout (``build/signoff/pwr_rest``)
passed lock, design, equiv, rtl, structure, crossings, drc, lvs, gatesim,
corners, parasitics, sdc, grid, macros and clocks (antenna not applicable),
and the run that recorded the main figures (``--record``) passed bench, size,
placement, routing, power, slack, exceptions and constrained.

The stage's timer against sign-off's reports of the 1.2 layout (``make
pwr-match-final``, against the partial run and again against the clean
checkout's release sign-off of the same layout, with the same result) read
from 12.5 ps below to 4.4 ps above sign-off on setup, and from 0.5 ps below to 1.4 ps
above on hold. The 4.4 ps is on an APB output path with 4.7 ns of slack; on
the paths near the floor the stage read at most 3.3 ps above sign-off
(``tm_req_valid`` to ``u_tm_port.tm_busy``, 19.8 against 16.5 ps). Both stay
inside the 5 ps between the stage's floor and the release's.

Project checks on the 1.2 netlist
---------------------------------

``make pwr-checks`` on run 5, and again in the clean checkout with the same
figures and the same power report, byte for byte:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - power
     - PASS: idle 7.0%, quarter 33.5% at TT; at SS (reported) idle 14.4%,
       quarter 38.8%; full load 3.26 mW at TT and 2.80 mW at SS
   * - gating
     - PASS: 99.1% of 9,180 flops behind clock gates
   * - threshold mix
     - PASS: SLVT 0.1% (LVT 7.3%, RVT 92.7%)
   * - scan
     - PASS: 16 of 16 chains shift exactly
   * - four-state with traffic
     - PASS: 11 of 11 control outputs known, RTL and netlist, epoch flop at 0
       and at 1
   * - idle SRAM enables
     - PASS: 0 in the idle windows
   * - floorplan figures
     - PASS: outline 1.59:1, utilization 54.1% at the start and 61.5% final
   * - bad inputs
     - 15 of 15 refused, and the mode-constraint bad case
   * - implants (``make pwr-implant-check``)
     - PASS: 0 narrow or overlapping LVT or SLVT regions, as in 1.1; the
       copy with an added sliver is refused
   * - leakage cut (``make pwr-leakage-check``)
     - PASS: 67.3% to 68.1% less standard-cell leakage at SS in the three
       runs, 76.5% to 77.0% at TT; 1.1 against itself is refused

What failed on the way
----------------------

* The first estimate took the DEF's implant boxes for a change of footprint
  and refused every swap: the kit's LEF draws each flavour's implant as an
  obstruction on a layer of its own. The comparison now maps those layers to
  one name and still requires the same shapes.
* The first trials traced the clock tree only up to the clock gates, so
  several hundred clock buffers behind them were candidates. The trace now passes through a
  clock gate's clock pin.
* A first measure of a trial's loss, the drop of the worst slack through the
  cell, missed arcs whose slack was not the cell's worst. The loss is now the
  largest drop at any pin through the cell.
* Run 1 kept 11,423 cells against the goal of 10,149, and its GDS held 665
  implant slivers (found by the review, *Design review*, P1 and P2).
* Runs 1 to 3 matched swapped cells to timing paths by the timer's names,
  which lack the database's escapes, so mending could not undo a swap on a
  register with an indexed name, and the estimate counted too few
  candidates on a path. Run 5 and the corrected estimate use the database's
  names.
* In run 3 the swap session counted 9,598 swapped logic cells and its list
  held 9,594; the cause was not found, and runs 4 and 5 count the same in
  both. ``pwr/report.py`` checks the list against the two netlists.
* The checks' snapshot refused the first 1.2 build, since the copied 1.1
  parasitics were older than the copied placed views. They are now copied
  once the stage is done.

Not checked
-----------

* The synchronizer stages are kept LVT on reasoning alone; no resolution
  time was computed for either flavour.
* The trials and the stage run at SS for setup; setup at FF and TT was read
  only at sign-off.
* The implant check covers the width and overlap rules of the threshold
  layers; the implant's enclosure of the active area inside each cell is the
  kit's own.

Clean checkout
--------------

We cloned commit ``09e8f31`` into a new folder with an empty build folder and
ran ``make signoff SIGNOFF_FLAGS=--release``. While it ran, the clone was
fast-forwarded twice from the main checkout: to ``2fdd280`` during the 1.0
sign-off, and to ``b844280`` while the 1.1 views were written, before the
release 1.2 part began. The commits in between change the 1.2 make rules (the
parasitics copied after the stage, and the nested make's folders), the
picture script, the released 1.2 views, the 1.2 record of main figures
(``runs/signoff.csv``), the match script's report title and documents; none
is an input of the 1.0 or 1.1 build. The run then:

* rebuilt 1.0 and signed it off: ``SIGNOFF PASS ipc: 30 passed; not
  applicable: frozen, antenna, levels, faults``, with ``record`` 19 of 19,
  so the shared file ``signoff/ipc_common.toml`` leaves 1.0's figures as
  recorded;
* built and signed off 1.1: ``SIGNOFF PASS ipc_eco: 31 passed; not
  applicable: antenna, levels, faults``, ``record`` 19 of 19;
* ran the trials and estimate, the swap stage and the 1.2 views, and signed
  off 1.2: ``SIGNOFF PASS ipc_pwr: 31 passed; not applicable: antenna,
  levels, faults``, ``record`` 19 of 19, ``goals`` 9 of 9, ``rebuilt`` 3 of
  3.

The estimate, the order of moves, the DEF, netlist and list of swaps of the
1.2 stage came out byte for byte as run 5's, and so did the power check's
figures. After each sign-off the project's checks passed (8 of 8, 15 of 15
bad inputs refused, the mode-constraint check and its bad case), and after
1.2's the implant and leakage checks passed and refused their bad cases. The
run took 3 hours 7 minutes on 15 cores, with other work beside it.

``bash .ci/run`` in a fresh clone of ``1cd2a83`` with an empty home folder
gave ``8 passed, 0 failed`` in 13.5 minutes; the new step is the lock check of
the 1.2 configuration. The commits after it change documents only.

.. code-block:: text

   PASS  frozen       25 of 25 items passed
   PASS  goals        9 of 9 items passed
   PASS  record       19 of 19 items passed
   figures: bench_notify_cycles=2 ... synth_cells=52007 die_area_um2=23169 core_area_um2=22498
            cell_area_um2=8543.5 wire_length_um=4.4908e+05 power_mw=30.328 period_ns=1.176
            setup_slack_ns=0.015004 hold_slack_ns=0.010239 timed_endpoints=59072 ...
   SIGNOFF PASS ipc_pwr: 31 passed; not applicable: antenna, levels, faults

SRAM input hold with the check derate
-------------------------------------

The 850 MHz constraints derate the typical-only SRAM views on their access
time only, so sign-off times SRAM input hold against 50 ps of library hold
time, not the 55 ps that a 10% derate of the check gives. ``make
pwr-sram-hold`` times the 1.2 layout as it is, at FF, in each mode, first
with the release's constraints and then with the 950 MHz grade's SRAM check
derates added (``constraints/ipc_950/ipc_950_sram.sdc``):

.. list-table::
   :header-rows: 1

   * - Mode
     - Worst SRAM input hold, release constraints (ps)
     - With the check derated (ps)
     - Endpoint
   * - ``func``
     - +21.5
     - +16.5
     - ``u_qd0.u_macro/wd_in[53]``
   * - ``mbist``
     - +21.5
     - +16.5
     - ``u_qd0.u_macro/wd_in[53]``
   * - ``shift``
     - none timed
     - none timed
     -

So 1.2 keeps its SRAM input hold at FF with 16.5 ps to spare once the check
is derated. The layout and the released views are unchanged; the run is a
timer session only, and 1.0 and 1.1 were not timed this way.
