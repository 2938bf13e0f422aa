Runs
====

Slack is at SS with the SDC's derates and uncertainty (setup) and at SS and FF
(hold); before the clock tree the clocks are ideal. Area is the standard-cell
area that the placer reports, taps included, macros not. Overflow is global
routing's; DRC is the detailed router's count. SRAM timing rests on their
typical-only views with a 10% derate, so every slack here is an estimate.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - `First placement <placement_scan_order.rst>`_
     - placement
     - -68.7
     - -68.7
     - -9.8 (ideal clocks)
     - 
     - 
     - 12570
   * - Falling-edge flop moved in its chain
     - placement
     - +104.9
     - 0
     - -9.8 (ideal clocks)
     - 
     - 
     - not kept
   * - `First route <route_stacked_macros.rst>`_
     - detailed route, extracted
     - +121.4
     - 0
     - -27.9
     - 0
     - 1
     - not kept
   * - `Post-route hold ECO, gap between stacked macros <route_stacked_macros.rst>`_
     - ECO on the routed database
     - +49.9
     - 0
     - +10.6
     - 0
     - 0
     - 13360
   * - `First sign-off of a routed layout <signoff_first_layout.rst>`_
     - filled layout, sign-off
     - +14.5 (flow), +22.1 (sign-off)
     - 0
     - +9.4 (flow), +9.0 (sign-off, FF)
     - 0
     - 0
     - 8053 (sign-off's, without fill and taps)
   * - Port buffers after stitching
     - ECO on the routed database
     - +44.2
     - 0
     - +9.2
     - 0
     - 0
     - 13391
   * - `Wider, denser M8/M9 mesh <ir_mesh.rst>`_
     - ECO on the routed database, sign-off power and drop
     - +62.7
     - 0
     - +10.1
     - 0
     - 0
     - 13465
   * - `Whole sign-off run <signoff_whole.rst>`_
     - sign-off, every check
     - +57.1 (sign-off)
     - 0
     - +9.6 (sign-off, FF)
     - 0
     - 0
     - 8087 (sign-off's, without fill and taps)
   * - `Whole sign-off run, 69 threads <signoff_whole.rst>`_
     - sign-off, every check
     - +27.7 (flow), +35.1 (sign-off)
     - 0
     - +10.4 (flow), +9.7 (sign-off, FF)
     - 0
     - 0
     - 8514 (sign-off's, without fill and taps)
   * - `Sign-off of the frozen design <signoff_final.rst>`_
     - sign-off PASS and the project's checks
     - +35.1 (sign-off)
     - 0
     - +9.7 (sign-off, FF)
     - 0
     - 0
     - 8514 (sign-off's, without fill and taps)
   * - `Sign-off from a clean checkout <signoff_clean.rst>`_
     - release sign-off PASS and the project's checks, frozen outline
     - +27.7 (flow), +35.1 (sign-off)
     - 0
     - +10.4 (flow), +9.7 (sign-off, FF)
     - 0
     - 0
     - 8514 (sign-off's, without fill and taps)
   * - `ECO of release 1.1, six trial runs <eco_record.rst>`_
     - ECO on the 1.0 routed database
     - -15.1 to +32.0 (flow, routed)
     - 0 to -583.3
     - +9.7 to +10.4 (flow)
     - 0
     - 0
     - not kept
   * - `ECO of release 1.1 <eco_record.rst>`_
     - ECO on the 1.0 routed database, sign-off PASS
     - +30.6 (flow), +35.1 (sign-off)
     - 0
     - +10.0 (flow), +9.7 (sign-off, FF)
     - 0
     - 0
     - 8544 (sign-off's, without fill and taps)
   * - `Clean checkout, releases 1.0 and 1.1 <eco_record.rst>`_
     - release sign-off PASS of both, and the project's checks
     - +27.7 and +30.6 (flow), +35.1 and +35.1 (sign-off)
     - 0
     - +10.4 and +10.0 (flow), +9.7 and +9.7 (sign-off, FF)
     - 0
     - 0
     - 8514 and 8544 (sign-off's, without fill and taps)
   * - `Release 1.2, five stage runs <pwr_record.rst>`_
     - threshold swap on the 1.1 routed database
     - +15.0 to +15.4 (stage, func at SS)
     - 0
     - +10.6 (stage, FF)
     - 0
     - 0
     - not kept
   * - `Release 1.2, run 5, partial sign-off <pwr_record.rst>`_
     - threshold swap, sign-off's timing, power and drop
     - +15.2 (stage), +15.0 (sign-off)
     - 0
     - +10.6 (stage), +10.2 (sign-off, FF)
     - 0
     - 0
     - 1.1's cells in 1.1's places
   * - `Clean checkout, releases 1.0, 1.1 and 1.2 <pwr_record.rst>`_
     - release sign-off PASS of all three, and the project's checks
     - +35.1, +35.1 and +15.0 (sign-off)
     - 0
     - +9.7, +9.7 and +10.2 (sign-off, FF)
     - 0
     - 0
     - 8514, 8544 and 8544 (sign-off's, without fill and taps)
   * - `Release 1.3, run 1: 1.0's design, RVT first <grade_record.rst>`_
     - 950 MHz grade routed
     - -74.6
     - -290.3
     - +11.1
     - 
     - 
     - not kept
   * - `Release 1.3, runs 2 to 6: port gates rebuilt, SLVT barred <grade_record.rst>`_
     - routed, five runs
     - -2.2 to -65.5
     - -3.2 to -312.0
     - +8.5 to +11.1
     - 
     - 
     - not kept
   * - `Release 1.3, runs 7 to 10: response-gate patch <grade_record.rst>`_
     - routed; run 10 through a whole sign-off, all passed but the record
     - +5.4 to +11.1 (flow), +14.7 (sign-off, run 10)
     - 0
     - +9.4 to +10.8 (flow), +8.0 (sign-off, FF, run 10)
     - 
     - 0 (sign-off, run 10)
     - 8269 (sign-off's, run 10)
   * - `Release 1.3, run 11: synchronizers held LVT <grade_record.rst>`_
     - the released layout; recording sign-off PASS from a clean checkout
     - +7.6 (flow), +7.7 (sign-off)
     - 0
     - +10.7 (flow), +10.4 (sign-off, FF)
     - 
     - 
     - 8236 (sign-off's, without fill and taps)
   * - `Clean checkout, releases 1.3, 1.0, 1.1 and 1.2 <grade_record.rst>`_
     - release sign-off PASS of all four, and the project's checks
     - +7.7, +35.1, +35.1 and +15.0 (sign-off)
     - 0
     - +10.4, +9.7, +9.7 and +10.2 (sign-off, FF)
     - 0
     - 0
     - 8236, 8514, 8544 and 8544 (sign-off's, without fill and taps)
   * - `Release 2.0: first placement of the derivative <derivative_record.rst>`_
     - placed, 54.0% at the floorplan
     - +32.7
     - 0
     - -4.9 (ideal clocks)
     - 
     - 
     - 7970
   * - `Release 2.0, run 1: first whole sign-off <derivative_record.rst>`_
     - routed and signed off; failed ir (2.72% on VDD) and record
     - +47.9 (sign-off)
     - 0
     - +9.8 (sign-off, FF)
     - 2 edges by 2 tracks
     - 0
     - 8253 (sign-off's, without fill and taps)
   * - `Release 2.0, run 2: VDD gap straps <derivative_record.rst>`_
     - routed and signed off; failed only record, now pending
     - +33.0 (flow), +29.7 (sign-off)
     - 0
     - +9.1 (flow), +9.0 (sign-off, FF)
     - 2 edges by 2 tracks
     - 0
     - 8242 (sign-off's, without fill and taps)
   * - `Release 2.0, run 3: hold from tm_req_data after extraction <derivative_closure.rst>`_
     - routed; timing groups of sign-off only
     - +61.3 (flow), +71.0 (sign-off)
     - 0
     - +9.0 (flow), +9.55 (sign-off, FF)
     - 2 edges by 2 tracks
     - 0
     - 8253 (sign-off's, without fill and taps)
   * - `Release 2.0, run 4: recording sign-off <derivative_closure.rst>`_
     - signed off with --record; 29 groups passed, record failed on its pending row, which was then taken out
     - +71.0 (sign-off)
     - 0
     - +9.55 (sign-off, FF)
     - 2 edges by 2 tracks
     - 0
     - 8253 (sign-off's, without fill and taps)
   * - `Release run of all five releases, clean checkout of 852c393 <derivative_closure.rst>`_
     - release sign-off PASS of 1.3, 1.0, 1.1, 1.2 and 2.0 and the checks of the first four, 3 h 21 min on 15 cores; stopped at 2.0's four-state check (no harness), then 2.0's sign-off and checks PASS in a second make at fb9a6ea, 28 min
     - +7.7, +35.1, +35.1, +15.0 and +71.0 (sign-off)
     - 0
     - +10.4, +9.7, +9.7, +10.2 and +9.55 (sign-off, FF)
     - 
     - 0
     - 8236, 8514, 8544, 8544 and 8253 (sign-off's, without fill and taps)
   * - `Release 1.4, run 1: timing ECO of the grade on the 1.3 layout <grade_eco_record.rst>`_
     - stopped by the stage's own check: a hold buffer on out_data[53] took its setup to +2.3 ps (stage's timer)
     - 
     - 
     - 
     - 
     - 0
     - 
   * - `Release 1.4, run 2 <grade_eco_record.rst>`_
     - ECO stage passed its checks; whole sign-off failed frozen on the five rehung port gate copies, then listed
     - +8.2 (stage, reset outputs), +30.4 on the legs (stage); +19.3 (sign-off)
     - 0
     - +10.6 (stage), +10.4 (sign-off, FF)
     - 
     - 0
     - 8228 (sign-off's, without fill and taps)
   * - `Release 1.4: recording sign-off <grade_eco_record.rst>`_
     - signed off with --record; 30 groups passed, record failed on its pending row, which was then taken out
     - +19.3 (sign-off)
     - 0
     - +10.4 (sign-off, FF)
     - 
     - 0
     - 8228 (sign-off's, without fill and taps)
   * - `Release run of all six releases, clean checkout of 728ae0e <grade_eco_record.rst>`_
     - release sign-off PASS of 1.3, 1.4, 1.0, 1.1, 1.2 and 2.0 with every project check, views bad case and abstract check after each, in one make, exit 0, 2 h 51 min on 15 cores
     - +7.7, +19.3, +35.1, +35.1, +15.0 and +71.0 (sign-off)
     - 0
     - +10.4, +10.4, +9.7, +9.7, +10.2 and +9.55 (sign-off, FF)
     - 
     - 0
     - 8236, 8228, 8514, 8544, 8544 and 8253 (sign-off's, without fill and taps)
