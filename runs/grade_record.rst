Release 1.3: the 950 MHz grade
==============================

The grade was built from the 1.1 sources in ``build/ipc_950`` with its own
scripts (``flow/ipc_950``) and constraints (``constraints/ipc_950``), eight
layout threads, from synthesis to the filled layout in six to eight minutes a
run. Slacks below are the router's timer at SS (setup) and at SS and FF
(hold) unless a line says sign-off. Leakage is the standard-cell leakage at
SS from the kit's state-independent values (``make grade-leakage``), clock
tree included.

Timing the 850 MHz layouts at 1.052 ns
--------------------------------------

Before the first layout we timed the routed 1.0 and 1.2 layouts, as they
stand, against the grade's functional constraints at SS:

.. list-table::
   :header-rows: 1

   * - Layout
     - WNS (ps)
     - TNS (ps)
     - Failing endpoints
     - Leakage at SS (mW)
   * - 1.0 (LVT registers, 3.9% SLVT)
     - -96.3
     - -1,617
     - 36
     - 0.697
   * - 1.2 (mostly RVT)
     - -108.2
     - -27,912
     - 590, 412 of them in the ring array
     - 0.235

The 1.0 misses were the address adders, the port's clock gate enables and
the head register's inputs. The 1.2 misses show what the acknowledge and
the match broadcast need once the low-threshold cells are gone.

First attempt: 1.0's design, RVT first
--------------------------------------

Synthesis at 1.052 ns with RVT registers and a leakage price of 0.3 gave
52,281 cells (1.0: 51,872) and 54.3% of the core at the floorplan (1.0:
54.0%). The rest of the flow was 1.0's. The routed layout missed by
-74.6 ps, all of it on ``tm_rsp_ready`` and ``tm_req_valid`` into the
port's clock gates, which the tree clocked 160 to 175 ps ahead of their
registers::

  Startpoint: tm_rsp_ready (input port clocked by clk)
  Endpoint: u_tm_port.u_out_gate.u_icg
                               -74.6   slack (VIOLATED)

Repair had taken 4,568 SLVT cells, and the layout leaked 0.786 mW at SS,
three times the budget.

Second attempt: port gates rebuilt, SLVT barred
-----------------------------------------------

* SLVT leaks 5.4 times LVT at SS, so synthesis and repair no longer take it.
* After the tree, each port gate is cloned, one copy for every 16
  registers, and each copy drives its registers with no buffer below it.
  Buffers in front of each copy bring its registers to the mean arrival, so
  the gates are clocked one gate delay (40 to 50 ps) ahead of them instead
  of 160 to 175 ps.
* With SLVT gone, repair stopped at the worst end, a port gate, and left
  8,712 ends unrepaired (TNS -494 ns after the tree). Repair now goes on
  past an end that it cannot close.
* The scan enable's flow-only bound of one core period made its tree to
  9,000 scan pins the longest paths of every repair. It is bounded to the
  100 MHz shift period at which it switches. Sign-off holds it by case
  analysis in every mode.
* The last stage of each port reset synchronizer, which gates
  ``tm_req_ready`` and ``tm_rsp_valid``, is clocked from its leaf buffer's
  input, 29 ps ahead of its leaf.

These runs closed every register-to-register path and left the response
gates. Their enable logic, from ``tm_rsp_ready`` through five to nine cells
to four gate copies, came out 150 to 200 ps long, against about 135 ps
left, and moved by 30 ps from one run to the next:

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - WNS after routing (ps)
     - Worst end
   * - 3
     - copies at their registers' centre
     - -29.6
     - ``u_out_gate`` enable
   * - 4
     - copies together at the gate's centre
     - -2.2
     - ``tm_rsp_valid`` from the north port reset synchronizer
   * - 5
     - port reset synchronizers clocked early
     - -32.3
     - ``u_back_gate`` enable
   * - 6
     - output and back registers 20 ps late
     - -65.5
     - ``u_back_gate`` enable

Run 4 leaked 0.202 mW at SS with 5,261 LVT cells.

Third attempt: the response gates' enables
------------------------------------------

No layout held the response gates' enables, so the RTL patch
``ipc_950/rtl.patch`` takes ``tm_rsp_ready`` out of them and holds the
output register through its data input (``ipc_950/rtl_patch.rst``). The
locked testbench passes on the patched sources at 1.052 ns (sign-off's lock,
design and bench groups, 17 of 17 runs, 2.0 cycles a notification). Run 7
met timing at +5.4 ps. The worst ends were ``tm_rsp_valid`` from the north
port reset synchronizer and ``tm_req_data`` into the head register. The
repairs after routing then aimed at 12 ps of setup (run 8, +11.0 ps), since
sign-off wants 10 ps in every mode.

