Release 2.0: closure of the 16,384-source derivative
====================================================

The derivative's first pass (run record *Release 2.0: first pass of the
16,384-source derivative*) ended with 28 groups passed and the record open,
with +29.7 ps of setup slack at SS. This record traces that path, gives the
fix and what it gained, and then covers the tests, synchronizers, views,
abstract check, review, record and release run that the release needed. The RTL stayed
frozen (``ipc_16k/rtl.patch`` of the freeze). Layout runs use eight threads.

Trace of the worst setup path
-----------------------------

Sign-off's worst path at SS in ``func`` and ``mbist`` was ``tm_req_data[63]``
into ``u_tm_port.head[33]``, +29.7 ps. From its report (second whole
sign-off, layout of ``1a82d0a``)::

  0.7650    1.0382 v input external delay
  0.0016    1.0397 v tm_req_data[63] (in)
  0.0298    1.0696 v hold5587/Y (BUFx2_ASAP7_75t_R)
   ... four more hold buffers, 28 ps each ...
  0.0289    1.2110 v hold5592/Y (BUFx2_ASAP7_75t_R)
  0.0299    1.2409 v input4010/Y (BUFx2_ASAP7_75t_R)
  0.0723    1.3131 v _062697_/Y (AO32x2_ASAP7_75t_R)
  0.0018    1.3149 v u_tm_port.head[33]$_DFF_P_/D (SDFHx4_ASAP7_75t_L)
            ...
  0.0425    1.3034 ^ clkbuf_leaf_4_clk/Y (BUFx4_ASAP7_75t_L)
  0.0590    1.3624 ^ port_gate_delay4819/Y (BUFx4_ASAP7_75t_L)
  0.0339    1.3963 ^ u_tm_port.u_head_gate.u_icg_copy2/GCLK (ICGx3_ASAP7_75t_L)

Three questions were open: why the register's clock arrives early, why the
path from the pin needs seven buffers, and what the rebuild for the grid
straps moved.

*The clock.* The input budget counts from the late arrival of a reference
register near the mean (``u_ring_array.g_thread[43]...signal_q``, 273.2 ps),
and the head register captures on its early arrival, 225.4 ps. Timed on
sign-off's SS parasitics (our own timing session, ``arrival_max_rise`` and
``arrival_min_rise``), the head register's late arrival is 262.2 ps, 11 ps
before the reference register's, and its early arrival is 37 ps less again:
the constraints' 5% OCV derate on each side of a 250 ps insertion delay,
with no common path to credit beyond the clock pin's buffer. The head
register is therefore not clocked early by the tree; most of the 48 ps is
the derate, which every input path pays.

The port's gates are cloned after the tree (the first-pass record gives
why), and the copies hang on the tap that the tree builder gave the original
gates: ``clkbuf_leaf_3_clk``, ``_4_`` and ``_5_``, all at x = 3 um beside
the clock pin, 130 um from the copies at the north pins. The clock stage
puts one to three BUFx4 delay buffers beside each copy until its registers
reach 8 ps before the mean arrival, on placement estimates. Those estimates
price the long tap wire and the tree's trunk differently from extraction:
the trunk came out 13% faster than estimated, the tap wire and delay
buffers about as estimated. Measured on sign-off's parasitics, the
registers of the 14 copies arrived 2 to 41 ps after the mean, and the
later the more delay buffers a copy had:

.. list-table::
   :header-rows: 1

   * - Copies
     - Delay buffers
     - Registers against the mean, SS (ps)
     - Same, FF (ps)
   * - ``u_head_gate`` and ``copy2``, ``u_out_gate`` and ``copy1``
     - 1
     - +2 to +12
     - +4 to +6
   * - ``u_back_gate`` and its three copies
     - 1
     - +14 to +19
     - +9 to +11
   * - ``u_head_gate.u_icg_copy1``, ``u_skid_gate``, ``u_out_gate`` copies 2 and 3
     - 2
     - +18 to +31
     - +15 to +20
   * - ``u_skid_gate`` copies 1 and 2
     - 3
     - +41
     - +29

