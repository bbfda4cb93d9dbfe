Tester ports and the crossing bound
===================================

Run: ``make final THREADS=8`` on commit 1761a3c, in which the flow
constraints gave ``test_mode``, ``rst_sample_n``, ``scan_in`` and
``scan_out`` the test period's cycles. It was stopped in global-route repair,
since its clock-tree report showed the cause of the failing paths.

.. code-block:: text

   clock tree, after repair
   corner    setup wns    setup tns   hold wns     hold tns
   slow         -191.4     -17893.0        8.3          0.0

   Startpoint: scan_en (input port clocked by clk_sample)
   Endpoint: request_channel/request_wdata[23]_reg
             (rising edge-triggered flip-flop clocked by clk_fabric)
   Path Group: path delay
                         355.6  804.6 v input external delay
                               1035.1   data arrival time
                         888.9  888.9   max_delay
                               -191.4   slack (VIOLATED)

All 487 failing endpoints were scan enables of the ``clk_fabric`` chain. The
bound that the constraints put on every path between the two clocks (one
sample period, clock latency ignored) took precedence over the multicycle
from the port, so ``scan_en``'s 230 ps buffer tree had to fit in the 84 ps
left after the input delay, counted from the sample clock's mean arrival.
Global-route repair spent its whole first pass on these endpoints without
moving one.

Fix: the flow constraints bound paths from the tester ports into
``clk_fabric`` to the test period as well. Sign-off is unaffected, since every
sign-off mode holds ``scan_en`` constant.

.. list-table::
   :header-rows: 1

   * - Clock tree, after repair, SS
     - Setup WNS (ps)
     - Setup TNS (ps)
   * - commit 1761a3c
     - -191.4
     - -17,893
   * - commit a4e7fce
     - -3.0
     - -5.2
