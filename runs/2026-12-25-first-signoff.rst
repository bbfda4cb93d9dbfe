First whole sign-off run
========================

Run: ``make signoff THREADS=6 RECORD=1`` from a clean clone of commit a4e7fce,
with the ECO stage's extraction moved to a session of its own while the run
was in detailed routing (commit 0804d98 carries the same change). Grid: M8
and M9 straps of each rail on a 10.8 um pitch. The run took 98 minutes to
GDS, 23 minutes for ``signoff run`` and 10 minutes for the project's own
scripts.

.. list-table::
   :header-rows: 1

   * - Stage
     - Run time (s)
     - Peak memory (GB)
   * - synthesis
     - 231
     - 0.4
   * - scan, floorplan, grid
     - 97
     - 1.6
   * - global and detailed placement
     - 470
     - 1.5
   * - clock tree and repair
     - 622
     - 2.1
   * - global route and repair
     - 1,160
     - 3.2
   * - detailed route
     - 2,147
     - 14.1
   * - ECO
     - 1,274
     - 16.3
   * - fill, extraction, GDS
     - 229
     - 4.5

The router converged to 0 markers. At SS after extraction, before the ECO,
setup was -30.1 ps and hold -1.4 ps, and hold at FF -6.6 ps over 348
endpoints. The ECO stage resized five cells, swapped two pin pairs, added
355 instances and rerouted 710 nets. Comparing the instance names of the two
databases gives 353 hold buffers (BUFx2) and the 2 slew buffers; the hold
repair's own message (``Inserted 74 hold buffers``) counts fewer.

.. code-block:: text

   routed, extracted, after the ECO
   corner    setup wns    setup tns   hold wns     hold tns
   slow           -8.1         -8.2       13.9          0.0
   fast          158.3          0.0        6.2          0.0
   slew violations 0, capacitance violations 0

Sign-off passed design, bench, size, coverage and mutants, and found nothing
under the pending rows of gatesim, equiv, structure, crossings, placement,
macros, grid, routing, antenna, power, drc, lvs, corners, parasitics, clocks,
electrical, sdc, constrained, exceptions and goals. Three checks failed:

.. code-block:: text

   fail setup/func/SS: -0.008106 ns (at least 0), fir_mac/lane[0].coef[15]_reg/QN to
        fir_mac/lane[0].part_high_i[23]_reg/D; 2 of 12862 endpoints miss, by 0.008187 ns in all
   fail drop/VDD: 6.0022 % (at most 3), 37.8 mV at delay_line/bank[4].memory.u_macro (215.524, 129.6)
   fail drop/VSS: 3.7844 % (at most 3), 23.8 mV at delay_line/bank[7].memory.u_macro (168.044, 12.264)
   fail registers: 32 of 5974 registers' next states differ from the RTL: table_access.coef_wdata[0], ...
   note: 2 registers of the RTL have no partner: table_access.coef_keep[1], table_access.coef_keep[0]

Diagnosis and fixes:

- Setup. The path starts at the sign bit of lane 0's coefficient, whose
  buffer drives 95 pins of the partial products. The ECO's repair met it at
  +11.3 ps against the extracted parasitics, but the repaired and rerouted
  nets had no parasitics in that session, and the reroute cost 19 ps. The
  ECO stage now runs up to two rounds, each judged on a fresh extraction.
- IR drop. Unchanged from the routed trial (the trial sign-off record), since
  this run still has the old grid. The next run has twice the M7, M8 and M9
  straps and bump sources along each pad.
- RTL comparison. Every load of ``coef_keep`` gives lanes 0 and 1 a one, so
  synthesis ties those two bits high. The register has no reset and is
  loaded on every coefficient access before the merge reads it. The two bits
  are now listed under ``[[retimed]]`` with that reason, and what they feed
  rests on sign-off's random runs.

The project's own scripts: reset check, SLVT share, floorplan and utilization
of the placed core, clock report and ECO trial passed. The scan flush failed
in chains 7, 9 and 14 (``73 of 129 bits wrong, first after edge 389``). The
bench is zero-delay, and a register behind more clock buffers than the one
before it in the chain took that register's new value in the same edge. The
register models now drive their outputs 5 ps after the clock, and all 16
chains of this run's final netlist then shift their pattern.

Figures: 76,144 synthesized cells, 86,491 placed instances, 53.9%
utilization, power 124.6 mW at SS (an estimate, since the SRAM views are
typical-only), clock insertion 381 ps at SS, port registers within 39.3 ps of
the mean arrival, core 222.804 x 139.32 um (1.599:1).
