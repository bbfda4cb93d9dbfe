Power recovery for release 1.1
==============================

Release 1.0.1 draws 99.85 mW at SS on the workload (sign-off ``power``, clean run at 301475b). Release 1.1 is to
bring the base revision to 90.0 mW or less with every other target of the specification held. This record gives
the budget of release 1.0.1, the estimate for each lever before it was built, and the runs that measured them.

Budget of release 1.0.1
-----------------------

``flow/power_budget.py`` splits sign-off's per-instance report (``power/instances.tsv``) by unit and by cell class.
It classes cells from the final netlist's connectivity: a buffer whose chain ends only at macro data, address or
control pins is a macro input buffer, one that ends only at scan inputs a scan-path buffer, a flop fed from a macro's
read data a read register, and every buffer, inverter and gate above a clock pin part of the clock tree. The script
stopped with an error on three spoiled inputs: a report cut short (565,994 instances missing), a report line with an
unparsed number, and a netlist with a statement cut in two. The full table is ``runs/power_budget_1.0.1.txt``.

.. code-block:: text

   by class             cells  internal switching  leakage    total  share
   macro                   16    48.426     0.560    2.062   51.049  51.1%
   logic                41724     5.784     4.806    0.340   10.930  10.9%
   flop                  5026     8.075     1.473    0.198    9.747   9.8%
   buffer               12844     3.299     5.577    0.170    9.046   9.1%
   arithmetic           15540     5.205     2.996    0.194    8.395   8.4%
   clock buffer           541     2.061     2.618    0.019    4.698   4.7%
   and-or                6249     1.434     0.662    0.062    2.158   2.2%
   read register          896     1.496     0.403    0.038    1.937   1.9%
   macro input buf       1022     0.269     1.276    0.009    1.554   1.6%
   scan path buf         1237     0.193     0.085    0.002    0.280   0.3%
   clock gate              25     0.027     0.024    0.001    0.052   0.1%

By unit, the delay line draws 37.0 mW (32.1 of it in its ten banks), the four LO lanes 21.7 (12.7 in their tables),
the filter 20.6 (6.3 in its two coefficient banks), the four mixers 9.8 and the clock tree 4.8 mW.

Two findings set the plan. The macros' 51.0 mW is 48.4 mW of clock-pin energy, paid by every macro on every edge.
And 12,844 buffers outside the clock tree, macro inputs and scan paths draw 9.0 mW. Of these, 11,040 (named
``place*``, 9.6 mW with the few that reach macro pins) come from timing-driven global placement, which buffers every
net by gain while the cells are still spread (the stage log shows 15,619 inserted and 11,040 kept in its second
round) and keeps them. Hold buffers (``hold*``) are only 2,979 cells and 0.8 mW, and scan-path buffers 0.3 mW.

Levers and estimates
--------------------

Each estimate was written before the run that measures it, from the table above.

.. list-table::
   :header-rows: 1

   * - Lever
     - Basis
     - Estimate
   * - Clock gate for each SRAM, enabled by its ce
     - the resting slot's two banks, 3.03 mW each; 16 ICGx5 in place of 16 BUFx8
     - -6.0 mW
   * - Read registers gated one edge after a read
     - delay-line read registers 1.34 mW; 4 of 10 banks are not read in a cycle (two write, two rest)
     - -0.5 mW
   * - Delay-bank write data held at zero toward banks that do not write
     - macro input buffers of the delay line 1.45 mW and the banks' 0.49 mW of pin switching, mostly write data;
       8 of 10 banks stop toggling; 640 AND gates added
     - -1.2 mW
   * - Placement's gain buffers not kept; repair at detailed placement adds only what timing needs
     - 11,040 buffers, 9.6 mW; their internal power (3.3 mW) and input pins go where they are not needed
     - -2.0 to -3.0 mW
   * - Downsizing on paths with slack after the tree and at global route (``repair_timing -recover_power``, margin
       20 ps)
     - logic, arithmetic and and-or cells draw 21.5 mW, mostly at the smallest allowed size already
     - -0.5 mW

