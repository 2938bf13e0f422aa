Release 1.4: plan of the timing ECO of the 950 MHz grade
========================================================

Release 1.3, the 950 MHz grade (``ipc_950``), was signed off with +7.7 ps of
setup slack at SS in ``func`` and ``mbist``, 2.3 ps under the +10 ps floor
that the grade was to keep. Release 1.4 (level ``ipc_950_eco``) closes that
floor with a scripted timing ECO on the 1.3 routed database, and leaves 1.3
buildable and unchanged. The function, sources, constraints, clocks, modes,
ports and the 1.3 synthesized netlist, which stays the reference for
equivalence, are those of 1.3; so are the grade's locked limits
(``signoff/ipc_950.limits.toml``), which the level's configuration includes.

The figures below come from sign-off's reports of the 1.3 layout in the
release run of ``852c393`` (1.3 sign-off: setup +7.7 ps at SS, hold +10.4 ps
at FF), and from the stage's estimate (``make grade-eco-estimate``), which
makes the stage's edits in memory on the same database and its extracted
parasitics and times them there.

Endpoints under +15 ps at SS
----------------------------

Eighteen endpoints are under +15 ps at SS, the same in ``func`` and
``mbist``. All are one class: ``tm_req_data`` into the port's head and skid
registers. Between +15 and +25 ps stand 17 more ends of that class, 18 ends
of ``tm_rsp_ready`` into ``u_tm_port.out_data`` (+16.1 to +22.4 ps), and
``tm_req_valid`` into the head gate's enable (+17.15 ps) and into
``u_tm_port.ready`` (+21.2 ps). They meet the aim and the stage leaves them.

.. list-table::
   :header-rows: 1

   * - Endpoint
     - From
     - Setup, SS (ps)
     - Hold, FF (ps)
   * - ``u_tm_port.head[28]``
     - ``tm_req_data[56]``
     - +7.7
     - +32.3
   * - ``u_tm_port.skid[1]``
     - ``tm_req_data[1]``
     - +7.8
     - +32.7
   * - ``u_tm_port.skid[18]``
     - ``tm_req_data[45]``
     - +8.4
     - +33.2
   * - ``u_tm_port.skid[17]``
     - ``tm_req_data[44]``
     - +9.2
     - +32.8
   * - ``u_tm_port.head[9]``
     - ``tm_req_data[21]``
     - +9.6
     - +38.3
   * - ``u_tm_port.skid[29]``
     - ``tm_req_data[57]``
     - +9.7
     - +32.1
   * - ``u_tm_port.head[14]``, ``skid[0]``
     - ``tm_req_data[41]``, ``[0]``
     - +9.8
     - +29.2, +31.7
   * - ``u_tm_port.head[16]``, ``skid[32]``, ``head[32]``
     - ``tm_req_data[43]``, ``[62]``, ``[62]``
     - +10.5 to +11.2
     - +29.1 to +30.2
   * - ``u_tm_port.head[7]``, ``head[17]``, ``head[29]``, ``head[0]``,
       ``skid[10]``, ``head[30]``, ``head[19]``
     - ``tm_req_data[19]``, ``[44]``, ``[57]``, ``[0]``, ``[22]``, ``[60]``,
       ``[46]``
     - +13.0 to +15.0
     - +24.6 to +38.5

*Cause.* The worst path, ``tm_req_data[56]`` into ``head[28]``, runs from
the pin through the port's input buffer (22 ps), the head register's input
gate ``_062021_`` (AO32, 54 ps) and four hold buffers (136 ps) to the
register. The hold buffers are 64% of the path from the pin. At FF the same
register holds with +32.3 ps, 22 ps over sign-off's +10 ps floor, so about
one and a half of those buffers do not buy hold that the register needs.
Every one of the eighteen endpoints has the same shape: hold buffers on its
register's own leg, and hold at FF of +24.6 to +38.5 ps.

By their names, 197 of the legs' 272 hold buffers come from the clock
stage's repair (10 ps margin, placement estimates), 70 from the route
stage's (5 ps, global routes) and 5 from the repair on extracted wires in
1.3's ECO stage. That last repair found no hold violation and still added
450 buffers: the layout tool's hold repair pads ends that meet hold by a
narrow margin, which it reports as 690 ends "too narrow for coupling and
variation". Repairs on estimates that priced these legs' hold short, and
padding on top, left the legs with more delay than they need.

