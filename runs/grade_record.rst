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
locked testbench passes on the patched sources at 1.052 ns. Run 7 met
timing at +5.4 ps. The worst ends were ``tm_rsp_valid`` from the north
port reset synchronizer and ``tm_req_data`` into the head register, all
above 0. The repairs after routing then aimed at 12 ps of setup (run 8),
since sign-off wants 10 ps in every mode.

.. list-table::
   :header-rows: 1

   * -
     - Run 1
     - Run 4
     - Run 8
   * - Setup after routing (ps)
     - -74.6
     - -2.2
     - +11.0
   * - TNS (ps)
     - -290.3
     - -3.2
     - 0
   * - Hold after routing (ps)
     - +11.1
     - +8.8
     - +9.4
   * - LVT / RVT / SLVT cells
     - 3,649 / 54,955 / 4,568
     - 5,261 / 54,782 / 0
     - 5,700 / 53,683 / 0
   * - Leakage at SS (mW)
     - 0.786
     - 0.202
     - 0.205
   * - Utilization, placed / final
     -
     -
     - 59% / 61% (the placer's, taps in); 60.6% final without fill
