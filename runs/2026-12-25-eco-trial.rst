Triangle ECO trial
==================

First run: ``make eco_trial`` (``eco/trial_count.py``) on the first landed
recursion, commit 5dbbe0e. The patch of that run is in the history of
``eco/triangle.patch``. The script applies ``eco/triangle.patch`` to a copy
of the RTL and synthesizes the changed units with the flow's mapping.

Resynthesizing a whole unit is not a measure of the ECO, because ABC maps the
whole cone afresh. The base and the patched ``dcr_chirp`` share almost no cell
signature (4,040 of 4,265 cells differ), and ``dcr_registers`` differs in 705 of
879 cells for one added flop. The ECO itself is a patch of the routed netlist,
so the count is taken from the new logic alone (``eco/triangle_delta.sv``,
synthesized the same way) plus the base cells that it rewires:

.. list-table::
   :header-rows: 1

   * - Part
     - Instances
   * - new logic: toggle and ``TRIANGLE`` flops, operand C inversion,
       negated rate and its multiplexer, frequency low-bit correction
     - 309 (2 flops)
   * - operand B multiplexer, new select on 48 bits
     - 48
   * - low-bit cells of the five corrected sums
     - 15 (estimate)
   * - total
     - 372, against the limit of 400

The margin is small. The negated rate (an incrementer and a 48-bit
multiplexer into R) is the largest part.

Second trial, on the restructured recursion (the state registers load the
start values on the edge before the trigger's word). The ECO then changes only
the loads: the frequency register keeps its recursion on a reversing trigger
and the rate register loads -R0, so no constant correction enters the adders.

.. list-table::
   :header-rows: 1

   * - Part
     - Instances
   * - new logic: toggle and ``TRIANGLE`` flops, negated rate and its
       multiplexer, load select
     - 170 (2 flops)
   * - frequency load multiplexer, new select on 48 bits
     - 48
   * - total
     - 218, against the limit of 400

The repeat with placed slow-corner timing (R15) has not been run.
