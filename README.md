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

The design is signed off: `make signoff` at commit 753d478 gave SIGNOFF PASS
(28 checks passed, the rest not applicable) and every own script passed. Its
database was built by `make signoff` in a clean clone that was resumed twice
from the ECO stage after fixes to that stage, as the stage stamps allow (the
denser grid's record). One uninterrupted run from a clean checkout, at commit
605db40 with denser M7 straps, passed 27 checks and missed setup by 1.5 ps at
an ADC port register, so the M7 change was taken back (the denser M7 record).
RTL freeze is declared at commit 89db4f8 (Trumpeter-DCR specification,
section RTL freeze).

Figures come from the final run unless the row names another run. Timing
figures that include SRAM paths, and the power and IR figures, rest on the
macros' typical-only views and are estimates.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Throughput | 16 cycles per output at most | 16.0 | bench `workload` |
| Bit-exact output against the model | every output | 8 of 8 bench runs pass, on RTL and on both netlists from three random starts and all ones | sign-off `bench`, `gatesim` |
| Corrected LO against true cosine and sine | 3 LSB | 2.18 LSB | `pytest model` |
| No bank accessed twice in a cycle (R10) | proof at T = 3, 4, 5 | proved | `make formal` |
| Restructured recursion equals the first form | proof | proved (PDR with z3, and k-induction) | `make formal`, chirp recursion record |
| Line and branch coverage | 90% | 100% and 99.4% | sign-off `coverage` |
| Mutants caught | 85% of 30, 70% of 20 control | 30 of 30, 19 of 20 control | sign-off `mutants` |
| Cells | about 48,000 | 76,144 synthesized | sign-off `size` |
| Starting utilization | 52% | 52% at the floorplan, 53.9% placed after repair | sign-off `placement` |
| Outline | about 1.6:1 | core 222.804 x 139.32 um, die 224.964 x 141.48 um (1.599:1) | sign-off `goals` |
| Setup slack, every mode, SS/TT/FF, extracted | met | +8.7 ps at SS (func) | sign-off `slack` |
| Hold slack, every mode and corner | met | +5.3 at FF (worst of every mode and corner) ps | sign-off `slack` |
| Port registers against the mean clock arrival | 44 ps | 40.1 ps | sign-off `clocks` |
| Clock insertion, `clk_sample`, SS | | 381 ps, skew 74 (register arrivals, own clock report) ps | sign-off `clocks`, `make clock_report` |
| Static IR drop at SS | 3% per rail | VDD 2.05%, VSS 1.65% | sign-off `ir` |
| Power at SS on the workload | | 124.6 mW, of which 75.1 mW in the SRAMs | sign-off `power` |
| SLVT share | 32% of cells at most | 4.7% | own `vt_share` |
| Scan chains | 16, each flushed | 16 chains shift their pattern on the final netlist | own `scan_flush` |
| No unknown control output after reset (R4) | four-state simulation | passes on the synthesized and final netlists | own `reset_xcheck` |
| Router markers, DRC, LVS | none | 0, DRC clean in the sampled windows, LVS by tracing | sign-off `routing`, `drc`, `lvs` |
| ECO instances | 400 at most | 218 (estimate, final RTL) | own `eco_trial` |

Open items:

- The locked limits give `cells = 96000`, twice the requirements' "about
  48,000 cells", and add 1.5 mW to each SRAM on top of the 1.53 mW that its
  Liberty view already gives it, where the requirements take an SRAM at
  1.5 mW. Both stand in `signoff/pending`, and the design meets the IR limit
  at the higher figure.
- The design has 76,144 cells against the plan's 48,000: delay-driven mapping
  roughly doubles the multipliers and adder trees.
- One control mutant survives: the load condition of the coefficient lane
  register in `dcr_table_access` can be inverted with no visible effect,
  because the request fields it copies are held stable for the whole access.
- The triangle ECO's trial has not been repeated with placed timing.
- The delay line's bank-access assertion fires when simulation starts from an
  arbitrary state before any reset. Sign-off's RTL runs start from zero and
  its gate-level runs have no assertions.
- The DRC deck runs on a sample of the die's windows (69 of 345), as the
  sign-off command draws them; the other windows have not been checked.
- The SRAMs have no layout on this machine, so the GDS holds them as empty
  cells, and LVS traces metal to their LEF pins.

## Tools

The project needs these tools on `PATH`: `signoff` (the sign-off command,
which judges every check), Yosys with `read_slang`, OpenROAD, Verilator,
Icarus Verilog, SymbiYosys with Z3 and ABC, KLayout, git, Python 3 with pytest, and
the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7`.
Only `signoff`'s verdict counts as sign-off.

## Use

The test command is `make ci` (what `.ci/run` runs). It runs the model's
tests, the check that the committed vectors equal the model's, the bank-access
proof, `signoff run signoff/dcr.toml --only lock,design,bench,coverage,mutants`,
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
| `make signoff` | the whole flow to GDS, `signoff run signoff/dcr.toml`, then the own scripts (`RECORD=1` writes `runs/signoff.csv`) |
| `make clock_report` | skew, insertion delay and clock slew at every corner and mode |
| `make scan_flush`, `reset_xcheck`, `vt_share` | own sign-off scripts on the final netlist and database |
| `make own_signoff` | every own script, each miss held against `signoff/pending` |
| `make eco_trial` | instance count of the triangle ECO |
| `python3 model/gen_cases.py` | rewrites the bench vectors in `tests/cases/` |

A stage reruns only when the content of its inputs changes. `THREADS`
(default 8) pins the thread count.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `doc/` | specification, interface, design review |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | self-checking testbench and the SRAM models |
| `model/` | bit-exact Python model, its tests and the vector generator |
| `tests/cases/` | generated vectors |
| `constraints/` | SDC by mode, with common pieces by clock and interface |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `formal/` | bank-access proof |
| `eco/` | the triangle ECO's patch and its trial count |
| `signoff/` | sign-off configuration, locked limits, bump sources, pending items |
| `runs/` | table of runs and a record of each run that decided something |
