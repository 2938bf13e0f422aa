Integration notes
=================

The block ``ipc`` goes to the processor top as a hard macro of 191.97 x
120.69 um, signed off at its own level and released as version 1.0 (run
record *Sign-off from a clean checkout*), as version 1.1, which adds one
register (Release 1.1 below), as version 1.2, which cuts its leakage by
threshold swaps on the 1.1 layout (Release 1.2 below), as version 1.3, a
950 MHz grade of the 1.1 function in the same place (Release 1.3 below), and
as version 1.4, that grade with a timing ECO (Release 1.4 below). These notes give what
the top needs to place, route, time and test it, and what we did not check
here.

Release 1.1
-----------

Release 1.1 adds one read-only register, ``CNT_DROP_THREAD`` at APB offset
0x05C (interface specification, APB registers), by a functional ECO on the
1.0 routed layout (run record *ECO of release 1.1*). For the top it is a new
register only. Ports, pins, pin order, the outline, keep-outs, bump sites and
supply straps are those of 1.0: sign-off's frozen check on release 1.1 held
ports, pins, pin order, outline, placement and clock tree to the 1.0 layout,
and the 1.1 abstract equals the 1.0 abstract apart from its first line.

``make views`` writes the views of both releases: ``make
release-1.0-views`` those of 1.0 under ``build/ipc``, and ``make eco-views``
the same views of 1.1 under ``build/eco``. ``make eco-release-views`` releases the abstract and both
timing models into ``views/1.1/``. Release 1.1's sign-off configuration holds
those copies equal to the build. The 1.0 views stay in ``views/``. The port
timing of the timing models moves by a few picoseconds, since the ECO
re-extracts the whole layout and reroutes the nets that it touches
(``make eco-views-compare``):

.. Printed by eco/views_compare.py from the views reports of releases 1.0 and 1.1

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - 1.0 at SS (ps)
     - 1.1 at SS (ps)
     - 1.0 at FF (ps)
     - 1.1 at FF (ps)
     - Budget (ps)
   * - thread management
     - input, setup
     - 57.5
     - 57.6
     - 32.2
     - 32.3
     - 765
   * - thread management
     - output, clock to output
     - 494.6
     - 495.0
     - 279.1
     - 279.3
     - 765
   * - exception lines
     - output, clock to output
     - 542.8
     - 543.1
     - 292.7
     - 292.9
     - 650
   * - notification
     - input, setup
     - 149.5
     - 150.4
     - 62.9
     - 63.5
     - 470
   * - notification
     - output, clock to output
     - 605.1
     - 606.0
     - 324.7
     - 325.1
     - 470
   * - memory
     - input, setup
     - 177.1
     - 177.1
     - 93.2
     - 93.1
     - 530
   * - memory
     - output, clock to output
     - 573.5
     - 574.2
     - 322.5
     - 322.8
     - 530
   * - APB
     - input, setup
     - 245.7
     - 247.9
     - 110.8
     - 111.7
     - 5000
   * - APB
     - output, clock to output
     - 367.3
     - 368.5
     - 191.2
     - 191.7
     - 5000
   * - TAP
     - input, setup
     - 176.1
     - 174.7
     - 74.2
     - 73.5
     - 10000
   * - TAP
     - output, clock to output
     - 334.7
     - 337.4
     - 170.2
     - 171.6
     - 5000

Largest change of a worst pin's figure: 2.7 ps.

Release 1.2
-----------

Release 1.2 moves 9,329 logic cells of the 1.1 layout to a higher threshold
flavour of the same footprint and retypes 512 fill cells (run record *Release
1.2*). For the top nothing physical changes. Sign-off's frozen check on
release 1.2 held ports, pins, pin order, outline, placement, clock tree and
logic, and every wire and via on M1 to M9, to the 1.1 layout, and the 1.2
abstract is byte for byte the 1.1 abstract. Pins, outline, keep-outs, bump
sites and supply straps are those of 1.0 and 1.1. The clock tree keeps its
cells; the mean clock arrival moves by 0.2 ps at most, from the clock pin
loads of swapped registers.

The timing models change on the port paths whose registers or buffers were
swapped, by up to 73 ps at SS (the memory port's input setup, from 177 to
250 ps). The port budgets are the specification's, counted from the mean
clock arrival as before (Port timing below), and sign-off times them in every
mode, so the release's floor of +10 ps holds on the port paths too. ``make pwr-views`` writes the 1.2 views under ``build/pwr``, ``make
pwr-release-views`` releases the abstract and both timing models into
``views/1.2/``, and ``make pwr-views-compare`` prints the three releases side
by side:

.. Printed by eco/views_compare.py from the views reports of releases 1.0, 1.1, 1.2

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - 1.0 at SS (ps)
     - 1.1 at SS (ps)
     - 1.2 at SS (ps)
     - 1.0 at FF (ps)
     - 1.1 at FF (ps)
     - 1.2 at FF (ps)
     - Budget (ps)
   * - thread management
     - input, setup
     - 57.5
     - 57.6
     - 79.6
     - 32.2
     - 32.3
     - 30.3
     - 765
   * - thread management
     - output, clock to output
     - 494.6
     - 495.0
     - 541.6
     - 279.1
     - 279.3
     - 295.4
     - 765
   * - exception lines
     - output, clock to output
     - 542.8
     - 543.1
     - 591.0
     - 292.7
     - 292.9
     - 300.4
     - 650
   * - notification
     - input, setup
     - 149.5
     - 150.4
     - 163.7
     - 62.9
     - 63.5
     - 68.0
     - 470
   * - notification
     - output, clock to output
     - 605.1
     - 606.0
     - 605.8
     - 324.7
     - 325.1
     - 324.9
     - 470
   * - memory
     - input, setup
     - 177.1
     - 177.1
     - 250.1
     - 93.2
     - 93.1
     - 113.3
     - 530
   * - memory
     - output, clock to output
     - 573.5
     - 574.2
     - 623.2
     - 322.5
     - 322.8
     - 337.9
     - 530
   * - APB
     - input, setup
     - 245.7
     - 247.9
     - 247.9
     - 110.8
     - 111.7
     - 111.7
     - 5000
   * - APB
     - output, clock to output
     - 367.3
     - 368.5
     - 373.4
     - 191.2
     - 191.7
     - 178.6
     - 5000
   * - TAP
     - input, setup
     - 176.1
     - 174.7
     - 174.9
     - 74.2
     - 73.5
     - 73.7
     - 10000
   * - TAP
     - output, clock to output
     - 334.7
     - 337.4
     - 380.7
     - 170.2
     - 171.6
     - 184.7
     - 5000

