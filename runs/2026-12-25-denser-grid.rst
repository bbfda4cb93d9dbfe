Denser grid and ECO rounds
==========================

Run: ``make signoff THREADS=6 RECORD=1`` in a clean clone, first at the grid
change (43a6bd7). It stopped twice in the ECO stage and was resumed from that
stage once each fix was committed, which the stage stamps allow since no
earlier input changed: ``EST-0104 inconsistent parasitics state`` when
placement estimates were laid under the extracted parasitics (544e970), and
then ran through at 2982c90. The flush script's fix (ade6e5b, the same change
as b8d150e) was taken in before the own scripts ran. Grid: M7 straps of each
rail on a 10.8 um pitch, M8 and M9 on 5.4 um; bump sources along each pad.

.. list-table::
   :header-rows: 1

   * - Stage
     - Run time (s)
     - Peak memory (GB)
   * - clock tree and repair
     - 594
     - 2.1
   * - global route and repair
     - 1,317
     - 3.2
   * - detailed route
     - 2,412
     - 14.4
   * - ECO, one round
     - 1,321
     - 16.8
   * - fill, extraction, GDS
     - 193
     - 4.5

The extracted database missed hold by 3.8 ps at SS and 6.5 ps at FF. One ECO
round added 316 instances, all hold buffers by their names, and rerouted 631
nets, and the next extraction
found nothing left, so the second round did not run:

.. code-block:: text

   routed, extracted, after round 1
   corner    setup wns    setup tns   hold wns     hold tns
   slow            8.7          0.0       14.5          0.0
   fast          158.8          0.0        5.3          0.0
   slew violations 0, capacitance violations 0

Sign-off passed 27 checks: lock, design, bench, size, structure, placement,
coverage, crossings, equiv, grid, lvs, macros, parasitics, electrical, slack,
corners, power, routing, gatesim, constrained, clocks, exceptions, sdc, drc,
mutants, rtl and goals. The verdict was FAIL only because the pending list
still held a row for the IR check, which passed:

.. code-block:: text

   pass drop/VDD: 2.0481 % (at most 3), 12.9 mV at delay_line/bank[4].memory.u_macro (215.524, 129.6)
   pass drop/VSS: 1.6451 % (at most 3), 10.4 mV at delay_line/bank[9].memory.u_macro (215.524, 12.264)
   fail pending/*: nothing fails under the pending row dcr:ir: remove the row

.. list-table::
   :header-rows: 1

   * - Figure
     - First whole run (M8, M9 at 10.8 um)
     - This run (M8, M9 at 5.4 um)
   * - IR drop, VDD
     - 6.00%
     - 2.05%
   * - IR drop, VSS
     - 3.78%
     - 1.65%
   * - Setup WNS, SS
     - -8.1 ps
     - +8.7 ps
   * - Hold WNS, all modes and corners
     - +6.2 ps
     - +5.3 ps
   * - Power at SS (estimate)
     - 124.6 mW
     - 124.6 mW

The row is gone, and the final run repeats the sign-off on this database
(the final run's record).

The DRC deck ran on 69 of the die's 345 windows, as the command samples them.
