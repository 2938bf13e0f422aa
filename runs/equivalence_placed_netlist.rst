Equivalence of the placed netlist
=================================

The first equivalence job on the placed, scan-stitched netlist ended::

  Found difference for PO: ntf_ready (index 0)
  Verdict: NOT-EQUIVALENT (exit 1)

Two faults were in the job, not the design:

- The RTL was edited while the flow ran, so the reference was read from a
  later text than the netlist had been built from.
- The reference holds an x where the RTL reads past the end of its 24-entry
  arrays (the findings list ``x Const in ipc``). Under ``golden_x: free`` the
  netlist must agree for every value of that x, which it cannot.

Fix
---

The job takes the RTL's x as a value that may be chosen (``golden_x:
dont_care``), and the check runs on one snapshot of the sources. The synthesized
netlist then proved equal in about two and a half minutes, and the placed one
(scan flops, stitched chains, repair buffers, scan_en held at 0) in about two.
The pass line names what it assumed: ``scan_en=0``, ``golden_x: dont_care``
and ``control_rule: off`` (no glitch check, since three clocks meet).