Largest change of a worst pin's figure from 1.0 to 1.1: 2.7 ps.
Largest change of a worst pin's figure from 1.1 to 1.2: 73.0 ps.

Sign-off's power of the workload at TT is 30.33 mW for 1.2 against 30.41 mW
for 1.1, of which leakage 1.310 mW against 1.380 mW; the SRAMs' estimate is
most of both. Standard-cell power from the power check on each release's final
netlist, with the same testbench activity (mW; the SRAMs' estimate, 22.9 mW at
full load, is the same in both):

.. list-table::
   :header-rows: 1

   * - Run
     - 1.1 at TT
     - 1.2 at TT
     - 1.1 at SS
     - 1.2 at SS
   * - full load
     - 3.357
     - 3.256
     - 3.335
     - 2.802
   * - quarter load
     - 1.170
     - 1.092
     - 1.588
     - 1.087
   * - idle
     - 0.298
     - 0.227
     - 0.899
     - 0.404
   * - of which leakage, full load
     - 0.090
     - 0.021
     - 0.716
     - 0.229

Release 1.3: the 950 MHz grade
------------------------------

Release 1.3 is a faster grade of the same block, with ``clk`` at 1.052 ns
in ``func`` and ``mbist``, built anew from the 1.1 function with one RTL
patch of the thread management port's response gates (run record *Release
1.3*). It drops into the place of ``ipc``:

* The outline, pins, pin layers and pin order are those of 1.0, which
  sign-off's frozen check holds on the grade.
* The M8/M9 supply straps and the bump feed points are those of 1.0, and
  the 1.3 abstract (``views/1.3/ipc.lef``) is byte for byte the 1.0, 1.1
  and 1.2 abstract.
* The port budgets are the same times. What changes for the top is the clock
  that it sends, the timing models and the power.

The grade's own constraints are ``constraints/ipc_950``: the 850 MHz
constraints at 1.052 ns, with the SRAM setup and hold checks derated by 10%
as their access time is. ``make grade-views`` writes the views under
``build/ipc_950``, ``make grade-release-views`` releases the abstract and
both timing models into ``views/1.3/``, and ``make grade-views-compare``
prints the port timing of 1.1 at 1.176 ns and 1.3 at 1.052 ns side by side:

.. Printed by eco/views_compare.py from the views reports of releases 1.1, 1.3

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - 1.1 at SS (ps)
     - 1.3 at SS (ps)
     - 1.1 at FF (ps)
     - 1.3 at FF (ps)
     - Budget (ps)
   * - thread management
     - input, setup
     - 57.6
     - -29.4
     - 32.3
     - -35.3
     - 765
   * - thread management
     - output, clock to output
     - 495.0
     - 451.5
     - 279.3
     - 254.5
     - 765
   * - exception lines
     - output, clock to output
     - 543.1
     - 500.2
     - 292.9
     - 262.7
     - 650
   * - notification
     - input, setup
     - 150.4
     - 101.1
     - 63.5
     - 40.5
     - 470
   * - notification
     - output, clock to output
     - 606.0
     - 558.8
     - 325.1
     - 295.7
     - 470
   * - memory
     - input, setup
     - 177.1
     - 141.2
     - 93.1
     - 65.7
     - 530
   * - memory
     - output, clock to output
     - 574.2
     - 553.6
     - 322.8
     - 303.6
     - 530
   * - APB
     - input, setup
     - 247.9
     - 257.2
     - 111.7
     - 115.5
     - 5000
   * - APB
     - output, clock to output
     - 368.5
     - 380.5
     - 191.7
     - 180.2
     - 5000
   * - TAP
     - input, setup
     - 174.7
     - 198.3
     - 73.5
     - 90.1
     - 10000
   * - TAP
     - output, clock to output
     - 337.4
     - 360.1
     - 171.6
     - 174.7
     - 5000

Largest change of a worst pin's figure from 1.1 to 1.3: 87.0 ps.

