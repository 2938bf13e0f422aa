ECO of release 1.1
==================

Release 1.1 adds ``CNT_DROP_THREAD`` at APB offset 0x05C (*Release 1.1: plan
of the functional ECO*). We made the change as a functional ECO on the 1.0
routed and filled database, with the RTL and testbench changes as patches
(``eco/rtl.patch``, ``eco/tb.patch``) and its own sign-off configuration,
``signoff/ipc_eco.toml``. The figures below come from the run of ``make
signoff SIGNOFF_FLAGS=--release`` on a clean checkout of commit ``2a022ea``
(Clean checkout, below), which repeated exactly those of the first build and
sign-off of commit ``0a8bfc1``, and from the project's checks on the same
final netlist.

What the patch changed
----------------------

The RTL patch touches one file, the APB register file: an eighth counter
from the generate loop, with its own clock gate, a registered increment fed
by the match stage's drop pulse, the counter decode up to 0x05C, and the read
mux. Synthesis of the patched copy, with the 1.0 script and settings, gave
52,007 cells against 51,862 for 1.0 (sign-off's count of each). The
netlist patch (``eco/netlist_patch.py``) then compared the new netlist with
the routed one::

  registers added: 35
  cells added: 429 (... 85 INV, 71 OA332, 34 OA211, 34 SDFH, 25 NAND2 ...)
  cells removed: 216
  pins rewired on kept registers: 34
  gates copied rather than shared with a routed driver over 40 um away: 40
  clock: u_apb_regs.g_counter[7].u_counter_gate.u_icg joins the clock net of u_apb_regs.g_counter[6].u_counter_gate.u_icg
  clock: u_apb_regs.increment[7][0]$_SDFF_PP0_ joins the clock net of u_apb_regs.increment[6][0]$_SDFF_PP0_
  clock: u_apb_regs.g_counter[7].u_counter_gate.u_icg drives 32 registers through BUFx12f_ASAP7_75t_L, as u_apb_regs.g_counter[6].u_counter_gate.u_icg does
  scan: 34 flops into chain 0 between u_apb_regs.g_counter[4].count[28]$_SDFF_PP0_ and u_apb_regs.g_counter[5].count[27]$_SDFF_PP0_

The 34 rewired pins are the data inputs of ``response_rdata[31:0]`` and
``response_error`` and the enable of the root gate, the three groups listed
in ``eco/changed_registers.txt``. Resynthesis restructured logic all over the
block: 7,778 register and macro inputs differ in structure between the 1.0
and 1.1 netlists, although only those 34 differ in function. Every other
register keeps its routed cone, and sign-off's equivalence check proves the
patched netlist equal to the new one, register by register.

The ECO stage
-------------

``make eco`` ran the stage (``eco/eco.tcl``) on the 1.0 ``7_final.odb``::

  patch: 429 cells added, 216 removed, 216 nets left empty, 933 nets touched
  place: 429 new cells legalized, 2900 fill cells cleared, 136426 cells held, 0 of them moved
  8_eco_routed: setup -35.9 ps, tns -73.3 ps, hold 6.5 ps
  hold: 5 cells added by repair, 0 held cells moved
  8_eco_repaired: setup 30.6 ps, tns 0.0 ps, hold 10.0 ps

The miss after the first route is the new counter's carry chain, from
``increment[7][0]`` to ``g_counter[7].count[31]``. Repair, which could size
only new cells and buffer only touched nets, closed it by moving five
cells to a faster threshold voltage and adding five hold buffers on new
scan hops. The detailed router
ended with no violation in both rounds.

Sign-off
--------

The first whole sign-off of the final layout, ``signoff run
signoff/ipc_eco.toml --record`` on commit ``0a8bfc1``, passed 30 checks and
wrote the ECO's figures to ``runs/signoff.csv``. The clean-checkout run with
the release bars gave::

  PASS  rebuilt      3 of 3 items passed, 4 s
  PASS  electrical   19 of 19 items passed, 425 s
  PASS  slack        63 of 63 items passed, 453 s
  PASS  equiv        6 of 6 items passed, 507 s
  PASS  frozen       7 of 7 items passed, 547 s
  PASS  rtl          6 of 6 items passed, 977 s
  PASS  gatesim      24 of 24 items passed, 1147 s
  PASS  mutants      2 of 2 items passed, 1363 s
  PASS  goals        8 of 8 items passed, 0 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS ipc_eco: 31 passed; not applicable: antenna, levels, faults

``frozen`` found no change of ports, pins, pin order or outline, and no
change of placement or clock tree beyond its listed exceptions, the 216
removed cells and the 36 new clock cells and sinks
(``signoff/ipc_eco_frozen.toml``, written by the patch). ``equiv`` proved
the final netlist equal to the resynthesized one register by register, and
``rtl`` compared it with the patched RTL. The ECO's goals, set from the
patch's estimate:

.. list-table::
   :header-rows: 1

   * - Figure
     - Goal
     - Result
   * - cells added
     - at most 480
     - 434 (429 by the patch, 5 by repair)
   * - cells removed
     - at most 216
     - 216
   * - cells resized
     - 0
     - 0
   * - cells moved
     - 0
     - 0
   * - nets rerouted
     - at most 1,800
     - 1,191

Timing before and after
-----------------------

Sign-off's figures of the 1.0 release layout (run record *Sign-off from a
clean checkout*) and of the 1.1 layout:

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0
     - 1.1
   * - Setup slack, SS, func and mbist
     - +35.1 ps
     - +35.1 ps
   * - Hold slack, FF and SS
     - +9.7 ps, +27.9 ps
     - +9.7 ps, +27.9 ps
   * - Setup slack, shift, SS
     - +4.52 ns
     - +4.52 ns
   * - Clock latency, skew, port skew, clock slew
     - 257 ps, 25 ps, 12.6 ps, 30 ps
     - 258 ps, 25 ps, 12.6 ps, 30 ps
   * - Static drop, VDD and VSS
     - 2.06%, 1.74%
     - 2.06%, 1.73%
   * - Power of the workload, of it in the macros
     - 30.5 mW, 28.6 mW
     - 30.4 mW, 28.5 mW
   * - Cells, synthesized and placed
     - 51,862 and 62,950
     - 52,007 and 63,168
   * - Utilization (cells, taps and macros over the core)
     - 61.8%
     - 61.9%
   * - Router violations, DRC markers beyond a stock block's
     - 0, 0
     - 0, 0
   * - Coverage, lines and branches
     - 99.8%, 98.8%
     - 99.8%, 98.8%
   * - Mutants caught, all and control (default draw)
     - 30 of 30, 18 of 20
     - 30 of 30, 18 of 20