*The seven buffers.* Six are hold buffers ahead of the fork from the input
buffer to ``head[33]`` and ``skid[33]``; the seventh is the port's own input
buffer. The skid registers sample the same pin at FF 29 ps after the mean,
and with the derate between the reference register's early arrival and
their late one, ``tm_req_data`` into them needed about 55 ps from the pin.
The route stage's hold repair, on global-route estimates with a 5 ps
margin, put 1,134 buffers in one pass, these among them, at the pin side of
the fork, so the head register, clocked 23 ps before its skid register,
paid them in setup: 170 ps of the path's 276 ps.

*The rebuild.* We built the layouts of ``39db64b`` (first whole sign-off,
+47.9 ps) and ``1a82d0a`` (second, +29.7 ps) again side by side. Their
placements are identical, cell for cell. The grid's straps changed which
cells the clock stage's repair moved off the sagging rails (15 and 51 in the
first build, 14 and 22 in the second), and the clock stage ended at +6.7 and
+19.0 ps. On global routes, the first build's worst endpoint was
``u_tm_port.head[31]`` at +9.4 ps, under the route stage's 12 ps margin, so
the repair took the input buffer and AND-OR gate of those bits to LVT and one
drive up (``input4010`` BUFx3 LVT, ``_062697_`` AO32x2 LVT). In the second the
head registers estimated above the margin and kept RVT (BUFx2 and AO32x2
RVT); its worst endpoint was the ``u_es3`` macro's enable. The two cells
cost 21.9 ps (102.2 against 80.3 ps), and the rest of the path gained about
4 ps. The same six hold buffers stand in both.

*Release 1.3.* The 950 MHz grade's worst path (+7.7 ps) is the same class:
``tm_req_data[51]`` into ``u_tm_port.head[24]`` carries three BUFx4 hold
buffers (123 ps of its 208 ps from the pin), and its head copy hangs behind
two delay buffers on a tap near the clock pin. Release 1.3 was not changed.
Read again on the 1.3 layout of the release run of ``852c393`` for release
1.4, this paragraph does not hold in its detail: the worst path is
``tm_req_data[56]`` into ``head[28]``, the three BUFx4 of ``tm_req_data[51]``
stand on its skid leg, and no hold buffer stands between a pin of
``tm_req_data`` and its fork (Release 1.4: plan of the timing ECO of the
950 MHz grade).

Fix
---

The fix is in the derivative's layout scripts only:

- The clock and route stages leave hold from ``tm_req_data`` to the ECO
  stage, by a false path for hold from those pins during their repairs. It
  is a flow setting, not a constraint: sign-off and the ECO stage's own
  repair read the constraints without it.
- The ECO stage, after extraction, takes out the delay buffer next to each
  copy where that brings the copy's registers nearer the clock stage's aim
  of 8 ps before the mean. The first buffer, which takes the long tap wire,
  always stays. Two skid copies lost one buffer each::

    port gates: mean clk arrival at the registers 272.1 ps
    port gates: u_tm_port.u_skid_gate.u_icg_copy1 drives 12 registers at 261.8 ps, 1 delay buffers taken out
    port gates: u_tm_port.u_skid_gate.u_icg_copy2 drives 10 registers at 260.9 ps, 1 delay buffers taken out

- Hold is then repaired once, on extracted wires.

We tried first to clock the copies from the input of the nearest leaf
buffer of the ungated trunk, in parallel with it. That trunk reaches the
port's control registers from the middle of the die, 45 to 52 um south of
the copies; with 14 copies on three BUFx4 nets the registers came out 30 to
65 ps after the mean at the clock stage, and hold repair added 2,023
buffers. The idea was dropped at the clock stage.

.. list-table::
   :header-rows: 1

   * - Sign-off, SS and FF
     - Before (``1a82d0a``)
     - After
   * - setup, ``func`` and ``mbist``, SS
     - +29.7 ps, ``tm_req_data[63]`` to ``head[33]``
     - +71.0 ps, ``u_apb_regs.g_counter[0].count[31]``
   * - ``tm_req_data[63]`` to ``head[33]``, SS
     - +29.7 ps
     - +73.9 ps
   * - hold, FF
     - +9.0 ps, ``apb_addr[8]``
     - +9.55 ps, ``apb_addr[8]``
   * - ``tm_req_data`` hold, FF
     - +25.8 ps
     - +25.5 ps
   * - hold buffers in the final netlist
     - 3,232
     - 3,184

