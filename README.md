# Trumpeter-DCR

Trumpeter-DCR is the stretch-processing dechirp receiver of one radar receive
channel. It takes four 12-bit ADC samples in every cycle of the 1.125 GHz
sample clock, mixes them with a locally generated chirp, filters and decimates
the product by 64, and hands one complex 16-bit sample to the range FFT every
16 cycles. It is one flat ASAP7 block, `dcr`, with 16 SRAM macros at the
chosen filter size (`TAPS_PER_BRANCH` = 3) and an AHB-Lite port for
configuration, LO tables and coefficients.

![routed dcr](runs/dcr_final.png)

The picture is the base revision's final layout in the release 1.1 run,
made by its final stage at commit bb489f7, cells coloured by unit: LO tables
in the west corners, delay and coefficient banks in facing pairs along the
north and south edges, the filter between them, supply straps left out.
The ECO revision's new cells lie in the chirp generator's low-density region
(picture in the triangle ECO's run record).

## Main after release 1.1

Main adds to release 1.1 one change of constraints and no change of RTL,
flow or layout. The capture mode now leaves `scan_en` free, so sign-off and
the hand-off capture SDC time its switch between shift and capture at the
10 ns test period against its 4,000 / 0 ps budget (integration notes,
sections Port budgets and Test mode and scan chains). In release 1.1 every
mode held it constant, so no sign-off run timed it. `make scan_en_late`
shows the check failing on a broken budget: with `scan_en`'s input delay
raised to 10,500 ps, the capture mode fails setup by 2.681 ns at SS on all
5,995 endpoints that `scan_en` reaches. The record *Scan enable at the test
period* in `runs/` gives the runs.

Both revisions were signed off again by one uninterrupted `make signoff
THREADS=8 RECORD=1` in a clean clone at commit 10e74da with an empty
`build/`, with no stop and no pull. It rebuilt release 1.1's layouts, and
every figure of the release 1.1 table below that the run measures came out
equal (idle power was not measured again). Later commits change only
documents, run records, the `scan_en_late` script, a comment in the flow
constraints, and the saturation flag bench below with its sign-off entries
and make target. That comment is a stage input, so a build at a later commit
reruns the stages, with the same constraints.

A second bench, `tests/dcr_status_tb.sv`, checks that `STATUS.SAT` is
cleared by a sample reset and when `CTRL.RUN` rises even when the output
stage is held clear in the very cycle of a saturating output, a case that
the locked bench never meets. It sweeps the reset over 34 and the stop over
48 sample-clock offsets after a saturating output, and both revisions'
sign-off configurations run it in `coverage` and `mutants`. Sign-off's
`faults` check plants an output stage that keeps its saturation flag while
held clear (`tests/faults/sat_set_held.patch`) and requires `make
status_bench` to fail on it, since sign-off leaves extra benches out of a
release. With that fault planted at commit ecd24c8, sign-off's `bench`,
`coverage` and `mutants` checks all passed. Now the bench fails it in 2 of
the 34 reset trials and in 6 of the 48 stop trials. The function checks
with the new bench were run at commit a168f8b with `--only` (record
*Saturation flag after reset and stop* in `runs/`). The whole `make
signoff` was not run again, so the table's sign-off row comes from the run
at 10e74da, which had neither the bench nor the `faults` entry. The bench
changes no layout.

| Figure | Base | ECO revision | Check |
| --- | --- | --- | --- |
| Sign-off | SIGNOFF PASS, 27 passed (`lock` not applicable in the clone; `signoff lock` passes on main) | SIGNOFF PASS, 29 passed | `make signoff` |
| Own scripts | OWN PASS | OWN PASS | `flow/own_signoff.py` |
| `scan_en` switch, capture mode, setup at SS / TT / FF | +3.819 / +4.430 / +4.767 ns | +3.818 / +4.429 / +4.767 ns | sign-off `slack` |
| `scan_en` switch, capture mode, hold at SS / TT / FF | +56.6 / +33.8 / +20.6 ps | +56.2 / +33.2 / +20.8 ps | sign-off's endpoint table |
| Endpoints reached from `scan_en` | 5,995 (5,938 scan flops, 57 clock gates) | 5,997 (5,940 scan flops, 57 clock gates) | sign-off's endpoint table |
| Port registers, capture mode, `clk_sample` at SS | 163 ps off the mean, 5,842 registers (limit 500 ps) | 163 ps, 5,844 registers | sign-off `clocks` |
| Worst setup, every mode, SS | +5.0 ps (func) | +5.0 ps (func) | sign-off `slack` |
| Worst hold, every mode and corner | +10.0 ps at FF | +10.0 ps at FF | sign-off `slack` |
| Power at SS on the workload (estimate) | 89.76 mW | 89.79 mW | sign-off `power` |
| Hand-off views | passes; capture SDC holds `test_mode` only | passes; the same | `make revision_views`, `check_revision_views` |

Open items: the flow still bounds the test ports more loosely than
sign-off (10,667 ps after 356 ps, against 6,000 ps after 4,000 ps), so a
slower `scan_en` chain would first show at sign-off, where it has 3.8 ns to
spare at SS. Toward `clk_fabric` the switch is held by the crossing bound
alone, with no hold check, like every path between the two clocks. The
open items and the miss of release 1.1 below stand, except the first:
release 1.1's figures now also come from one uninterrupted run.

## Release 1.1

Release 1.1 is commit 04081d0, the commit that its release runs judged. It
delivers the same two revisions of `dcr` as release 1.0.1, the base and the
triangle ECO revision, both signed off, and lowers the base's power at SS
on the workload from 99.85 mW to 89.76 mW (target 90.0 mW). Every other
target is held but one: two of the ECO revision's 212 new cells lie just
outside the chirp region (a miss, listed below). The record *Power recovery for
release 1.1* in `runs/` gives the budget of release 1.0.1 by unit and cell
class, each lever's estimate against its measured gain, every run, and the
before-and-after table by class.

What changed from release 1.0.1:

- RTL, changed once after freeze for power (Trumpeter-DCR specification,
  sections Memories, Resets and clock gating, Clock and power, RTL freeze;
  freeze again at commit d027584): each SRAM macro has a clock gate of its
  own (test enable on `scan_en`), enabled by the signal on its `ce` pin in
  the same cycle or reset, and the read register beside it a gate that
  opens on the edge after a read; the delay banks' write data is held at
  zero toward banks that do not write. Checks in both wrappers and in the
  delay line state the gates' intent. The locked bench passes unchanged on
  the RTL and on both revisions' final netlists.
- `make formal` proves the gate checks with the real wrappers and gates at
  T = 3, 4 and 5, for the delay banks and, with the real table access, for
  the LO tables and coefficient banks, each proof with negative controls
  that must fail, two of them the shapes of sign-off's two surviving
  mutants. `make eco_formal` proves the patched RTL with `TRIANGLE` at 0
  equal to the new RTL; the triangle patch applies without fuzz.
- Clock tree: each macro gate (ICGx5) stands beside its macro's clock pin,
  fed through a BUFx8 from the net of its read register's gate; the flops
  that only open a gate are clocked beside it; no dummy loads. The clock
  report fails where a macro is not behind its own gate.
- The routed ECO stage raises cells' threshold voltage where setup slack
  allows (`flow/vt_recover.tcl`): every cell with 30 ps to spare one step,
  with the swaps on paths under a margin taken back, then every other
  logic cell one at a time, kept only where its own pins meet both margins.
  A stage after it (`make mend`) takes the driver of any pin over the slew
  limit one threshold voltage down again. The ECO repair takes base cells
  on paths that the patch leaves under the setup margin one threshold
  voltage down, in place.
- `make power_budget` splits sign-off's per-instance power by unit and cell
  class; `signoff/dcr_idle.toml` measures idle power with sign-off's own
  power check on the workload run's idle stretch.

The release run: a clean clone at commit 238ab3a with an empty `build/`
ran `make signoff THREADS=8 RECORD=1`; it was pulled to commit 2e81135
while the base's detailed route ran (no input of the stages up to it
differs), so the routed ECO stage and every later stage ran at 2e81135.
The base's sign-off then failed `electrical` on three pins over the slew
limit behind one flop that the threshold-voltage recovery had slowed. The
run was stopped, the clone pulled to commit bb489f7 (the mend stage), and
`make signoff THREADS=8 RECORD=1` run again in it, which rebuilt the mend
stage and everything after it, base and ECO revision, and nothing before.
The second invocation gave SIGNOFF PASS for `dcr` (28 checks passed, the
rest not applicable) and OWN PASS. Its ECO revision stopped in the second
repair round: the base's recovery had left the chirp's paths at the 5 ps
margin, the patch lengthened some of them (-20 ps after the first round),
and repair may change only the patch's own cells. The ECO repair now takes
base cells on such paths one threshold voltage down, in place, and `make
signoff_eco THREADS=8 RECORD=1` in the same clone at commit 0cef154 rebuilt
the ECO revision from its first repair round and gave SIGNOFF PASS for
`dcr_eco` (29 checks passed) and OWN PASS. Said plainly, the figures come
from these invocations in one clone, not from one uninterrupted run from
an empty `build/`. The release runs are described below the table.