The worst setup path is the same 1.0 path as before, ``tm_rsp_ready`` into
the thread-management port's back gate, and the worst hold paths are the
same scan hops. The second mutant draw (``--seed 2``) on the patched RTL and
testbench catches 25 of 30, one under its bar of 26 as in 1.0, and 18 of 20
in control logic (testbench note, release 1.1).

Sign-off's timer (``func`` at SS) gives the paths that the change touches,
on the 1.0 and the 1.1 layout of the clean-checkout run below:

.. list-table::
   :header-rows: 1

   * - Endpoints
     - 1.0 setup (ps)
     - 1.1 setup (ps)
   * - ``response_rdata[31:0]``, the read mux
     - +289.8
     - +184.9
   * - ``response_error``
     - +408.5
     - +443.1
   * - ``g_counter[6].count``, a neighbour's counter
     - +264.6
     - +251.4
   * - ``g_counter[7].count``, the new counter
     -
     - +57.0

The read mux keeps 185 ps. The new counter has far less margin than its
neighbours. Both incrementers run through about 25 cells, but the 1.0
counters' chains were remapped by the 1.0 flow's timing repair (their cells
are named ``remap*``), while the new chain keeps the resynthesized cells,
which the ECO's repair only resized. At the flow's timer it has 31 ps. The
neighbour's counter lost 13 ps because the new clock gate and increment
flop load its clock nets and some of its nets carry new loads. No path of
the new logic is among the five worst of any mode.

Project checks on the 1.1 netlist
---------------------------------

The project's checks on the ECO's final netlist, its chain list and the
patched sources (``make eco-checks``, in the clean checkout)::

  CHECK power PASS idle 8.9% (limit 15%), quarter 34.8% (limit 40%), full load 3.36 mW of standard cells
  CHECK gating PASS 99.1% of 9180 flops behind clock gates (limit 90%), 85 ungated
  CHECK vt PASS SLVT 3.9% of 63168 cells (limit 25%; LVT 18.1%, RVT 78.1%, SLVT 3.9%; fill, decap and tap left out)
  CHECK scan PASS 16 of 16 chains shift exactly (9168 listed flops), 0 problems
  CHECK xprop PASS rtl_epoch0 11 control outputs known, netlist_epoch0 11 control outputs known, rtl_epoch1 11 control outputs known, netlist_epoch1 11 control outputs known
  CHECK idle-sram PASS 0 SRAM enables in the idle windows (2501 cycles in the main window)
  CHECK floorplan-figures PASS outline 1.59:1, utilization 54.1% at the start and 61.5% final, worst root-gate skew 17 ps (u_queue_writer at SS)
  CHECK bad-cases PASS 12 of 12 bad inputs refused

The scan check shifted all 16 chains through the final netlist, chain 0 with
the 34 new flops (677 flops, against 643 in 1.0), and refused the chain list
with a flop left out or an unlisted one. The floorplan and scan check
(``make eco-floorplan-check``) held the filled final layout, fill left out,
to the floorplan targets::

  floorplan: core 189.81 x 118.53 um (1.60:1), utilization 61.9%, 10 macros, chains of 74 to 677 flops
  PASS: 0 misses

Utilization figures
-------------------

The records give three utilization figures for the 1.0 layout, and they
count different things:

* 58.6%, the floorplan and scan check's summary line, is taken on the placed
  layout (``4_place``), before the clock tree, the hold buffers and the
  route-stage repair. It counts standard cells, taps and macros.
* 61.3%, the floorplan-figures check, is taken on the final layout and
  counts standard cells and macros, with taps, fill and decap left out.
* 61.8%, sign-off's ``utilisation_pct``, is taken on the final layout and
  counts standard cells, taps (3,255 of 0.029 um2) and macros, with fill and
  decap left out.

Sign-off's 61.8% (61.9% for 1.1) is the final core utilization. The ECO's
floorplan check, run on the filled final layout with fill left out, counts
the same cells as sign-off.

Clean checkout
--------------

We cloned commit ``2a022ea`` into a new folder with an empty build folder
and the flow pinned at eight threads, and ran ``make signoff
SIGNOFF_FLAGS=--release``. It rebuilt release 1.0 and signed it off, then
built release 1.1 and signed it off:

* 1.0: the flow's stage lines equal those of *Sign-off from a clean
  checkout* (``7_eco: setup 27.7 ps, tns 0.0 ps, hold 10.4 ps``), and
  ``SIGNOFF PASS ipc: 30 passed; not applicable: frozen, antenna, levels,
  faults``. Its ``record`` check found all 19 figures within 2% of the 1.0
  record, and ``rebuilt`` the released 1.0 views equal to the build. The
  project's checks passed and refused all 12 bad inputs, and the views bad
  case was refused.
* 1.1: the ECO stage gave the same lines as above, the 1.1 views passed
  their mode-constraint check (every slack within 0.01 ps), the floorplan
  check passed (utilization 61.9%, chains of 74 to 677 flops), and
  ``SIGNOFF PASS ipc_eco: 31 passed``, its ``record`` check comparing all
  19 figures with the first build's.

``make`` then stopped at the snapshot of the ECO's checks: the 1.0 placed
views had been copied into ``build/eco`` a second after the ECO stage wrote
its final views, and the snapshot takes a placed view newer than the final
one for a flow still running. Commit ``f39ed69`` copies them before the
stage. In the same folder we pulled that commit, removed the copies and the
stage's stamp, and ran ``make eco``: the stage ran again and wrote a DEF,
netlist, parasitics and chain list byte for byte equal to those that
sign-off had read. ``make eco-checks`` and the ECO's views bad case then
gave the results above. The run took 1 h 44 min up to the stop on 15 cores,
shared with a CI run.

What failed on the way
----------------------

Six trial runs of the stage, in the same build folder, came before the
final one, and two more in a second folder tried the last fixes before
they went in. Each fix went into the next run.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - Cause and fix
   * - 1
     - -195 ps at global route, -15.1 ps routed
     - The stage freed the scan enable, as the route stage of the 1.0 flow
       does, so scan-enable paths to clock gates showed as misses. The 1.0
       final stage keeps it under case analysis; the ECO now does too.
   * - 2
     - -99 ps at global route, +6.4 ps routed
     - ``increment[7][0]`` joined the clock net of ``increment[6][1]``, a
       constant register deep in the tree, and new gates spread across the
       register file. Siblings are now matched by name with only the
       numbers differing, and new registers start on their sibling's place.
   * - 3
     - -8.0 ps routed, on a 1.0 path
     - Hold repair on estimated wires buffered 1.0 nets, since dont_touch on
       a cell leaves its nets free: a 1.0 descriptor-adder path lost its
       margin to a new hold buffer. Untouched nets are now dont_touch too.
   * - 4
     - +32.0 ps, but six 1.0 cells moved by one to four sites
     - Legalization moved cells that were LOCKED. They are now held FIRM,
       and the stage reports any held cell that moves.
   * - 5
     - +1.4 ps
     - Repair now runs on extracted wires, after the first detailed route,
       and stopped at zero slack. It now keeps 25 ps in hand.
   * - 6
     - +21.5 ps, whole sign-off: 29 passed, ``electrical`` failed
     - Three pins over the slew limit (0.383 ns against 0.32): a new
       AND2x4 shared a 1.0 net whose INVx1 driver stood 140 um away, and the
       flow's timer did not see it because the net is constant under case
       analysis. A gate whose routed driver is over 40 um away is now copied
       beside the new logic, an input port's own net is used last, and
       repair checks slew on touched nets with a margin.

The first whole sign-off of release 1.1 (run 6) also wrote the goals' first
figures: 406 cells added, 215 removed, 1,142 nets rerouted.

Not checked
-----------

* The ECO's netlist patch finds changed registers from a list written from
  the RTL change, not by proof. Sign-off's equivalence check is what shows
  the list complete.
* The new counter's margin, +57 ps at sign-off and 31 ps at the flow's
  timer, rests on the resynthesized chain. No restructuring of it was
  tried.
* Chain 0 is 677 flops long, 34 more than the other clk chains, so the
  shift takes about 5% longer.