The figures after the fix are from ``signoff run --only
parasitics,slack,clocks`` on the rebuilt layout (layout of ``df9071f``); the
whole sign-off below repeats them. The worst path is now the first
counter's 32-bit incrementer (17 cells, logic depth), then ``tm_req_data[63]``
with the input buffer, two hold buffers and the AND-OR gate, then the
event-state SRAMs' read into ``u_es2`` and ``u_es3``.

Hold at FF
----------

The worst hold path is ``apb_addr[8]`` into ``u_apb_regs.held_addr[8]``,
+9.55 ps, with the ``apb_wdata`` bits into ``held_wdata`` at +9.9 ps. These
are ``pclk`` inputs with a minimum delay of 0 from the reference register's
arrival into registers clocked 10 to 11 ps after it, behind one hold buffer
each. The ECO stage repairs hold on extracted wires to a 5 ps margin in the
router's timer, which read these paths at +9.0 ps, so the figure is set by
that margin and the step of one buffer, as in 1.0 (+9.7 ps).

Whole sign-off and record
-------------------------

``signoff run signoff/ipc_16k.toml --record`` on the closed layout (tree of
``7be9b20``, 25 min 50 s): 29 groups passed, ``record`` failed only because
the pending row ``ipc_16k:record`` still stood, with "nothing fails under
the pending row: remove the row", and 17 figures were written to
``runs/signoff.csv``. The row was then taken out (``df396d8``).

.. list-table::
   :header-rows: 1

   * - Figure
     - First pass (``1a82d0a``)
     - Closed layout
   * - setup, SS, ``func`` and ``mbist``
     - +29.7 ps
     - +71.0 ps
   * - hold, FF
     - +9.0 ps
     - +9.55 ps
   * - drop, VDD
     - 1.56%, at ``u_qd1``
     - 1.5603%, 10.9 mV at ``u_qd1`` (169.68, 11.90)
   * - drop, VSS
     - 1.97%
     - 1.9686%, 13.8 mV at ``u_es2`` (136.90, 21.89)
   * - power at the workload, TT
     - 34.97 mW
     - 34.97 mW (33.21 mW in the macros, 1.56 mW leakage)
   * - cells
     - 52,077 synthesized, 59,397 placed
     - 52,077 synthesized, 59,344 placed
   * - outline goals
     - not locked
     - die 24,614 um2, 197.75 x 124.47 um, all three within their goals
   * - mutants, default draw
     - 30 of 30, control 18 of 20
     - 30 of 30, control 18 of 20
   * - coverage
     - 99.8% of lines, 98.8% of branches
     - 99.8% of lines, 98.8% of branches

Sign-off's DRC ran the kit's deck on 52 of the die's 260 windows, its
default draw, and did not judge 40,387 markers in 14 rules that the stock
blocks break too.

The drop map's worst points stay where the first pass put them: on VDD the
descriptor stack ``u_qd1`` at the east end of the macro row, and on VSS the
event-state macro ``u_es2`` beside the VSS bump at (167, 10). Both rails keep
more than 0.2 points under the 2.2% that this release aimed at. The worst
points of the drop maps (sign-off's ``ir/VDD.voltage.csv`` and
``ir/VSS.voltage.csv``, one point for every 15 um square, against 0.7 V):

.. list-table::
   :header-rows: 1

   * - VDD
     - Drop
     - VSS
     - Rise
   * - ``u_qd1`` (169.7, 11.9)
     - 10.9 mV, 1.56%
     - ``u_es2`` (136.9, 21.9)
     - 13.8 mV, 1.97%
   * - ``u_es3`` (146.3, 22.3)
     - 9.8 mV, 1.40%
     - ``u_es1`` (121.5, 21.9)
     - 12.9 mV, 1.85%
   * - ``u_qd0`` (169.7, 34.6)
     - 9.0 mV, 1.29%
     - ``u_es0`` (112.1, 21.9)
     - 12.9 mV, 1.84%
   * - ``u_vpb`` (183.3, 22.3)
     - 8.7 mV, 1.24%
     - ``u_es3`` (146.3, 21.9)
     - 12.6 mV, 1.80%
   * - row end at (189.7, 1.9)
     - 8.4 mV, 1.19%
     - row end at (130.6, 1.1)
     - 12.1 mV, 1.74%

