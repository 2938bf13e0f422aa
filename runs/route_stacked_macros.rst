First route: abutting descriptor macros and scan hold
=====================================================

The first run to detailed routing ended with one violation and, once the
routes were extracted, with hold misses on scan shift paths::

  violation type: Metal Spacing
    srcs: net:_009096_ inst:u_qd1.u_macro
    bbox = (136.5000, 22.7040) - (136.5240, 22.7520) on Layer M4

  7_routed: setup 121.4 ps, tns 0.0 ps, hold -27.9 ps

Diagnosis
---------

- The two descriptor halves were stacked with no gap. A pin of ``u_qd1`` runs
  up to its top edge, where ``u_qd0``'s M4 obstruction begins, and the router
  cannot reach it without breaking M4 spacing.
- The hold misses were shift paths (``QN`` to the next flop's ``SI``) and
  scan inputs, between flops whose clock arrivals differ by up to 76 ps once
  the clock wires are extracted. The hold repair before routing works on
  estimated wires and left them.

Fix
---

- Stacked macros keep the same 1.08 um gap as macros that stand back to back.
- ``flow/ipc/eco.tcl`` extracts the routed database, repairs setup and hold on
  the extracted parasitics, legalizes the new cells, routes their nets
  incrementally and extracts again before fill.

.. list-table::
   :header-rows: 1

   * -
     - First route
     - After the ECO
   * - Router violations
     - 1
     - 0
   * - Setup WNS (ps)
     - +121.4
     - +49.9
   * - Hold WNS (ps)
     - -27.9
     - +10.6
   * - Global-route overflow
     - 0
     - 0

Unchecked
---------

The fill step stopped on the first try (no fillers for RVT rows), so the GDS,
DRC and LVS were not reached in this run. Timing here is the flow's own, at
SS and FF with one extraction; sign-off's timing has not been run.
