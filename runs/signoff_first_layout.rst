First sign-off of a routed layout
=================================

Sign-off ran the logic, layout, timing and deck checks on the first filled
layout (48,379 synthesized cells), with the testbench still out, so power,
drop and the function checks were left out::

  PASS  size         the design has 48295 of the 104000 cells planned
  OPEN  structure    18 constant outputs ... 134 unread inputs ...
  OPEN  crossings    80 crossings with no [[crossing]] entry ...
  OPEN  electrical   24 ports meet logic with no buffer or pad between ...

Every other check that ran passed once its pending row was taken away:
equivalence with the synthesized netlist and with the RTL, placement, macros,
grid, routing (no router violation), antennas, DRC (no rule beyond a stock
block's), LVS, corners, parasitics, slack, clocks, SDC, constraints and
exceptions.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, SS, func and mbist
     - +22 ps
   * - Hold slack, FF
     - +9.0 ps
   * - Setup slack, shift, SS
     - +4.54 ns
   * - Clock latency, skew, port skew
     - 260 ps, 17 ps, 9.8 ps
   * - Utilization (cells, taps and macros over the core)
     - 61.8%
   * - Core
     - 21,743 um2
   * - Signal wire
     - 426 mm, none on M8 or M9

SRAM paths rest on typical-only views with a 10% derate, so the slacks are
estimates.

Diagnosis and fixes
-------------------

- Electrical: the flow buffered no port. ``buffer_ports`` now runs after the
  chains are stitched, so the scan ports get buffers too.
- Crossings: the entries were written before a netlist existed. The routed
  netlist names the APB held data (``held_addr``, ``held_wdata``,
  ``held_write``) and response words, which are now listed as qualified; the
  BIST status comes from ``u_mbist.testing``, not ``bist_running``; the TAP's
  synchronized reset gates the BIST request ahead of its synchronizer. The raw
  resets assert through their synchronizers' clears into the synchronous
  resets of each domain, which the reset scheme cannot describe, so they are
  listed as other with that reason.
- Structure: 18 outputs are constant (``mem_req_data[113]`` and up) and 134
  inputs unread (``apb_enable``, ``mem_rsp_data[100]`` and others). Whether
  each is intended is for the RTL to say; until then they stand in the pending
  list.

Unchecked
---------

Power, static drop, the bench on the netlists, coverage and mutants wait for
the testbench. The fixes above were checked on the next layout only for the
checks named in its pending rows.