*Where the hold buffers stand.* The plan for this release, taken from the
derivative's closure, expected hold buffers between the pins and the fork
from which the head and skid legs part. Read again on the 1.3 database,
there are none: each used pin of ``tm_req_data`` (34 of 64) reaches its fork
through its input buffer alone, and every hold buffer on these paths stands
on a register leg, after the head register's input gate or straight before
the skid register. For ``tm_req_data[51]``, whose path the derivative's
closure cited, the three BUFx4 stand on the skid leg (``hold6717`` to
``hold6719``, with a BUFx2 after them); the head leg carries two BUFx2 and a
BUFx4 after the input gate. The 68 legs carry 272 hold buffers.

*The port gate copies.* On the extracted wires, the registers of the head
gate's two copies arrive 29 and 32 ps after the mean arrival of ``clk`` at
the registers, and those of the skid gate and its two copies 21 to 24 ps
after it, where the clock stage aimed at 8 ps before it. The back and out
gates and their copies are within 4 ps of the mean, and the head gate itself
+4.6 ps.

The stage
---------

A scripted stage (``ipc_950_eco/eco.tcl``) on the 1.3 final database and
its extracted parasitics, in the layout scripts' own terms, with the grade's
libraries, constraints and cell rules (no SLVT, no sub-x1 drive). Its build
folder is ``build/ipc_950_eco``.

1. *Port gate balance.* The delay buffer next to each copy is taken out
   while that brings the copy's registers nearer to 8 ps before the mean;
   the first buffer, which takes the long tap wire, stays. The copies
   themselves are not touched. By the estimate five buffers go: those next
   to the head gate's copies 1 and 2 and to the skid gate and both its
   copies, whose registers then arrive +6.8, +2.4, -2.1, -2.4 and -4.2 ps
   from the mean.
2. *Hold buffers ahead of the fork.* Any hold buffer between a
   ``tm_req_data`` pin and its fork is taken out. The estimate finds none;
   the stage counts them and says so.
3. *Hold buffers on the register legs.* On each leg whose register has under
   +25 ps of setup at SS after step 1 (the aim of +15 ps and 10 ps to
   spare), hold buffers are taken out, longest at FF first, while the
   register's hold at FF stays at +15 ps or above (the floor, and 5 ps for
   the wires that merged nets gain when routed). Each buffer's loads move to
   its input net. By the estimate 83 go from 60 legs (37 legs lose one, 23
   lose two); 8 legs keep all of theirs.
4. *Route and extract.* The nets whose pins changed lose their wires and are
   routed again, and only they; then the layout is extracted.
5. *One hold repair, at the register side.* Step 1 clocks the head and skid
   registers about 13 ps earlier at FF, and the scan hops that leave them
   lose that much hold. On the extracted wires, every end whose hold the
   stage took under +12 ps at FF (the floor and 2 ps for the new buffers'
   routes) by more than 0.5 ps gets one RVT hold buffer (BUFx2) beside its
   register pin, and a second if it is still short. The buffer takes only
   that pin, so the delay goes next to the register and on no path that
   another end shares. An end with under 50 ps of setup takes no hold buffer
   and is reported. The layout tool's hold repair is not used, because it
   pads ends that already meet the aim.
6. *Setup.* No end is expected under +15 ps at SS. The stage stops on any
   end whose setup it took under +13.5 ps (the floor and the timer's offset
   below), and on any end whose hold it took under +10 ps. A leg that comes
   out short would get back a buffer that step 3 took out; no sizing is
   planned, and the goals allow none.
7. *Place, route, fill.* New cells go into free sites beside their nets
   (fill is cleared around them) while every other cell is held; a held cell
   that moves stops the stage. The changed nets are routed again, the
   layout is extracted, and fill is put back.

The root gates, the port gate copies and the synchronizer stages are not
touched: the stage stops if any of them, or any other start cell, changes
master, place or orientation. It also stops if the router moves the wires of
a clock net whose pins the stage did not change. Each
cell that the stage takes out is written with its reason to a list that
sign-off's frozen exceptions take (``signoff/ipc_950_eco_frozen.toml``,
copied from the stage's list by ``make grade-eco-frozen-list``).

Estimate
--------

