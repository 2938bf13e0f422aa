Sign-off from a clean checkout
==============================

We cloned commit ``bd02c13`` into a new folder, with an empty build folder and
the flow pinned at eight threads, and ran ``make signoff
SIGNOFF_FLAGS=--release``. It synthesized the RTL (frozen at ``90a54a2``),
laid the block out inside the frozen outline, wrote the views, ran the
floorplan check, the whole sign-off with the release bars, and the project's
own checks with their bad inputs. It took 55 minutes on 15 cores and ended
with ``make`` at exit 0. The stage lines of the flow were::

  cells 51872
  outline: die 191.97 x 120.69 um, core 189.81 x 118.53 um, cells 6870 um2 and macros 5287 um2 fill 54.0% of it
  macro row: 161.58 um of 189.81 um, east group in the row
  scan: 9134 flops in 16 chains, longest 643
  4_place: setup 64.8 ps, tns 0.0 ps, hold 1.5 ps
  5_clock: setup -1.4 ps, tns -2.2 ps, hold 10.0 ps
  7_routed: setup 27.9 ps, tns 0.0 ps, hold 6.4 ps
  7_eco: setup 27.7 ps, tns 0.0 ps, hold 10.4 ps
  floorplan: core 189.81 x 118.53 um (1.60:1), utilization 58.6%, 10 macros, chains of 74 to 643 flops
  PASS: 0 misses

Nothing failed, so no class of failures had to be burned down.

Sign-off
--------

``signoff run signoff/ipc.toml --release`` gave::

  PASS  rebuilt      3 of 3 items passed, 6 s
  PASS  gatesim      24 of 24 items passed, 1436 s
  PASS  mutants      2 of 2 items passed, 1687 s
  PASS  goals        3 of 3 items passed, 0 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS ipc: 30 passed; not applicable: frozen, antenna, levels, faults

With the release bars applied nothing was open and ``signoff/pending`` is
empty. The ``rebuilt`` check found the released abstract and both timing
models equal to the ones just built. ``goals`` held the die at 23,169 um2
(23,100 to 23,240) and the notification rate at 2.0 cycles. ``gatesim`` ran
all twelve testbench runs on the synthesized and the final netlist from three
random starts and from all ones. Among them, ``final/test=bist`` shows the
BIST passing and finding a planted fault in every SRAM through the TAP, and
``final/test=reset_tap`` the TAP reset alone. ``record`` found every figure
within 2% of ``runs/signoff.csv``, so the file was not rewritten.

.. list-table::
   :header-rows: 1

   * - Figure
     - *Sign-off of the frozen design* (``c806f5a``)
     - This run (``bd02c13``)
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
     - 257 ps, 25 ps, 12.6 ps, 30 ps
   * - Static drop, VDD and VSS
     - 2.06%, 1.74%
     - 2.06%, 1.74% (limit 2.4%)
   * - Power of the workload, of it in the macros
     - 30.5 mW, 28.6 mW
     - 30.5 mW, 28.6 mW
   * - Cells, synthesized and placed
     - 51,862 and 62,950
     - 51,862 and 62,950
   * - Die, utilization
     - 23,169 um2, 61.8%
     - 23,169 um2, 61.8%
   * - Router violations, DRC markers beyond a stock block's
     - 0, 0
     - 0, 0
   * - Coverage, lines and branches
     - 99.8%, 98.8%
     - 99.8%, 98.8%
   * - Mutants caught, all and control
     - 30 of 30, 18 of 20
     - 30 of 30, 18 of 20

The layout is the same as before: stating the frozen boxes in the floorplan
script reproduced the outline that the script had derived, and the flow is
deterministic at a fixed thread count. Slack into and out of the macros, the
power and the drop rest on the SRAMs' typical-only views and the stated SRAM
power, so they are estimates. The DRC deck ran on 52 of the die's 260
windows, as sign-off does on a die of this size.

Project checks
--------------

