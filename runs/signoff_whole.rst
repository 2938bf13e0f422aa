Whole sign-off run
==================

The first whole run, on the layout with the wider M8/M9 mesh (48,525
synthesized cells), ended::

  SIGNOFF FAIL ipc (not signed off): 25 passed; failed: record; open: mutants, gatesim, structure

``record`` failed only on its pending row, since this run wrote
``runs/signoff.csv`` (``--record``). Every layout, timing, deck and logic check
passed, as did the bench, coverage, power, drop and the goal.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack (SS)
     - +57 ps
   * - Hold slack (FF)
     - +9.6 ps
   * - Static drop, VDD and VSS
     - 2.09%, 1.80% (limit 2.4%)
   * - Power of the workload
     - 31.1 mW
   * - Cycles per notification, full and quarter load
     - 2, 8
   * - Core, cell area
     - 21,755 um2, 8,087 um2
   * - Run time
     - 28 minutes on 15 cores

SRAM timing and power rest on typical-only views and the stated SRAM power,
so slack, power and drop are estimates.

Open items
----------

- gatesim: every run fails on the final netlist, from all four starts, with
  ``APB read 004 = 00000040, expected 00000045`` at 523 ns. The synthesized
  netlist passes. The mutants check reads the RTL through Yosys and fails the
  same way before drawing any mutant, so the cause lies in how the APB read
  crosses from the core to pclk in a simulation without delays, not in the
  layout; equivalence with the RTL is proved.
- structure: 18 constant outputs (``mem_req_data[127:113]``,
  ``mem_req_data[66:64]``) and 134 unread inputs (``apb_enable``,
  ``mem_rsp_data[127:114]``, ``mem_rsp_data[103:64]``, ``ntf_data[63:18]``,
  ``ntf_data[15:13]``, ``tm_req_data[59:58]``, ``tm_req_data[55]``,
  ``tm_req_data[39:25]``, ``tm_req_data[15:4]``) wait for ``[[allow]]`` entries
  with the RTL's reasons. The interface note makes reserved fields ignored on
  input and zero on output, which covers all but ``apb_enable``.

At 69 thread contexts
---------------------

With ``NUM_THREADS`` at 69 (51,862 synthesized cells) the flow ran again from
synthesis and the whole run gave 25 passes, with structure the only open
check. The gate-level runs and the mutants, which had failed on an APB read
race in the RTL and bench, passed after the testbench and RTL changes of the
same day; their rows left the pending list. ``runs/signoff.csv`` now holds
this run's figures.

.. list-table::
   :header-rows: 1

   * - Figure
     - 64 threads
     - 69 threads
   * - Synthesized cells
     - 48,525
     - 51,862
   * - Core
     - 21,755 um2
     - 22,498 um2
   * - Setup slack (SS)
     - +57 ps
     - +35 ps
   * - Hold slack (FF)
     - +9.6 ps
     - +9.7 ps
   * - Static drop, VDD and VSS
     - 2.09%, 1.80%
     - 2.06%, 1.74%
   * - Power of the workload
     - 31.1 mW
     - 30.5 mW
   * - Clock latency, skew, port skew
     -
     - 257 ps, 25 ps, 12.6 ps
   * - Utilization
     - 61.8%
     - 61.8%
