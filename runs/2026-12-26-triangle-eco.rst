Triangle ECO revision
=====================

The ECO revision adds ``CTRL.TRIANGLE`` (Trumpeter-DCR specification, section
ECO provision) to the routed base database of the closure run (commit
dade5bc). ``make eco_triangle`` synthesizes the patched RTL copy, patches the
changed registers' input cones into the routed database, repairs the new
cells in two rounds and writes extraction, netlist and GDS into
``build/dcr_eco/``. ``signoff run signoff/dcr_eco.toml`` then signs it off
against the same locked limits as the base, with a ``[frozen]`` table on the
base's ``final.odb`` and a goal of at most 400 instances added or moved.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 18 16 66

   * - Run
     - Commit
     - What
   * - first ECO run
     - 9cf536c
     - ``make eco_triangle THREADS=8`` on a copy of the closure run's
       ``build/dcr``, then the sign-off command and the own scripts on the
       ECO revision. Every check passed except ``record``, which wants a row
       in ``runs/signoff.csv`` that only a ``--record`` run writes. Worst
       hold +7.8 ps at FF, on the toggle's scan input (see Routing and
       repair).
   * - second ECO run
     - 06d4354
     - The same, with the repair's buffer in front of a new cell's pin on a
       base net. Hold +10.0 ps at FF; slack, frozen, routing and placement
       checks passed (``--only`` run).
   * - clean run
     - 9cf536c, then fb18d65
     - ``make signoff THREADS=8 RECORD=1`` in a clean clone with an empty
       ``build/``, without a stop: the base from synthesis to its sign-off
       and own scripts, then the ECO stage, its sign-off and own scripts.
       The clone was brought from 9cf536c to fb18d65 while the base ran, so
       the ECO stage ran at fb18d65. No base stage input differs between the
       two commits, and the base's final DEF, netlist and parasitics are
       byte-identical to the closure run's. SIGNOFF PASS for ``dcr`` and
       ``dcr_eco``, OWN PASS for both (release 1.0).
   * - region run
     - 301475b
     - ``make eco_triangle THREADS=8`` on a copy of the closure run's
       ``build/dcr``, with the new cells placed in the floorplan's chirp
       region (record Release 1.0.1). 211 instances added, none outside the
       region; setup +10.9 ps at SS, hold +10.0 ps at FF in the stage's
       timing.
   * - release 1.0.1 clean run
     - 301475b
     - ``make signoff THREADS=8 RECORD=1`` in a clean clone with an empty
       ``build/``, without a stop. The base's final DEF and netlist are
       byte-identical to release 1.0's, and the ECO's to the region run's.
       SIGNOFF PASS for ``dcr`` and ``dcr_eco``, OWN PASS for both.

Figures below come from the release 1.0.1 clean run. The patch, the repair
and every count of cells, pins, flops and chains are those of release 1.0;
only the places of the patch's cells differ, and with them the wiring and
the slack. In release 1.0 the ECO database of the clean run was the second
ECO run's, byte for byte in its final DEF and netlist, and in release 1.0.1
it is the region run's, so a second run of the stage on the same inputs
gives the same database.

.. code-block:: text

   SIGNOFF PASS dcr_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   pass eco_instances 211 (at most 400)
   pass frozen: pins, pin_order, outline, clock_tree, placement 0 changes; 0 frozen.except names that match no change
   pass drop/VSS: 1.4216 % (at most 3), 8.96 mV at delay_line/hold29814 (121.743, 117.72)
   pass drop/VDD: 1.4056 % (at most 3), 8.86 mV at delay_line/bank[4].memory.u_macro (215.524, 129.6)
   pass hold/func/FF: 0.010016 ns (at least 0), delay_line/bank[1].memory.rdata[56]_reg/QN to delay_line/write_data[18]_reg/SI
   pass equiv: 5924 of 5924 registers' next states proved equal to the synthesised netlist

The patch
---------

