Closure run
===========

Run: ``make signoff THREADS=8 RECORD=1`` at commit dade5bc, in a clean clone
with an empty ``build/``, from synthesis to the own scripts without a stop.
It gave SIGNOFF PASS against the locked limits with the outline's die-area
goal, and every own script passed. Its ``final.odb`` is the start of the
triangle ECO.

.. code-block:: text

   SIGNOFF PASS dcr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   pass drop/VSS: 1.4214 % (at most 3), 8.96 mV at delay_line/hold29814 (121.743, 117.72)
   pass drop/VDD: 1.4056 % (at most 3), 8.86 mV at delay_line/bank[4].memory.u_macro (215.524, 129.6)
   pass port_skew/func/SS/clk_sample: 0.0085908 ns (at most 0.044445), adc_capture/port_trig_reg/CLK
   pass slew/func/TT: 38.327 ps (at most 60), lane[0].lo/table_ram.rdata[18]_reg/CLK; 0 of 5922 pins over
   figures: synth_cells=76144 die_area_um2=31828 core_area_um2=31041 cell_area_um2=10768 power_mw=99.846
            setup_slack_ns=0.010813 hold_slack_ns=0.010018 core_aspect_ratio=1.5992

An earlier run of the same flow at commit b155292 stopped at sign-off's grid
and IR checks: the two balancing buffers that the clock-tree stage adds came
after its last ``global_connect``, so their supply pins were on no net. Commit
dade5bc connects them, and this run was started afresh from an empty
``build/``. Every other check of that run passed with the same slack.

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time (s)
     - Peak memory (GB)
   * - synthesis
     - 168
     - 0.4
   * - scan mapping
     - 7
     - 0.6
   * - floorplan
     - 122
     - 0.7
   * - power grid
     - 53
     - 1.7
   * - global placement
     - 264
     - 1.5
   * - detailed placement
     - 71
     - 1.0
   * - clock tree
     - 361
     - 2.1
   * - global route
     - 788
     - 3.2
   * - detailed route
     - 1,502
     - 15.0
   * - ECO on the routed database
     - 1,007
     - 17.9
   * - final (GDS, extraction, reports)
     - 198
     - 5.5
   * - sign-off command
     - about 1,080
     -
   * - own scripts
     - about 690
     -

The whole ``make signoff`` took 6,297 s (1 hour 45 minutes) on 8 threads
while other work shared the machine, with a peak of 17.9 GB in the ECO stage.
Own scripts: scan flush of all 16 chains, the reset check on the synthesized
and final netlists, SLVT share 3.6% (limit 32%), the floorplan check, the
clock report (no tree pin over 85 ps in any mode or corner) and the ECO trial
(211 instances), all passed.

Timing
------

.. list-table:: Sign-off slack (ps), every mode
   :header-rows: 1

   * - Mode
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS
     - Hold TT
     - Hold FF
   * - func
     - +10.8
     - +119.5
     - +161.5
     - +23.6
     - +14.1
     - +10.0
   * - shift
     - +5194
     - +5398
     - +5509
     - +14.1
     - +14.1
     - +10.0
   * - capture
     - +5194
     - +5398
     - +5509
     - +14.1
     - +14.1
     - +10.0

The worst setup path at SS runs inside the LO
(``lane[3].lo/table_ram.rdata[31]_reg`` to
``lane[3].lo/cos_high_product[21]_reg``), and the worst hold path at FF
ends at ``delay_line/write_data[18]_reg``. Both are in
``final_worst_paths.txt``. The ECO stage met the 5 ps setup margin without a
change (+10.8 ps after extraction) and raised hold from +0.1 ps to +10.0 ps at
FF with 119 buffers in one round, 236 nets rerouted.

C1. Clock tree
--------------

The worst setup path of the previous final run (+8.7 ps) lost 82 ps to skew:
launch through six delay buffers and the delay line's gate, capture through
``fir_mac/idle_gate``, an ICGx1 whose output slewed 132 ps at SS. The causes
were the idle gates (ICGx1 placed up to 45 um from the registers they clock),
a 122 um wire from the clock pin's buffer to the root, and the tree builder's
delay chains, which overshoot when it balances gated against free branches.