The sum is 10.2 to 11.2 mW, to 88.7 to 89.7 mW, a thin margin. Left for later, each small by the table: the clock
tree's delay buffers (28, about 0.25 mW), scan-path buffers (0.28 mW in all) and a Vt swap (leakage is 3.1 mW).

First run: the RTL levers
-------------------------

The first run (commit 169c18e, ``make final THREADS=7`` and a whole sign-off) carried the SRAM gates, the gated
read registers and the held write data, with the clock-tree stage rewritten for the macro gates. Sign-off gave 28
passed checks and failed only ``record`` (its figures differ from release 1.0.1's). Power on the workload was 93.84
mW, against 99.85 mW.

.. list-table::
   :header-rows: 1

   * - Lever
     - Estimate
     - Measured (class or unit, release 1.0.1 to first run)
   * - SRAM gates
     - -6.0 mW
     - macros 51.05 to 44.97 mW: -6.08 mW
   * - Gated read registers
     - -0.5 mW
     - read registers 1.94 to 1.52 mW: -0.41 mW
   * - Write data held at zero
     - -1.2 mW
     - macro input buffers 1.55 to 0.18 mW and the delay banks' pin switching 0.49 to 0.46 mW; part of the buffer
       class now counts as ``buffer``, since the AND gates stand between it and the pins. The delay line as a whole
       fell from 37.00 to 29.94 mW, 0.98 mW more than its macros

Setup at SS was +7.1 ps and hold at FF +0.7 ps (sign-off ``slack``). Idle power, by ``signoff/dcr_idle.toml``, fell
from 55.11 mW on release 1.0.1's database to 5.20 mW.

Two sign-off mutants survived in that run: the read gate's enable flop stuck at 1, and the reset left out of a read
gate's enable. Both change only when the read register is clocked, and the wrappers' gate checks then compared each
gate with its own enable flop and skipped reset cycles. The checks now take the select from the macro's pins and
require reset and shift to hold both gates open. The bench then fails on both mutants, applied by hand
(``read_gate_open`` fires in ``workload``, ``triggers`` and ``restarts``, and in ``resets``, ``saturation`` and
``handshake_resets``). Sign-off's mutant check still counts both as survivors in CI at af60bb1 (28 of 30 caught,
bar 85%): it judges the outputs, and neither mutant changes an output, since a read register is only read two edges
after a read of its macro. They stay listed as open, with no proof yet that they are equivalent.

Further levers and estimates
----------------------------

The first run left 3.8 mW to find. Two levers were estimated from its reports before the next run.

.. list-table::
   :header-rows: 1

   * - Lever
     - Basis
     - Estimate
   * - LVT cells with 300 ps of setup slack to RVT, after routing
     - of 78,599 LVT cells, 17,499 keep 270 ps or more at SS, with 8.46 mW of internal power and 0.22 mW of leakage;
       RVT saves about 7% of internal power and 85% of leakage (Liberty, BUFx2 and BUFx8)
     - -0.8 mW
   * - No dummy loads in the clock tree
     - 327 dummy loads drew 0.44 mW
     - -0.4 mW

Power recovery by downsizing was tried on the first run's global-route database alone: over 5% of the paths it
resized 116 cells in 67 s and over 30% 504 cells (area -0.6%) in 59 s, with the worst setup slack unchanged, while
over every path it had not ended after 27 minutes at the tree stage. Most cells already have the smallest allowed
drive, so it was not taken further.

Threshold voltage after routing
-------------------------------

``flow/vt_recover.tcl`` runs at the end of the routed ECO stage, on the extracted timing at SS and FF. It swaps
every LVT cell whose output (and, for a flop, D input) keeps at least the threshold of setup slack to its RVT twin,
then takes back the swaps on every path left under the setup margin of 5 ps, until none is. Clock-tree cells, which
the flow holds, and clock gates stay as they are. It was tried on the first run's final database and judged with
sign-off's power check on the result:

.. list-table::
   :header-rows: 1

   * - Threshold
     - Swapped
     - Taken back
     - Setup SS / hold FF (ps)
     - Power (mW)
   * - none
     - 0
     - 0
     - +7.1 / +0.7
     - 93.84
   * - 300 ps
     - 14,570
     - 0
     - +7.2 / +4.2
     - 92.99
   * - 100 ps
     - 35,134
     - 1,066
     - +5.7 / +4.1
     - 91.99