``make signoff`` then ran the project's checks on the same final netlist::

  CHECK power PASS idle 8.9% (limit 15%), quarter 34.8% (limit 40%), full load 3.35 mW of standard cells
  CHECK gating PASS 99.1% of 9146 flops behind clock gates (limit 90%), 85 ungated
  CHECK vt PASS SLVT 3.9% of 62950 cells (limit 25%; LVT 18.0%, RVT 78.1%, SLVT 3.9%; fill, decap and tap left out)
  CHECK scan PASS 16 of 16 chains shift exactly (9134 listed flops), 0 problems
  CHECK xprop PASS rtl_epoch0 11 control outputs known, netlist_epoch0 11 control outputs known, rtl_epoch1 11 control outputs known, netlist_epoch1 11 control outputs known
  CHECK idle-sram PASS 0 SRAM enables in the idle windows (2501 cycles in the main window)
  CHECK floorplan-figures PASS outline 1.59:1, utilization 54.0% at the start and 61.3% final, worst root-gate skew 17 ps (u_queue_writer at SS)
  CHECK bad-cases PASS 12 of 12 bad inputs refused
  CHECK mode-sdc FAIL 3 differences
  views bad case: refused, as it must be

The ``mode-sdc`` failure is the bad case of the written mode constraints (one
raised port delay and a missing port), which must fail. The four-state check
now sends traffic after reset, with the memory port's epoch flop started at
0 in one pair of runs and at 1 in the other. Its new bad case, a harness that
loses the epoch start, is among the twelve refused. ``make check-bad-case``
then refused both floorplan bad cases in the same folder, the damaged DEF and
an outline grown by 1% each way::

  outline: the floorplan script's die_box {0 0 193.86 121.77} is not the frozen (0.00 0.00 191.97 120.69)
  outline: the die is (0.00 0.00 193.86 121.77), not the frozen (0.00 0.00 191.97 120.69)
  floorplan check: the moved outline is refused, as it must be

Worst paths
-----------

``make signoff`` writes these tables from sign-off's timing reports
(``flow/worst_paths.py``). Cells count the data path between the launching
register's output and the endpoint, with the buffers among them. The clock
column gives how much later (+) or earlier (-) the capturing pin is clocked
than the launching register, or than the reference register from whose
arrival an input delay counts.

Setup at SS is the same in ``func`` and ``mbist``, since both modes time the
functional paths at 1.176 ns:

* The two worst paths and the fifth are input budgets of the thread
  management port. ``tm_rsp_ready`` and ``tm_req_valid`` go through three or
  four cells to the enables of the port's output and head clock gates. The
  budget of 765 ps counts from the reference register's arrival of 281 ps,
  which leaves 411 ps of the period. The gates sit near the root of the tree
  and are clocked 159 to 174 ps earlier than that register, and 35 ps go to
  uncertainty, so the path of about 110 ps (input buffer and three gates)
  ends with +35 ps.
* The third and fourth are the descriptor address adder, from the
  ``DESC_BASE`` register through 28 or 29 cells (a 40-bit carry chain of full
  adders) to the fill and write-back line registers of the queue writer. The
  capture flops are clocked 44 to 50 ps earlier, since ``DESC_BASE`` sits
  behind three levels of clock gates.

Hold is +9.7 ps at FF and +27.9 ps at SS, and the same five paths lead in
every mode. Each is a scan hop with no logic between the scan-out of one flop
and the scan-in of the next, where the capturing flop sits one clock gate
deeper than the launching one (+23 to +27 ps at FF). In ``func`` and
``mbist`` the static timer keeps the hold check on the scan input, since the
case analysis of ``scan_en`` does not reach into the scan flop. These are the
shift paths themselves. Launch and capture share the tree down to the root
gate of their unit, so the top's clock arrival cancels on them. The worst
functional hold path is ``apb_addr`` into the APB request register at
+13.5 ps.