The constraints now set ``set_max_transition -clock_path 85`` on both clocks
(derived in the specification, section Clock and power). The clock-tree stage
places each idle gate at the centre of its registers and sizes it ICGx4 (ICGx2
below 21 registers), puts a repeater on the entry wire, and after the tree is
built removes delay-chain buffers above late registers (2) and adds a buffer
at the clock pin of each gate whose registers arrive more than 15 ps early
(2). ``make clock_report`` now reads the slew at every clock-tree pin in every
mode and corner and fails where one is over, and every stage after the tree
reports the unit skews below.

.. list-table:: Clock-tree stage (placement estimates, after repair), SS
   :header-rows: 1

   * - Figure
     - Before (753d478)
     - After (dade5bc)
   * - ``clk_sample`` mean insertion
     - 422.8 ps
     - 344.4 ps
   * - Tree pins over 85 ps
     - 18, worst 187.3 ps (``clkbuf_regs_1_clk_sample/A``)
     - 0, worst 78.8 ps (``clkbuf_macro_6/A``)
   * - Delay buffers, longest chain
     - 51, 12
     - 28, 7 (and 2 balancing buffers)
   * - Worst setup slack
     - -3.0 ps
     - +3.6 ps

.. list-table:: Skew between units that exchange data, clock-tree stage, SS (ps): capture's mean offset from launch's, and launch's latest less capture's earliest
   :header-rows: 1

   * - Launch to capture
     - Offset before
     - Setup skew before
     - Offset after
     - Setup skew after
   * - capture to chirp
     - -2.5
     - 34.5
     - -2.6
     - 25.8
   * - capture to mixer
     - 16.0
     - 22.9
     - 12.6
     - 19.5
   * - chirp to LO
     - 11.5
     - 16.6
     - 12.9
     - -0.1
   * - LO to mixer
     - 7.1
     - 27.6
     - 2.3
     - 24.4
   * - mixer to delay line
     - 1.0
     - 16.8
     - -2.6
     - 22.9
   * - delay line to filter
     - -16.4
     - 46.6
     - -9.4
     - 38.1
   * - filter to output
     - 4.8
     - 26.9
     - 6.0
     - 20.6