The input setup times at the block's clock pin fall in 1.3, and go below
zero on the thread management port. The mean clock arrival is the same as
in 1.1 (256 ps against 258 ps at SS, sign-off's figures), but the port's
registers behind the cloned gates are clocked after it, by up to the
port-register skew that sign-off reports (33.2 ps at SS, within
its 52.6 ps). The budgets count from the mean arrival, as before, and
sign-off times them in every mode.

Standard-cell power from the power check on the grade's final netlist, with
the testbench activity at 1.052 ns (mW; the SRAMs' estimate is 25.3 mW at
full load):

.. list-table::
   :header-rows: 1

   * - Run
     - 1.3 at TT
     - 1.3 at SS
   * - full load
     - 3.568
     - 3.023
   * - quarter load
     - 1.183
     - 1.133
   * - idle
     - 0.290
     - 0.431
   * - of which leakage, full load
     - 0.017
     - 0.198

Sign-off's power of the workload at TT is 33.49 mW for 1.3 at 1.052 ns
against 30.41 mW for 1.1 at 1.176 ns, of which leakage 1.306 mW against
1.380 mW; the SRAMs' estimate is most of both. Its static drop, with the
SRAMs at 1.68 and 0.90 mW, is 2.27% on VDD and 1.91% on VSS, against the
block's share of 2.4%; the top's drop adds to it.

Each clock-domain crossing into the grade's ``clk`` goes through a two-flop
synchronizer, whose stages are LVT. The time that a metastable first stage
has to resolve is the setup slack of its path to the second stage, at SS
with the 35 ps uncertainty taken off (``make grade-synchronizers``):

.. list-table::
   :header-rows: 1

   * - Synchronizer into ``clk``
     - Time to resolve at SS (ps)
   * - north and south port reset (``rst_n``), last stage clocked early
     - 880.8, 883.9
   * - core reset (``rst_n``)
     - 886.2
   * - APB request toggle and reset flags (``u_apb_regs.u_core_sync``)
     - 901.4 to 904.9
   * - BIST start from the TAP (``u_mbist.u_request_sync``)
     - 905.5

At 1.176 ns each has about 124 ps more. The kit gives no resolution time
constant, so no failure rate is computed here. Synchronizers into ``pclk``
and ``tck`` keep more than 9.8 ns.

Everything after the 2.0 section holds for every release, with the 1.1
files under ``build/eco`` and ``views/1.1/``, the 1.2 files under
``build/pwr`` and ``views/1.2/``, the 1.3 files under ``build/ipc_950`` and
``views/1.3/``, the 1.4 files under ``build/ipc_950_eco`` and ``views/1.4/``,
and the 2.0 files under ``build/ipc_16k`` and ``views/2.0/``,
in place of the 1.0 ones. For 1.3 and 1.4, read 1.052 ns wherever the core clock's
period is given. For 2.0, the section below replaces the figures it gives.

Release 1.4: timing ECO of the 950 MHz grade
--------------------------------------------

Release 1.4 is the 1.3 layout with a timing ECO (run record *Release 1.4*),
and takes 1.3's place at the top with nothing changed but its timing models:

* The ports, pins, pin order, outline, grid and bump feed points are 1.3's.
  The 1.4 abstract (``views/1.4/ipc.lef``) is byte for byte 1.3's, and the
  abstract check passes on 1.4's GDS.
* The constraints, clocks and budgets are 1.3's, at 1.052 ns.
* The timing models (``views/1.4/ipc_ss.lib``, ``ipc_ff.lib``) change, since
  the head and skid registers of the thread management port are clocked
  about 25 ps earlier at SS and ``tm_req_data`` reaches them through fewer
  hold buffers.

``make grade-eco-views`` writes the views under ``build/ipc_950_eco``, ``make
grade-eco-release-views`` releases them into ``views/1.4/``, and ``make
grade-eco-views-compare`` prints the port timing of both releases. Every
figure of the table in Release 1.3 above moves by 0.3 ps or less, but one:

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - 1.3 at SS (ps)
     - 1.4 at SS (ps)
     - 1.3 at FF (ps)
     - 1.4 at FF (ps)
     - Budget (ps)
   * - thread management
     - input, setup
     - -29.4
     - -42.7
     - -35.3
     - -35.0
     - 765

The worst input setup time at the clock pin falls by 13.3 ps at SS, because
the earlier-clocked registers capture sooner; sign-off times the budgets
from the mean arrival, and ``tm_req_data`` keeps +34.3 ps of setup in the
block. Hold of ``tm_req_data`` into those registers is +14.8 ps or more at
FF in 1.4, against +20.8 ps in 1.3, and the scan hops out of them hold at
+11.5 ps or more. A top that times the block flat should expect those hold
figures to read a few ps lower than the block's own sign-off.

Sign-off's power of the workload at TT is 33.48 mW (1.3: 33.49 mW), and
the static drop 2.27% on VDD and 1.91% on VSS, as in 1.3. The
synchronizers into ``clk`` leave 880.7 ps or more to resolve at SS in
``func`` and ``mbist`` (1.3: 880.8 ps).

Release 2.0: the 16,384-source derivative
-----------------------------------------

Release 2.0, ``ipc_16k``, is the block for a processor variant with 16,384
sources, at 850 MHz. The top swaps it for ``ipc`` of release 1.1: the module
name, the port list, the clocks and the port budgets are the same, and what
changes is the meaning of a few bits, the outline and the views. The
derivative's own plan is *Release 2.0: plan of the 16,384-source
derivative*, and its layout and closure are in the run records *Release 2.0:
first pass of the 16,384-source derivative* and *Release 2.0: closure of the
16,384-source derivative*.

Ports and formats
~~~~~~~~~~~~~~~~~

Every port keeps its name, width, direction and budget. These fields change
(*Interface of the interrupt presentation controller*, Release 2.0):

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.1
     - Release 2.0
   * - source in ``ntf_data``
     - ``[12:0]``, ``[15:13]`` reserved
     - ``[13:0]``, ``[15:14]`` reserved
   * - source field of a queue entry
     - ``[44:32]``
     - ``[45:32]``
   * - source field of ``SRC_STATE``, ``SRC_QUERY`` and ``ASN_INVAL``
     - ``[12:0]``
     - ``[13:0]``
   * - assignment table at ``ASN_BASE + 8*S``
     - 64 KiB
     - 128 KiB, any 8-byte aligned base
   * - ``BIST_STATUS[15:14]``
     - zero
     - fail flags of ``u_es2`` and ``u_es3``
   * - ``ID`` (APB 0x000)
     - 0x4950_4301
     - 0x4950_4302
   * - TAP ``IDCODE``
     - 0x11C7_0001
     - 0x21C7_0001

Software that reads ``ID`` can tell the two blocks apart. A 1.1 block
ignores source bit 13, so a top that drives sources above 8191 needs the
derivative; below 8192 the two behave the same at the ports, apart from the
two registers above and ``BIST_STATUS[15:14]``. The memory side must map the
whole 128 KiB assignment table. The BIST tests 12 SRAMs, and its pass reads
0x0000 in ``BIST_STATUS[15:4]`` as before.

Outline and pins
~~~~~~~~~~~~~~~~

The die is 197.748 x 124.47 um (24,614 um2), 5.8 um wider and 3.8 um taller
than ``ipc`` (191.97 x 120.69 um), and sign-off holds it to that outline. The
pins keep 1.0's edges, layers and order, spread over the longer edges, so
the top's channels to them keep their sides but not their positions. The
abstract blocks M1 to M7 over the whole die and M8 strap by strap; its
supply pins are the M9 straps, which the GDS marks as pins too.

.. Printed by flow/views_report.py (make derivative-views): pins

Printed by make views from the layout of commit df9071f (layout input sum 88a896cd4ef3).

The abstract is 197.75 x 124.47 um, blocked on M1, M2, M3, M4, M5, M6, M7 over the whole die, and on M8 in 29 rectangles.

.. list-table::
   :header-rows: 1

   * - Pins
     - Count
     - Side
     - Layers
     - Span along the edge (um)
   * - ``exc_*``
     - 207
     - north
     - M5
     - 1.54 to 196.20
   * - ``tm_*``
     - 132
     - north
     - M7
     - 66.50 to 131.23
   * - ``ntf_*``
     - 66
     - south
     - M5, M7
     - 123.41 to 136.42
   * - ``mem_*``
     - 260
     - south
     - M5, M7
     - 136.61 to 188.45
   * - ``apb_*``
     - 81
     - west
     - M4, M6
     - 75.78 to 123.10
   * - ``pclk``
     - 1
     - west
     - M4
     - 75.22 to 75.24
   * - ``presetn``
     - 1
     - west
     - M6
     - 74.62 to 74.66
   * - ``clk``
     - 1
     - west
     - M4
     - 74.02 to 74.04
   * - ``rst_n``
     - 1
     - west
     - M6
     - 73.41 to 73.44
   * - ``tck``
     - 1
     - west
     - M4
     - 72.86 to 72.89
   * - ``trst_n``
     - 1
     - west
     - M6
     - 72.26 to 72.29
   * - ``tap_*``
     - 3
     - west
     - M4, M6
     - 70.46 to 71.69
   * - ``test_mode``
     - 1
     - west
     - M6
     - 69.89 to 69.92
   * - ``scan_*``
     - 33
     - west
     - M4, M6
     - 50.40 to 69.34

.. list-table::
   :header-rows: 1

   * - Supply
     - Layer
     - Straps
     - Direction
     - Straps of each width (um)
     - Centres (um)
   * - ``VDD``
     - M9
     - 31
     - vertical
     - 16 of 0.96, 15 of 2.00
     - 1.25 to 188.75
   * - ``VSS``
     - M9
     - 16
     - vertical
     - 16 of 2.00
     - 4.50 to 192.00

.. End of the printed table

Grid and bumps
~~~~~~~~~~~~~~

The grid has 1.0's layers: M1/M2 followpins, M5/M6 straps over the core and
the macros, M7 straps, and an M8/M9 mesh under the bumps, with one more
0.96 um VDD strap on M8 and M9 between each pair of straps (derivative run
record, first whole sign-off). The bumps keep the 50 um checkerboard of the
Bumps section below, counted from the derivative's own lower-left corner:
x = 20, 70, 120 and 170 um and y = 10, 60 and 110 um, VDD where (x - 20) / 50
+ (y - 10) / 50 is even, 12 bumps with six on each rail. Sign-off feeds each
rail at three points, 6 um apart, on its M9 strap under every bump of that
net. The drop figure below holds only with the top's bumps on these sites.

Power and drop
~~~~~~~~~~~~~~

The figures come from the derivative's sign-off in the release run and the
project's checks on its final netlist (run record *Release 2.0: closure of
the 16,384-source derivative*, Release run); they equal its recorded
figures.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Rests on
   * - power at the workload, TT (sign-off)
     - 34.97 mW, of which 33.21 mW in the 12 SRAM macros
     - the typical-only SRAM views with the stated SRAM power (13.1 mW) on
       top: an estimate
   * - standard-cell power at full load, TT (``make derivative-checks``)
     - 3.28 mW
     - the workload run's activity
   * - idle and quarter load, TT
     - 7.3% and 32.3% of full load (limits 15% and 40%)
     - standard cells only
   * - idle and quarter load, SS
     - 12.8% and 36.3% of full load
     - standard cells only
   * - standard-cell leakage, SS (``make derivative-leakage``)
     - 0.166 mW
     - the kit's state-independent leakage values
   * - static drop at the workload's power (sign-off)
     - 1.56% on VDD (10.9 mV at ``u_qd1``), 1.97% on VSS (13.8 mV at
       ``u_es2``), limit 2.4%
     - the SRAM power above, with each of the four event-state macros at one
       access per cycle although the workload reaches one at a time

