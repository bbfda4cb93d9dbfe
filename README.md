# Trumpeter-DCR

Trumpeter-DCR is the stretch-processing dechirp receiver of one radar receive
channel. It takes four 12-bit ADC samples in every cycle of the 1.125 GHz
sample clock, mixes them with a locally generated chirp, filters and decimates
the product by 64, and hands one complex 16-bit sample to the range FFT every
16 cycles. It is one flat ASAP7 block, `dcr`, with 16 SRAM macros at the
chosen filter size (`TAPS_PER_BRANCH` = 3) and an AHB-Lite port for
configuration, LO tables and coefficients.

![routed dcr](runs/dcr_final.png)

The picture is the final layout, cells coloured by unit: LO tables in the
west corners, delay and coefficient banks in facing pairs along the north and
south edges, the filter between them, supply straps left out.

## Status

The base revision is signed off. One uninterrupted `make signoff RECORD=1`
from a clean checkout at commit dade5bc (empty `build/`) gave SIGNOFF PASS
against the locked limits (28 checks passed, the rest not applicable), and
every own script passed. That run's `final.odb` is the start of the triangle
ECO. RTL freeze is declared at commit 89db4f8 (Trumpeter-DCR specification,
section RTL freeze); since then only the bench's assertion control has
changed.

Figures come from that run (the closure run's record) unless the row names
another. Timing figures that include SRAM paths, and the power and IR
figures, rest on the macros' typical-only views and are estimates.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Throughput | 16 cycles per output at most | 16.0 | bench `workload` |
| Bit-exact output against the model | every output | 8 of 8 bench runs pass, on RTL and on both netlists from three random starts and all ones | sign-off `bench`, `gatesim` |
| Corrected LO against true cosine and sine | 3 LSB | 2.18 LSB | `pytest model` |
| No bank accessed twice in a cycle (R10) | proof at T = 3, 4, 5 | proved | `make formal` |
| Restructured recursion equals the first form | proof | proved (PDR with z3, and k-induction) | `make formal`, chirp recursion record |
| Line and branch coverage | 90% | 100% and 99.4% | sign-off `coverage` |
| Mutants caught | 85% of 30, 70% of 20 control | 30 of 30, 19 of 20 control | sign-off `mutants` |
| Cells | planned size about 76,000 (the T = 3 synthesis), size bar 1.5 x 96,000 | 76,144 synthesized, 85,104 placed | sign-off `size`, `placement` |
| Starting utilization | 52% | 52% at the floorplan, 53.6% placed after repair | sign-off `placement` |
| Outline | die 31,820 to 31,835 um2 | core 222.804 x 139.32 um, die 224.964 x 141.48 um (31,828 um2, 1.599:1) | sign-off `goals` |
| Setup slack, every mode, SS/TT/FF, extracted | met | +10.8 ps at SS (func) | sign-off `slack` |
| Hold slack, every mode and corner | met | +10.0 ps at FF (worst of every mode and corner) | sign-off `slack` |
| Port registers against the mean clock arrival | 44 ps | 8.6 ps | sign-off `clocks` |
| Clock-path slew at every tree pin, every mode and corner | 85 ps | 77.6 ps at SS (`clkbuf_macro_6/A`) | own `clock_report` |
| Clock insertion, `clk_sample` | | 314 ps SS, 235 TT, 190 FF; register spread 46 ps at SS | sign-off `clocks`, own `clock_report` |
| Static IR drop at SS | 3% per rail | VDD 1.41%, VSS 1.42% | sign-off `ir` |
| Power at SS on the workload | | 99.8 mW, of which 51.0 mW in the SRAMs | sign-off `power` |
| SLVT share | 32% of cells at most | 3.6% | own `vt_share` |
| Scan chains | 16, each flushed | 16 chains shift their pattern on the final netlist | own `scan_flush` |
| No unknown control output after reset (R4) | four-state simulation | passes on the synthesized and final netlists | own `reset_xcheck` |
| Router markers, DRC, LVS | none | 0, DRC clean in the sampled windows of five draws, LVS by tracing | sign-off `routing`, `drc`, `lvs` |
| ECO instances | 400 at most | 211 (trial synthesis on the frozen RTL, estimate) | own `eco_trial` |

The triangle ECO (CTRL.TRIANGLE) is in progress. Its behaviour is settled in
the specification (section ECO provision) and the model, the RTL and bench
patches apply cleanly to copies, the patched RTL with `TRIANGLE` at 0 is
proved equal to the frozen RTL, and the patched bench (eleven runs) passes
sign-off's bench, coverage and mutant checks. The ECO stage on the routed
database, its sign-off and the release are open. The hand-off views and the
integration notes (doc/integration.rst) are written, and the notes' figures
come from the earlier final run at commit 753d478.

Open items:

- One control mutant survives: the load condition of the coefficient lane
  register in `dcr_table_access` can be inverted with no visible effect,
  because the request fields it copies are held stable for the whole access,
  so no port-level test can observe it.
- The DRC deck runs on sampled windows only (69 of the die's 345 in each
  draw); the closure run's record lists the five draws.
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
Only `signoff`'s verdict counts as sign-off.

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
| `make eco_trial` | instance count of the triangle ECO's trial synthesis (an estimate ahead of the ECO stage) |
| `make eco_region` | free area in the chirp's low-density region of the final layout against the ECO's count |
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
| `eco/` | the triangle ECO's RTL and bench patches, its design description and trial count |
| `signoff/` | sign-off configuration, locked limits, bump sources, pending items |
| `runs/` | table of runs and a record of each run that decided something |