On the final layout, with extracted parasitics (the 753d478 database read by
this commit's final-stage reports, against this run):

.. list-table:: Final layout, SS
   :header-rows: 1

   * - Figure
     - Before (753d478)
     - After (dade5bc)
   * - ``clk_sample`` mean insertion, SS / TT / FF
     - 381 / 284 / 229 ps
     - 314 / 235 / 190 ps
   * - Register arrival spread, SS
     - 74.0 ps
     - 46.2 ps
   * - Port registers from the mean (limit 44 ps)
     - 40.1 ps
     - 8.6 ps
   * - Tree pins over 85 ps
     - 7, worst 146.6 ps
     - 0, worst 77.6 ps (``clkbuf_macro_6/A``)
   * - Worst setup skew between units (delay line to filter)
     - 66.6 ps
     - 37.7 ps

One tree pin read 85.4 ps at global route (``clkbuf_macro_9/A``, on global
routing estimates) and 77.6 ps or less once routed and extracted.

C2. Flow timing against sign-off
--------------------------------

The flow's later stages read their constraints before any parasitics. The
port delays count from the register nearest the mean clock arrival, which
``at_mean_arrival`` chooses while the constraints are read, so the flow chose
it on delays without wires and timed the ports against a register that was
off the extracted mean. Derates and extraction were ruled out, since on the same
database the register-to-register slacks of flow and sign-off agree exactly.
The global-route, ECO and final stages and the clock report now read the
parasitics, then the constraints, then the parasitics again, as sign-off does.

The comparison times every endpoint of sign-off's func mode in a flow session
(slow and fast corners loaded, the final stage's extraction, the func
constraints) against sign-off's per-endpoint slack in the same mode, near
critical endpoints only (within 50 ps of failing). Test ports are left out,
since the flow's own constraint variant gives them the test period.

.. list-table:: Flow slack less sign-off slack (ps)
   :header-rows: 1

   * - Paths
     - 753d478, constraints first
     - 753d478, parasitics first
     - dade5bc (this run)
   * - setup SS, from ports
     - +3.1
     - -0.2
     - +1.9
   * - setup SS, to ports
     - -3.1 to +4.2
     - -0.8 to +0.2
     - -1.9 to 0.0
   * - setup SS, register to register
     - 0.0
     - 0.0
     - 0.0
   * - hold FF, from ports
     - -1.9 to -0.1
     - -0.1 to +1.4
     - -0.2 to 0.0
   * - hold FF, register to register
     - 0.0
     - 0.0
     - 0.0

The 1.9 ps that remain at the ADC ports come from the reference register: with
two corners loaded, ``at_mean_arrival`` picks the register nearest the mean at
both (``fir_mac/lane[0].sum_i[7]_reg``), while sign-off picks one at each
corner (``output_stage/scaled_q[12]_reg`` at SS). The setup margin of 5 ps
covers it. In the denser-M7 run the ECO stage read its constraints with no
parasitics at all, which put the reference further off (at least 10 ps).

C4. DRC coverage
----------------

Sign-off's DRC check ran the ASAP7 deck on 69 of the die's 345 windows.
Four more draws ran on this run's GDS, each with its own output folder
(``signoff run signoff/dcr.toml --only drc --seed K --out
build/signoff/drc_seedK``):

.. list-table::
   :header-rows: 1

   * - Draw
     - Windows
     - Verdict
   * - default (sign-off run)
     - 69 of 345
     - pass, 0 markers outside the 16 rules that stock blocks break
   * - seed 1
     - 69 of 345
     - pass, 0 markers outside the 16 rules that stock blocks break
   * - seed 2
     - 69 of 345
     - pass, 0 markers outside the 16 rules that stock blocks break
   * - seed 3
     - 69 of 345
     - pass, 0 markers outside the 16 rules that stock blocks break
   * - seed 4
     - 69 of 345
     - pass, 0 markers outside the 16 rules that stock blocks break

Each draw streams windows of its own (their GDS files differ from draw to
draw). Draws can repeat a window, so the five draws together check at most
345 of the die's windows, and likely fewer.

Physical verification and layout
--------------------------------

Sign-off's ``drc`` check passed: the deck ran 258 rules on 69 sampled
windows, and the GDS holds every wire, via, pin and cell of the database.
Its ``lvs`` check passed by tracing the GDS's metal and vias to the cells'
pins, since the kit has no LVS deck: 0 of 85,922 nets open, 0 shorts, every
one of the 209 ports labelled on its pin, every n-well tapped. The router
left 0 markers. The clean run of the release, at commit 9cf536c, gave the
same final DEF and netlist byte for byte.

.. image:: dcr_final.png

The final layout, cells coloured by unit, supply straps and fill left out.

Hand-off views
--------------

``make views`` and ``make check_views`` ran on this run's database: the
abstract, the three timing models and the netlist carry the RTL's 207 port
bits, and each mode's SDC every clock and port budget.

C5. Loose ends
--------------

The bench switches the design's assertions off at power-on and on again once
the power-on reset has been applied. With a copy of the bench (not committed)
that forces two accesses into delay bank 0 at 5 us of the workload run, the
assertion still fires:

.. code-block:: text

   forcing two accesses into bank 0
   [5816000] %Error: dcr_delay_line.sv:217: Assertion failed in dcr_tb.dut.delay_line.bank[0].single_access: 'assert' failed.

The chirp's low-density region is where the floorplan script puts it, the box
around the middle 80% of the chirp's cells in a trial placement, and the
specification now says so. Measured in this run's final layout with ``make
eco_region``:

.. code-block:: text

   region 48.07 93.09 83.08 131.35 um, 1339.4 um2
   cells 329.8 um2 (24.6%), fill 993.0 um2 (74.1%)
   chirp registers inside the region 125, mean chirp cell 0.133 um2
   room for 5236 new cells of that size at 70% of the free area, against 211 for the ECO

The check was seen to fail with ``ECO_CELLS=6000`` on the 753d478 layout.

Not checked
-----------

The DRC deck ran only on the sampled windows listed above. The SRAMs have no
layout here, so they are empty cells in the GDS and LVS traces metal to their
LEF pins. Power and IR drop rest on the SRAMs' typical-only views (51.0 mW in
the 16 SRAMs, about 3.2 mW each) and are estimates.
