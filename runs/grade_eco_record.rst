Release 1.4: timing ECO of the 950 MHz grade
============================================

Release 1.4 (level ``ipc_950_eco``) is the 1.3 routed layout of the 950 MHz
grade with a scripted timing ECO (``ipc_950_eco/eco.tcl``), planned and
estimated before its first run (*Release 1.4: plan of the timing ECO of the
950 MHz grade*). The sources, constraints and synthesized netlist are 1.3's,
and 1.3 still builds byte for byte: the stage only reads ``build/ipc_950``.
Layout runs use eight threads. The figures below come from the recording
sign-off of the stage's layout and from the project's checks on the same
netlist (commit ``728ae0e`` holds the record), and the release run at the
end repeated them.

Endpoints under +15 ps
----------------------

1.3's sign-off had 18 endpoints under +15 ps at SS, all ``tm_req_data``
into the port's head and skid registers, the same in ``func`` and
``mbist``. 1.4's sign-off has none.

.. list-table::
   :header-rows: 1

   * - 
     - 1.3
     - 1.4
   * - ends under +15 ps, SS, ``func`` and ``mbist``
     - 18 (``tm_req_data`` into ``head`` and ``skid``)
     - 0
   * - worst setup, SS
     - +7.7 ps, ``tm_req_data[56]`` into ``head[28]``
     - +19.3 ps, ``tm_rsp_ready`` into ``out_data[4]``
   * - worst of the 68 register legs of ``tm_req_data``, setup SS
     - +7.7 ps
     - +34.3 ps, ``tm_req_data[22]`` into ``skid[10]``
   * - worst of those legs, hold FF
     - +20.8 ps
     - +14.8 ps, ``tm_req_data[45]`` into ``head[18]``
   * - worst hold, FF
     - +10.4 ps, ``apb_wdata[14]`` into ``held_wdata[14]``
     - +10.4 ps, the same path
   * - worst scan hop out of a head or skid register, hold FF
     - +16.0 ps
     - +11.5 ps, ``head[17]`` into a ring register of thread 36

The cause is in the plan: the legs carried more hold buffers than their
hold needed (hold at FF +24.6 to +38.5 ps on the 18 ends), put there by
repairs before extraction and by the layout tool's padding of ends that meet
hold narrowly, and the head and skid gates' copies were clocked 21 to 32 ps
after the mean arrival where the clock stage aimed at 8 ps before it. No hold
buffer stood between a pin and its fork.

Runs of the stage
-----------------

The estimate (``make grade-eco-estimate``) first put hold back with the
layout tool's repair, which added 24 buffers on 14 ends. After the review
(*Design review*, Review of the 950 MHz grade's timing ECO), the stage adds
its own hold buffers, counts nets as sign-off does, reads the constraints
again once the SPEF is in, and stops on any fault of its own checks. The
estimate that set the goals was made then, before the first run: 88 cells
taken out, 14 added, none resized, 199 nets.

*Run 1* stopped at its own checks::

  hold: u_tm_port.out_data[53]$_SDFFE_PP0P_/D 12.1 -> 12.0 ps
  eco: setup of u_tm_port.out_data[53]$_SDFFE_PP0P_/D 2.3 ps
  Error: eco.tcl, 193 eco: 1 faults

The routed neighbours had moved ``out_data[53]`` 0.1 ps under the +12 ps
aim, and its hold buffer cost it the setup that ``tm_rsp_ready`` needs. An
end now takes a hold buffer only if the edits cost it more than 0.5 ps of
hold, and never with under 50 ps of setup.

*Run 2* passed the stage's checks, in 21 seconds::

  port gates: u_tm_port.u_head_gate.u_icg_copy1 drives 12 registers at +32.0 ps from the mean, +6.8 ps after the balance; taken out: port_gate_delay4952
  port gates: u_tm_port.u_skid_gate.u_icg_copy2 drives 10 registers at +21.0 ps from the mean, -4.2 ps after the balance; taken out: port_gate_delay4960
  fork: 0 hold buffers between a pin of tm_req_data and its fork taken out
  legs: 68 register legs of tm_req_data, 83 hold buffers taken out
  route: 83 nets routed again after the edits
  hold: 14 ends that the edits took under +12.0 ps at FF
  place: 14 new cells legalized, 906 fill cells cleared, 136807 cells held, 0 of them moved
  route: 28 nets routed again after the hold repair
  final: legs' worst setup 30.4 ps at u_tm_port.skid[10]$_DFF_P_/D, worst hold 15.1 ps at u_tm_port.skid[14]$_DFF_P_/D
  nets: 88 deleted, 97 changed, 14 new

The router ended both rounds with no violation. Five delay buffers went
(next to the head gate's copies 1 and 2 and to the skid gate and its two
copies), 83 hold buffers from 60 legs, and 14 BUFx2 RVT hold buffers went in
beside the scan hops that the balance took under +12 ps at FF.

*Its whole sign-off* passed every group but ``frozen`` and the open record.
``frozen`` failed ``clock_tree`` on five changes, the five copies, which now
hang on the delay buffer before the one taken out. The stage's list of
exceptions named only the cells it took out. It now also names the five
copies with the reason; the stage ran again and gave the same DEF and
database byte for byte.

*The recording sign-off* (``signoff run signoff/ipc_950_eco.toml
--record``, 16 minutes) passed 30 groups, ``frozen`` 8 of 8 with 10
clock-tree and 88 placement exceptions, and failed ``record`` only on its
pending row, which was then taken out::

  figures: ... power_mw=33.475 period_ns=1.052 setup_slack_ns=0.019278 hold_slack_ns=0.010406 ...
  PASS  goals        14 of 14 items passed

.. list-table::
   :header-rows: 1

   * - Figure
     - Goal
     - Sign-off
   * - setup slack, SS
     - at least +10 ps (aim +15)
     - +19.3 ps
   * - hold slack, FF
     - at least +10 ps
     - +10.4 ps
   * - cells added, removed, resized, moved
     - at most 15, 96, 0, 0
     - 14, 88, 0, 0
   * - nets rerouted
     - at most 226
     - 199 (the router rerouted no neighbour)

The stage's timer read the legs about 4 ps under sign-off in setup (+30.4
against +34.3 ps) and about as sign-off in hold. It read the scan hops out
of the head and skid registers up to 1.6 ps over sign-off, as the review
expected, so three hops that it left without a hold buffer are at +11.5 to
+12.2 ps in sign-off, above the floor.