Every worst point is an SRAM of the row, or a row end beside it, where the
stated SRAM power stands.

Project checks
--------------

On the final netlist (``make derivative-checks``, 12 min 29 s), all eight
checks passed and 15 of 15 bad inputs were refused:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - power ratios, TT
     - idle 7.3%, quarter 32.3% (limits 15% and 40%)
   * - power ratios, SS
     - idle 12.8%, quarter 36.3%
   * - standard-cell leakage, SS (``make derivative-leakage``)
     - 0.166 mW against the 0.24 mW line (1,778 LVT cells, no SLVT)
   * - gating
     - 99.0% of 9,206 flops behind clock gates
   * - SRAM enables in idle cycles
     - 0 in 2,501 cycles
   * - SLVT share
     - 0.0% of 59,344 cells
   * - scan
     - 16 of 16 chains shift exactly
   * - four-state, the derivative's harness
     - 11 of 11 control outputs known, RTL and netlist, both epochs
   * - floorplan figures
     - 1.59:1, 54.0% at the start and 59.5% final
   * - synchronizer stages (``make derivative-synchronizers``)
     - 65 of 65 LVT; the synthesized netlist is refused
   * - idle clock gates (``make derivative-idle-gates``)
     - 306 gates closed through 4 idle windows; mutant 94 refused

Tests
-----

Sign-off's second mutant draw (``--seed 2``) caught 25 of 30 on the
derivative. One survivor was new: control mutant 94, ``~rst_n`` stuck at 1 in
the enable of thread 68's privileged-ring gate, which leaves that gate open.
No port shows it, and sign-off simulates the kit's clock-gate cell and
keeps the bench out of ``dut``, so the test is a project check: the idle run
on the RTL in the simulator, with the project's clock-gate model reporting
any gate whose enable is high or unknown while the testbench holds an idle
window (``checks/idle_gates.py``, and the model and window flag in
``ipc_16k/tb.patch``). It watches 306 of the 307 gates. The TAP's data gate
is left out, since its enable follows the TAP state, which is undefined
until ``tck`` has run.

.. list-table::
   :header-rows: 1

   * - RTL
     - Idle clock-gate check
   * - derivative, as frozen
     - PASS, 306 gates, 4 idle windows, 3,300 cycles
   * - with second-draw mutant 94
     - FAIL, ``u_ring_array.g_thread[68].u_rings.u_privileged_gate`` open
   * - with second-draw mutant 23 (inherited from 1.0)
     - FAIL, ``u_apb_regs.u_root_gate`` open

``make derivative-idle-gates-bad-case`` applies mutant 94 by a sed script on
every run and requires that refusal. Mutant 94's gate sits under the ring
array's root gate, which is closed in idle, so it costs power under load
rather than in idle; the check sees its enable. Sign-off's draw does not
count the project's check, so ``--seed 2`` still reads 25 of 30, control 18
of 20, on these sources (``signoff run --only mutants --seed 2`` on the tree
of ``4b333cb``), one under its bar. It stays a listed miss.

Each survivor inherited from 1.0 was applied by hand to a scratch copy and
read again: default 91 and 96, second-draw 2, 3, 9, 24 and 105 open no gate
and enable no SRAM in idle, and no port, register or stated figure sees them
(the reasons are in the testbench note). Only 23 and 94 change a stated
figure, and both are now refused.

The probe also found that the plan's rule that every gate enable is ORed
with its domain's reset is not kept by five gates: the APB request, capture,
command and response gates and the TAP's data gate. Their registers hold
data with no reset, and the response gate is held closed in a core reset on
purpose (its comment gives why). The plan now says so.

Synchronizers
-------------

