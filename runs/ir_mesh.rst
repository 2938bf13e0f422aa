Static drop on the first grid
=============================

The first sign-off of power and drop on the workload run gave::

  fail drop/VDD: 3.2097 % (at most 2.4), 22.5 mV at u_asn_data0.u_macro (74.72, 22.272)
  fail drop/VSS: 2.5496 % (at most 2.4), 17.8 mV at u_es0.u_macro (112.08, 21.888)

Diagnosis
---------

Both worst points lie in the SRAM row, which draws most of the block's
current (29 mW of 31 mW, with the stated SRAM power). The nearest bumps of
the right net are about 50 um away, and the way there runs over the M8/M9
mesh: M9 has 0.4 ohm a square, so a 1.6 um strap has 0.25 ohm a micron, and
there was one pair of straps every 25 um. The drop inside the macros, from
their M4 stripes to the M5 straps at 5.4 um pitch, is small beside that.

Fix
---

The M8/M9 straps take the widest width the layers allow (2 um) and a pair
stands every 12.5 um, four to a bump pitch; the two straps of a pair are 6 um
apart, both under one bump. The bump grid keeps its origin, and the feed
points move with the strap centres (``make power-sources``).

.. list-table::
   :header-rows: 1

   * -
     - Before
     - After
   * - VDD drop
     - 3.21% (22.5 mV)
     - 2.09% (14.7 mV)
   * - VSS drop
     - 2.55% (17.8 mV)
     - 1.80% (12.6 mV)
   * - Power of the workload
     - 29.9 mW
     - 31.1 mW

The two runs differ in RTL as well as grid, so the power figures do not
compare like for like. The SRAM power is the stated 1.5 and 0.8 mW at one
access a cycle, so both drops are estimates.

Unchecked
---------

DRC of the wider M8/M9 straps and their vias has not been run yet.
