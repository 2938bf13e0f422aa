Integration notes
=================

The block ``ipc`` is handed to the processor top as a hard macro with the
views below. All of them are rebuilt from the repository by ``make views``.

.. list-table::
   :header-rows: 1

   * - View
     - File under ``build/ipc``
   * - layout
     - ``ipc.gds``
   * - abstract
     - ``views/ipc.lef``
   * - timing, slow and fast corners
     - ``views/ipc_ss.lib``, ``views/ipc_ff.lib`` (each written in a session of
       its own, so the fast view has fast clock-to-output)
   * - netlist
     - ``7_final.v``
   * - parasitics
     - ``7_final.spef``
   * - constraints
     - ``7_final.sdc`` and the mode files in ``constraints/``

Outline and pins
----------------

The die is 191.97 x 120.69 um. Signals use M1 to M7. The supply mesh ends on
M8 and M9 and is fed by VDD and VSS bumps on a 50 um checkerboard over the
block. The pin sides follow the plan: the thread management port and the
exception lines on the north edge (exception pins in thread order from west
to east), the notification and memory ports on the south edge, and APB, the
test access port, scan, clocks and resets on the west edge.

Clocks and resets
-----------------

* ``clk`` 1.176 ns, ``pclk`` 10 ns and ``tck`` 20 ns are asynchronous to each
  other. The top must not relate them.
* Port budgets count from the mean clock arrival at the block's registers, so
  the top balances its own port registers against the block's clock latency
  (257 ps at SS in the final layout), not against the clock pin.
* ``rst_n`` must be held low for at least four ``clk`` cycles.
* Memory must answer or drop every request from before a core reset before the
  next core reset is released, because the tag's epoch is one bit.
* ``trst_n`` must be asserted at power-up. Without ``tck`` edges the TAP stays
  in reset and can never start the BIST.

Scan
----

Sixteen chains are stitched by placement: chains 0 to 13 on ``clk``, chain 14
on ``pclk`` and chain 15 on ``tck``. ``scan_en`` is the clock gates' test
enable, and ``test_mode`` routes the reset pins straight to their domains.
``build/ipc/scan_chains.txt`` lists every chain in shift order.

Figures that rest on estimates
------------------------------

The kit's SRAM views are typical only. The figures below therefore rest on
them, or on the SRAM power that the specification states (1.5 mW for each
256x64 macro and 0.8 mW for each smaller one at one access per cycle), and
are estimates:

* every timing slack on a path into or out of a macro (10% derate applied),
* the workload power and the static IR drop, which count each macro with the
  power of its typical view plus the stated power,
* the SRAM power that the project's power check reports beside the
  standard-cell power (from the typical views).

The idle and quarter-load ratios are of standard-cell power only and do not
rest on the SRAM figures.