Setup, func, SS
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - start
     - end
     - slack (ps)
     - cells (buffers)
     - capture clock against the launch or reference register (ps)
     - limited by
   * - ``tm_rsp_ready``
     - ``u_tm_port.u_back_gate.u_icg``
     - +35.1
     - 4 (2)
     - -168
     - input budget (tm_rsp_ready), into an early clock
   * - ``tm_rsp_ready``
     - ``u_tm_port.u_out_gate.u_icg``
     - +36.7
     - 3 (1)
     - -174
     - input budget (tm_rsp_ready), into an early clock
   * - ``u_apb_regs.desc_base[4]``
     - ``u_queue_writer.miss_line[39]``
     - +37.8
     - 28 (8)
     - -44
     - logic depth
   * - ``u_apb_regs.desc_base[4]``
     - ``u_queue_writer.writeback_line[39]``
     - +41.7
     - 29 (9)
     - -50
     - logic depth
   * - ``tm_req_valid``
     - ``u_tm_port.u_head_gate.u_icg``
     - +43.9
     - 4 (2)
     - -159
     - input budget (tm_req_valid), into an early clock

Setup, mbist, SS
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - start
     - end
     - slack (ps)
     - cells (buffers)
     - capture clock against the launch or reference register (ps)
     - limited by
   * - ``tm_rsp_ready``
     - ``u_tm_port.u_back_gate.u_icg``
     - +35.1
     - 4 (2)
     - -168
     - input budget (tm_rsp_ready), into an early clock
   * - ``tm_rsp_ready``
     - ``u_tm_port.u_out_gate.u_icg``
     - +36.7
     - 3 (1)
     - -174
     - input budget (tm_rsp_ready), into an early clock
   * - ``u_apb_regs.desc_base[4]``
     - ``u_queue_writer.miss_line[39]``
     - +37.8
     - 28 (8)
     - -44
     - logic depth
   * - ``u_apb_regs.desc_base[4]``
     - ``u_queue_writer.writeback_line[39]``
     - +41.7
     - 29 (9)
     - -50
     - logic depth
   * - ``tm_req_valid``
     - ``u_tm_port.u_head_gate.u_icg``
     - +43.9
     - 4 (2)
     - -159
     - input budget (tm_req_valid), into an early clock

Hold, func, FF
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - start
     - end
     - slack (ps)
     - cells (buffers)
     - capture clock against the launch or reference register (ps)
     - limited by
   * - ``u_ring_array.g_copy[5].esc_valid``
     - ``u_ring_array.g_thread[67].u_rings.g_ring[2].pending_q[1]``
     - +9.7
     - 0 (0)
     - +23
     - scan hop with no logic
   * - ``u_queue_writer.g_entry[19].info[5]``
     - ``u_queue_writer.g_entry[3].info[7]``
     - +9.7
     - 0 (0)
     - +24
     - scan hop with no logic
   * - ``u_ring_array.g_thread[52].u_rings.g_ring[3].pending_q[0]``
     - ``u_ring_array.g_thread[51].u_rings.exc_hv``
     - +9.9
     - 0 (0)
     - +27
     - scan hop with no logic
   * - ``u_ring_array.g_thread[3].u_rings.g_ring[2].pending_q[5]``
     - ``u_ring_array.g_thread[3].u_rings.g_ring[3].current_q[2]``
     - +9.9
     - 0 (0)
     - +27
     - scan hop with no logic
   * - ``u_queue_writer.g_entry[8].info[23]``
     - ``u_queue_writer.g_entry[23].info[18]``
     - +9.9
     - 0 (0)
     - +23
     - scan hop with no logic

