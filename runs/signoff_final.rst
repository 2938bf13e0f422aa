Sign-off of the frozen design
=============================

The whole sign-off ran on commit ``c806f5a``: 69 thread contexts, the RTL
frozen at ``90a54a2``, the routed layout of ``make final``, the reserved port
bits listed under the structure allowances and no open item left. It took
39 minutes on 15 cores and ended::

  PASS  structure    7 of 7 items passed, 127 s
  PASS  slack        63 of 63 items passed, 745 s
  PASS  gatesim      24 of 24 items passed, 1760 s
  PASS  mutants      2 of 2 items passed, 1983 s
  PASS  power        4 of 4 items passed, 2105 s
  PASS  ir           2 of 2 items passed
  SIGNOFF PASS ipc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``record`` wrote the same 17 figures that ``runs/signoff.csv`` already held
from the run at 69 threads before it, so the file is unchanged.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, SS, func and mbist
     - +35.1 ps
   * - Hold slack, FF
     - +9.7 ps
   * - Setup slack, shift, SS
     - +4.52 ns
   * - Clock latency, skew, port skew, clock slew
     - 257 ps, 25 ps, 12.6 ps, 30 ps
   * - Static drop, VDD and VSS
     - 2.06% (14.4 mV at ``u_asn_data0``), 1.74% (limit 2.4%)
   * - Power of the workload, of it in the macros
     - 30.5 mW, 28.6 mW
   * - Cells, synthesized and placed
     - 51,862 and 62,950
   * - Utilization, core
     - 61.8%, 22,498 um2
   * - Router violations, DRC markers beyond a stock block's
     - 0, 0
   * - Coverage, lines and branches
     - 99.8%, 98.8%
   * - Mutants caught, all and control
     - 30 of 30, 18 of 20

Slack into and out of the macros, the power and the drop rest on the SRAMs'
typical-only views and the stated SRAM power, so they are estimates. The DRC
deck ran on 52 of the die's 260 windows, as sign-off does on a die of this
size, and 35,945 markers of the 16 rules that stock blocks break too were not
judged.

Project checks
--------------

``make checks check-bad-cases`` then ran on the same final netlist, and each
bad input of ``tests/cases/`` was refused::

  CHECK power PASS idle 8.9% (limit 15%), quarter 34.8% (limit 40%), full load 3.35 mW of standard cells
  CHECK gating PASS 99.1% of 9146 flops behind clock gates (limit 90%), 85 ungated
  CHECK vt PASS SLVT 3.9% of 62950 cells (limit 25%; LVT 18.0%, RVT 78.1%, SLVT 3.9%; fill, decap and tap left out)
  CHECK scan PASS 16 of 16 chains shift exactly (9134 listed flops), 0 problems
  CHECK xprop PASS rtl 11 control outputs known, netlist 11 control outputs known
  CHECK idle-sram PASS 0 SRAM enables in the idle windows (2501 cycles in the main window)
  CHECK floorplan-figures PASS outline 1.59:1, utilization 54.0% at the start and 61.3% final, worst root-gate skew 17 ps (u_queue_writer at SS)
  CHECK bad-cases PASS 11 of 11 bad inputs refused

Unchecked
---------

- The two control mutants that survive (the ``~init_done`` term of the queue
  writer's gate enable, and ``read_word`` in its fill sequence) change nothing
  at the ports after a proper reset, by the testbench's analysis. A second
  draw (``--seed 2``) caught 23 of 30, under the bar of 26. Its survivors are
  listed in the *Testbench* note, Mutation results, with why each is hard to
  see at the ports.
- The four-state check sends no traffic. The epoch flop of the memory port
  has no reset by design, and in a four-state netlist run with traffic it
  makes ``mem_req_valid`` and ``ntf_ready`` unknown (*Tools*, Four-state
  check).