Simulation of the base and the patched synthesis finds 98 changed points: the
data inputs of 48 ``chirp/freq_state`` and 47 ``chirp/rate_state`` bits (the
rate's lowest bit is the same for R0 and -R0), one bit of the register
read-back, and the two new flops. Each changed input is rectified at an
existing select or data net of the base, so the old cones stay in use and
nothing is left to sweep. The new logic was copied from the patched
synthesis (162 cells) and mapped again by ABC for 450 ps (205 cells), since
the rate path starts on the registers' late clock. ABC proves the patched
database equal to the patched synthesis at every changed point.

.. list-table:: Instances against the base (``eco_instances.txt``)
   :header-rows: 1
   :widths: 40 12 48

   * - Kind
     - Count
     - Cells
   * - New scan flops
     - 2
     - ``chirp/second_trigger_reg``, ``registers/triangle_reg`` (SDFHx1)
   * - Patch logic
     - 203
     - 172 gates (XNOR2 22, OA21 22, XOR2 21, OR3 21, NAND2 15, OR4 11,
       OR2 11 and smaller groups), 19 inverters, 12 buffers
   * - Repair, round 1
     - 6
     - 4 buffers on the two high-fanout selects of the patch (BUFx16f 2,
       BUFx2 2), 2 hold buffers (BUFx2), one on the toggle's output and one
       in front of its scan input
   * - Added in all
     - 211
     -
   * - Removed, moved, resized base cells
     - 0, 0, 0
     -

Base pins rewired: 146. No clock buffer was added, removed or moved, and
sign-off's clock-tree comparison counts only the two new flops' clock pins,
which the ``[frozen]`` table excepts with its reason.

.. list-table:: New flops, clock leaves and scan chains (``eco_cones.txt``)
   :header-rows: 1
   :widths: 22 26 26 26

   * - Flop
     - Place
     - Clock leaf
     - Chain
   * - ``chirp/second_trigger_reg``
     - 78.69, 106.82 um
     - ``clknet_leaf_7_chirp/gclk``, the chirp's gated leaf (21 sinks in
       the base)
     - chain 5, position 154 of 389, between ``registers/start_freq[34]_reg``
       and ``registers/start_phase[39]_reg``
   * - ``registers/triangle_reg``
     - 80.31, 112.39 um
     - ``clknet_leaf_17_clk_sample_entry_net_regs``, the registers' leaf
       (20 sinks in the base)
     - chain 3, position 222 of 389, between
       ``registers/start_phase[32]_reg`` and ``registers/start_freq[43]_reg``

Chain lengths went from 388 to 389 on chains 3 and 5. The 15 ``clk_sample``
chains now hold 388 or 389 flops, and chain 15 (``clk_fabric``) keeps 96.

The ECO stage places the new cells in the chirp region that the floorplan
reserves (Trumpeter-DCR specification, section Size and floorplan), 48.1 to
83.1 um in x and 93.1 to 131.4 um in y, read from the floorplan database.
They lie between 49.3 and 82.4 um in x and 93.7 and 126.9 um in y, all 211
inside the region, and legalization moved none by more than 0.6 um. In
release 1.0 the stage drew its own box from the final layout (37.1 to 90.0
um by 85.6 to 133.6 um), and 12 cells lay outside the region.
``make eco_picture`` draws them in red over the base cells, with the
region's outline in cyan (``dcr_eco_added.png``, from the release 1.0.1
clean run):

.. image:: dcr_eco_added.png

The ECO stage's final step draws the whole layout, cells coloured by unit,
as the base's final stage does (``dcr_eco_final.png``, from the release
1.0.1 clean run):

.. image:: dcr_eco_final.png

Routing and repair
------------------

The patch rerouted 292 nets incrementally (new nets, and base nets whose
pins changed) with 0 router markers. Sign-off's frozen check counts 331 nets
whose wiring differs from the base's: the 211 new nets, 87 base nets whose
pins the patch changed, 2 that the repair changed and 33 neighbours that the
router moved (record Release 1.0.1, section Rerouted nets). The first
extraction showed the two
select nets of the new load multiplexers (84 and 13 loads) over the slew limit
(85 slew and 1 capacitance violations) and setup at SS down to -323.0 ps.
The first repair round, on new cells only with every base cell and net held,
buffered them, resized one new cell and added a hold buffer on the toggle's
output. ``repair_timing`` left the toggle's own scan input at +7.8 ps at FF,
under the 10 ps hold target (RSZ-0064), because the net into it comes from a
locked base flop (``registers/start_freq[34]_reg``, its neighbour in chain
5) and is held. The round therefore puts a buffer of the patch's own in front
of any new cell's input on a held net whose hold slack is under the target,
which lifted that pin to the target. The round rerouted 17 nets, and the
second round found nothing to repair.

