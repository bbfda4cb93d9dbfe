Scan enable at the test period
==============================

The integration notes give ``scan_en`` an input budget of 4,000 / 0 ps on
``clk_sample`` in the test modes (40% of the 10 ns test period, counted from
the mean clock arrival). Up to commit a93c42b no sign-off mode timed it.
func, shift and capture held it at 0, 1 and 0 by case analysis, so its input
delay started no path, and the hand-off SDC of both test modes held it too.
The flow constraints leave it free, but bound it more loosely than the test
period does: 12 sample periods (10,667 ps) after 40% of a sample period
(356 ps), against 6,000 ps after 4,000. A slow ``scan_en`` tree, or a clock
gate whose test enable sits far from the pin, would have passed sign-off.

Fix (commit 10e74da): the capture mode leaves ``scan_en`` free. The mode
then times both edges of its switch at the 10 ns period, from the 4,000 ps
budget to the scan enable of every scan flop and the test enable of every
clock gate. Paths into the ``clk_fabric`` chain and its gates are held by the
bound that every crossing gets (the shorter period, clock latency ignored,
no hold check). The scan inputs' paths, which shift times, are timed in
capture as well. The hand-off capture SDC is written from the same file.
The flow constraints are unchanged, and their comment now states that their
bound on the test ports is looser than sign-off's.

Trial before the full run
-------------------------

Sign-off's timing groups ran on a copy of the run's routed database before
threshold-voltage recovery (``9_detail_route.odb``, through a scratch
configuration that named it, ``--only timing``). With ``scan_en`` free the
capture mode passed ``clocks``, ``sdc``, ``constrained`` and ``exceptions``,
and its worst setup from ``scan_en`` was +3.871 ns at SS. The database's
other misses at that stage (setup func -4.1 ps, hold -0.2 ps at a macro's
write-data pin, 22 pins over the slew limit in the chirp generator) are the
routed ECO stage's to repair, and it repaired them.

The ``scan_en`` net is a chain, not a balanced tree: about 45 buffers from
the flow's design repair (``load_slew*``, ``wire*``) carry it across the die
in about 2 ns at SS. That leaves almost 4 ns of the 6 ns budget, so the chain
was left as it is.

The check fails on a bad input
------------------------------

``make scan_en_late`` (``flow/scan_en_late.py``) copies the base revision's
sign-off configuration, raises ``scan_en``'s input delay in the capture mode
to 10,500 ps, past the test period, and runs sign-off's timing groups on the
final database into a folder of its own. It passes only if the capture mode
then fails setup with its worst endpoint reached from ``scan_en``, and no
other mode fails setup. On the run below (the script of commit 061d691,
started by hand in the run's clone once the base's final database was
written):

.. code-block:: text

   SIGNOFF FAIL dcr (not signed off): 7 passed; failed: slack; ...
   slack: fail; items not passed: setup/capture/SS, setup/capture/TT, setup/capture/FF
   capture SS: worst setup -2.681 ns at output_stage/out_i[7]_reg/SE from scan_en; 5995 endpoints miss on paths from scan_en
   capture TT: worst setup -2.070 ns at output_stage/out_i[7]_reg/SE from scan_en; 5995 endpoints miss on paths from scan_en
   capture FF: worst setup -1.733 ns at output_stage/out_i[7]_reg/SE from scan_en; 5995 endpoints miss on paths from scan_en
   PASS  sign-off fails the capture mode's setup (...) on paths from scan_en when its input delay is 10500 ps

The script's own test was seen to fail as well. Judged with ``--judge`` on
the trial's output, in which the capture mode passes, it failed with ``no
setup item of the capture mode failed``. On a copy of that report in which
the capture item was marked failed but no endpoint from ``scan_en`` misses,
it failed with ``no endpoint misses on a path from scan_en``.

The run
-------

A clean clone at commit 10e74da with an empty ``build/`` ran ``make signoff
THREADS=8 RECORD=1`` from start to end without a stop or a pull, in 5 h 45
min on eight cores, and ended with ``both revisions signed off``. The base's
stages gave the same figures as release 1.1's run: setup +5.0 ps at SS after
the threshold-voltage recovery, 3 pins over the slew limit that the mend
stage took back, 89.758 mW.