The drop is pessimistic by the typical views' share of the macro power and
by the three event-state macros that the workload does not use in a cycle.
It holds only with the top's bumps on the sites above, and the top's own
drop adds to it.

Test, scan and synchronizers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* ``IDCODE`` reads 0x21C7_0001. ``BIST_STATUS`` has twelve fail flags, from
  bit 4 up in the order of the Test access port and BIST section below
  followed by ``u_es2`` and ``u_es3``. A pass reads 0x0003. With the
  testbench's planted stuck-at fault (address 77, bit 13) the alternate
  SRAMs read 0x5551 and 0xAAA1, and a fault in ``u_es2`` or ``u_es3``
  alone reads 0x4001 or 0x8001. The ``bist`` run checks these on the RTL and
  on the final netlist.
* Sixteen chains hold 9,194 scan flops: chains 0 to 13 on ``clk`` with 644
  to 647 flops, chain 14 on ``pclk`` with 89 and chain 15 on ``tck`` with
  78, listed in shift order in ``build/ipc_16k/scan_chains.txt``.
* ``scan_en`` and ``test_mode`` are held by case analysis in every sign-off
  mode, so no mode times them. The layout bounds ``scan_en`` to 10 ns, one
  shift period, and the tester must let it settle for a shift period
  between shift and capture.
* The synchronizers leave at least 1,007 ps to resolve into ``clk`` at SS,
  9.8 ns into ``pclk`` and 19.8 ns into ``tck`` (``make
  derivative-synchronizers``). No failure rate is computed, since the kit
  gives no resolution time constant.

Left to the top for 2.0
~~~~~~~~~~~~~~~~~~~~~~~