The estimate of -0.8 mW for 270 ps held for 300 ps (-0.85 mW). The flow uses 100 ps. Slower cells only add to hold
slack, and the fast-corner hold rose from +0.7 to +4.1 ps.

Placement's gain buffers
------------------------

The third run (commit 91534ae) kept none of the gain buffers of timing-driven placement. It ended with 5,271
buffers outside the clock tree, macro inputs and scan paths against the first run's 13,415, and the buffer class
fell from 10.01 to 7.53 mW. The workload power still rose, from 93.84 to 95.06 mW:

.. code-block:: text

   class             first run   third run
   logic                11.208      12.981
   flop                  9.926      10.700
   arithmetic            8.499       8.924
   buffer               10.008       7.534
   read register         1.523       1.943
   clock buffer          4.860       5.110

Without the buffers, gates and flops drove the long nets themselves: their switching and internal power rose with
the load and the slower edges, and repair reached for larger and SLVT cells to meet timing. The estimate of -2 to
-3 mW counted only the buffers' own power. The placer keeps its buffers again.

Clock tree with the macro gates
-------------------------------

The enable flops of the read gates (16) and of the units' idle gates (13) are the only free-running flops near the
macros and in the units. Left to the tree builder, they got leaves of their own far out on long nets: at the tree
stage of the fourth run, 22 tree pins read up to 138 ps against the 85 ps limit, and 144 ps at global route.
Clocking them from the read gates' nets beside the macro gates (third run) moved the problem there, since a read
gate's net, which the builder draws among the read registers, then reached out to the macro gates at the macros'
pin edge: 11 pins over the limit on the final layout, up to 103.7 ps at a macro gate.

Each enable flop now leaves the builder's view and is clocked beside its own gate from that gate's clock net, and
each macro gate is fed through a BUFx8 beside the read gate, so that no leaf reaches out to the pin edge. On the
fourth run's placement the tree stage then had no pin over the limit (worst 77.2 ps), with setup +4.5 ps at SS and
hold +8.8 ps at FF.

Triangle ECO on the new base (trial)
------------------------------------

``make eco_triangle`` ran on the first power run's routed base (commit 169c18e) with the ECO stage unchanged: 211
instances added (205 cells of the patch with its two flops, 6 of repair), none moved or removed, none outside the
chirp region. Setup +7.1 ps at SS and hold +0.8 ps at FF on the extracted ECO database. Sign-off's ``frozen`` check
passed (6 of 6, the two new flops excepted from the clock tree). The ECO revision of release 1.1 is still to be
built on the final base.

Fifth run: every lever on main
------------------------------