Base revision, sign-off: SIGNOFF PASS ``dcr``, 27 passed (``lock`` not
applicable in the clone, which has no lock beside it; ``signoff run --only
lock`` there passed once the lock was linked). In the capture mode at SS the
worst setup path is now the switch of ``scan_en``:

.. code-block:: text

   setup/capture/SS 3.8187 ns (at least 0), scan_en to output_stage/out_i[7]_reg/SE
   setup/capture/TT 4.4297 ns (at least 0), scan_en to output_stage/out_i[7]_reg/SE
   setup/capture/FF 4.7671 ns (at least 0), scan_en to output_stage/out_i[7]_reg/SE

Sign-off's endpoint table of the capture mode (``timing/capture/CORNER/
sta.tsv``) reaches 5,995 endpoints from ``scan_en``: the scan enables of all
5,938 scan flops and the test enables of all 57 clock gates of the final
netlist. The worst hold from ``scan_en`` is at the synchronizer flop beside
its input buffer.

.. list-table:: Paths from ``scan_en`` in the capture mode, base revision
   :header-rows: 1

   * - Corner
     - Setup slack (ns)
     - Hold slack (ps)
     - Worst hold endpoint
   * - SS
     - +3.819
     - +56.6
     - ``reset_sync/second_stage_reg/SE``
   * - TT
     - +4.430
     - +33.8
     - ``reset_sync/second_stage_reg/SE``
   * - FF
     - +4.767
     - +20.6
     - ``reset_sync/second_stage_reg/SE``

ECO revision, sign-off: SIGNOFF PASS ``dcr_eco``, 29 passed (``lock``
compared). Its capture setup from ``scan_en`` is +3.818 / +4.429 / +4.767 ns
at SS / TT / FF, its hold from ``scan_en`` +56.2 / +33.2 / +20.8 ps, on 5,997
endpoints (the two new flops of the triangle ECO among them). Its other
figures equal release 1.1's: 89.79 mW, 212 instances added, setup +5.0 ps
and hold +10.0 ps.

In the capture mode every flop that ``scan_en`` reaches counts as a port
register for sign-off's ``clocks`` check: 5,842 (base) and 5,844 (ECO) on
``clk_sample``, the farthest 163 ps from the mean arrival at SS, against
the 500 ps that the 10 ns period allows.

The run's sign-off record (``runs/signoff.csv``) shows the change as
exceptions 13 to 12 (one case analysis fewer) and 5,995 more timed
endpoints in the base (39,044 to 45,039), 5,997 in the ECO revision.

.. list-table:: Before and after
   :header-rows: 1

   * - 
     - Release 1.1 (commit 04081d0)
     - Commit 10e74da
   * - Sign-off modes that time ``scan_en``
     - none
     - capture
   * - Endpoints reached from ``scan_en`` in sign-off
     - 0
     - 5,995 (base), 5,997 (ECO revision)
   * - Worst setup from ``scan_en`` at SS
     - not timed
     - +3.819 ns (base), +3.818 ns (ECO revision)
   * - ``scan_en`` in the hand-off capture SDC
     - held at 0
     - 4,000 / 0 ps against the mean arrival

Hand-off views: ``make revision_views`` and ``make check_revision_views`` ran
in the clone on both revisions (started by hand beside the run, with the
ECO revision's files named in the ``VIEWS_*`` variables) and passed. The
capture SDC of each holds only ``test_mode`` and gives ``scan_en`` the
4,000 / 0 ps delays against the register nearest the mean arrival
(``lane[3].lo/cos_low_product[12]_reg``).

Not checked, or left as it is:

- The flow still steers the test ports to its looser bound, so a change that
  slowed the ``scan_en`` chain by some 4 ns would first show at sign-off.
- Toward ``clk_fabric`` the switch is held by the crossing bound alone, with
  no hold check, like every path between the two clocks.
- ``make scan_en_late`` ran on the base revision only. Idle power was not
  measured again.
