Release 1.0
===========

Runs: ``signoff run signoff/dcr.toml --release -j 4`` and ``signoff run
signoff/dcr_eco.toml --release -j 4``, side by side at commit d1397d5, on the
databases of the clean run (record Triangle ECO revision), in which one
``make signoff`` built and signed off both revisions. The release bars fail
any open item, and the ``record`` check compares each run's figures with
``runs/signoff.csv``.

.. code-block:: text

   SIGNOFF PASS dcr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  record       19 of 19 items passed
   SIGNOFF PASS dcr_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS  record       20 of 20 items passed

.. list-table:: Release figures (sign-off)
   :header-rows: 1

   * - Figure
     - Base
     - ECO revision
   * - Setup slack, worst mode and corner
     - +10.8 ps (func, SS)
     - +10.8 ps (func, SS)
   * - Hold slack, worst mode and corner
     - +10.0 ps (FF)
     - +10.0 ps (FF)
   * - IR drop at SS, VDD and VSS (estimate)
     - 1.41%, 1.42%
     - 1.41%, 1.42%
   * - Power at SS on the workload (estimate)
     - 99.8 mW
     - 99.9 mW
   * - Instances added or moved against the base
     -
     - 211 added, 0 moved (limit 400)
   * - DRC, LVS
     - pass (sampled windows), pass (traced)
     - pass (sampled windows), pass (traced)

The two runs took about 30 minutes together on 8 cores. In the same clone,
``make views`` wrote both revisions' views (about 9 minutes each) and
``make check_views`` passed on both:

.. code-block:: text

   check_views: the views in build/dcr/views match the rtl's 207 port bits and carry every clock and port budget
   check_views: the views in build/dcr_eco/views match the rtl's 207 port bits and carry every clock and port budget