``make derivative-synchronizers`` checks that every stage is LVT and times
each second stage at SS from its first stage, in ``func`` and ``mbist``.
The slack is the time a metastable first stage has to resolve beyond the
cells' delays, the second stage's setup and the 35 ps uncertainty. All
stages are DFFASRHQNx1 LVT (reset synchronizers) or SDFHx1 LVT (the others).

.. list-table::
   :header-rows: 1

   * - Synchronizers
     - Clock
     - Worst resolution time, SS, ``func`` (ps)
   * - port reset synchronizers, north and south
     - ``clk``
     - 1,007.2 and 1,011.6
   * - BIST start from the TAP (``u_mbist.u_request_sync``)
     - ``clk``
     - 1,007.7
   * - APB request toggle and reset flags (``u_apb_regs.u_core_sync``)
     - ``clk``
     - 1,016.4
   * - core reset synchronizer
     - ``clk``
     - 1,039.8
   * - APB acknowledge (``u_apb_regs.u_pclk_sync``) and the two ``pclk`` reset
       synchronizers
     - ``pclk``
     - 9,824.6
   * - BIST status to the TAP (``u_tap.u_status_sync``) and the TAP reset
       synchronizer
     - ``tck``
     - 19,826.2

``mbist`` gives the same figure for every stage. The kit gives no resolution
time constant for its flops, so no failure rate is computed.

Views and the abstract check
----------------------------

``make derivative-views`` writes the derivative's views from the closed
layout, and ``make derivative-release-views`` released the abstract and the
SS and FF timing models into ``views/2.0/``, which three ``[[rebuilt]]``
entries hold. The mode constraints written for the top give sign-off's
worst slacks within 0.002 ps in every mode at SS and FF.

The new abstract check (``make abstract-check``, ``flow/abstract_check.py``)
compares each release's released abstract with its GDS: the outline against
the GDS's die box, every pin name against the GDS's labels, and every pin
rectangle, by layer and to the GDS unit, against the GDS's pin shapes, with
each label on its shape. Its first run failed every release on the same
difference::

  pin VDD: M8 rectangle (2.768 12 186.912 14) of the abstract has no pin shape in the GDS, drawn on 80/0 but not on 80/251

The abstract script made every M8 and M9 strap a supply pin, while the
layout's supply pins, and so the GDS's pin shapes, are on M9 alone. The
abstract now carries the M9 straps as pins and blocks the M8 straps strap by
strap, and the abstracts of 1.0 to 1.3 were written again from their
unchanged layouts (their timing models came out byte for byte the same).

.. list-table::
   :header-rows: 1

   * - Release
     - Abstract check
   * - 1.0, 1.1, 1.2, 1.3
     - PASS, 819 of 819 rectangles, 791 of 791 labels on their shapes
   * - 2.0
     - PASS, 836 of 836 rectangles, 791 of 791 labels on their shapes

``make abstract-check-bad-case`` moves ``tm_req_valid`` 0.2 um in a copy of
the abstract and requires the check to name it; it also feeds five
unreadable inputs, each of which must stop the check::

  abstract bad case moved_pin: refused, pin tm_req_valid: M7 rectangle (95.944 120.62 95.976 120.69) of the abstract is (95.744 120.62 95.776 120.69) in the GDS, moved by (-0.2 0)
  CHECK abstract-bad-case PASS 6 of 6 bad inputs refused

The check does not compare the obstructions. It runs after each release's
sign-off in ``make signoff``.

Review
------

A reviewer who had not worked on the derivative read the closed layout
before the release run (*Design review*, Review of the closed derivative,
R1 to R13). The one serious finding, R1, was that the released 2.0 abstract
had been written by the abstract script before that script was committed;
it was committed with the abstracts of every release, and the release run
rebuilds them all from one commit. The moderate findings led to the
integration notes' own 2.0 sections on test, scan, synchronizers, the drop's
share and the timing models' derate; the port gate copies' taps (R5) stay as
they are and are listed.

Release run
-----------

