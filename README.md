# Trumpeter-DCR

Trumpeter-DCR is the stretch-processing dechirp receiver of one radar receive
channel. It takes four 12-bit ADC samples in every cycle of the 1.125 GHz
sample clock, mixes them with a locally generated chirp, filters and decimates
the product by 64, and hands one complex 16-bit sample to the range FFT every
16 cycles. It is one flat ASAP7 block, `dcr`, with 16 SRAM macros at the
chosen filter size (`TAPS_PER_BRANCH` = 3) and an AHB-Lite port for
configuration, LO tables and coefficients.

![routed trial of dcr](runs/dcr_routed_trial.png)

The picture is the first routed trial, cells coloured by unit: LO tables in
the west corners, delay and coefficient banks in facing pairs along the north
and south edges, the filter between them.

## Status

The design is not signed off. The RTL, the bench, the constraints and the
flow through detailed placement are complete at full size and pass CI. The
clock-tree, routing and final stages have made one routed trial with GDS, on
the RTL before the chirp recursion was restructured, and no sign-off run has
been made on it, so every layout, timing and deck check stands in
`signoff/pending`. Figures below come from commit ccc12f6 unless the run
named says otherwise; the runs are recorded in
`runs/`.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Throughput | 16 cycles per output at most | 16.0 | bench `workload`, `signoff run --only bench` |
| Bit-exact output against the model | every output | 8 of 8 bench runs pass | `signoff run --only bench` |
| Corrected LO against true cosine and sine | 3 LSB | 2.18 LSB | `pytest model` |
| No bank accessed twice in a cycle (R10) | proof at T = 3, 4, 5 | proved | `make formal` |
| Restructured recursion equals the first form | proof | proved (PDR with z3, and k-induction) | `make formal`, chirp recursion record |
| Line and branch coverage | 90% | 100% and 99.4% | `signoff run --only coverage` |
| Mutants caught | 26 of 30, 14 of 20 control | passed, one control survivor | `signoff run --only mutants` |
| Cells | about 48,000 | 76,322 at T = 3 (84,975 at T = 4) | first synthesis record |
| Starting utilization | 52% | 52% after placement | chirp recursion record |
| Outline | about 1.6:1 | 222.8 x 139.3 um core (1.60:1) | trial placement record |
| Placed setup slack at SS, ideal clocks | within 44 ps of met | WNS -5.2 ps, TNS -63 ps | chirp recursion record |
| SLVT share | 32% of cells at most | 1.6% after placement, 5.4% at global route | own script `make vt_share`, first route record |
| Scan chains | 16, each flushed | 16 chains shift their pattern (placed netlist) | `make scan_flush` |
| No unknown control output after reset (R4) | four-state simulation | passes on the synthesized and placed netlists | `make reset_xcheck` |
| Constraints, taps before routing | `signoff --early` | PARTIAL, every judged item passes | CI |
| ECO instances | 400 at most | 218 (estimate) | ECO trial record |
| Routed setup at SS, extracted | met | +3.6 ps on functional paths, -421.5 ps from tester ports (superseded RTL) | first route record |
| Hold, extracted | met | -25.9 ps SS, -16.7 ps FF (superseded RTL) | first route record |
| Router markers, overflow | none | 0 and 0 (superseded RTL) | first route record |
| Port registers against the mean clock arrival | 44 ps | +1.9 to +33.7 ps at SS (superseded RTL) | first route record |
| Power, IR drop, DRC, LVS | as the specification | not run | |

Timing figures that include SRAM paths rest on the macros' typical-only views
and are estimates.

Open items:

- The routed trial predates the restructured recursion and the `scan_en`
  constraint, and the stage stamps of the clock tree and routing do not
  describe it. The next routed database must come from `make` on the
  current commit, followed by a whole `signoff run`.
- After the clock tree, paths from `test_mode`, `rst_sample_n` and `scan_in`
  still need the test period in the flow constraints, and the idle-gate
  enables need local copies of the run flag, because the gates are clocked
  about 230 ps ahead of their registers.
- The placed slack is still a few picoseconds short in the first multiplier
  stages of the LO correction and the filter.
- The locked limits give `cells = 96000`, twice the requirements' "about
  48,000 cells". It is listed in `signoff/pending`.
- One control mutant survives: the load condition of the coefficient lane
  register in `dcr_table_access` can be inverted with no visible effect,
  because the request fields it copies are held stable for the whole access.
- The triangle ECO's trial has not been repeated with placed timing.
- The delay line's bank-access assertion fires when simulation starts from an
  arbitrary state before any reset. Sign-off's RTL runs start from zero and
  its gate-level runs have no assertions.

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
| `make cts`, `global_route`, `detail_route`, `final` | clock tree, routing, fill, extraction and GDS |
| `make clock_report` | skew, insertion delay and clock slew at every corner and mode |
| `make scan_flush`, `reset_xcheck`, `vt_share` | own sign-off scripts on the final netlist and database |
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