Figures come from that run unless the row names another. Timing figures
that include SRAM paths, and the power and IR figures, rest on the macros'
typical-only views and are estimates.

| Target | Specification or release target | Release 1.0.1 base | Base | ECO revision | Check |
| --- | --- | --- | --- | --- | --- |
| Power at SS on the workload | 90.0 mW at most (base); ECO within 0.5 mW of the base | 99.85 mW | 89.76 mW (44.96 mW in the SRAMs) | 89.79 mW (+0.03 mW) | sign-off `power` |
| Idle power (both clocks, `CTRL.RUN` clear) | about 10 mW or less | 55.11 mW | 4.14 mW | not measured | `signoff/dcr_idle.toml --only power` on the final database |
| Setup slack, every mode, SS/TT/FF, extracted | not negative | +10.8 ps at SS | +5.0 ps at SS (func), +123.8 TT, +164.5 FF | +5.0 ps at SS (func), +123.2 TT, +164.7 FF | sign-off `slack` |
| Hold slack, every mode and corner | not negative | +10.0 ps at FF | +10.0 ps at FF, +15.0 TT, +25.3 SS | +10.0 ps at FF, +15.0 TT, +25.3 SS | sign-off `slack` |
| Bit-exact output against the model | every output | passes | 8 of 8 bench runs, RTL and final netlist (gatesim 16 of 16) | 11 of 11 (8 base runs, 3 triangle runs), RTL and final netlist (gatesim 22 of 22) | sign-off `bench`, `gatesim` |
| Line and branch coverage | 90% | 100%, 99.4% | 100%, 99.4% | 100%, 99.4% | sign-off `coverage` |
| Mutants caught | 85% of 30, 70% of 20 control | 30 of 30, 19 of 20 | 28 of 30 (2 more equivalent), 19 of 20 | 27 of 30 (1 more equivalent), 19 of 20 | sign-off `mutants` |
| Port registers against the mean clock arrival | 44 ps | 8.6 ps | 14.5 ps | 14.5 ps | sign-off `clocks` |
| Clock-path slew at every tree pin, every mode and corner | 85 ps | 77.6 ps at SS | 71.0 ps at SS (a macro gate) | 71.0 ps at SS (a macro gate) | own `clock_report` |
| Every macro clocked through its own gate | every mode and corner | no (16 on BUFx8) | yes | yes | own `clock_report` |
| Static IR drop at SS | 3% per rail | 1.41%, 1.42% | VDD 1.19%, VSS 1.07% | VDD 1.19%, VSS 1.07% | sign-off `ir` |
| SLVT share | 32% of cells at most | 3.6% | 2.2% | 2.3% | own `vt_share` |
| Cells | size bar 1.5 x 96,000 | 76,144 synthesized | 77,313 synthesized | 77,556 synthesized (patched RTL) | sign-off `size` |
| Outline | die 31,820 to 31,835 um2 | 31,828 um2 | 31,828 um2 | unchanged | sign-off `goals`, `frozen` |
| ECO instances added or moved | 400 at most, none moved, all in the chirp region | 211 added, 0 moved | | 212 added (205 patch, 7 repair), 0 moved, 197 base cells resized in place (threshold voltage); 2 repair cells outside the chirp region (a miss, below) | sign-off `goals`, `frozen`; `make eco_region` |
| Scan chains | 16, each flushed | 16 | 16 chains, 5,938 flops | 16 chains, 5,940 flops, the new flops in chains 3 and 5 | own `scan_flush` |
| No unknown control output after reset (R4) | four-state simulation | passes | passes, synthesized and final netlists | passes, both ECO netlists | own `reset_xcheck` |
| Router markers, DRC, LVS | none | 0, clean, traced | 0, DRC clean on sign-off's draw, LVS by tracing | 0, DRC clean on sign-off's draw, LVS by tracing | sign-off `routing`, `drc`, `lvs` |
| Bench and vectors unchanged | lock | | `signoff lock` passes | same | `signoff lock` |
| Hand-off views | pins, clocks and budgets match the RTL | passes | passes | passes (patched RTL) | `make revision_views`, `check_revision_views` on each revision |