Worst setup paths of the recording sign-off, ``func`` at SS (``make
worst-paths``)::

  tm_rsp_ready   u_tm_port.out_data[4]              +19.3  input budget
  tm_rsp_ready   u_tm_port.out_data[20]             +20.2  input budget
  tm_req_valid   u_tm_port.u_head_gate.u_icg_copy2  +20.2  input budget, into an early clock
  tm_req_valid   u_tm_port.u_skid_gate.u_icg        +20.2  input budget, into an early clock

The enables of the balanced copies moved from +41 to +20 ps, as the review
said they would, and stay above the aim.

Checks of the final netlist
---------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - 1.3
     - 1.4
   * - power ratios, TT (idle, quarter)
     - 8.1%, 33.2%
     - 7.8%, 33.0%
   * - power ratios, SS
     - 14.3%, 37.5%
     - 14.0%, 37.3%
   * - standard-cell leakage at SS, full load (power check)
     - 0.198 mW
     - 0.197 mW (line 0.27 mW)
   * - the same from the kit's state-independent values (``make grade-eco-leakage``)
     - 0.2025 mW
     - 0.2021 mW
   * - flops behind clock gates
     - 99.1%
     - 99.1%
   * - SRAM enabled in an idle cycle
     - 0 in 2,500 cycles
     - 0 in 2,500 cycles
   * - SLVT cells
     - 0.0%
     - 0.0% of 59,404 (LVT 9.2%)
   * - scan chains
     - 16 of 16
     - 16 of 16 (9,168 listed flops)
   * - four-state, RTL and netlist, both epochs
     - 11 of 11 outputs known
     - 11 of 11 outputs known
   * - floorplan figures
     - 1.59:1, 54.3% at the start
     - 1.59:1, 54.3% at the start and 60.1% final
   * - drop, VDD and VSS
     - 2.27%, 1.91%
     - 2.27%, 1.91%; worst points at ``u_asn_data0`` (74.72, 22.27) and ``u_es0`` (112.08, 21.89), as in 1.3
   * - synchronizer stages
     - 63 of 63 LVT
     - 63 of 63 LVT; the all-RVT synthesized netlist refused
   * - threshold implants of the GDS (``make grade-eco-implant-check``)
     - 0 violations
     - 0 violations; a 54 nm LVT sliver refused

Every check refused its bad inputs (15 of 15 for the netlist checks). Each
synchronizer's first stage leaves the same time to resolve at SS in
``func`` and ``mbist`` (``make grade-eco-synchronizers``):

.. list-table::
   :header-rows: 1

   * - Synchronizers into ``clk``
     - Worst resolution time, SS, ``func`` and ``mbist`` (ps)
   * - north and south port reset
     - 880.7, 883.9
   * - core reset
     - 886.2
   * - APB request toggle and reset flags (``u_apb_regs.u_core_sync``)
     - 901.3
   * - BIST start from the TAP (``u_mbist.u_request_sync``)
     - 905.1

Into ``pclk`` they keep 9,833.8 ps or more, into ``tck`` 19,819.5 ps or more.
The kit gives no resolution time constant, so no failure rate is computed.

Second mutant draw on the grade
-------------------------------

Sign-off's second draw (``signoff run signoff/ipc_950.toml --only mutants
--seed 2``, 298 s, on the grade's patched sources, which 1.4 shares) caught
25 of 30 over all modules (bar 26) and 19 of 20 in control logic. We applied
each survivor by hand to a copy of the sources and read it against the
interface specification and the plan.