A clean checkout of ``852c393``, with an empty build folder and no other
make or run beside it, ran ``make signoff SIGNOFF_FLAGS=--release`` on 15
cores (layout stages at eight threads). It rebuilt every release from
committed files: the 950 MHz grade, the 1.0 layout, 1.1 and 1.2 on it, and
the derivative, each followed by its project checks, views bad case and
abstract check. The sign-off verdicts, in the order of the run::

  SIGNOFF PASS ipc_950: 31 passed; not applicable: antenna, levels, faults
  SIGNOFF PASS ipc: 30 passed; not applicable: frozen, antenna, levels, faults
  SIGNOFF PASS ipc_eco: 31 passed; not applicable: antenna, levels, faults
  SIGNOFF PASS ipc_pwr: 31 passed; not applicable: antenna, levels, faults
  SIGNOFF PASS ipc_16k: 30 passed; not applicable: frozen, antenna, levels, faults
  PASS  record       19 of 19 items passed   (in each of the five)

On 1.3, 1.0, 1.1 and 1.2 every project check passed (8 of 8, 15 of 15 bad
inputs refused), the views bad case was refused, and the abstract check
found 0 differences with 6 of 6 bad inputs refused; the grade's
synchronizer and leakage checks and, after 1.2, the implant and leakage
checks passed and refused their bad cases. The sign-off figures equal those
recorded: setup at SS +7.7, +35.1, +35.1, +15.0 and +71.0 ps, hold at FF
+10.4, +9.7, +9.7, +10.2 and +9.55 ps, drop 2.27, 2.06, 2.06, 2.06 and
1.97%.

On the derivative, the floorplan, leakage and synchronizer checks passed and
refused their bad cases before sign-off, and power, gating, VT and scan
passed after it. The four-state check then failed::

  CHECK xprop FAIL rtl_epoch0 gave no verdict (exit 1), netlist_epoch0 gave no verdict (exit 1), rtl_epoch1 gave no verdict (exit 1), netlist_epoch1 gave no verdict (exit 1)

Each of its four simulator runs reported that
``build/ipc_16k/checks/xcheck_harness.sv`` could not be read. The
derivative's harness (1.1's with ``ipc_16k/xcheck_harness.patch``) was
made only by ``make derivative-checks``; ``derivative-signoff`` did not ask
for it, and the development build folder had kept it from earlier runs. The
check failed, as a check that cannot run must, and make stopped with exit 2
after 3 h 21 min (200 min 51 s wall, 1,123 min user).

``fb9a6ea`` adds the harness to ``derivative-signoff``'s prerequisites and
changes nothing else. The same checkout was fast-forwarded to it and ran
``make derivative-signoff SIGNOFF_FLAGS=--release`` alone. Its stamps redid
no layout stage, and it ran the derivative's views, floorplan, leakage and
synchronizer checks, its whole sign-off again and every check after it, in
27 min 44 s, ending with make exit 0::

  SIGNOFF PASS ipc_16k: 30 passed; not applicable: frozen, antenna, levels, faults
  PASS  record       19 of 19 items passed
  CHECK xprop PASS rtl_epoch0 11 control outputs known, netlist_epoch0 11 control outputs known, rtl_epoch1 11 control outputs known, netlist_epoch1 11 control outputs known
  CHECK bad-cases PASS 15 of 15 bad inputs refused
  CHECK idle-gates PASS 306 gates watched in 4 idle windows (3300 cycles), none open
  CHECK abstract PASS 2.0: 0 differences; outline matches; 791 pins, 791 labelled in the GDS; 836 of 836 rectangles matched, 836 pin shapes in the GDS; 791 of 791 labels on their shapes
  CHECK abstract-bad-case PASS 6 of 6 bad inputs refused

Power (idle 7.3%, quarter 32.3% at TT; 12.8% and 36.3% at SS), gating
99.0%, SLVT 0.0%, scan 16 of 16 chains, no idle SRAM enable in 2,501
cycles and the floorplan figures (54.0% at the start) passed as in the
record run, the views bad case and the idle clock-gate bad case were
refused, and the three ``[[rebuilt]]`` views matched ``views/2.0``. The
derivative's picture drawn from this build (``make derivative-picture``) is
byte for byte the committed ``doc/layout_2_0.png``.

So every release was rebuilt and signed off in one run of one commit, and
the project's checks of the first four ran in it; the derivative's checks
after its sign-off ran in a second make on the same layout, from a commit
that differs from the first by one prerequisite. The README lists this.
