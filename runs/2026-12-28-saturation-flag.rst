Saturation flag after reset and stop
====================================

The output stage raises ``sat_set`` for one cycle with every saturating
output, and the register block's sticky ``STATUS.SAT`` follows it. While the
stage is held clear (sample reset asserted, or ``CTRL.RUN`` low) the flag is
cleared on the one edge that the idle gate still lets through. If it were
kept instead, and the stage were held clear in exactly the cycle of a
saturating output, the stale flag would set ``STATUS.SAT`` again once the
reset is released, or on the first edge after ``CTRL.RUN`` rises. The
interface's register map says that neither may happen (Trumpeter-DCR
interface, section Registers).

The locked bench resets and stops the datapath many times, but never in
that cycle, so a stage that keeps the flag passed every function check. With
``sat_set <= 1'b0;`` removed from the stage's clear branch, on commit ecd24c8
in a scratch clone, ``signoff run --only design,bench,coverage,mutants``
passed all four (bench 12 of 12, mutants 28 of 30 and 19 of 20, the same
survivors as without the fault).

Test
----

``tests/dcr_status_tb.sv`` drives constant full-scale ADC words with no
trigger, on the saturation case's coefficients, LO table and ``OUT_SHIFT``,
so every output is ``7fff`` or ``8000`` on I and ``0000`` on Q. Its two runs:

.. list-table::
   :header-rows: 1

   * - Run
     - Sweep
     - Required
   * - ``sample_reset``
     - ``rst_sample_n`` falls 1 to 34 sample edges after a saturating output
     - ``STATUS`` reads 0 during the reset and in 6 reads after release;
       ``CTRL`` and the start and shift registers read 0 before the next trial
   * - ``restart``
     - the write of ``CTRL.RUN`` = 0 starts 0 to 47 sample edges after a
       saturating output, then a restart on zero input
     - ``STATUS`` reads 2 after the stop, exactly 1 in 32 reads after the
       restart and 0 after the second stop

Both runs also check every output's value and its 16-cycle period, that no
``out_valid`` follows a stop or a reset, the register wait states, and fail
if no trial met a saturating output. Each run takes about 0.1 s.

Results
-------

Commit a168f8b, ``--only`` runs on this machine:

.. list-table::
   :header-rows: 1

   * - Run
     - Without the fault
     - With the fault planted
   * - ``make status_bench``
     - both runs pass
     - ``sample_reset`` fails in trials 13 and 29, ``restart`` in trials 8,
       9, 24, 25, 40 and 41
   * - sign-off ``coverage``
     - passes, lines 100%, branches 99.4%
     - fails on run ``test=sample_reset`` of ``dcr_status_tb``
   * - sign-off ``faults``
     - ``sat_set_held`` passes (the command exited with 2 and printed
       ``004 reads 00000002, expected 00000000``)
     -
   * - sign-off ``mutants``, base and ECO revision
     - 28 of 30, 19 of 20 (unchanged)
     -

A reset trial hits the critical cycle when a saturating ``out_valid`` comes
2 edges after the pin falls (the run prints the count), and the sweep holds
2 such trials, 13 and 29. A stop trial's
critical cycle does not show at the ports. Under the fault 6 of the 48 stop
trials fail, and moving ``clk_fabric``'s phase in a scratch copy of the
bench (11 phases) still left at least 5 failing stop trials in each.

The bench also fails on a register block whose sticky bit is not cleared
when ``CTRL.RUN`` rises (``restart``), one whose bit survives the sample
reset (``sample_reset``), and an output stage that keeps ``out_valid`` while
clear (both runs). These faults were planted by hand in scratch copies and
are not kept as fault entries.

Not run: the bench is not part of ``gatesim``, which runs only the design's
own bench, and sign-off leaves extra benches out of a release. The fault entry
therefore runs the bench through ``make status_bench``. The whole ``make
signoff`` was not run again with the new entries.