.. list-table::
   :header-rows: 1

   * - Survivor
     - Change
     - Seen by
     - Test that refuses it
   * - 2
     - ``~rst_n`` stuck at 0 in the intake's capture gate enable
     - no port or figure; it breaks the plan's rule that every gate enable
       but five is ORed with its domain's reset (*Interrupt presentation
       controller: design plan*, Clock gating)
     - ``make grade-gate-resets-bad-case``
   * - 3
     - ``!command_done`` stuck at 1 in ``command_owned``
     - nothing: one extra acknowledge toggle at an APB reset, settled before
       any access can start
     - none
   * - 8
     - BIST address bit 0 inverted at ``u_es0``
     - nothing: the March C- order becomes 1, 0, 3, 2 and its exact reverse;
       40 runs of ``test=bist`` with planted faults gave the same status
       with and without it
     - none
   * - 23
     - the APB register file's root gate enable stuck at 1
     - the plan's idle, with every root gate closed
     - ``make grade-idle-gates-bad-case``
   * - 24
     - the memory port's busy flag keeps only its read and write-back terms
     - nothing that the drained condition counts
     - none
   * - 105 (control)
     - the match stage's busy flag stuck at 0
     - a two to three cycle window for a BIST request, which no test can
       aim at, since the specification gives the request no latency
     - none

``make grade-idle-gates`` runs the derivative's idle clock-gate check on the
grade's RTL, on a copy whose testbench takes the idle window flag and the
clock gate model's report (``ipc_950_eco/idle_tb.patch``); the locked
testbench is not changed::

  CHECK idle-gates PASS 306 gates watched in 4 idle windows (3300 cycles), none open
  grade idle gates bad case: refused, CHECK idle-gates FAIL 306 gates watched in 4 idle windows (3300 cycles), open: u_apb_regs.u_root_gate
  CHECK gate-resets PASS 49 gate instances, 44 ORed with their domain's reset, 5 excepted by the plan
  grade gate resets bad case: refused, CHECK gate-resets FAIL 1 of 49 gate instances without their reset term: u_capture_gate in ipc_intake

Sign-off counts only its own runs, so its draw still reads 25 of 30, one
under its bar, and stays listed. Survivor 2 is refused by a rule of the
plan rather than by behaviour: its capture entry has no reset and is read
only while valid. The power and gating figures were not measured with 23
applied, and no test aims a BIST request at the cycles that 24 and 105
change.

Views
-----

``make grade-eco-views`` wrote the views from the ECO's layout, and the
abstract and SS and FF timing models are in ``views/1.4/``, held by three
``[[rebuilt]]`` entries. The abstract is byte for byte 1.3's, and the
abstract check passes on 1.4 (819 of 819 rectangles, 791 of 791 labels on
their shapes, 6 of 6 bad inputs refused). The mode constraints written for
the top give sign-off's slacks within 0.01 ps in every mode at SS and FF.
The thread management port's worst input setup at the clock pin goes from
-29.4 to -42.7 ps at SS and from -35.3 to -35.0 ps at FF, the largest change
of any worst pin (``make grade-eco-views-compare``).

.. image:: ../doc/layout_1_4.png
   :width: 600

The 1.4 layout (``make grade-eco-picture``): the 88 cells taken out ringed
in blue where they stood, at the north pins and beside the port gates, and
the 14 new hold buffers ringed in red.

Release run
-----------

A clean checkout of ``728ae0e`` with an empty build folder ran ``make
signoff SIGNOFF_FLAGS=--release``, with nothing beside it, on 15 cores, from
20:09 to 23:01 (2 h 51 min), and make ended with exit 0::

  SIGNOFF PASS ipc_950: 31 passed; not applicable: antenna, levels, faults
  SIGNOFF PASS ipc_950_eco: 31 passed; not applicable: antenna, levels, faults
  SIGNOFF PASS ipc: 30 passed; not applicable: frozen, antenna, levels, faults
  SIGNOFF PASS ipc_eco: 31 passed; not applicable: antenna, levels, faults
  SIGNOFF PASS ipc_pwr: 31 passed; not applicable: antenna, levels, faults
  SIGNOFF PASS ipc_16k: 30 passed; not applicable: frozen, antenna, levels, faults

Each held its recorded figures (``record`` 19 of 19), and every project
check, views bad case and abstract check after each passed, each refusing
its bad inputs (15 of 15 netlist bad cases and 6 of 6 abstract bad cases
for every release, and the grade's, 1.4's and the derivative's own). The 1.3
and 1.4 final DEFs of the run are byte for byte those of the development
build. 1.4's sign-off in the run gave setup +19.3 ps at SS, hold +10.4 ps at
FF and 33.48 mW, as recorded. This is the first make that ran every release
and every check to the end.

Not checked
-----------

- The stage's timer and sign-off take different reference registers for the
  port budgets, so the stage reads port paths a few ps apart from sign-off;
  only sign-off's figures are recorded.
- The grade's four-state harness still clocks at 1.176 ns, a netlist run
  with no delays.
- Survivors 3, 8, 24 and 105 of the second draw have no test that refuses
  them; sign-off's second draw stays one under its bar.
