Release 1.2: plan of the leakage recovery
=========================================

Release 1.2 gives back leakage that timing no longer needs, on the signed-off
1.1 routed database. Cells that have slack to spare move to a higher
threshold flavour of the same cell: SLVT to LVT, LVT to RVT. The logic, the
placement, every wire and via, the clock tree and the pins stay as in 1.1, and
only each swapped cell's master changes, and with it the threshold implant in
the GDS. Release 1.1 stays as it was signed off, and the stage has its own
build folder (``build/pwr``).

Why
---

Repair chose LVT and SLVT cells before routing, against the slack of that
moment, and the flow allows registers in LVT only, so every one of the 9,180
registers is LVT. At the slow corner (SS, 0.63 V, 100 C) an LVT INVx1 leaks
6.8 times its RVT twin and an SLVT one 43 times, and an LVT scan flop 6.8 times
its RVT twin. From the kit's state-independent leakage values, the 1.1
standard cells leak 0.700 mW at SS:

.. list-table::
   :header-rows: 1

   * - Flavour
     - Cells
     - SS 100 C (mW)
     - TT 25 C (mW)
   * - LVT
     - 11,409
     - 0.286
     - 0.030
   * - RVT
     - 49,309
     - 0.083
     - 0.006
   * - SLVT
     - 2,450
     - 0.331
     - 0.055

The 0.7 mW at SS is about a quarter of the full-load standard-cell power there,
and nearly all of what an idle block draws. The project's power check read
only the typical corner until now; it now also reads SS, so the idle and
quarter-load ratios are on record at both corners.

What may change
---------------

* Candidates are the LVT and SLVT cells that have a timing view (fill, decap
  and tap cells have none and stay as placed).
* Clock tree cells are never swapped. The stage traces the tree from the clock
  ports through buffers, inverters and clock gates to the register and macro
  clock pins, and keeps every cell on it (924 cells, the 307 clock gates
  among them), so the insertion delay and skew stay as signed off.
* The synchronizer stages (``*.stage1``, ``*.stage2``) stay LVT. A higher
  threshold lengthens their resolution time constant, which no timing check
  shows.
* Registers may be swapped. Their clock-to-output, setup and hold all change,
  and each swap is judged on the timing through it.
* A swap is made only between masters of the same width, height, site, pin
  shapes and obstructions. The stage compares each pair of masters that it
  uses. The kit's LEF draws each flavour's implant as an obstruction on its
  own layer (LVTN and LVTP, RVTN and RVTP, SLVTN and SLVTP); those boxes must
  have the same shapes, on the layer of each one's own flavour.

Nothing is added, removed, moved or rerouted, so the 1.1 parasitics, placed
views and scan chains stand for 1.2. The GDS is streamed again from the
swapped DEF, each cell from its own flavour's library.

Floors
------

The stage times the layout with its own timer, on the 1.1 extracted wires, one
mode a session, with SS and FF loaded. It was run on the unchanged 1.1
layout against the 210 paths of sign-off's 1.1 timing reports (``make
pwr-match``), from the same startpoint to the same endpoint pin:

* Setup: the stage read from 54.1 ps below to 1.7 ps above sign-off. It was
  never more than 1.7 ps optimistic, and its worst setup slack (30.6 ps
  against 35.1 ps) is pessimistic.
* Hold: the stage read from 0.5 ps below to 1.3 ps above sign-off.

The stage's setup floor is therefore 15 ps, which is sign-off's +10 ps with
the 1.7 ps of optimism and 3.3 ps to spare. Hold through a swapped cell must
stay 2 ps above 1.1's worst at each corner (28.3 ps at SS and 10.0 ps at FF in
the stage's timer), which covers the 1.3 ps of optimism. Paths with no
swapped cell are left as 1.1 had them.

Estimate
--------

Before the stage runs, each candidate is swapped on trial, in each of the
three modes, and then swapped back (``make pwr-estimate``). A trial records
the worst setup and hold slack through the cell (its own pins and the driver
pins of its input nets) before and after, the most that any of those pins
loses, which is the delay added at the cell's own load and input slew
together with its slower output slew at the cells it drives, and how many
candidates lie on the worst path through it. The estimate then takes a cell
as swappable when its loss fits within its worst path's spare slack above the
floor, shared equally among the candidates on that path. Taking each cell
alone gives an upper bound.

.. list-table::
   :header-rows: 1

   * - Estimate
     - Cells
     - SS saving (mW)
     - SS cut
     - TT saving (mW)
   * - each cell alone
     - 10,158
     - 0.469
     - 67.1%
   * - slack shared on the path
     - 9,227
     - 0.450
     - 64.2%
     - 0.068

The shared estimate sets the goals in ``signoff/ipc_pwr.toml``: no cell added,
removed or moved and no net rerouted, at most 10,149 cells resized (9,227 and
a tenth), and ``leakage_power_mw`` at most 1.3121 mW (sign-off's 1.3798 mW for
1.1 less the estimate's TT saving). The leakage target at SS becomes a cut of
64.2%, which is larger than 30%.

The stage
---------

``pwr/swap.tcl`` runs in the layout tool on the 1.1 routed database:

#. The moves are taken in the estimate's order of leakage saved at SS per
   picosecond lost; an SLVT cell's move on to RVT follows its move to LVT.
#. Each move is made and kept only if every pin through the cell and the
   drivers of its inputs keeps the setup floor at SS, and hold there stays
   above 1.1's worst plus the margin, or no worse than before the move.
#. Mending: every path through a swapped cell that misses the setup floor at
   SS, or a hold target at SS or FF, has its swaps undone, until none misses.
#. The swapped database is then opened in the shift mode, the BIST mode and
   the functional mode in turn, and each mends what misses there, until a
   round of all three undoes nothing.
#. The DEF, netlist and constraints are written, and ``make pwr-views``
   streams the GDS and writes the hand-off views.

The BIST mode's constraints source the functional ones and add nothing, so
its pass finds what the functional one found; it runs all the same.

Hazards
-------

* Slew: a swapped cell drives its net more slowly, which slows the cells it
  drives. The trial and the check take the slack at the cell's output pin,
  which carries that slew, and the driver pins of its inputs, whose load
  changes with the new input capacitance. The electrical slack (slew and
  capacitance) is printed before and after.
* Ports: cells on port paths may be swapped. The port budgets are timed in
  every mode, so the floor holds there too, but the released timing models
  change. The integration notes give the three releases' port timing side by
  side.
* Implants: the kit's design rule manual applies the NSELECT width rules to
  the LVT and SLVT layers (108 nm across, 54 nm high), and forbids two
  threshold layers to overlap. Sign-off's deck checks the overlap only, so
  ``checks/implant.py`` checks the merged LVT and SLVT regions of the GDS for
  both.
* Fast-corner hold at a swapped register: its hold time and clock-to-output
  both change. Hold is checked at SS and FF in every mode, on every path
  through a swapped cell.

Sign-off
--------

``signoff/ipc_pwr.toml`` shares modes, scan, crossings, power sources and the
reserved-bit lists with the 1.0 and 1.1 configurations
(``signoff/ipc_common.toml``). Its ``[frozen]`` starts from the 1.1 final DEF
and keeps ports, pins, pin order, outline, placement, clock tree and logic, and
every routing and via layer, so that sign-off shows that no wire, via or fill
changed.
