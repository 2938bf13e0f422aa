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

The project's power check read only the typical corner up to 1.1. It now also
reads SS on the same activity, so the idle and quarter-load ratios are on
record at both corners. On the 1.1 layout it gives 0.716 mW of standard-cell
leakage at SS in the full-load run, a fifth of the standard-cell power there
and four fifths of what the idle block draws. The idle ratio is 26.9% and the
quarter-load ratio 47.6% at SS, both over the limits of 15% and 40% that hold
at TT (8.9% and 34.8%).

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

* Fill, decap and tap cells keep their flavour, except where a swap leaves one
  as an implant sliver (below).

Nothing is added, removed, moved or rerouted, so the 1.1 parasitics, placed
views and scan chains stand for 1.2. The GDS is streamed again from the
swapped DEF, each cell from its own flavour's library.

Floors
------

The release keeps every endpoint at least +10 ps at SS in every mode at
sign-off, a floor of its own above sign-off's bar of zero. The stage times
the layout with its own timer, on the 1.1 extracted wires, one mode a
session, with SS and FF loaded. It was run on the unchanged 1.1 layout against
the paths of sign-off's 1.1 timing reports (``make pwr-match``), from the same
startpoint to the same endpoint pin: the 20 worst setup and 15 worst hold
paths of each mode and corner, 140 distinct paths (the BIST mode's
constraints are the functional ones, so its rows repeat them).

* Setup: the stage read from 54.1 ps below to 1.7 ps above sign-off. It was
  never more than 1.7 ps optimistic, and its worst setup slack (30.6 ps
  against 35.1 ps) is pessimistic.
* Hold: the stage read from 0.5 ps below to 1.3 ps above sign-off.

The stage's setup floor is therefore 15 ps: the release's +10 ps, the 1.7 ps
of optimism and 3.3 ps to spare. Hold through a swapped cell must stay 2 ps
above 1.1's worst at each corner (28.3 ps at SS and 10.0 ps at FF in the
stage's timer), which covers the 1.3 ps of optimism. Paths with no swapped
cell are left as 1.1 had them. These paths were 1.1's worst; after the swap,
many more endpoints sit near the floor, so the same comparison is run again on
the 1.2 layout against 1.2's sign-off reports (``make pwr-match-final``) and
recorded.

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
floor, shared equally among the candidates on that path. The second figure
takes each cell alone, against its own worst slack.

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
     - 0.070
   * - slack shared on the path, first
     - 9,227
     - 0.450
     - 64.2%
     - 0.068
   * - slack shared on the path, corrected
     - 8,969
     - 0.444
     - 63.5%
     - 0.067

The first estimate missed the candidates with indexed names, most registers
among them, when it counted the candidates on a path; the corrected one
counts them. The goals in ``signoff/ipc_pwr.toml`` take the tighter of the
two estimates: no cell added, removed or moved and no net rerouted, at most
9,865 cells resized (8,969 and a tenth), and ``leakage_power_mw`` at most
1.3121 mW (sign-off's 1.3798 mW for 1.1 less the first estimate's TT saving).
The leakage target at SS is a cut of 64.2%, which is larger than 30%.

Neither estimate bounds what the stage can do. The trials start from 1.1 each
time, while the stage swaps one cell after another: each kept swap slows its
paths and raises their hold slack, so a register refused for hold on its own
can pass later. The first run of the stage kept 11,423 cells, 12.6% over the
first goal. The goal is a budget of changed cells, so the stage now stops
taking new cells once the goal's count is reached, fill retyped for implants
included; the moves come best first, so the ones left out save least.

The stage
---------

``pwr/swap.tcl`` runs in the layout tool on the 1.1 routed database:

#. The moves are taken in the estimate's order of leakage saved at SS per
   picosecond lost; an SLVT cell's move on to RVT follows its move to LVT.
#. Each move is made and kept only if every pin through the cell and the
   drivers of its inputs keeps the setup floor at SS, and hold there stays
   above 1.1's worst plus the margin, or no worse than before the move.
#. A kept move that leaves a fill, decap or tap cell of LVT or SLVT as an
   implant sliver (below) retypes that cell to RVT in the same step, and the
   move counts it against the budget.
#. Mending: every path through a swapped cell that misses the setup floor at
   SS, or a hold target at SS or FF, has its swaps undone, until none misses.
#. The swapped database is then opened in the shift mode, the BIST mode and
   the functional mode in turn, and each mends what misses there, until a
   round of all three undoes nothing. Each session ends by checking the
   floors, that no implant sliver is left, and that the budget holds.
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
* Ports: cells on port paths may be swapped, among them port registers and
  port buffers. The port budgets are timed in every mode, so the floor holds
  there too, but the released timing models change. The 1.2 abstract and
  timing models are released into ``views/1.2`` and held by ``[[rebuilt]]``
  entries, and the integration notes give the three releases' port timing
  side by side.
* Implants: the kit's design rule manual applies the NSELECT width rules to
  the LVT and SLVT layers (108 nm across, 54 nm high), and forbids two
  threshold layers to overlap. Sign-off's deck checks the overlap only. The
  1.1 fill includes 4,658 LVT and 685 SLVT fill cells one site (54 nm) wide,
  each drawing its flavour's implant. Beside a cell of its own flavour it is
  part of a wider region, but once its neighbours move to RVT it is left as a
  sliver, which the first run of the stage did 683 times. The stage finds such
  runs of fill, decap and tap cells row by row and retypes them to RVT, which
  draws no threshold layer. ``checks/implant.py`` checks the merged LVT and
  SLVT regions of the GDS for both rules, and ``make pwr-implant-check`` holds
  1.2 to 1.1's count (none) and refuses a copy with an added sliver.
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
changed. Its goals are those of the estimate. Its views are held by three
``[[rebuilt]]`` entries. The project's checks run on the 1.2 netlist as on
the earlier releases, and two more belong to this release: the implant check,
and ``make pwr-leakage-check``, which holds the power check's standard-cell
leakage at SS to the 64.2% cut in every run and refuses 1.1 set against
itself.