.. list-table:: Slack in the ECO stage (ps), flow timing with extracted parasitics
   :header-rows: 1

   * - Database
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS
     - Hold FF
   * - base, closure run
     - +10.8
     -
     - +157.5
     - +15.6
     - +10.0
   * - after the patch
     - -323.0
     -
     - +157.4
     - +15.7
     - -0.7
   * - after repair round 1
     - +10.9
     -
     - +157.4
     - +15.7
     - +10.0
   * - final
     - +10.9
     - +117.2
     - +157.4
     - +15.7
     - +10.0

Sign-off
--------

.. list-table:: Sign-off slack (ps), ECO revision, every mode (base in brackets)
   :header-rows: 1

   * - Mode
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS
     - Hold TT
     - Hold FF
   * - func
     - +10.9 (+10.8)
     - +119.9 (+119.5)
     - +161.8 (+161.5)
     - +23.6 (+23.6)
     - +14.1 (+14.1)
     - +10.0 (+10.0)
   * - shift
     - +5194 (+5194)
     - +5397 (+5398)
     - +5508 (+5509)
     - +16.8 (+14.1)
     - +14.1 (+14.1)
     - +10.0 (+10.0)
   * - capture
     - +5194 (+5194)
     - +5397 (+5398)
     - +5508 (+5509)
     - +16.8 (+14.1)
     - +14.1 (+14.1)
     - +10.0 (+10.0)

The worst paths are the base's: setup inside the LO
(``lane[3].lo/table_ram.rdata[31]_reg`` to
``lane[3].lo/cos_high_product[21]_reg``) and hold at FF into
``delay_line/write_data[18]_reg``. No path through the new cells has less slack.

