Trial placement
===============

Runs: ``make place THREADS=8`` at T = 4 (commit 1d73921) and at T = 3 (commit
c106b6b), each from synthesis through scan mapping and chain
stitching, floorplan, power grid, global placement with timing-driven
repair, and detailed placement. The flow reads ``constraints/flow.sdc``, which
holds the functional clocks and leaves ``scan_en`` and ``test_mode`` free.

.. list-table::
   :header-rows: 1

   * - Figure
     - T = 4
     - T = 3
   * - Synthesized cells
     - 84,975
     - 76,322
   * - Core
     - 235.4 x 148.0 um
     - 222.8 x 139.3 um
   * - Utilization after placement
     - 53%
     - 53%
   * - Instances after placement (taps and repair buffers included)
     - 98,061
     - 86,243
   * - Scan flops, chains
     - 6,609, 16
     - 5,922, 16
   * - WNS after global placement, before repair (ps)
     - -177
     - -1,325
   * - WNS after detailed placement (ps)
     - -6.9
     - -29.6
   * - TNS after detailed placement (ps)
     - -113
     - -9,814
   * - SLVT share of cells
     - 2.4%
     - 1.5%
   * - Run time, synthesis to detailed placement
     - 19 min
     - 12 min

Both runs are within the target of 5% of the period (-44 ps). At T = 3 the
outline was taken from that synthesis at 52% (``make core_size``), so the
core is 11% smaller and the cells sit closer together. Global placement then
starts far worse, because the estimate before repair sees unbuffered
high-fanout nets, and repair brings it back to -29.6 ps.

Worst slack by unit at T = 3, from ``build/dcr/reports/6_detail_place_units.txt``
(the first lines are committed beside this record as ``t3_place_units.txt``):

.. list-table::
   :header-rows: 1

   * - Unit
     - Slack (ps)
     - Worst endpoint
   * - mixer, lane 2
     - -29.6
     - first partial-product register of the sine multiplier
   * - ``dcr_fir_mac``
     - -28.0
     - first partial-product register of lane 5
   * - LO lookup, lane 2
     - -26.3
     - fine-correction partial product
   * - LO lookup, lanes 0 and 1
     - -26.0
     - scan-enable input of the table index register
   * - chirp
     - -24.4
     - phase recursion, bit 47

The worst path is the mixer's first multiplier stage: 23 cells from the LO
register through two buffers of the LO fan-out, then an XOR ladder and a
carry chain, 870.7 ps of arrival against 841.1 ps required. The multiplier
stages of the mixer, the LO correction and the filter all have this form.
The fix planned is a finer first stage (a 4-bit split of the coefficient in the
filter, and of the LO operand in the mixer), which adds registers but no
cycle, and duplicated LO registers for the two mixer products.

A second group of endpoints is the scan-enable pin of scan flops. The flow's
constraints time ``scan_en`` as a port at the functional period, so that
shift paths get hold repair, but no mode of the specification switches
``scan_en`` at 888.9 ps. Those endpoints cost repair effort without a
sign-off reason, and the flow constraint for ``scan_en`` is to be bounded at the
test period instead.

Not checked in these runs: hold, the fast corner, clock trees and routing.