The release runs: at commit 04081d0, on that run's databases, `signoff run
--release` gave SIGNOFF PASS for `dcr` (29 checks passed, `record`
comparing the figures with `runs/signoff.csv`; 89.76 mW; mutants 28 of 30
with 2 more equivalent, control 19 of 20) and for `dcr_eco` (30 passed;
89.79 mW; mutants 27 of 30 with 1 more equivalent, control 19 of 20). No
commit between bb489f7 and 04081d0 changes an input of a base stage, and
none between 0cef154 and 04081d0 an input of an ECO stage, the bench or a
sign-off configuration. `signoff lock` passes.

Open items and misses, each with its reason:

- The release run is not one uninterrupted `make signoff` from an empty
  `build/`: the base was signed off by a second invocation after the slew
  mend was added, and the ECO revision by `make signoff_eco` after the ECO
  repair was changed (record *Power recovery for release 1.1*, sections
  Release 1.1 run and ECO revision on the release 1.1 base). No stage was
  reused across a change of its inputs.
- Miss: 2 of the ECO revision's 212 new cells lie outside the chirp region,
  3.8 and 6.4 um west of its edge: a buffer and a cloned buffer that the
  ECO repair put on the patch's select net `chirp/eco_net_7` (`make
  eco_region` with the ECO's database fails on them). The repair does not
  steer its own cells into the region; release 1.0.1's repair cells
  happened to fall inside. Sign-off's `frozen` check passes (no base cell
  moved).
- The ECO revision resizes 197 base cells in place (one threshold voltage
  down) where the patch lengthened paths that the base's recovery had left
  at the margin; they are counted by sign-off's `frozen` as resized, not as
  added or moved.
- The recovery spends setup slack down to the flow's 5 ps margin: setup at
  SS is +5.0 ps against release 1.0.1's +10.8 ps; release 1.1's target is
  slack that is not negative.
- Two sign-off mutants on the new gates survive (read enable flop stuck at
  1, reset left out of a read gate's enable). Each changes only when a read
  register is clocked, which no output shows; `make formal`'s controls
  `read_due_stuck` and `read_no_reset`, of the same shape, fail the proofs
  as they must. The bar (85%) is met.
- The second threshold-voltage pass leaves flops out. A version that checks
  every cell on a flop's clock net measured 0.19 mW less on a trial
  database and is not on main.
- The slew mend's error paths (no faster twin, an unread report line) have
  not been exercised; on the release run it swapped one flop.
- Idle power was measured on the base only.
- Other sections of the integration notes keep the figures of earlier
  releases; its section Release 1.1 gives the changed ones.
- Unchanged from release 1.0.1: the surviving control mutant, DRC on
  sampled windows, SRAMs without layout, SRAM power above the requirements'
  estimate, no OCV derate in the views' models, whole-outline obstructions
  in the abstract, and the ECO revision's `rtl` note on `out_i`/`out_q`.

## Release 1.0.1

Release 1.0.1 is commit b924280, the commit that its release runs judged;
it builds from that commit (unchanged, and not rebuilt for release 1.1).
The commits after it and before the work for
release 1.1 change only documents, records and the script that counts the
DRC windows checked. It delivers two revisions of `dcr`, both
signed off:

- The base revision (up-chirp only), built by the flow from the frozen RTL.
- The ECO revision, which adds `CTRL.TRIANGLE` (Trumpeter-DCR specification,
  section ECO provision). It is built from the base's routed database by
  `make eco_triangle` and adds 211 instances, all inside the chirp region.
  Pins, pin order, outline, macros, the clock tree and the placement of
  every base cell are unchanged. The new flops lengthen scan chains 3 and 5
  to 389 flops, so those chains invert at `scan_out` in this revision
  (integration notes, section ECO revision).

Release 1.0 was commit d1397d5. Release 1.0.1 keeps its RTL, base flow and
base database, and changes the following (record *Release 1.0.1*):

- The chirp region has one definition, the box that the floorplan reserves
  (Trumpeter-DCR specification, section Size and floorplan), and the ECO
  stage and `make eco_region` read it from the floorplan database. In
  release 1.0 the stage drew its own box from the final layout, and 12 of
  the 211 new cells lay outside the reserved one. None do now, so the ECO
  revision was built and signed off again.
- Sign-off's mutant 0 of the draw "all" (bit 7 of the LO correction's low
  product inverted) cannot change any register or output, because the
  shifted high product has zeros in bits 7:0 and no carry leaves the bit.
  `make lo_low_bit`, part of `make formal` and CI, proves it for every
  table word and fails on bit 8. No bench run can catch it, so a run whose
  own proof does not decide it in time counts it as a survivor (29 of 30).
- `make eco_rerouted` compares the revisions' DEFs net by net and accounts
  for sign-off's count of rerouted nets against the ECO stage's lists.
- Further DRC draws cover more of the die (see the open items), and every
  window that holds a new cell of the ECO revision was checked on it.
- The note of the ECO revision's `rtl` check that `out_i` and `out_q` are
  always X in its random cycles is explained in the *Triangle ECO revision*
  record: the new toggle keeps an X that it takes from the chirp's idle-gate
  latch, where the base drops it at the next trigger.
- `.ci/run` installs the Debian packages that the checks use.

One `make signoff THREADS=8 RECORD=1` in a clean clone at commit 301475b
with an empty `build/` built both revisions to GDS without a stop and gave
SIGNOFF PASS for `dcr` (28 checks passed, the rest not applicable) and
`dcr_eco` (29 passed), and every own script passed on both. It took
13,767 s on 8 threads. No commit between 301475b and b924280 changes an
input of a flow or ECO stage, the bench or a sign-off configuration. The
base's final DEF and netlist are byte-identical to release 1.0's. On that
run's databases at commit b924280, `signoff run --release` gave SIGNOFF
PASS for `dcr` (29 passed) and `dcr_eco` (30 passed), the `record` check
comparing each run's figures with `runs/signoff.csv`. In that clone `make
revision_views`, once for each revision as `make views` runs it, wrote the
hand-off views, and `make check_views` passed on both.

For releases 1.0 and 1.0.1, RTL freeze is declared at commit 89db4f8
(Trumpeter-DCR specification, section RTL freeze). Since then only the bench's assertion
control has changed in the frozen files, and the ECO's changes stand as
patches in `eco/`.

Figures come from the release 1.0.1 clean run unless the row names another.
Timing figures that include SRAM paths, and the power and IR figures, rest
on the macros' typical-only views and are estimates. The runs' records are
*Closure run* (base), *Triangle ECO revision*, *Release 1.0* and *Release
1.0.1* in `runs/`.

| Target | Specification | Base | ECO revision | Check |
| --- | --- | --- | --- | --- |
| Throughput | 16 cycles per output at most | 16.0 | 16.0 | bench `workload` |
| Bit-exact output against the model | every output | 8 of 8 bench runs pass, on RTL and both netlists | 11 of 11, the 8 base runs and 3 triangle runs | sign-off `bench`, `gatesim` |
| Patched RTL with `TRIANGLE` at 0 equals the frozen RTL | proof | | proved (k-induction with Z3) | `make eco_formal` |
| Corrected LO against true cosine and sine | 3 LSB | 2.18 LSB | same | `pytest model` |
| No bank accessed twice in a cycle (R10) | proof at T = 3, 4, 5 | proved | same RTL | `make formal` |
| Line and branch coverage | 90% | 100% and 99.4% | 100% and 99.4% | sign-off `coverage` |
| Mutants caught | 85% of 30, 70% of 20 control | 30 of 30 in the clean run, 29 of 30 in the release run; 19 of 20 in both | 29 of 30 in the clean run, 30 of 30 in the release run; 19 of 20 in both | sign-off `mutants` (clean run at 301475b, release runs at b924280); the one miss of 30 is mutant 0, equivalent by `make lo_low_bit` |
| Cells | planned size about 76,000, size bar 1.5 x 96,000 | 76,144 synthesized, 85,104 placed | 76,387 synthesized (patched RTL) | sign-off `size`, `placement` |
| Outline | die 31,820 to 31,835 um2 | 224.964 x 141.48 um (31,828 um2, core 1.599:1) | unchanged | sign-off `goals`, `frozen` |
| ECO instances added or moved | 400 at most | | 211 added, 0 moved | sign-off `goals`, `frozen` |
| Setup slack, every mode, SS/TT/FF, extracted | met | +10.8 ps at SS (func) | +10.9 ps at SS (func) | sign-off `slack` |
| Hold slack, every mode and corner | met | +10.0 ps at FF | +10.0 ps at FF | sign-off `slack` |
| Port registers against the mean clock arrival | 44 ps | 8.6 ps | 8.5 ps | sign-off `clocks` |
| Clock-path slew at every tree pin, every mode and corner | 85 ps | 77.6 ps at SS | 77.6 ps at SS | own `clock_report` |
| Clock insertion, `clk_sample`, func | | 314 ps SS, 235 TT, 190 FF | same | own `clock_report` |
| Static IR drop at SS | 3% per rail | VDD 1.41%, VSS 1.42% | VDD 1.41%, VSS 1.42% | sign-off `ir` |
| Power at SS on the workload | | 99.8 mW, 51.0 mW in the SRAMs | 99.9 mW | sign-off `power` |
| SLVT share | 32% of cells at most | 3.6% | 3.6% | own `vt_share` |
| Scan chains | 16, each flushed | 16 chains of 388, 389 and 96 flops | 16, the new flops in chains 3 and 5 (389 each) | own `scan_flush` |
| No unknown control output after reset (R4) | four-state simulation | passes, synthesized and final netlists | passes, both ECO netlists | own `reset_xcheck` |
| Router markers, DRC, LVS | none | 0, DRC clean in 259 of 345 windows over 14 draws, LVS by tracing | 0, DRC clean in 198 windows over five draws, every window with a new cell among them, LVS by tracing | sign-off `routing`, `drc`, `lvs` |
| Hand-off views | pins, clocks and budgets match the RTL | passes | passes | `make check_views` |

Open items, each with its reason:

- One control mutant survives on both revisions: the load condition of the
  coefficient lane register in `dcr_table_access` can be inverted with no
  visible effect, because the request fields it copies are held stable for
  the whole access, so no port-level test can observe it.
- Mutant 0 of the draw "all" is equivalent (`make lo_low_bit`). Sign-off's
  own proof decided it in the base's clean-run sign-off and not in the ECO
  revision's, which therefore reports 29 of 30; the bar is 85%.
- The DRC deck runs on sampled windows only (69 of the die's 345 in each
  draw), and the draws favour windows with many cells. Fourteen passing
  draws on the base checked 259 windows, every one that holds 50 or more
  standard cells. The other 86 hold fewer (54 none) and lie under and
  between the macros and along the die's edges, where a window without
  cells is picked about once in 170 draws, so no few further draws reach
  them (record Release 1.0.1, section DRC coverage).
- The ECO revision's `rtl` check compares `out_i` and `out_q` by proof only,
  not in its random cycles (record *Triangle ECO revision*).
- The SRAMs have no layout on this machine, so the GDS holds them as empty
  cells, and LVS traces metal to their LEF pins.
- The SRAMs' views give each macro about 3.2 mW at 1.125 GHz, above the
  requirements' 1.5 mW estimate, and no setting lowers it, so power and IR
  drop are conservative estimates.
- The timing models that `make views` writes carry no OCV derate
  (write_timing_model sets derates aside), and the abstract's obstructions
  cover every layer over the whole outline, pins included.

## Tools

The project needs these tools on `PATH`: `signoff` (the sign-off command,
which judges every check), Yosys with `read_slang`, OpenROAD, Verilator,
Icarus Verilog, SymbiYosys with Z3 and ABC, KLayout, git, Python 3 with pytest, and
the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7`.
Only `signoff`'s verdict counts as sign-off. `.ci/run` installs those that
Debian packages provide when they are missing (make, git, patch, time, Z3 and
prlimit from util-linux) and pytest from PyPI, and stops with the tool's name
for any other that is missing.