* Hold inside the block is +9.55 ps at FF, on ``pclk`` inputs into the APB
  held request; 105 endpoints are under 15 ps at FF, most of them scan hops.
* The drop. The block reads 1.97% on VSS and 1.56% on VDD of the 2.4% that
  the specification allows at the workload's power, so the top's grid and
  bumps have 0.43% on VSS and 0.84% on VDD left at that power if the 2.4% is
  to hold for both levels together.
* Port budgets count from the clock arrival of a reference register near the
  mean, at its late arrival for both inputs and outputs. At SS that register
  arrives 23 ps after the mean, so the outputs are timed against a capture
  edge 23 ps later than the mean arrival would give, and the inputs 23 ps
  harder. The margins in the table below count from the mean.
* The timing models carry the constraints' 5% OCV derate on their input
  setup and hold arcs, minimum period and pulse widths, and none on their
  clock-to-output arcs. The top must not derate the input arcs again.
  Written without the derate, ``tm_req_data[63]``'s setup arc at SS is
  14.3 ps instead of 36.9 ps (measured in a separate session; the released
  models are not written that way).

Timing models and constraints
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make derivative-views`` writes the derivative's views under
``build/ipc_16k`` as the Views section below describes for ``ipc``: the GDS,
the final netlist and parasitics, the mode constraints at SS and FF, the
abstract, and the timing models, each model in a session with one corner
loaded. ``make derivative-release-views`` releases the abstract and both
models into ``views/2.0/``, and sign-off's ``rebuilt`` check holds them equal
to the build. The models have the limits given under Left to the top: paths
under ``-to`` or ``-through`` exceptions are left out, and every figure on a
path into or out of an SRAM rests on the typical-only SRAM views.

.. Printed by flow/views_report.py (make derivative-views): port timing

Printed by make views from the layout of commit df9071f (layout input sum 88a896cd4ef3).

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Worst pin
     - SS (ps)
     - FF (ps)
     - Budget (ps)
     - Margin at SS from the mean arrival (ps)
   * - thread management
     - input, setup
     - ``tm_req_data[63]``
     - 36.9
     - -3.7
     - 765
     - 89.6
   * - thread management
     - output, clock to output
     - ``tm_rsp_data[6]``
     - 494.3
     - 261.9
     - 765
     - 131.2
   * - exception lines
     - output, clock to output
     - ``exc_usr[67]``
     - 611.1
     - 305.9
     - 650
     - 129.4
   * - notification
     - input, setup
     - ``ntf_valid``
     - 155.1
     - 66.4
     - 470
     - 266.4
   * - notification
     - output, clock to output
     - ``ntf_ready``
     - 584.9
     - 304.7
     - 470
     - 335.6
   * - memory
     - input, setup
     - ``mem_req_ready``
     - 198.5
     - 76.5
     - 530
     - 163.0
   * - memory
     - output, clock to output
     - ``mem_rsp_ready``
     - 625.6
     - 332.5
     - 530
     - 234.9
   * - APB
     - input, setup
     - ``apb_sel``
     - 246.5
     - 110.2
     - 5000
     - 4605.3
   * - APB
     - output, clock to output
     - ``apb_rdata[0]``
     - 381.0
     - 179.9
     - 5000
     - 4697.2
   * - TAP
     - input, setup
     - ``tap_tms``
     - 202.0
     - 87.9
     - 10000
     - 9648.8
   * - TAP
     - output, clock to output
     - ``tap_tdo`` (falling ``tck``)
     - 364.5
     - 179.9
     - 5000
     - 4714.6

.. list-table::
   :header-rows: 1

   * - Clock
     - Mean arrival at SS (ps)
     - Tree path at SS (ps)
     - Tree path at FF (ps)
   * - ``clk``
     - 249.5
     - 219.7 to 284.4
     - 128.5 to 161.8
   * - ``pclk``
     - 113.2
     - 103.7 to 119.5
     - 58.9 to 66.6
   * - ``tck``
     - 114.1
     - 105.8 to 121.2
     - 60.8 to 71.3

.. End of the printed table

.. Printed by flow/views_report.py (make derivative-views): mode constraints

Printed by make views from the layout of commit df9071f (layout input sum 88a896cd4ef3).

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup, sign-off constraints (ps)
     - Setup, written (ps)
     - Hold, sign-off constraints (ps)
     - Hold, written (ps)
     - Port groups
     - Largest difference (ps)
   * - ``func``
     - SS
     - 61.996
     - 61.996
     - 29.968
     - 29.968
     - 17
     - 0.001
   * - ``shift``
     - SS
     - 2197.927
     - 2197.927
     - 40.229
     - 40.229
     - 17
     - 0.001
   * - ``mbist``
     - SS
     - 61.996
     - 61.996
     - 29.968
     - 29.968
     - 17
     - 0.001
   * - ``func``
     - FF
     - 224.175
     - 224.176
     - 9.950
     - 9.950
     - 17
     - 0.002
   * - ``shift``
     - FF
     - 2347.023
     - 2347.023
     - 14.461
     - 14.461
     - 17
     - 0.001
   * - ``mbist``
     - FF
     - 224.175
     - 224.176
     - 9.950
     - 9.950
     - 17
     - 0.002

.. End of the printed table

Views
-----

``make views`` writes every view from the routed layout, and ``make signoff``
calls it. The abstract and both timing models are released into ``views/``
by ``make release-views``, and sign-off's ``rebuilt`` check holds the released
copies equal to the build.

.. list-table::
   :header-rows: 1

   * - View
     - File under ``build/ipc``
     - Released
   * - layout
     - ``ipc.gds``
     -
   * - abstract
     - ``views/ipc.lef``
     - ``views/ipc.lef``
   * - timing model at SS and at FF
     - ``views/ipc_ss.lib``, ``views/ipc_ff.lib``
     - ``views/ipc_ss.lib``, ``views/ipc_ff.lib``
   * - netlist
     - ``7_final.v``
     -
   * - parasitics
     - ``7_final.spef``
     -
   * - constraints of the ``func``, ``shift`` and ``mbist`` modes, at SS
     - ``views/ipc_func.sdc``, ``views/ipc_shift.sdc``, ``views/ipc_mbist.sdc``
     -
   * - the same constraints at FF
     - ``views/ipc_func_ff.sdc``, ``views/ipc_shift_ff.sdc``,
       ``views/ipc_mbist_ff.sdc``
     -

