Denser M7 straps
================

Run: ``make signoff THREADS=6 RECORD=1`` in one invocation from a clean
clone of commit 605db40, which also put the M7 straps of each rail on a
5.4 um pitch (10.8 um before). Later commits that touch no stage input
(records, the own scripts' summary and the layout picture's fill) were taken
in while it ran. Total time to GDS 114 minutes, sign-off 20 minutes.

The extracted database met setup (+2.2 ps) and missed hold by 12.4 ps at SS
and 7.7 ps at FF. One ECO round added 322 instances and rerouted 642 nets,
after which the flow's own extraction read +8.5 ps setup at SS and +8.2 ps
hold at FF. Sign-off passed 27 checks and failed one:

.. code-block:: text

   fail setup/func/SS: -0.001506 ns (at least 0), adc_data[14] to adc_capture/port_data[14]_reg/D;
        3 of 12862 endpoints miss, by 0.003062 ns in all
   pass drop/VDD: 1.4971 % (at most 3), 9.43 mV at delay_line/bank[4].memory.u_macro (215.524, 129.6)
   pass drop/VSS: 1.691 % (at most 3), 10.7 mV at hold32933 (122.499, 117.72)

.. list-table::
   :header-rows: 1

   * - Figure
     - M7 at 10.8 um (denser grid run)
     - M7 at 5.4 um (this run)
   * - IR drop, VDD
     - 2.05%
     - 1.50%
   * - IR drop, VSS
     - 1.65%
     - 1.69%
   * - Setup WNS, SS, sign-off
     - +8.7 ps
     - -1.5 ps (ADC input port)
   * - Hold WNS, sign-off
     - +5.3 ps
     - +8.2 ps

The miss is on an input port path, whose budget counts from the mean clock
arrival, and it lies at least 10 ps below what the flow read at the ECO stage for the
same path. The denser M7 is not needed for the 3% limit, so the grid went
back to the 10.8 um M7 pitch, whose run passed every check.
