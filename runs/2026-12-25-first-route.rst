First route
===========

Run: stages 7 to 10 (``flow/cts.tcl``, ``global_route.tcl``,
``detail_route.tcl``, ``final.tcl`` with ``stream.py``), THREADS=8, on the
T = 3 placed database of commit c106b6b (first recursion, flow constraints
without the ``scan_en`` multicycle). The stages were run by hand with the
Makefile's commands, because the RTL changed while they ran, so the stamps of
stages 7 to 10 do not describe this database. The result is a routed trial of
superseded RTL, kept for its figures; it is not a sign-off candidate.

.. list-table::
   :header-rows: 1

   * - Stage
     - Run time
     - Peak memory
   * - 7, clock tree and repair
     - 477 s
     - 2.2 GB
   * - 8, global route and repair
     - 946 s
     - 3.2 GB
   * - 9, detailed route
     - 1,563 s
     - 14.5 GB
   * - 10, fill, extraction, GDS
     - 161 s
     - 4.4 GB

Routing: no global-route overflow on any layer (M2 47.6%, M3 33.7%, M4
24.3%, M5 14.1%, M6 9.6%, M7 0.7%), with adjustments of 0.5, 0.4 and 0.25 on
M2 to M4 and 0.15 above. The router's markers fell from 23,893 after its first
pass to 3,912, 3,282, 86 and 0. Signals stay on M1 to M7. About 473,000
fill cells of each row's flavour fill the rows, taps kept.

Timing after extraction, from ``build/dcr/reports/final_timing.txt``:

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
     - Hold TNS (ps)
   * - SS, all paths
     - -421.5
     - -149,089
     - -25.9
     - -53.9
   * - SS, tester ports set aside
     - +3.6
     - 0
     - -25.9
     - -53.9
   * - TT, tester ports set aside
     - +137.0
     - 0
     - -18.2
     - -71.5
   * - FF, tester ports set aside
     - +183.8
     - 0
     - -16.7
     - -940.7

Every failing setup path starts at ``scan_en``, ``test_mode``,
``rst_sample_n`` or ``scan_in``, which the flow constraints time at 40% of
888.9 ps from the mean clock arrival. After the tree, clock gates are clocked
about 230 ps ahead of their registers, and the ``scan_en`` tree to about 6,000
pins is 490 ps deep, so these paths cannot close at the functional period. No
sign-off mode switches these ports at 888.9 ps. The flow constraints now give
``scan_en`` the cycles of the 10 ns test period. ``test_mode``,
``rst_sample_n`` and ``scan_in`` still need the same treatment, and the
clock-gate enables from ``CTRL.RUN`` need local copies of the run flag, since
the idle gates are clocked early.

The hold misses are on ``clk_fabric`` registers of the request channel and
the AHB slave. The extraction missed 924 pins, mostly on the two clock root
nets, because the entry buffers' nets took the names of the buffers. The
clock-tree script now names those nets apart, so the hold figures are to be
taken again after a rebuild.

Clock tree: ``clk_sample`` insertion is 351 ps at SS, 259 ps at TT and 207 ps
at FF. Port registers lie between +1.9 and +33.7 ps of the mean at SS, within
the 44 ps limit. Each SRAM clock pin has its own BUFx8 fed from the net above
the leaf of its read register, and arrives 0 to +40 ps after the mean; hung
straight on the leaf it arrived up to 120 ps late. The trunk rule is double
spacing at the default width: ASAP7's M5 and M6 allow only the default width
or at least 0.12 and 0.16 um, and a doubled width left about 2,360 markers.

Slew: 13 data pins in the delay line exceed the 320 ps Liberty limit by up to
20 ps. No SDC limit on clock-path slew is set. A trial at 60 ps found 26 tree
pins over it at TT (clock-gate outputs and the SRAM clock buffers' inputs),
and none at a register or SRAM clock pin.

The GDS leaves the SRAMs as empty cells, because the platform ships no layout
for them.

Not run: the project's clock report on the final database, and every
sign-off check.
