# Trumpeter-DCR

Trumpeter-DCR is the stretch-processing dechirp receiver of one radar receive
channel. It takes four 12-bit ADC samples in every cycle of the 1.125 GHz
sample clock, mixes them with a locally generated chirp, filters and decimates
the product by 64, and hands one complex 16-bit sample to the range FFT every
16 cycles. It is one flat ASAP7 block, `dcr`, with 16 SRAM macros at the
chosen filter size (`TAPS_PER_BRANCH` = 3) and an AHB-Lite port for
configuration, LO tables and coefficients.

![routed dcr](runs/dcr_final.png)

The picture is the base revision's final layout, cells coloured by unit: LO
tables in the west corners, delay and coefficient banks in facing pairs along
the north and south edges, the filter between them, supply straps left out.
The ECO revision's new cells lie in the chirp generator's low-density region
(picture in the triangle ECO's run record).

## Release 1.0

Release 1.0 is commit d1397d5, the commit that the release runs judged. The
commits after it change only documents and records. It delivers two
revisions of `dcr`, both signed off:

- The base revision (up-chirp only), built by the flow from the frozen RTL.
- The ECO revision, which adds `CTRL.TRIANGLE` (Trumpeter-DCR specification,
  section ECO provision). It is built from the base's routed database by
  `make eco_triangle` and adds 211 instances. Pins, pin order, outline,
  macros, the clock tree and the placement of every base cell are unchanged.
  The new flops lengthen scan chains 3 and 5 to 389 flops, so those chains
  invert at `scan_out` in this revision (integration notes, section ECO
  revision).

One `make signoff THREADS=8 RECORD=1` in a clean clone with an empty
`build/` built both revisions to GDS without a stop and gave SIGNOFF PASS
for `dcr` (28 checks passed, the rest not applicable) and `dcr_eco` (29
passed), and every own script passed on both. It took 11,514 s on 8 threads.
The clone started at commit 9cf536c and was brought to fb18d65 while the
base was being built and signed off, so the ECO stage ran at fb18d65. No base stage input
differs between the two commits, and the base's final DEF and netlist are
byte-identical to those of the closure run at dade5bc. On that run's
databases at commit d1397d5, `signoff run --release` gave SIGNOFF PASS for
`dcr` (29 passed) and `dcr_eco` (30 passed), the `record` check comparing
each run's figures with `runs/signoff.csv` (record Release 1.0). `make
views` then wrote both revisions' hand-off views in that clone, and `make
check_views` passed on both.

RTL freeze is declared at commit 89db4f8 (Trumpeter-DCR specification,
section RTL freeze). Since then only the bench's assertion
control has changed in the frozen files, and the ECO's changes stand as
patches in `eco/`.

Figures come from the clean run unless the row names another. Timing
figures that include SRAM paths, and the power and IR figures, rest on the
macros' typical-only views and are estimates. The runs' records are
*Closure run* (base), *Triangle ECO revision* and *Release 1.0* in `runs/`.

| Target | Specification | Base | ECO revision | Check |
| --- | --- | --- | --- | --- |
| Throughput | 16 cycles per output at most | 16.0 | 16.0 | bench `workload` |
| Bit-exact output against the model | every output | 8 of 8 bench runs pass, on RTL and both netlists | 11 of 11, the 8 base runs and 3 triangle runs | sign-off `bench`, `gatesim` |
| Patched RTL with `TRIANGLE` at 0 equals the frozen RTL | proof | | proved (k-induction with Z3) | `make eco_formal` |
| Corrected LO against true cosine and sine | 3 LSB | 2.18 LSB | same | `pytest model` |
| No bank accessed twice in a cycle (R10) | proof at T = 3, 4, 5 | proved | same RTL | `make formal` |
| Line and branch coverage | 90% | 100% and 99.4% | 100% and 99.4% | sign-off `coverage` |
| Mutants caught | 85% of 30, 70% of 20 control | 30 of 30, 19 of 20 | 30 of 30, 19 of 20 | sign-off `mutants` |
| Cells | planned size about 76,000, size bar 1.5 x 96,000 | 76,144 synthesized, 85,104 placed | 76,387 synthesized (patched RTL) | sign-off `size`, `placement` |
| Outline | die 31,820 to 31,835 um2 | 224.964 x 141.48 um (31,828 um2, core 1.599:1) | unchanged | sign-off `goals`, `frozen` |
| ECO instances added or moved | 400 at most | | 211 added, 0 moved | sign-off `goals`, `frozen` |
| Setup slack, every mode, SS/TT/FF, extracted | met | +10.8 ps at SS (func) | +10.8 ps at SS (func) | sign-off `slack` |
| Hold slack, every mode and corner | met | +10.0 ps at FF | +10.0 ps at FF | sign-off `slack` |
| Port registers against the mean clock arrival | 44 ps | 8.6 ps | 8.5 ps | sign-off `clocks` |
| Clock-path slew at every tree pin, every mode and corner | 85 ps | 77.6 ps at SS | 77.6 ps at SS | own `clock_report` |
| Clock insertion, `clk_sample`, func | | 314 ps SS, 235 TT, 190 FF | same | own `clock_report` |
| Static IR drop at SS | 3% per rail | VDD 1.41%, VSS 1.42% | VDD 1.41%, VSS 1.42% | sign-off `ir` |
| Power at SS on the workload | | 99.8 mW, 51.0 mW in the SRAMs | 99.9 mW | sign-off `power` |
| SLVT share | 32% of cells at most | 3.6% | 3.6% | own `vt_share` |
| Scan chains | 16, each flushed | 16 chains of 388, 389 and 96 flops | 16, the new flops in chains 3 and 5 (389 each) | own `scan_flush` |
| No unknown control output after reset (R4) | four-state simulation | passes, synthesized and final netlists | passes, both ECO netlists | own `reset_xcheck` |
| Router markers, DRC, LVS | none | 0, DRC clean in sampled windows, LVS by tracing | same | sign-off `routing`, `drc`, `lvs` |
| Hand-off views | pins, clocks and budgets match the RTL | passes | passes | `make check_views` |

Open items, each with its reason:

- The ECO stage takes the new cells' region from the base's final layout
  (the middle 80% of the chirp generator's cells, grown by 2 um). The
  specification's low-density box was taken from the trial placement and is
  smaller: 199 of the 211 new cells lie inside it and 12 within 4.1 um of its
  edges. Sign-off judges no region, and the ECO's timing passes.
- Sign-off's frozen check counts 333 nets whose routing differs from the
  base's, against the ECO stage's 292 + 17 rerouted nets. The counts have not
  been reconciled.
- One control mutant survives on both revisions: the load condition of the
  coefficient lane register in `dcr_table_access` can be inverted with no
  visible effect, because the request fields it copies are held stable for
  the whole access, so no port-level test can observe it.
- The DRC deck runs on sampled windows only (69 of the die's 345 in each
  draw). The closure run's record lists five draws on the base.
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
tests, the check that the committed vectors equal the model's, the bank-access
and recursion proofs, the triangle ECO's equivalence proof, the ECO
configuration's lock, design and bench checks on the patched copies,
`signoff run signoff/dcr.toml --only lock,design,bench,coverage,mutants`,
the flow through global placement, the floorplan and scan check, and
`signoff run --early` on the placed database.

| Command | Result |
| --- | --- |
| `make synth`, `scan`, `floorplan`, `pdn`, `global_place`, `place` | the flow's stages, each into `build/dcr/` |
| `make core_size` | outline at 52% from the synthesized area |
| `make check_floorplan` | utilization, keep-outs, pin sides, macro orientation, chains, layers |
| `make formal` | bank-access proof at T = 3, 4 and 5, and the recursion's equivalence by PDR |
| `make formal_induction` | the recursion's equivalence by k-induction (about 30 minutes) |
| `make cts`, `global_route`, `detail_route`, `eco`, `final` | clock tree, routing, fill, ECO on the routed database, extraction and GDS |
| `make signoff` | both revisions: the base through the flow to GDS, `signoff run signoff/dcr.toml` and the own scripts, then the ECO revision, `signoff run signoff/dcr_eco.toml` and the own scripts on its files; fails if either fails (`RECORD=1` writes `runs/signoff.csv`, `RELEASE=1` applies the release bars) |
| `make clock_report` | skew, insertion delay and clock slew at every corner and mode |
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
| `constraints/` | SDC by mode, with common pieces by clock and interface |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `formal/` | bank-access, recursion and triangle equivalence proofs |
| `eco/` | the triangle ECO's RTL and bench patches, its design description, the ECO stage's settings and the trial count |
| `signoff/` | sign-off configuration, locked limits, bump sources, pending items |
| `runs/` | table of runs and a record of each run that decided something |