.. list-table:: Other sign-off figures, ECO revision
   :header-rows: 1

   * - Figure
     - ECO revision
     - Base
   * - IR drop at SS, VDD and VSS (estimate)
     - 1.41%, 1.42%
     - 1.41%, 1.42%
   * - Power at SS on the workload (estimate)
     - 99.9 mW
     - 99.8 mW
   * - Cell area
     - 10,792 um2
     - 10,768 um2
   * - Synthesized cells
     - 76,387
     - 76,144
   * - Port registers against the mean arrival, ``clk_sample`` SS
     - 8.5 ps
     - 8.6 ps
   * - DRC
     - pass (69 sampled windows of 345)
     - pass
   * - LVS (metal traced to the cells' pins)
     - pass, 0 opens of 86,133 nets, 0 shorts
     - pass
   * - Bench, coverage, mutants
     - 11 runs pass; 100% lines, 99.4% branches; 29 of 30 (mutant 0,
       which ``make lo_low_bit`` proves equivalent, survived), 19 of 20
       control
     - 8 runs; same coverage and mutants

Own scripts on the ECO revision (``own_signoff.py --revision eco``): the scan
flush shifts a pattern through all 16 chains of the ECO netlist (5,924 flops,
chains 3 and 5 at 389), the four-state reset check passes on the ECO's
synthesized and final netlists, SLVT is 3.6% of the logic cells, and the
clock report finds no tree pin over 85 ps in any mode or corner (worst
``clkbuf_macro_6/A``, 77.6 ps at SS, as in the base).

Unknown outputs in the rtl check's random cycles
------------------------------------------------

The ``rtl`` check of the ECO revision passes, with all 68 outputs proved
equal to the patched RTL, but it adds a note that the base's run does not
have:

.. code-block:: text

   note: always X in the RTL's random cycles, so not compared there: out_i[0], out_i[1], out_i[2], out_i[3], out_i[4] and 27 more

The unknown value is held by the toggle ``second_trigger``. Its next value
is its own complement on a trigger, so an X in the toggle stays X on every
trigger. While ``TRIANGLE`` is set, every trigger then has an unknown
``reverse``, and the frequency register takes ``reverse ? next_freq :
start_freq``, which is X because the two values differ. The next frequency
is computed from that register, so the chirp generator, the LO lookup, the
mixers and the filter stay unknown up to the output port. The toggle is
cleared only by the sample reset, by ``CTRL.RUN`` falling or by ``TRIANGLE``
falling. In the frozen RTL the same X in the chirp state lasts only until the
next trigger, since every trigger loads the known start values.

The X reaches the toggle through the chirp generator's idle gate. In the RTL
the gate is a latch and an AND (``dcr_clock_gate``), and the latch is not a
register. An edge of the gated clock with an unknown enable makes every flop
behind the gate unknown where its next value differs from its present one.
The check was run twice on the release 1.0 clean run's ECO database, at commit 1e68eff:
once against the patched RTL, and once against a copy in which only the
toggle moved to the ungated clock, with the idle gate's enable
(``run | run_delayed | rst``) as its register enable. The two copies have
the same function, and the check proved the netlist equal to both. The note
appears with the patched RTL and is gone with the copy. The copy's enable is
the same expression that feeds the latch, so the unknown value comes from the
latch's own state and not from its input.

.. list-table:: ``signoff run ... --only rtl`` on the ECO netlist
   :header-rows: 1
   :widths: 34 22 22 22

   * - RTL
     - Registers proved
     - Points on random cycles
     - Outputs always X
   * - patched RTL (``make eco_rtl``)
     - 4778 of 5971
     - 1193 of 19041
     - ``out_i``, ``out_q`` (32)
   * - toggle on the ungated clock
     - 4752 of 5976
     - 1224 of 19016
     - none
   * - base run, frozen RTL on the base netlist
     - 4752 of 5974
     - 1222 of 19010
     - none

The other figures differ as well. With the toggle unknown, the check matches
the 32 ``table_access.coef_wdata`` bits that it lists as unmatched in the
other two runs. Every run gave 0 differences in 64 random runs of 20,000
cycles.

A four-state simulation of the chirp generator of both revisions (Yosys
reading as the check does, Icarus) shows the same behaviour. A single cycle
of X was put on the trigger, on ``CTRL.RUN``, on ``TRIANGLE``, into the
toggle, or into the idle gate's latch on a trigger edge. With ``TRIANGLE``
set, the base's frequency register was known again at the next trigger, 36
cycles later. The ECO's register stayed X through 14 more triggers, until
the reset, the fall of ``CTRL.RUN`` or the fall of ``TRIANGLE`` cleared the
toggle at cycle 400.

This does not matter for the design's use. The toggle is known after every
sample reset, because the idle gate's enable includes the reset. A
four-state simulation of the whole patched RTL from an all-X start has the
toggle known on the third cycle after the reset is asserted. Later in that
simulation ``RUN`` and ``TRIANGLE`` were set together at cycle 76. The 300
cycles held a reversing trigger, and the outputs were known from cycle 163
to the end. From a known start, no X appeared in 2,000 cycles with six
reversing triggers. The own four-state reset check passed on both ECO
netlists in the clean run. The outputs themselves are proved, so the note
costs only random-run coverage behind the chirp generator, where most of the
1193 points left to random runs lie (LO and mixer products). In the run
against the copy the outputs are compared in the random cycles, and no
difference was found on the same ECO netlist. The copy is not delivered,
because the ECO puts the toggle on the chirp's gated leaf.

The start state that the check gives the RTL's latches is not documented.
The entry through the idle gate therefore rests on the run against the copy
and on the simulation, not on a trace from the check itself.

Stage times
-----------

.. list-table:: ``make eco_triangle``, 8 threads, clean runs of release 1.0 and 1.0.1
   :header-rows: 1

   * - Stage
     - Wall time, 1.0 (s)
     - Wall time, 1.0.1 (s)
     - Peak memory (GB)
   * - synthesis of the patched RTL
     - 193
     - 216
     - 0.4
   * - patch, incremental route
     - 998
     - 1,176
     - 17.5
   * - extraction (each of three)
     - 28 to 31
     - 32 to 39
     - 1.0
   * - repair round 1
     - 873
     - 1,040
     - 17.7
   * - repair round 2
     - 73
     - 83
     - 2.7
   * - final (reports, GDS)
     - 122
     - 227
     - 4.4

The release 1.0.1 clean run ran while DRC draws and other work shared the
machine.

Not checked
-----------

The DRC deck ran on sampled windows only: five draws on the ECO revision
checked 198 of its 345 windows, every window that holds a new cell among
them (record Release 1.0.1). Timing on SRAM paths, power and IR
drop rest on the SRAMs' typical-only views and are estimates. The equivalence
check compares the ECO netlist with scan held off; the chains are covered by
the own scan flush.