A partial sign-off of run 8 (slack, electrical) failed one item::

  FAIL  electrical   18 of 19 items passed
          fail port_buffers: 1 ports meet logic with no buffer or pad between: tm_req_data[46]

Setup repair after routing had removed that input's buffer. The timing ECO
now puts a buffer back behind any input that lost it, and repairs setup
again without removing buffers (run 9 restored the buffer and lost 21 ps on
that input; run 10 repaired it, +11.1 ps). Run 10 went through a whole
sign-off, which passed every check but the record, which has no row for a
new level until a run records one:

.. code-block:: text

   PASS  slack        63 of 63 items passed
   PASS  clocks       33 of 33 items passed
   PASS  ir           2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  equiv        6 of 6 items passed
   PASS  frozen       4 of 4 items passed
   figures: setup_slack_ns=0.014688 hold_slack_ns=0.008042 ir_drop_pct=2.2764 port_skew_ns=0.047502
            power_mw=33.569 synth_cells=52288 placed_cells=59832 utilisation_pct=60.68
   SIGNOFF FAIL ipc_950 (not signed off): 29 passed; failed: record

The synchronizer check then found 10 of the 12 reset synchronizer flops RVT
in run 10: setup repair at placement had taken their RVT twins. The flow
now sets every synchronizer stage back to LVT after each repair, and run 11,
the released layout, has all 63 stages LVT. It met timing at +7.6 ps in the
router's timer, against 12 ps aimed at; sign-off read run 10 3.6 ps above
the router's timer. Its worst ends are ``tm_req_data`` into the head and
skid registers.

.. list-table::
   :header-rows: 1

   * -
     - Run 1
     - Run 4
     - Run 10
     - Run 11
   * - Setup after routing (ps)
     - -74.6
     - -2.2
     - +11.1
     - +7.6
   * - TNS (ps)
     - -290.3
     - -3.2
     - 0
     - 0
   * - Hold after routing (ps)
     - +11.1
     - +8.8
     - +9.4
     - +10.7
   * - LVT / RVT / SLVT cells
     - 3,649 / 54,955 / 4,568
     - 5,261 / 54,782 / 0
     - 5,700 / 53,683 / 0
     - 5,497 / 53,981 / 0
   * - Leakage at SS, kit values (mW)
     - 0.786
     - 0.202
     - 0.208
     - 0.203

Global routing of run 11 left four gcells over capacity by one or two
tracks, all at the south edge between x = 136.2 and 137.4 um, where the
memory port's pins enter between the macro groups::

  violation type: Horizontal congestion
  	comment: capacity:25 usage:27 congestion:2
  	bbox = (136.8000, 0.0000) - (137.3700, 0.5700) on Layer -

The detailed router closed them with no violation.

Sign-off of the released layout
-------------------------------

A clean checkout of ``f891979`` built the 1.0 layout and then the grade, and
its layout came out as run 11 in the development folder: the final DEF and
netlist are byte for byte the same, and the rebuilt check found its views
equal to ``views/1.3``. A release run that also recorded its figures was refused::

  SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

so the figures were recorded by a run of their own on that build:

.. code-block:: text

   PASS  slack        63 of 63 items passed
   PASS  clocks       33 of 33 items passed
   PASS  ir           2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  rebuilt      3 of 3 items passed
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   figures: bench_notify_cycles=2 synth_cells=52288 die_area_um2=23169 cell_area_um2=8235.6
            power_mw=33.49 period_ns=1.052 setup_slack_ns=0.007726 hold_slack_ns=0.010406
   SIGNOFF PASS ipc_950: 30 passed; not applicable: antenna, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 10 (development)
     - Run 11 (released)
   * - setup at SS, ``func`` and ``mbist``
     - +14.7 ps
     - +7.7 ps
   * - hold at FF; at SS
     - +8.0 ps; +25.8 ps
     - +10.4 ps; +21.3 ps
   * - port-register skew at SS
     - 47.5 ps
     - 33.2 ps
   * - drop, VDD
     - 2.28%
     - 2.27%
   * - power of the workload (TT)
     - 33.57 mW
     - 33.49 mW
   * - reset synchronizer flops in LVT
     - 2 of 12
     - 12 of 12

