Final run
=========

Run: ``make signoff THREADS=6 RECORD=1`` at commit 753d478, in the clone of
the denser grid's run, whose stages were all current by their stamps except
the final stage (its layout picture now leaves fill out), so only that stage
was rebuilt before the sign-off command and the own scripts ran. The database
is the one that the denser grid's record describes: a clean clone, resumed
from the ECO stage after each of its two fixes.

.. code-block:: text

   SIGNOFF PASS dcr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   pass drop/VDD: 2.0481 % (at most 3), 12.9 mV at delay_line/bank[4].memory.u_macro (215.524, 129.6)
   pass drop/VSS: 1.6451 % (at most 3), 10.4 mV at delay_line/bank[9].memory.u_macro (215.524, 12.264)
   figures: synth_cells=76144 die_area_um2=31828 core_area_um2=31041 cell_area_um2=10881 power_mw=124.59
            setup_slack_ns=0.008693 hold_slack_ns=0.00532 core_aspect_ratio=1.5992

Timing from the final stage's own report, after extraction:

.. code-block:: text

   corner    setup wns    setup tns   hold wns     hold tns
   slow            8.7          0.0       14.5          0.0
   typical       110.9          0.0       15.4          0.0
   fast          158.8          0.0        5.3          0.0

The worst setup path at SS (``delay_line/tap_newer[64]_reg`` to
``fir_mac/lane[2].sum_i[16]_reg``) and the worst hold path at FF (into the
address and data pins of delay bank 5) are in ``final_worst_paths.txt``
beside this record. The layout picture is ``dcr_final.png``.

Own scripts, all passed: the scan flush (16 chains, 5,922 flops), the reset
check on the synthesized and final netlists, the SLVT share (4.7% of 86,466
logic cells, limit 32%), the floorplan check on the placed core, the clock
report (``clk_sample`` insertion 381 ps at SS, 284 ps at TT and 229 ps at
FF in func, register arrivals spread over 74 ps at SS; no clock-slew limit
is set in the constraints) and the ECO trial (218 instances, limit 400).

The figures are written to ``signoff.csv`` in this folder. Power and IR drop
rest on the SRAMs' typical-only views with the locked 1.5 mW added to each,
and are estimates. The DRC deck ran on 69 of the die's 345 windows, as the
command samples them.