Each timing model is written in a router session of its own with one corner
loaded. With both corners loaded, the FF model takes the SS clock-to-output
and hides hold misses at the top. The models are timed from the functional
constraints without their port drivers, because the top's own cells drive the
pins. Rebuilt from the same layout, the abstract, both models and the mode
constraints come out byte for byte the same.

The mode constraints are the sign-off constraints written out for the top,
and need none of sign-off's own procedures. There is one file for each mode
at SS and one at FF, since the port delays count from the clock arrival at
the block's registers, which is shorter at FF. Their port delays are numbers,
each counted from the clock arrival at the file's corner that a comment above
it gives, and every exception keeps its reason. Read by the static timer on
the routed design at its corner, each file gives the same worst setup and hold slack as the sign-off constraints,
and the same worst slack on the paths from or to every group of ports.
``make views`` fails if any of them differs by more than 0.01 ps, or if the
file gives a message as it is read, and ``make views-bad-case`` shows it
refusing a damaged copy.

.. Printed by flow/views_report.py: mode constraints

Printed by make views from the layout of commit 2205170 (layout input sum 57b6270c9256).

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup, sign-off constraints (ps)
     - Setup, written (ps)
     - Hold, sign-off constraints (ps)
     - Hold, written (ps)
     - Port groups
     - Largest difference (ps)
   * - ``func``
     - SS
     - 27.665
     - 27.665
     - 28.312
     - 28.312
     - 17
     - 0.001
   * - ``shift``
     - SS
     - 4505.795
     - 4505.795
     - 36.593
     - 36.593
     - 17
     - 0.001
   * - ``mbist``
     - SS
     - 27.665
     - 27.665
     - 28.312
     - 28.312
     - 17
     - 0.001
   * - ``func``
     - FF
     - 182.504
     - 182.504
     - 10.381
     - 10.381
     - 17
     - 0.001
   * - ``shift``
     - FF
     - 4711.786
     - 4711.787
     - 13.131
     - 13.131
     - 17
     - 0.001
   * - ``mbist``
     - FF
     - 182.504
     - 182.504
     - 10.381
     - 10.381
     - 17
     - 0.001

.. End of the printed table

These slacks come from the static timer with the parasitics of the routed
layout, and lie a few ps under sign-off's own figures (+35.1 ps setup), which
extracts its own. The SS files serve setup and the FF files hold.

Port timing
-----------

The port budgets of the specification count from the mean clock arrival at
the block's registers. The top therefore balances its port registers against
that mean, not against the clock pin. The table gives, for the worst pin of
each group, the setup or clock-to-output of the SS model and of the FF model
at 20 ps transitions and a 10 fF load. The margin is what is left at SS of
the period after the budget, the 35 ps of setup uncertainty and the block's
own part counted from the mean arrival.

.. Printed by flow/views_report.py: port timing

Printed by make views from the layout of commit 2205170 (layout input sum 57b6270c9256).

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Worst pin
     - SS (ps)
     - FF (ps)
     - Budget (ps)
     - Margin at SS from the mean arrival (ps)
   * - thread management
     - input, setup
     - ``tm_rsp_ready``
     - 57.5
     - 32.2
     - 765
     - 61.7
   * - thread management
     - output, clock to output
     - ``tm_req_ready``
     - 494.6
     - 279.1
     - 765
     - 138.2
   * - exception lines
     - output, clock to output
     - ``exc_hv[1]``
     - 542.8
     - 292.7
     - 650
     - 205.0
   * - notification
     - input, setup
     - ``ntf_valid``
     - 149.5
     - 62.9
     - 470
     - 264.7
   * - notification
     - output, clock to output
     - ``ntf_ready``
     - 605.1
     - 324.7
     - 470
     - 322.7
   * - memory
     - input, setup
     - ``mem_rsp_valid``
     - 177.1
     - 93.2
     - 530
     - 177.1
   * - memory
     - output, clock to output
     - ``mem_rsp_ready``
     - 573.5
     - 322.5
     - 530
     - 294.2
   * - APB
     - input, setup
     - ``apb_sel``
     - 245.7
     - 110.8
     - 5000
     - 4610.1
   * - APB
     - output, clock to output
     - ``apb_ready``
     - 367.3
     - 191.2
     - 5000
     - 4706.9
   * - TAP
     - input, setup
     - ``tap_tms``
     - 176.1
     - 74.2
     - 10000
     - 9665.0
   * - TAP
     - output, clock to output
     - ``tap_tdo`` (falling ``tck``)
     - 334.7
     - 170.2
     - 5000
     - 4754.2

.. list-table::
   :header-rows: 1

   * - Clock
     - Mean arrival at SS (ps)
     - Tree path at SS (ps)
     - Tree path at FF (ps)
   * - ``clk``
     - 256.8
     - 233.2 to 294.1
     - 138.3 to 164.0
   * - ``pclk``
     - 109.2
     - 100.3 to 117.8
     - 56.9 to 66.6
   * - ``tck``
     - 123.9
     - 119.8 to 128.3
     - 69.5 to 75.8

.. End of the printed table

A model's arcs count from the clock pin and include the block's clock tree.
The static timer takes the model's clock tree path off them while the top's
clock is ideal (``ntf_ready`` then reads 329 ps after the clock pin, and 608
ps once the clock is propagated), so the top times the block with propagated
clocks.