Worst paths by class in the release sign-off (``make worst-paths``), and
the least margin at each interface in ``func``:

.. list-table::
   :header-rows: 1

   * - Check
     - Worst
     - Slack (ps)
     - Limited by
   * - setup, ``func`` and ``mbist``, SS
     - ``tm_req_data[56]`` to ``u_tm_port.head[28]``, then ``tm_req_data``
       into the skid register
     - +7.7, +7.8
     - input budget, six cells of which five are buffers
   * - hold, FF
     - ``apb_wdata[14]`` to ``u_apb_regs.held_wdata[14]``
     - +10.4
     - input budget, two buffers
   * - hold, FF, register to register
     - ``u_mbist.bist_fail[0]`` to ``u_mbist.bist_wdata[1]``
     - +10.9
     - scan hop with no logic

.. list-table::
   :header-rows: 1

   * - Interface
     - Setup margin (ps)
     - Hold margin (ps)
   * - thread management
     - +7.7 (``tm_req_data[56]``)
     - +12.0 (``tm_rsp_ready``)
   * - exception lines
     - +116.7
     - +59.8
   * - notification
     - +169.2
     - +33.0
   * - memory
     - +60.9
     - +26.6
   * - APB
     - +4,596.5
     - +10.4
   * - test access port
     - +4,699.2
     - +28.5

Setup at SS is under the +10 ps floor by 2.3 ps, on ``tm_req_data[56]``
into ``u_tm_port.head[28]``. The sign-off timer read the released layout 0.1
ps above the router's, where it had read run 10 3.6 ps above, so the 12 ps
aimed at by repair did not carry the floor. No further layout was made.

The project's checks passed on the released layout as built in the
development folder (``make grade-checks``): power at TT (idle
8.1%, quarter 33.2%) and at SS (14.3%, 37.5%), gating 99.1%, SLVT 0.0%,
scan 16 of 16 chains, four-state 11 of 11 outputs known, no idle SRAM
enable in 2,500 cycles, and the floorplan figures (54.3% at the start), with
15 of 15 bad inputs refused. Standard-cell leakage at SS is 0.198 mW at
full load (LVT 0.089, RVT 0.109 mW).

Release run of all four releases
--------------------------------

The same checkout was then fast-forwarded to ``e7b68d8``, which adds the
recorded figures, documents, and drops a flag variable of the grade's
sign-off rule that the refused run had used, and ran ``make signoff
SIGNOFF_FLAGS=--release`` in the build folder that already held the grade
and the 1.0 layout; the stamps redid nothing of either. Beside it, a second
make in the same checkout built the 1.0 and 1.1 views and the 1.2 stage and
views ahead of the run, which took them as made. The run was not moved
forward.

.. code-block:: text

   SIGNOFF PASS ipc_950: 31 passed; not applicable: antenna, levels, faults
   PASS  record       19 of 19 items passed
   SIGNOFF PASS ipc: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS ipc_eco: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS ipc_pwr: 31 passed; not applicable: antenna, levels, faults
   PASS  record       19 of 19 items passed   (in each of ipc, ipc_eco and ipc_pwr)
   CHECK implant PASS 0 implant width or overlap violations, 0 before
   CHECK leakage PASS standard-cell leakage at SS 67.3% below 1.1 in every run (target 64.2%)

After each sign-off the project's checks passed on that release's build
(8 of 8, 15 of 15 bad inputs refused) and the views bad case was refused;
on the grade the floorplan, leakage and synchronizer checks passed and
refused their bad cases too, and after 1.2 the implant and leakage checks
passed and refused theirs. The run took 2 hours 22 minutes on 15 cores,
with the second make beside it, and ended with ``make exit 0``.

.. image:: ../doc/layout_1_3.png
   :width: 600

The released layout (``make grade-picture``): thread rings in blue, the
management port in pink at the north pins, the macro row of 1.0 along the
south edge.

Not checked
-----------

* The four-state check's harness runs its clock at 1.176 ns. Its netlist
  run has no delays, so the period does not change what it shows, but it
  was not run at 1.052 ns.
* The kit gives no resolution time constant for its flops, so the
  synchronizers' failure rates are not computed; their resolution times are
  in the integration notes.
* The M8/M9 mesh was not strengthened, and no alternative grid was tried,
  since the drop stayed under its limit.