Hold, func, SS
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - start
     - end
     - slack (ps)
     - cells (buffers)
     - capture clock against the launch or reference register (ps)
     - limited by
   * - ``u_queue_writer.g_entry[2].info[0]``
     - ``u_queue_writer.g_entry[17].info[10]``
     - +27.9
     - 0 (0)
     - +45
     - scan hop with no logic
   * - ``u_queue_writer.g_entry[19].info[5]``
     - ``u_queue_writer.g_entry[3].info[7]``
     - +27.9
     - 0 (0)
     - +45
     - scan hop with no logic
   * - ``u_ring_array.g_copy[0].esc_valid``
     - ``u_ring_array.g_thread[68].u_rings.g_ring[0].pending_q[3]``
     - +28.0
     - 0 (0)
     - +47
     - scan hop with no logic
   * - ``u_queue_writer.g_entry[2].info[23]``
     - ``u_queue_writer.g_entry[18].info[19]``
     - +28.2
     - 0 (0)
     - +46
     - scan hop with no logic
   * - ``u_queue_writer.g_entry[2].info[22]``
     - ``u_queue_writer.g_entry[4].info[18]``
     - +29.0
     - 0 (0)
     - +46
     - scan hop with no logic

Hold, shift, FF
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - start
     - end
     - slack (ps)
     - cells (buffers)
     - capture clock against the launch or reference register (ps)
     - limited by
   * - ``u_ring_array.g_copy[5].esc_valid``
     - ``u_ring_array.g_thread[67].u_rings.g_ring[2].pending_q[1]``
     - +9.7
     - 0 (0)
     - +23
     - scan hop with no logic
   * - ``u_queue_writer.g_entry[19].info[5]``
     - ``u_queue_writer.g_entry[3].info[7]``
     - +9.7
     - 0 (0)
     - +24
     - scan hop with no logic
   * - ``u_ring_array.g_thread[52].u_rings.g_ring[3].pending_q[0]``
     - ``u_ring_array.g_thread[51].u_rings.exc_hv``
     - +9.9
     - 0 (0)
     - +27
     - scan hop with no logic
   * - ``u_ring_array.g_thread[3].u_rings.g_ring[2].pending_q[5]``
     - ``u_ring_array.g_thread[3].u_rings.g_ring[3].current_q[2]``
     - +9.9
     - 0 (0)
     - +27
     - scan hop with no logic
   * - ``u_queue_writer.g_entry[8].info[23]``
     - ``u_queue_writer.g_entry[23].info[18]``
     - +9.9
     - 0 (0)
     - +23
     - scan hop with no logic

Hold, shift, SS
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - start
     - end
     - slack (ps)
     - cells (buffers)
     - capture clock against the launch or reference register (ps)
     - limited by
   * - ``u_queue_writer.g_entry[2].info[0]``
     - ``u_queue_writer.g_entry[17].info[10]``
     - +27.9
     - 0 (0)
     - +45
     - scan hop with no logic
   * - ``u_queue_writer.g_entry[19].info[5]``
     - ``u_queue_writer.g_entry[3].info[7]``
     - +27.9
     - 0 (0)
     - +45
     - scan hop with no logic
   * - ``u_ring_array.g_copy[0].esc_valid``
     - ``u_ring_array.g_thread[68].u_rings.g_ring[0].pending_q[3]``
     - +28.0
     - 0 (0)
     - +47
     - scan hop with no logic
   * - ``u_queue_writer.g_entry[2].info[23]``
     - ``u_queue_writer.g_entry[18].info[19]``
     - +28.2
     - 0 (0)
     - +46
     - scan hop with no logic
   * - ``u_queue_writer.g_entry[2].info[22]``
     - ``u_queue_writer.g_entry[4].info[18]``
     - +29.0
     - 0 (0)
     - +46
     - scan hop with no logic