The models' clock-to-output and clock tree arcs hold nominal delays, but
their input setup and hold arcs, minimum period and pulse widths carry
sign-off's 5% OCV derate, since the models are written with the functional
constraints loaded. The top applies its own derate to the output and clock
arcs only, and the drive of the clock pin. Sign-off also counts each
budget from the late or early arrival of one reference register near the mean
(280.7 and 232.9 ps for ``clk``), not from the mean itself. Its port slacks
therefore differ from these margins: with the sign-off constraints the
static timer gives 37.5 ps on the management inputs, where the table has
61.7 ps.

The FF clock-to-output is about half of the SS one on every output group,
and the FF clock tree paths are as short against the SS ones, so the FF
model carries the fast corner's delays and not the slow corner's.

``make integration-tables`` rewrites the tables of these notes from the last
``make views``.

Outline and pins
----------------

Every signal pin of the abstract stands on the die edge. M8 and M9 carry
only the supply mesh. Its M9 straps are the layout's supply pins, marked as
pins in the GDS too, and are the pins of ``VDD`` and ``VSS`` in the abstract,
on which the top's bumps land. The M8 straps are blocked strap by strap,
and the gaps between them are left open. Spans count from the lower left
corner of the die, along x on the north and south edges and along y on the
west edge.

.. Printed by flow/views_report.py: pins

Printed by make views from the layout of commit 2205170 (layout input sum 57b6270c9256).

The abstract is 191.97 x 120.69 um, blocked on M1, M2, M3, M4, M5, M6, M7 over the whole die, and on M8 in 19 rectangles.

.. list-table::
   :header-rows: 1

   * - Pins
     - Count
     - Side
     - Layers
     - Span along the edge (um)
   * - ``exc_*``
     - 207
     - north
     - M5
     - 1.54 to 190.44
   * - ``tm_*``
     - 132
     - north
     - M7
     - 64.58 to 127.39
   * - ``ntf_*``
     - 66
     - south
     - M5, M7
     - 98.59 to 111.58
   * - ``mem_*``
     - 260
     - south
     - M5, M7
     - 111.79 to 163.62
   * - ``apb_*``
     - 81
     - west
     - M4, M6
     - 74.50 to 119.33
   * - ``pclk``
     - 1
     - west
     - M4
     - 73.92 to 73.94
   * - ``presetn``
     - 1
     - west
     - M6
     - 73.34 to 73.38
   * - ``clk``
     - 1
     - west
     - M4
     - 72.77 to 72.79
   * - ``rst_n``
     - 1
     - west
     - M6
     - 72.26 to 72.29
   * - ``tck``
     - 1
     - west
     - M4
     - 71.66 to 71.69
   * - ``trst_n``
     - 1
     - west
     - M6
     - 71.10 to 71.14
   * - ``tap_*``
     - 3
     - west
     - M4, M6
     - 69.41 to 70.58
   * - ``test_mode``
     - 1
     - west
     - M6
     - 68.86 to 68.90
   * - ``scan_*``
     - 33
     - west
     - M4, M6
     - 50.35 to 68.33

.. list-table::
   :header-rows: 1

   * - Supply
     - Layer
     - Straps
     - Direction
     - Straps of each width (um)
     - Centres (um)
   * - ``VDD``
     - M9
     - 15
     - vertical
     - 15 of 2.00
     - 10.50 to 185.50
   * - ``VSS``
     - M9
     - 15
     - vertical
     - 15 of 2.00
     - 4.50 to 179.50

.. End of the printed table

The top must leave these keep-outs:

* No wire of the top may cross the block on M1 to M7.
* On M8 and M9 the top may draw only supply wires over the block, each on
  the block's straps of its own net. The abstract does not block the gaps
  between the straps, so the top's own rules must keep them clear.
* The south edge needs routing room for the 326 notification and memory
  pins, which stand 0.2 um apart over 65 um on M5 and M7.

Bumps
-----

The supply enters through VDD and VSS bumps on a 50 um checkerboard. In the
block's own coordinates the bumps stand at x = 20, 70, 120 and 170 um and
y = 10, 60 and 110 um, with VDD where (x - 20) / 50 + (y - 10) / 50 is even:

.. list-table::
   :header-rows: 1

   * - y (um)
     - x = 20
     - x = 70
     - x = 120
     - x = 170
   * - 110
     - VDD
     - VSS
     - VDD
     - VSS
   * - 60
     - VSS
     - VDD
     - VSS
     - VDD
   * - 10
     - VDD
     - VSS
     - VDD
     - VSS

Under each bump a pair of M9 straps runs 6 um apart, VDD 3 um east of the
bump centre and VSS 3 um west. Sign-off fed each rail at three points on its
strap under every bump of that net, 6 um apart along it, and found a static
drop of 2.06% on VDD and 1.74% on VSS at the workload's power (limit 2.4%).
That figure holds only when the top's bumps land on these sites with pads
that cover the three points. The top must place the block so that its own
bump grid falls on these sites with VDD and VSS the same way round.

Clocks and resets
-----------------

* ``clk`` 1.176 ns, ``pclk`` 10 ns and ``tck`` 20 ns are asynchronous to each
  other. The top must not relate them.
* Each reset asserts asynchronously and is released through a two-flop
  synchronizer in its own domain. All other flops reset synchronously, so the
  domain's clock must run while its reset is low.

.. list-table::
   :header-rows: 1

   * - Reset
     - Hold low for
     - While low
     - After release
   * - ``rst_n``
     - at least four ``clk`` cycles
     - every core flop is reset, the ready outputs fall at once, and a memory
       request or management response not yet taken is withdrawn
     - once ``rst_n`` has been high over three ``clk`` edges, the epoch bit
       changes, the block writes every word of the event-state, tag,
       descriptor and backlog SRAMs (256 cycles), and the ready outputs stay
       low and APB accesses end with ``apb_slverr`` until ``STATUS[0]`` is
       set, and so do those whose setup phase begins within one ``pclk``
       cycle after the ready outputs rise
   * - ``presetn``
     - at least two ``pclk`` cycles
     - ``apb_ready`` is low, and the core side is not reset
     - no access is repeated or invented
   * - ``trst_n``
     - asserted at power-up, with ``tck`` running or stopped
     - ``tap_tdo`` is low and any BIST request is withdrawn, while a BIST run
       in the core goes on
     - the TAP flops are reset on the first two ``tck`` edges, which leave
       it in Test-Logic-Reset with ``IDCODE`` selected whatever TMS holds;
       the third edge follows TMS

