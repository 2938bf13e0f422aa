First placement: a falling-edge flop at the head of a chain
===========================================================

The first placement of the full netlist (48,048 cells, 8,529 flops) met every
setup path but one::

  The worst path runs from scan_in[15] to u_tap.tdo_q$_DFF_N_/SI, with slack -68.676.

The TDO flop is the design's only falling-edge flop. The chain stitcher had put
falling-edge flops first in their chain, which is the usual rule, so that a
rising-edge flop never takes a bit that a falling-edge one took in the same
cycle. At the head of a chain, though, the flop captures ``scan_in[15]`` half a
TCK period after the port's launch, and the port budget (half of the period)
leaves nothing for the path. At the tail the same holds for ``scan_out[15]``.

Fix
---

A falling-edge flop now goes second in its chain, behind one rising-edge flop.
It takes that flop's bit half a cycle later and so mirrors it: it adds no stage
to the shift and its own value cannot be loaded independently, which costs the
test of one flop. ``build/ipc/scan_chains.txt`` marks each flop rising or
falling, for the scan shift simulation.

.. list-table::
   :header-rows: 1

   * -
     - Before
     - After
   * - WNS at placement (ps)
     - -68.7
     - +104.9
   * - Failing endpoints
     - 1
     - 0

The second figure comes from a later RTL (52,321 cells), so it shows that the
path is gone rather than a like-for-like gain.