Hold, mbist, FF
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - start
     - end
     - slack (ps)
     - cells (buffers)
     - capture clock against the launch or reference register (ps)
     - limited by
   * - ``u_ring_array.g_copy[5].esc_valid``
     - ``u_ring_array.g_thread[67].u_rings.g_ring[2].pending_q[1]``
     - +9.7
     - 0 (0)
     - +23
     - scan hop with no logic
   * - ``u_queue_writer.g_entry[19].info[5]``
     - ``u_queue_writer.g_entry[3].info[7]``
     - +9.7
     - 0 (0)
     - +24
     - scan hop with no logic
   * - ``u_ring_array.g_thread[52].u_rings.g_ring[3].pending_q[0]``
     - ``u_ring_array.g_thread[51].u_rings.exc_hv``
     - +9.9
     - 0 (0)
     - +27
     - scan hop with no logic
   * - ``u_ring_array.g_thread[3].u_rings.g_ring[2].pending_q[5]``
     - ``u_ring_array.g_thread[3].u_rings.g_ring[3].current_q[2]``
     - +9.9
     - 0 (0)
     - +27
     - scan hop with no logic
   * - ``u_queue_writer.g_entry[8].info[23]``
     - ``u_queue_writer.g_entry[23].info[18]``
     - +9.9
     - 0 (0)
     - +23
     - scan hop with no logic

Hold, mbist, SS
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - start
     - end
     - slack (ps)
     - cells (buffers)
     - capture clock against the launch or reference register (ps)
     - limited by
   * - ``u_queue_writer.g_entry[2].info[0]``
     - ``u_queue_writer.g_entry[17].info[10]``
     - +27.9
     - 0 (0)
     - +45
     - scan hop with no logic
   * - ``u_queue_writer.g_entry[19].info[5]``
     - ``u_queue_writer.g_entry[3].info[7]``
     - +27.9
     - 0 (0)
     - +45
     - scan hop with no logic
   * - ``u_ring_array.g_copy[0].esc_valid``
     - ``u_ring_array.g_thread[68].u_rings.g_ring[0].pending_q[3]``
     - +28.0
     - 0 (0)
     - +47
     - scan hop with no logic
   * - ``u_queue_writer.g_entry[2].info[23]``
     - ``u_queue_writer.g_entry[18].info[19]``
     - +28.2
     - 0 (0)
     - +46
     - scan hop with no logic
   * - ``u_queue_writer.g_entry[2].info[22]``
     - ``u_queue_writer.g_entry[4].info[18]``
     - +29.0
     - 0 (0)
     - +46
     - scan hop with no logic

Port margins, func
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - interface
     - setup margin (ps)
     - at
     - hold margin (ps)
     - at
   * - thread management
     - +35.1
     - ``tm_rsp_ready`` (SS)
     - +19.9
     - ``tm_req_data[51]``
   * - exception lines
     - +201.0
     - ``exc_hv[1]`` (SS)
     - +54.2
     - ``exc_hv[44]``
   * - notification
     - +251.8
     - ``ntf_valid`` (SS)
     - +23.2
     - ``ntf_data[8]``
   * - memory
     - +161.8
     - ``mem_rsp_valid`` (SS)
     - +22.3
     - ``mem_rsp_data[15]``
   * - APB
     - +4610.5
     - ``apb_sel`` (SS)
     - +13.5
     - ``apb_addr[0]``
   * - test access port
     - +4741.9
     - ``tap_tdo`` (SS)
     - +26.2
     - ``tap_tdi``

Of the port groups, the thread management port has the least setup margin
against its budget (+35.1 ps, into the early clock gates above), then the
memory port (+161.8 ps) and the exception lines (+201.0 ps). The notification
port has +251.8 ps, and APB and the TAP have microseconds. On hold, the APB
inputs have the least (+13.5 ps), then the management port's data
(+19.9 ps). Every figure here rests on the reports of this run.

Unchecked
---------

- The hold slack of the scan hops at FF (+9.7 ps) is small. We did not add
  delay on them: the figure includes sign-off's 8 ps of hold uncertainty, and
  both ends of each hop share the tree down to their unit's root gate.
- A second draw of mutants (``--seed 2``) catches 25 of 30, under the bar of
  26, and 19 of 20 in control logic. It ran after this run, on the testbench
  of ``dd6dbd6`` (``signoff run signoff/ipc.toml --only mutants --seed 2``, 9
  minutes at eight cores), and left the six survivors that the *Testbench*
  note lists under Mutation results, with why no port shows them.
  Its survivors are listed in the *Testbench* note, Mutation results.
- The SRAM timing and power rest on typical-only views and the stated power.