The stage's timer is the layout tool's, on the 1.3 SPEF at SS and FF with
the grade's ``func`` constraints, read again once the SPEF is in. It loads
both corners in one session, while sign-off times each corner alone, and the
constraints put the port budgets on the register nearest the mean clock
arrival, so the two take different reference registers (sign-off at SS
``g_thread[56]...vp_q[7]``, at FF ``g_thread[32]...pending_q[0]``). On the
1.3 layout the stage reads the worst end at +7.0 ps and hold at +10.5 ps,
against sign-off's +7.7 and +10.4. It reads the legs' setup up to 3.5 ps
under sign-off and their hold up to 1.6 ps over it, and the two outputs of
the north port reset synchronizer, ``tm_rsp_valid`` and ``tm_req_ready``,
at +8.3 and +12.3 ps, where sign-off reads +57.1 and +61.9 ps. The stage
does not touch that path. A net that an edit merges keeps only its first
half's parasitics until it is routed, which prices it a little fast.

.. list-table::
   :header-rows: 1

   * - After
     - Ends under +15 ps, SS
     - Worst of the legs, setup SS (ps)
     - Worst of the legs, hold FF (ps)
   * - 1.3 final
     - 22 (20 legs, 2 outputs)
     - +7.0 (``head[16]``)
     - +21.0 (``skid[7]``)
   * - step 1, port gates balanced
     - 61
     - -15.7 (``skid[1]``)
     - +23.4 (``head[4]``)
   * - step 3, hold buffers taken out
     - 2 (the outputs)
     - +30.3 (``head[10]``)
     - +15.0 (``skid[1]``)
   * - step 5, hold buffers added (in memory)
     - 2 (the outputs)
     - +30.3
     - +15.0

Step 3 takes out 83 hold buffers from 60 legs. After it, the 14 ends that
step 1 took under +12 ps at FF are scan hops into ``SI`` pins from head and
skid registers (into ``u_tm_port.back_data``, ``head[6]``, ``head[7]`` and
ring-array registers of threads 36 to 38), at +3.8 to +11.3 ps, each with
over 800 ps of setup. One hold buffer each takes them to +16.5 to +25.0 ps.
The head gate's copies, now clocked earlier, keep ``tm_req_valid`` into
their enables above +15 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - Estimate
     - Goal (estimate and a tenth)
   * - cells removed
     - 88 (5 delay buffers, 83 hold buffers)
     - at most 96
   * - cells added
     - 14 hold buffers
     - at most 15
   * - cells resized
     - 0
     - at most 0
   * - cells moved
     - 0
     - 0
   * - nets routed again
     - 199 (88 deleted, 97 changed, 14 new); about 206 with the router's
       neighbours, which in the 1.1 ECO were 37 of 540 changed nets
     - at most 226
   * - setup, SS, ``func`` and ``mbist``
     - the legs at +30.3 ps or more; the worst end then ``tm_rsp_ready``
       into ``out_data[4]``, +16.1 ps in sign-off's 1.3 reading, which the
       stage does not touch
     - at least +10 ps, aim +15 ps
   * - hold, FF
     - +10.4 ps (``apb_wdata`` into ``held_wdata``, untouched); the legs at
       +15 ps or more and the padded scan hops at +16.5 ps or more
     - at least +10 ps

Sign-off counts a net as rerouted when it is new, deleted, or has other
wires than at the start, so each buffer taken out counts its deleted output
net and its changed input net.

Other figures
-------------

- Leakage at SS moves by the cells taken out and added: 88 RVT and LVT
  buffers out, 14 RVT in, a few microwatts against 1.3's 0.198 mW and the
  grade's 0.27 mW line.
- Drop: no grid or macro changes; 1.3's 2.27% is expected to stand.
- Power ratios, gating, idle SRAM enables, SLVT share (0%), scan (16 of 16
  chains), four-state, floorplan figures and the synchronizer check run on
  the ECO's final netlist as for 1.3. Scan chains keep their order: the
  stage adds and removes buffers only, and its own buffers sit on scan hops,
  which the scan check shifts through.
- The fill put back around the changed cells is checked against the
  threshold implant rules, against 1.3's count (``checks/implant.py``).
- Ports, pins, pin order and outline do not change, and the abstract check
  compares 1.4's abstract with its GDS. The timing models change: in the FF
  model the hold margin of ``tm_req_data`` falls from +20.8 to +38.5 ps to
  about +15 ps, and the head and skid registers' clocks and the port gates'
  enables move by about 23 ps at SS. A top that times this block flat reads
  hold 4 to 6 ps worse than the block alone, which the +15 ps target on the
  legs leaves room for.

Risks
-----

- The routed merged nets may read a few ps apart from the estimate. The
  stage stops rather than hand on an end under its floors.
- The detailed router may rip up neighbours of the changed nets; sign-off
  counts them. The estimate takes the 1.1 share.
- An end that one or two hold buffers cannot close, or that has no setup to
  carry one, stops the stage and is reported.