The domains may be reset in any order, and each alone. Memory must answer or
drop every request from before a core reset before the next core reset is
released, because the tag's epoch is one bit. ``trst_n`` must be asserted at
power-up. Without ``tck`` edges the TAP stays in reset and can never start the
BIST.

Test access port and BIST
-------------------------

The TAP follows IEEE 1149.1, apart from its reset (Clocks and resets), with a
4-bit instruction register and no boundary scan. TDI and TMS are sampled on
the rising edge of ``tck``, and TDO changes on the falling edge. Data
registers shift least significant bit first.

.. list-table::
   :header-rows: 1

   * - Instruction
     - Code
     - Data register
   * - ``IDCODE``
     - 0001
     - 32 bits, 0x11C7_0001, whose manufacturer field is left for chip
       integration to assign
   * - ``BIST_CTRL``
     - 1000
     - 1 bit: 1 requests a BIST run, 0 withdraws the request
   * - ``BIST_STATUS``
     - 1001
     - 16 bits: ``[0]`` done, ``[1]`` pass, ``[2]`` refused (done stays
       clear), ``[3]`` running, ``[13:4]`` one fail flag for each SRAM
   * - ``BYPASS``
     - 1111 and every other code
     - 1 bit

A BIST run goes as follows:

1. Reset the TAP with ``trst_n`` and ``tck`` running, or with five ``tck``
   cycles at TMS high. The core must be out of reset, initialized and idle.
2. Load ``BIST_CTRL`` and update it with 1.
3. Load ``BIST_STATUS`` and read it until bit 0 or bit 2 is set. A request
   that meets any notification, management request, fill, queue write or
   presentation in progress is refused (bit 2) and does not run.
4. Update ``BIST_CTRL`` with 0, since a request still held starts another
   run after the core's initialization. Then reset the core before it is
   used again, because March C- overwrites every SRAM.

The run takes about 2,600 ``clk`` cycles. A pass reads ``0x0003`` (done and
pass, no fail flag). A failing SRAM sets its flag and clears pass. The flags
from bit 4 up are ``u_asn_data0`` to ``u_asn_data3``, ``u_asn_tag``,
``u_es0``, ``u_es1``, ``u_qd0``, ``u_qd1`` and ``u_vpb``. The testbench
plants a stuck-at-1 at address 77, bit 13, and reads these results:

.. list-table::
   :header-rows: 1

   * - Fault planted in
     - ``BIST_STATUS``
   * - none
     - ``0x0003``
   * - ``u_asn_data0``, ``u_asn_data2``, ``u_asn_tag``, ``u_es1``, ``u_qd1``
     - ``0x1551``
   * - ``u_asn_data1``, ``u_asn_data3``, ``u_es0``, ``u_qd0``, ``u_vpb``
     - ``0x2AA1``

The testbench's ``bist`` run checks the pass bit and the fail flags of these
three runs, with a TAP reset during the passing one. Sign-off ran the
testbench on the final netlist as well.

Scan
----

Sixteen chains hold the 9,134 scan flops. Chains 0 to 13 shift on ``clk``
with 640 to 643 flops each, chain 14 on ``pclk`` with 89 and chain 15 on
``tck`` with 74, so no chain mixes clocks. Chain ``n`` runs from
``scan_in[n]`` to ``scan_out[n]``, and ``build/ipc/scan_chains.txt`` lists
every chain in shift order. Every chain is marked there as inverting.

* ``scan_en`` selects the scan input of every flop and is the test enable of
  every clock gate, so all gates pass the clock while it is high.
* ``test_mode`` connects each reset pin straight to its domain, past its
  synchronizer, so the tester controls the resets.
* Both are 0 in functional use. The ``shift`` constraints time every clock at
  10 ns with both at 1.

``make check-scan`` shifts every chain in a gate-level run of the final
netlist. No test patterns were generated at this level.

Figures that rest on estimates
------------------------------

The kit's SRAM views are typical only. The figures below therefore rest on
them, or on the SRAM power that the specification states (1.5 mW for each
256x64 macro and 0.8 mW for each smaller one at one access per cycle), and
are estimates:

* every timing slack on a path into or out of a macro (10% derate applied),
  and the minimum period that the timing models state, which is the period
  less the worst setup slack over every path,
* the workload power and the static IR drop, which count each macro with the
  power of its typical view and the stated power added on top,
* the SRAM power that the project's power check reports beside the
  standard-cell power (from the typical views).

The drop is therefore pessimistic by the typical views' share. Of the
workload's 30.5 mW, 28.6 mW was in the macros, and the stated power makes
11.5 mW of that, so 17.1 mW of the power behind the drop figure comes from
the typical views on top of the stated power. The port timing above does not
rest on the SRAM views, because every port with a budget under 800 ps has a
flop next to its pin (*Interrupt presentation controller: design plan*, Port
budgets).
The idle and quarter-load ratios are of standard-cell power only and do not
rest on the SRAM figures.

Left to the top
---------------

These were not checked at this level:

* Flat timing with the top's own port registers and clock tree. Sign-off
  times the block against its budgets from the mean arrival. Hold inside the
  block is +9.7 ps at FF, which leaves little for what flat timing can add
  inside it.
* The static drop with the top's grid and bumps. The block's 2.06% adds to
  the top's own drop, and the 3% at 1.25 times full load is shared between
  the levels.
* Paths of the timing models under exceptions with ``-to`` or ``-through``,
  which the model writer leaves out. The reset inputs, for one, appear as
  setup arcs to their clocks, which is tighter than their bound.
* The abstract's obstructions against the GDS. ``make abstract-check``
  compares each release's outline, pin names, pin layers and pin shapes with
  its GDS, but not the blocked areas.
* The SRAMs' layout. The kit ships no GDS for them, so they stay abstract in
  ``ipc.gds``.