The fifth run (commit af60bb1: the RTL levers, the macro-gate clock tree with the enable flops beside their gates,
no dummy loads, placement's gain buffers kept, threshold-voltage recovery at 30 ps) reached the final layout with
setup +6.4 ps at SS, hold +10.0 ps at FF and no clock-tree pin over 85 ps at any stage: worst 75.9 ps at the tree
stage, 75.3 ps at global route and 71.0 ps on the final layout (a macro gate's output, which P2 bounds). The routed
ECO stage mended 22 slew and one hold violation in one round. Its threshold-voltage recovery then swapped 78,009
cells and took every one back: the hold floor was the repaired margin of 10.0 ps itself, and a path that holds no
swapped cell can still move by a fraction of a picosecond through its neighbours' pin loads, which no take-back
reaches, so the last check undid all swaps. That check now allows 1 ps. Sign-off's power on the fifth run's final
database, without the swaps, was 93.41 mW (the first run's 93.84 mW less the dummy loads and the tree changes); the
recovery had given 2.7 mW on the first run's database. With the 1 ps allowance, the recovery on the fifth run's final
database swapped 78,009 cells, took 28,579 back and kept every other swap (358 s), leaving setup +5.1 ps at SS and
hold +10.0 ps at FF. Sign-off's power on that database: 90.68 mW, still 0.68 mW above the target.

Second threshold-voltage pass, one cell at a time
-------------------------------------------------

The first pass leaves every cell under 30 ps of setup slack at its flavor: on the fifth run's final database, after
the first pass, 2,993 SLVT logic cells (1.21 mW internal, 0.20 mW leakage), 555 SLVT flops (1.34 mW, 0.10 mW),
28,948 LVT logic cells (8.90 mW, 0.28 mW) and 1,768 LVT flops (2.88 mW, 0.05 mW), by sign-off's per-instance power
of that database. A second pass tries them one at a time, SLVT first, each flavor by descending slack, and keeps a
swap only where the swapped cell's own outputs and D input still meet the setup margin (5 ps) and the hold floor at
once, by the incremental timing. Estimate before the trials, with the first pass's share of kept swaps (about half):

.. list-table::
   :header-rows: 1

   * - Cells
     - Basis
     - Estimate
   * - SLVT logic and flops to LVT
     - 2.54 mW internal, 25% saved, half kept; 0.29 mW leakage, 70% saved, half kept
     - -0.45 mW
   * - LVT logic, the 10,000 with most slack, to RVT
     - a third of 8.90 mW internal, 7% saved; a third of 0.28 mW leakage, 77% saved; most kept
     - -0.23 mW
   * - LVT flops to RVT
     - 2.88 mW internal, 7% saved, half kept
     - -0.1 mW

Two trials on the fifth run's final database after the first pass (90.68 mW), judged with sign-off's power check:

- SLVT cells alone, flops included: 1,799 of 3,237 kept (600 s), setup +5.0 ps at SS and hold +10.0 ps at FF after a
  full timing update; 90.23 mW (-0.45 mW).
- Then the 5,000 LVT cells with most slack, flops included: all kept; 89.93 mW (-0.30 mW), but hold at FF fell to
  +7.4 ps and setup at SS to +4.3 ps, though each kept swap had met both margins at its own pins. The failing paths
  were not traced. The likely cause: a flop's clock pin loads its leaf net, so a flop's swap moves the clock of
  every flop on that leaf, which a check at the flop's own pins does not see. Flops are left out of the second
  pass on main.
- Flops left out, at most 10,000 cells a flavor: 2,719 SLVT and 10,000 LVT logic cells tried, 9,725 kept, 22 taken
  back by the path search (1,515 s); setup +5.0 ps at SS and hold +9.9 ps at FF after a full update; 89.94 mW
  (-0.75 mW, against the estimate of -0.48 mW for these cells). The flow tries every candidate (limit 30,000),
  since the 90.0 mW target leaves little margin on a layout that the clean run builds anew.
- A version that keeps a flop's swap only where every cell on the flop's clock net meets both margins, at most
  10,000 a flavor: 13,237 tried, 9,847 kept, 34 taken back (3,192 s); setup +5.0 ps at SS, hold +10.0 ps at FF;
  89.75 mW, 0.19 mW below the version without flops. It was judged only after the clean run had started its routed
  ECO stage with the version without flops, so it is not on main; it stands as the next lever.

Two more faults were found in these trials. OpenSTA's incremental worst slack went stale over thousands of single
swaps (it read -1,249 ps at SS where a full update and the path report both read +5.0 ps), while each pin's slack
stayed exact; the pass now updates the timing in full before and after, and searches the paths under a margin once
more. And a margin missed after the second pass now takes back that pass alone before the first pass's swaps.

Slew mend after the recovery
----------------------------

The first sign-off of the release run's base (below) failed ``electrical`` on three pins at SS, in every mode:

.. code-block:: text

   output30344/A                         320.00  346.49  -26.49 (VIOLATED)
   delay_line/_6407_/A                   320.00  342.11  -22.11 (VIOLATED)
   delay_line/bank[8].memory.read_due_reg/QN  320.00  341.95  -21.95 (VIOLATED)

All three sit on the output net of one flop, the read-gate enable flop of delay bank 8, which the first recovery pass
had swapped from LVT to RVT: its slower edge took the long net over the limit. The recovery judges setup and hold,
not transitions. A stage of its own after the routed ECO stage (``flow/mend.tcl``, ``make mend``) now takes each
driver of a pin over the limit one threshold voltage down, to a twin with the same footprint, until no pin is over,
and stops if a driver has no faster twin or a margin is lost. On the release run's database it swapped that one flop
back to LVT: 0 pins over, setup +5.0 ps at SS and hold +10.0 ps at FF before and after (172 s). Sign-off's power
moved from 89.757 to 89.758 mW. Its error paths (no faster twin, a report line not read) have not been exercised.

Release 1.1 run
---------------

A clean clone at commit 238ab3a with no ``build/`` ran ``make signoff THREADS=8 RECORD=1`` on cores 0 to 7. While the
base's detailed route ran, the clone was pulled to commit 2e81135 (the second recovery pass); no input of stages 1
to 9_detail_route differs between the two commits, so the routed ECO stage and every later stage ran at 2e81135.
The base's sign-off then failed ``electrical`` (27 passed, above), with 89.757 mW, and the run was stopped during the
base's own scripts. The clone was pulled to commit bb489f7 (the slew mend) and ``make signoff THREADS=8 RECORD=1`` was
run again in it: it reran the mend stage and every later stage, base and ECO revision, and none before (their
stamps were equal). Said plainly: the figures come from these two invocations in one clone, not from one
uninterrupted run.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
   * - 1_synth to 9_detail_route
     - 211.6, 8.0, 30.2, 60.9, 461.2, 164.0, 705.1, 972.6, 2,070.2
   * - 9_eco (repair round, both recovery passes)
     - 4,889.7
   * - 9_mend, 10_final (second invocation)
     - 172.1, 288.4

The routed ECO stage's report:

.. code-block:: text

   round 1: instances added 144, held in place 86150, nets rerouted 288
   threshold voltage: 78009 cells one step up, 28638 of them taken back; one at a time 30085 tried, 13716 kept

Base sign-off: SIGNOFF PASS, 28 checks passed (frozen, antenna, rebuilt, levels, faults and record not applicable).

.. code-block:: text

   figures: ... synth_cells=77313 die_area_um2=31828 core_area_um2=31041 cell_area_um2=10911 wire_length_um=4.6707e+05
   power_mw=89.758 period_ns=0.8889 setup_slack_ns=0.005002 hold_slack_ns=0.009958 ...
   SIGNOFF PASS dcr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

- Setup, func: +5.0 ps SS, +123.8 TT, +164.5 FF; hold +25.3 / +15.0 / +10.0 ps. Shift and capture setup +5,055 /
  +5,321 / +5,461 ps, hold as func.
- IR drop at SS: VDD 1.19%, VSS 1.07% (estimates). Port registers within 14.5 ps of the mean clock arrival (limit
  44). Sign-off's clock-pin slew at TT 39.0 ps.
- Mutants: 28 of 30 caught, two more proved equivalent by sign-off (survivors 11 and 22, the power-only mutants that ``make formal``'s controls
  ``read_due_stuck`` and ``read_no_reset`` now catch), control 19 of 20 (the coefficient-lane survivor of release
  1.0.1).
- Own scripts: OWN PASS. Scan flush of 16 chains (5,938 flops); reset check on both netlists; SLVT 2.2% of logic
  cells; every macro behind its own gate in every mode and corner, no clock-tree pin over 85 ps (worst 71.0 ps at
  SS, the macro gate of delay bank 5).
- Idle power (``signoff/dcr_idle.toml --only power`` on the base's final database): 4.14 mW, against 55.11 mW on
  release 1.0.1's database.

ECO revision on the release 1.1 base
------------------------------------

The first ECO build of the release run (commit bb489f7, from the base above) placed the patch as in release 1.0.1
(205 cells, none outside the chirp region, 292 nets rerouted), with setup at -589.1 ps at SS and 85 slew violations
before repair. Its first repair round (7 cells added, 7 resized) left setup at -20.0 ps at SS (42 endpoints, worst
``chirp/freq_state[17]_reg/D``) and hold at +10.0 ps at FF; its second round stopped in ``repair_timing`` with
RSZ-0074 (no tree from the global routes of ``chirp/net27001``, a base net of 11 pins with a route to 2). In release
1.0.1 the base's paths kept 10.8 ps; the recovery has since taken the base's chirp paths down to the 5 ps margin, and
repair may change only the patch's own cells, so it could not win the last 25 ps.

The ECO repair now takes each base cell on a path still under the setup margin after setup repair one threshold
voltage down (RVT to LVT, LVT to SLVT), with the same footprint, so it neither moves nor needs new wiring; flops,
clock gates and ties stay as they are, and the cells are listed in ``eco_repair_*_vt.txt``. These are resized base
cells, which the frozen configuration allows (placement, pins, pin order, outline and clock tree are kept), and
which ``eco_instances`` (added plus moved) does not count. A first version (commit 6e00c45), placed before setup
repair, stopped at once: odb refuses to swap a cell that repair holds as do-not-touch (ODB-0368). The version at
commit 2712ca7 clears that mark for the swap alone. The ECO stages were run again from the first repair round with
``make signoff_eco THREADS=8 RECORD=1`` in the same clone; the base was not rebuilt or signed off again.

ECO sign-off: SIGNOFF PASS, 29 checks passed (antenna, rebuilt, levels, faults and record not applicable).

.. code-block:: text

   figures: ... synth_cells=77556 ... cell_area_um2=10935 wire_length_um=4.6896e+05 power_mw=89.79 ...
   setup_slack_ns=0.005002 hold_slack_ns=0.009958 ... eco_instances=212
   SIGNOFF PASS dcr_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

- ``frozen``: pins, pin order, outline, clock tree and placement unchanged; 212 cells added (205 of the patch, 7 of
  repair), 0 moved, 0 removed, 197 resized, 544 nets rerouted.
- Setup, func: +5.0 ps SS, +123.2 TT, +164.7 FF; hold +25.3 / +15.0 / +10.0 ps. IR drop VDD 1.19%, VSS 1.07%.
  Power 89.79 mW. Port registers within 14.5 ps of the mean.
- Bench 11 of 11 runs, gatesim 22 of 22, coverage 100% of lines and 99.4% of branches, mutants 27 of 30 (survivors
  0, 11 and 23: the LO low bit, which ``make lo_low_bit`` proves equivalent, and the two power-only gate mutants),
  control 19 of 20.
- ``make eco_region`` with the ECO's database fails: 2 of the 212 new cells lie outside the chirp region,
  ``chirp/wire33448`` (BUFx16f, at x 45.0 um) and ``clone33453`` (BUFx8, at x 42.5 um), 3.8 and 6.4 um west of the
  region's edge at 48.9 um. Both are repair cells on the patch's select net ``chirp/eco_net_7``, which the ECO repair
  does not steer into the region; in release 1.0.1 its repair cells happened to fall inside. This is a miss of the
  release's rule that every new cell lies in the chirp region.

Levers: estimate against measured gain
--------------------------------------

Sign-off ``power`` at SS on the workload; every figure is an estimate, since the SRAM views are typical-only.

.. list-table::
   :header-rows: 1

   * - Lever
     - Estimate
     - Measured
     - Run
   * - SRAM clock gates
     - -6.0 mW
     - -6.08 mW (macros)
     - first power run
   * - Read registers gated one edge after a read
     - -0.5 mW
     - -0.41 mW (read registers)
     - first power run
   * - Delay-bank write data held at zero
     - -1.2 mW
     - -1.36 mW on the macro input buffers, part of it moved into the AND gates' class
     - first power run
   * - Placement's gain buffers not kept
     - -2.0 to -3.0 mW
     - +1.22 mW; taken out again
     - third power run
   * - Downsizing by ``repair_timing -recover_power``
     - -0.5 mW
     - not built: 116 and 504 cells resized in trials
     - first run's global-route database
   * - Threshold voltage, first pass (30 ps; 300 ps estimated)
     - -0.8 mW at 300 ps
     - -0.85 mW at 300 ps; -2.73 mW at 30 ps (93.41 to 90.68 mW)
     - first and fifth runs' final databases
   * - Threshold voltage, second pass (logic cells one at a time)
     - -0.48 mW at 10,000 a flavor
     - -0.75 mW at 10,000 a flavor; -0.92 mW with every candidate (90.68 to 89.76 mW)
     - fifth run's database; release 1.1 run
   * - No dummy loads, macro-gate tree
     - -0.4 mW (dummy loads)
     - -0.43 mW with the tree changes (93.84 to 93.41 mW, without threshold-voltage swaps)
     - fifth power run

From release 1.0.1's 99.85 mW the base came to 89.76 mW in the release 1.1 run: -10.09 mW.

The ECO stages at commit 0cef154, from the first repair round:

.. code-block:: text

   eco_repair_1.txt: instances added 7, resized 98, base cells given back their size 0, base cells
                     one threshold voltage down 91, nets rerouted 12
   3_repair, routed, extracted:          slow setup -20.4 ps (TNS -209.0), fast hold +10.0 ps
   eco_repair_2.txt: base cells one threshold voltage down on the extracted timing: 106
   3_repair, base cells one threshold voltage down: slow setup +5.0 ps, fast hold +10.0 ps

The first round's 91 swaps, chosen on global-route parasitics after setup repair, did not reach the paths that
failed once extracted; the second round's 106, chosen on the extracted timing, closed them, and its repair had
nothing left to do. In all, 197 base cells went one threshold voltage down (117 RVT to LVT, 80 LVT to SLVT): 72 in
the chirp generator, the rest in the LO, mixer and register cones that the patch's chirp feeds. They keep their
places; none of them is a new cell, so the chirp region's rule for new cells does not apply to them.

Before and after by class
-------------------------

Sign-off's per-instance power at SS on the workload, in mW, split by ``make power_budget``: release 1.0.1's clean run
(``runs/power_budget_1.0.1.txt``) against the release 1.1 run's base (``runs/power_budget_1.1.txt``) and ECO revision
(``runs/power_budget_1.1_eco.txt``), each file generated by ``flow/power_budget.py``. Estimates, since the SRAM views
are typical-only.

.. list-table::
   :header-rows: 1

   * - Class
     - Release 1.0.1 base
     - Release 1.1 base
     - Change
     - Release 1.1 ECO revision
   * - macro
     - 51.049
     - 44.959
     - -6.090
     - 44.959
   * - logic
     - 10.930
     - 9.641
     - -1.289
     - 9.652
   * - flop
     - 9.747
     - 9.497
     - -0.250
     - 9.499
   * - buffer
     - 9.046
     - 9.217
     - +0.171
     - 9.221
   * - arithmetic
     - 8.395
     - 7.761
     - -0.634
     - 7.767
   * - clock buffer
     - 4.698
     - 4.712
     - +0.014
     - 4.714
   * - and-or
     - 2.158
     - 1.781
     - -0.377
     - 1.788
   * - read register
     - 1.937
     - 1.427
     - -0.510
     - 1.427
   * - macro input buf
     - 1.554
     - 0.197
     - -1.357
     - 0.197
   * - scan path buf
     - 0.280
     - 0.290
     - +0.010
     - 0.290
   * - clock gate
     - 0.052
     - 0.090
     - +0.038
     - 0.090
   * - macro clock gate
     - 0.000
     - 0.187
     - +0.187
     - 0.187
   * - total
     - 99.846
     - 89.758
     - -10.088
     - 89.790

The ECO revision draws 89.79 mW, 0.03 mW above its base (release 1.1 asks for 0.5 mW at most).

Release runs
------------

At commit 04081d0, on the release run's databases in the same clone, ``signoff run --release`` gave SIGNOFF PASS for
``dcr`` (29 passed; ``record`` compared the figures with ``runs/signoff.csv``; 89.758 mW; mutants 28 of 30 with two
more proved equivalent, control 19 of 20) and for ``dcr_eco`` (30 passed; 89.790 mW; mutants 27 of 30 with one more
proved equivalent, control 19 of 20). ``make revision_views`` and ``make check_revision_views`` passed on both
revisions' databases in that clone (the ECO revision's against the patched RTL).
