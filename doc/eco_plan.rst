Release 1.1: plan of the functional ECO
=======================================

Release 1.1 adds the counter ``CNT_DROP_THREAD`` at APB offset 0x05C (the
interface specification, APB registers). It counts the events dropped
because a direct presentation's thread, or an escalation's thread, is
``NUM_THREADS`` or more. At bring-up these drops could not be told apart from
the three other causes that ``CNT_DROP`` counts. Release 1.0 stays as it was
signed off: its RTL, testbench, constraints, flow scripts and sign-off
configuration are unchanged, and the change is carried as patches applied to
a copy of the sources (``eco/rtl.patch``, ``eco/tb.patch``).

RTL change
----------

The change is confined to the APB register file (``ipc_apb_regs``):

* ``COUNTERS`` goes from 7 to 8, so the generate loop gives an eighth counter
  with its own clock gate ``g_counter[7].u_counter_gate``, hung on the root
  gate's clock like the other seven.
* A new registered increment, ``increment[7]``, takes the match stage's drop
  pulse ``cnt_drop_match``. That pulse is raised only for a direct
  presentation to a thread out of range and for an escalation to a thread out
  of range, so it stands for exactly the events that the new counter counts.
  The same pulse still goes into ``increment[2]`` for ``CNT_DROP``.
* The counter decode ``is_counter`` reaches 0x05C, so a read returns the new
  count and an access there no longer ends in ``apb_slverr``. The read mux
  gains the eighth counter.
* The root gate's enable includes the new increment through ``counting``, as
  for the other increments.

Nothing else changes: no port, no clock, no reset, no crossing. A clearing
write and an event in the same cycle behave as for the seven counters (the
event is counted after the clear).

Registers whose next state changes
----------------------------------

.. list-table::
   :header-rows: 1

   * - Registers
     - Change
   * - ``u_apb_regs.response_rdata[31:0]``
     - read mux with the eighth counter at 0x05C
   * - ``u_apb_regs.response_error``
     - 0x05C is a listed offset
   * - ``u_apb_regs.u_root_gate`` (clock gate enable)
     - opens while ``increment[7]`` is nonzero
   * - ``u_apb_regs.g_counter[7].count[31:0]``, ``increment[7]``, the new clock gate
     - new

``eco/changed_registers.txt`` lists the first three. Every other register
keeps its routed fan-in cone. Sign-off's equivalence check compares the
patched layout's netlist with the resynthesized one register by register, so
a register left out of the list by mistake fails there.

ECO on the routed layout
------------------------

The ECO starts from the 1.0 routed and filled database and keeps the outline,
ports, pins, the placement of every 1.0 cell and the clock tree.

1. Synthesis of the patched copy with the 1.0 script and settings. This
   netlist is the ECO's synthesized netlist for sign-off.
2. The patch (``eco/netlist_patch.py``). Nets are compared by structure, with
   buffers and inverter pairs taken as wires, registers and macros as cut
   points, and the inputs of symmetric gates in any order. For each changed
   register, and each input of a new register, the new netlist's net is
   taken from a routed net of the same structure where there is one, and is
   otherwise built from copies of the new netlist's gates. Routed gates left
   without a load are removed. The new flops are scan flops.
3. Clocks. The new clock gate joins the clock net of ``g_counter[6]``'s gate,
   and drives its 32 flops through one BUFx12f, as that gate does. The two
   increment flops join the clock net of ``increment[6]``.
4. Scan. The 34 new flops go into clk chain 0, the westmost, between the two
   neighbouring flops where they add the least wire, in nearest-neighbour
   order. The chain list is rewritten with them.
5. Placement. Each new register starts on the place of its sibling in 1.0
   (``g_counter[6]`` for ``g_counter[7]``, bit by bit, and ``increment[6]``
   for ``increment[7]``), and each new gate at the mean of the cells it
   connects to, held to the box of the register file. Fill is taken out
   within 2 um of each new cell, and the new cells are legalized with every
   1.0 cell held FIRM. The stage reports any held cell that moved all the
   same.
6. Routing. Touched nets lose their wires, the global routes are redone
   incrementally, and the detailed router wires them. Timing repair then
   runs on the extracted wires, with every 1.0 cell and every net that the
   patch did not touch marked dont_touch, so that repair sizes only new cells
   and buffers only touched nets, and no 1.0 path changes. Its buffers are
   legalized with the 1.0 cells held again, and routed.
7. Fill, power connection, and the hand-off views as for 1.0.

Hazards considered
------------------

* Reset. The new counter and increment reset synchronously on the core reset,
  through the same gate enable (``!rst_n``) as the other counters, so a core
  reset clears them even while the root gate would otherwise be closed.
* Clear against count. The generate loop gives the eighth counter the same
  priority as the others: a clearing write loads the increment, so an event
  of that cycle is kept.
* APB wait states. The read mux stays within one core cycle, so an access to
  0x05C has the same three wait states as any register.
* Scan. The new flops are scan flops on the clk chain; the chain stays on one
  clock and ends on no synchronizer.
* Clock gate. The new gate has its test enable on ``scan_en``, like its
  neighbours, and its enable is registered logic of the core domain.
* Timing. The read mux path from ``access_addr`` into ``response_rdata`` grows
  by one mux input; its slack before and after is in the ECO record.