## Use

The test command is `make ci` (what `.ci/run` runs). It runs the model's
tests, the check that the committed vectors equal the model's, the
bank-access, table-access and recursion proofs, the LO low-bit proof, the
triangle ECO's equivalence proof, the ECO configuration's lock, design and
bench checks on the patched copies, sign-off's `faults` check,
`signoff run signoff/dcr.toml --only lock,design,bench,coverage,mutants`,
the flow through global placement, the floorplan and scan check, and
`signoff run --early` on the placed database.

| Command | Result |
| --- | --- |
| `make synth`, `scan`, `floorplan`, `pdn`, `global_place`, `place` | the flow's stages, each into `build/dcr/` |
| `make core_size` | outline at 52% from the synthesized area |
| `make check_floorplan` | utilization, keep-outs, pin sides, macro orientation, chains, layers |
| `make formal` | bank-access and table-access proofs at T = 3, 4 and 5 (one access per bank and cycle, every SRAM gate open exactly in its macro's selected cycles, the resting slot's banks never selected, no table or coefficient access lost), each with negative controls that must fail, the recursion's equivalence by PDR, and `make lo_low_bit` |
| `make status_bench` | the saturation flag bench's two runs on the RTL with Verilator, as sign-off's `faults` check runs them on the planted fault |
| `make lo_low_bit` | proof that inverting bit 7 of the LO correction's low product changes no register or output of `dcr_lo` (sign-off's mutant 0), with bit 8 as the control that must fail |
| `make formal_induction` | the recursion's equivalence by k-induction (about 30 minutes) |
| `make cts`, `global_route`, `detail_route`, `eco`, `mend`, `final` | clock tree, routing, fill, ECO on the routed database with the threshold-voltage recovery, slew mend, extraction and GDS |
| `make signoff` | both revisions: the base through the flow to GDS, `signoff run signoff/dcr.toml` and the own scripts, then the ECO revision, `signoff run signoff/dcr_eco.toml` and the own scripts on its files; fails if either fails (`RECORD=1` writes `runs/signoff.csv`, `RELEASE=1` applies the release bars) |
| `make clock_report` | skew, insertion delay and clock slew at every corner and mode |
| `make scan_en_late` | sign-off's timing groups on the base with `scan_en`'s input delay raised past the test period in the capture mode; passes only if the capture mode then fails setup from `scan_en` (into `build/scan_en_late/`) |
| `make power_budget` | sign-off's per-instance power by unit and cell class (`POWER_REPORT`, `POWER_NETLIST`) |
| `signoff run signoff/dcr_idle.toml --only power --out build/signoff/idle` | idle power on the workload run's idle stretch |
| `make scan_flush`, `reset_xcheck`, `vt_share` | own sign-off scripts on the final netlist and database |
| `make own_signoff` | every own script on both revisions, each miss held against `signoff/pending` |
| `make eco_triangle` | the triangle ECO on the base's routed database, into `build/dcr_eco/` |
| `make eco_picture` | the ECO's added cells drawn over the base cells |
| `make eco_rerouted` | the nets whose wiring differs between the revisions' DEFs, against the ECO stage's lists (after `eco_picture`) |
| `make eco_trial` | instance count of the triangle ECO's trial synthesis (an estimate ahead of the ECO stage) |
| `make eco_region` | free area in the chirp region of the final layout against the ECO's count; with `REGION_DB` and `ECO_INSTANCES` of the ECO, its added cells outside the region |
| `make eco_rtl`, `eco_tb` | the triangle ECO's RTL and bench, patched copies in `build/eco/` |
| `make eco_formal` | proof that the patched RTL with `TRIANGLE` at 0 equals the frozen RTL |
| `make ci_eco` | the ECO configuration's lock, design and bench checks on the patched copies |
| `make views`, `check_views` | hand-off views of both revisions in `build/dcr/views/` and `build/dcr_eco/views/`, and their pins, clocks and port budgets against each revision's RTL |
| `python3 model/gen_cases.py` | rewrites the bench vectors in `tests/cases/` |

A stage reruns only when the content of its inputs changes. `THREADS`
(default 8) pins the thread count.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `doc/` | specification, interface, integration notes, design review |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | self-checking testbench and the SRAM models |
| `model/` | bit-exact Python model, its tests and the vector generator |
| `tests/cases/` | generated vectors |
| `tests/` | the saturation flag bench, and the fault that sign-off plants for it in `tests/faults/` |
| `constraints/` | SDC by mode, with common pieces by clock and interface |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `formal/` | bank-access, table-access, recursion and triangle equivalence proofs |
| `eco/` | the triangle ECO's RTL and bench patches, its design description, the ECO stage's settings and the trial count |
| `signoff/` | sign-off configuration, locked limits, bump sources, pending items |
| `runs/` | table of runs and a record of each run that decided something |
