Release 1.0.1
=============

Release 1.0.1 is commit b924280. It keeps release 1.0's RTL, base flow and
base database, puts the ECO revision's new cells in the one chirp region
that the specification defines, and answers the findings of a release check
of release 1.0: a mutant whose verdict changed from run to run, the DRC
windows never checked, sign-off's count of rerouted nets, an X note in the
ECO revision's ``rtl`` check and the Debian packages that CI uses.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 20 12 68

   * - Run
     - Commit
     - What
   * - region run
     - 301475b
     - ``make eco_triangle THREADS=8`` on a copy of the closure run's
       ``build/dcr``, with the region from the floorplan, to see the cells
       placed before the clean run reached its ECO stage
   * - clean run
     - 301475b
     - ``make signoff THREADS=8 RECORD=1`` in a clean clone with an empty
       ``build/``: both revisions to GDS, their sign-off and own scripts,
       without a stop, 08:31 to 12:21 (13,767 s)
   * - release runs
     - b924280
     - ``signoff run signoff/dcr.toml --release`` and ``signoff run
       signoff/dcr_eco.toml --release`` on the clean run's databases, each
       with its own output folder, side by side
   * - DRC draws
     - d1397d5, 301475b
     - ``signoff run ... --only drc --seed K --out ...`` on the base's and
       the ECO revision's final GDS (sections DRC coverage and DRC on the
       ECO revision)

The clean run's base DEF and netlist are byte-identical to release 1.0's,
and its ECO DEF and netlist to the region run's. The commits from 301475b to
b924280 add make targets (``lo_low_bit``, ``eco_rerouted``), the CI script's
package installation, the ECO picture's region outline, records and
documents, and the clean run's rows of ``runs/signoff.csv``; none is an input
of a flow or ECO stage, of the bench or of a sign-off configuration.

.. code-block:: text

   SIGNOFF PASS dcr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS dcr_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Mutant 0
--------

Mutant 0 of sign-off's ``mutants`` check (draw "all", seed 1) inverts bit 7
of ``cos_low_product`` in lane 2's LO lookup, on the B input of the sum in
``rtl/dcr_lo.sv`` line 129 (line 127 in runs on commits older than
89db4f8, which restyled the comments):

.. code-block:: text

   assign cos_product = (cos_high_product <<< 8) + cos_low_product;

Up to release 1.0, every sign-off run whose ``mutants.csv`` was kept on this
machine proved it equivalent and drew a replacement, so each counted 30 of 30
with two others proved equivalent. In release 1.0.1 the ECO revision's proof
did not decide it in the clean run and the base's did not in the release
run, and each of those runs counted it a survivor, as the release check that
found it did. The commit of each run is the one its clone held when the
run started. The two early runs were made in a build folder outside a clone,
and their commit is the first whose files match every input hash in the
run's ``report.json``.

.. list-table:: Mutant 0 in earlier runs (seed 1 unless stated)
   :header-rows: 1

   * - Run (sign-off output folder)
     - Commit
     - Draw "all"
     - Mutant 0
   * - ``mut``, 25 Dec 08:08
     - c106b6b
     - 30 of 30, 2 equivalent
     - equivalent
   * - ``fn_r``, 25 Dec 09:24
     - 0b36e62
     - 30 of 30, 2 equivalent
     - equivalent
   * - ``dcr``, 25 Dec 13:32
     - e8a6f14 (a branch on a4e7fce)
     - 30 of 30, 2 equivalent
     - equivalent
   * - ``dcr``, 25 Dec 15:56
     - 8f66d83
     - 30 of 30, 2 equivalent
     - equivalent
   * - ``ci_function``, 25 Dec 16:06
     - 753d478
     - 30 of 30, 2 equivalent
     - equivalent
   * - ``dcr`` (final run), 25 Dec 16:13
     - 753d478
     - 30 of 30, 2 equivalent
     - equivalent
   * - ``ci_function``, 25 Dec 16:35
     - 2afbe86
     - 30 of 30, 2 equivalent
     - equivalent
   * - ``eco_covmut`` (ECO bench before it landed), 25 Dec 19:02
     - 1d799c3
     - 30 of 30, 2 equivalent
     - equivalent
   * - ``eco_mutants_seed2`` (seed 2), 25 Dec 19:13
     - 01ab0c5
     - 27 of 30, 1 set aside
     - another mutant; this one is not drawn
   * - ``dcr``, 25 Dec 19:41
     - b155292
     - 30 of 30, 2 equivalent
     - equivalent
   * - ``dcr`` (closure run), 25 Dec 20:55
     - dade5bc
     - 30 of 30, 2 equivalent
     - equivalent
   * - ``ci_function``, 25 Dec 21:29
     - 863f3a0
     - 30 of 30, 2 equivalent
     - equivalent
   * - ``dcr_eco``, 26 Dec 01:02
     - dffee3d
     - 30 of 30, 2 equivalent
     - equivalent
   * - ``dcr`` (clean run), 26 Dec 01:43
     - 06d4354
     - 30 of 30, 2 equivalent
     - equivalent
   * - ``ci_function``, 26 Dec 02:18
     - fb18d65
     - 30 of 30, 2 equivalent
     - equivalent
   * - ``dcr_eco`` (clean run), 26 Dec 02:48
     - fb18d65
     - 30 of 30, 2 equivalent
     - equivalent
   * - ``release_dcr``, 26 Dec 03:40
     - d1397d5
     - 30 of 30, 2 equivalent
     - equivalent
   * - ``release_dcr_eco``, 26 Dec 03:41
     - d1397d5
     - 30 of 30, 2 equivalent
     - equivalent
   * - ``ci_function``, 26 Dec 03:52
     - efb17a8
     - 30 of 30, 2 equivalent
     - equivalent
   * - ``ci_function`` (CI at 7beae19), 26 Dec 09:50
     - 7beae19
     - 30 of 30, 2 equivalent
     - equivalent
   * - ``dcr`` (release 1.0.1 clean run), 26 Dec 10:35
     - 301475b
     - 30 of 30, 2 equivalent
     - equivalent
   * - ``dcr_eco`` (release 1.0.1 clean run), 26 Dec 11:55
     - 301475b
     - 29 of 30, 1 equivalent
     - survived
   * - ``release_dcr`` (release 1.0.1), 26 Dec 12:19
     - b924280
     - 29 of 30, 1 equivalent
     - survived
   * - ``release_dcr_eco`` (release 1.0.1), 26 Dec 12:19
     - b924280
     - 30 of 30, 2 equivalent
     - equivalent

The mutant is equivalent for every table word and every phase, not only when
the table macro is cut out of the proof. The shifted high product has zeros
in bits 7:0, so bits 7:0 of ``cos_product`` are those of ``cos_low_product``
and no carry reaches bit 8 from below. Inverting bit 7 of the operand
therefore inverts bit 7 of ``cos_product`` and no other bit. Adding 2^21
before the shift cannot carry out of bit 7 either, and ``sin_correction``
keeps only bits 30:22 of that sum, so it never changes, even where the
product lies within 128 of a rounding step. Bit 8 of the operand is
different, because bit 8 of the shifted high product is added to it and a
carry can then reach bit 22.

Two checks confirm this. The first is ``make lo_low_bit``, which ``make
formal`` and therefore CI run. It proves ``dcr_lo`` equal to a copy whose
sum adds ``(cos_low_product ^ 24'sd128)``, by Yosys's ``equiv_make``,
``equiv_simple`` and ``equiv_induct``. The table macro and the idle gate are
deleted and their outputs, ``ram_rdata`` and ``gclk``, become free inputs,
so any table word can be read. Registers and outputs are matched by name,
and the four combinational sums are kept out of the match. The same proof
with bit 8 (``24'sd256``) must fail, which shows that it can see a change of
``sin_correction``:

.. code-block:: text

   bit 7:  Of those cells 365 are proven and 0 are unproven.
           Equivalence successfully proven!
   bit 8:  Of those cells 348 are proven and 17 are unproven.
           Unproven $equiv ...: \corrected_sin_gold [16] \corrected_sin_gate [16]
           ERROR: Found 17 unproven $equiv cells in 'equiv_status -assert'.

The second, a script that was run once and is not kept, sweeps the
specification's correction step (LO lookup) over every fine offset dn from
-128 to 128 and every 16-bit table cosine, with the product split at bit 8
as the RTL splits it:

.. code-block:: text

   16842752 pairs of fine offset and table cosine, 1066 products within 128 of a rounding step
   sin_correction changed by bit 7 inverted: 0, by bit 8 inverted: 494

No bench run can catch this mutant, so no test was added for it. A run whose
proof does not decide it within sign-off's time limit counts it as a
survivor and reports 29 of 30 (97%), which still meets the bar of 85%. The
ECO revision's sign-off in the release 1.0.1 clean run did so; its mutant
run (``mutants/runs/0.log.cmd``, the ``registers`` run with
``+signoff_mutant=0``) ends in ``BENCH PASS``. The proof covers ``dcr_lo`` alone, whose text is
the same in every lane and which the triangle patch does not change.

One chirp region
----------------

In release 1.0 the ECO stage drew its own region around the chirp
generator's cells in the base's final layout (37.1 to 90.0 um by 85.6 to
133.6 um), while the specification's low-density box comes from the
floorplan's trial placement (48.1 to 83.1 um by 93.1 to 131.4 um). Twelve of
the 211 new cells lay outside that box, up to 4.1 um from its edges.

The chirp region now has one definition, the floorplan's box (Trumpeter-DCR
specification, section Size and floorplan). The floorplan stores it as the
partial blockage of its database, and the ECO stage and ``make eco_region``
read it from there (``flow/chirp_region.tcl``). The stage aims new cells
1.6 um and 0.54 um inside the box's edges and stops if a legalized cell lies
outside it. Shown failing once: ``make eco_region`` with the release 1.0 ECO
database and its instance list reports the 12 cells and exits with 1.

.. list-table:: New cells against the chirp region (48.07 to 83.08 um by 93.09 to 131.35 um)
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.0.1
   * - Region that the ECO stage places in
     - 37.1 to 90.0 by 85.6 to 133.6 um (final layout)
     - the floorplan's box
   * - New cells outside the box
     - 12 of 211
     - 0 of 211
   * - Extent of the new cells (um)
     - 44.0 to 86.1 by 92.6 to 126.9
     - 49.3 to 82.4 by 93.7 to 126.9
   * - Largest legalization move of a new cell
     -
     - 0.6 um
   * - Instances added, moved
     - 211, 0
     - 211, 0

The change moved cells of the patch, so the ECO revision was built again in
the clean run below and signed off again. The patch itself is the same: the
same 205 cells are added, the same 146 base pins rewired and the same 292
nets rerouted by the patch, and the new flops take the same leaves and
chain places. Repair added the same 6 buffers.

Rerouted nets
-------------

Sign-off's ``frozen`` check counts the nets whose wiring differs between the
base's routed database and the ECO revision's (``nets_rerouted``). The ECO
stage lists the nets whose pins it changed, one list for the patch and one
for each repair round. ``make eco_rerouted`` compares the two final DEFs net
by net and sorts every difference by the list that names it. On the clean
run's databases it counts the same total as sign-off:

.. code-block:: text

   nets in the start 85920, in the final 86131
   new nets 211, removed nets 0
   nets of both whose wiring differs 120, whose pins differ 87
   new nets plus nets whose wiring differs 331
   listed by patch 292: new 205, wiring differs 87, wiring the same 0, absent 0
   listed by repair_1 17: new 15, wiring differs 2, wiring the same 0, absent 0
   wiring differs, listed by no stage 33 (pins changed 0)
   new, listed by no stage 0
   listed by a stage, new or wiring differs 298
   changed wiring of those from the nearest added cell: 6.09 um at most, 0.00 um median

So the count is the 211 new nets (every net of a new cell's output) plus 120
existing nets. 298 of these are named by the stage's lists, which hold 309
entries because 11 nets appear in both the patch's and the repair's list.
The other 33 keep their pins. The incremental detailed route moved their
wiring to make room for the new wires: the changed part of each lies within
1.2 um of an added cell, and one within 6.1 um. The stage's own count
("nets rerouted 292" and 17) is the nets that it released for rerouting, not
those that the router touched. In release 1.0 the same comparison gives
sign-off's 333 as 211 new nets, 122 existing ones and 35 unlisted
neighbours.

DRC coverage
------------

Sign-off's ``drc`` check on ASAP7 cuts the die (224.964 x 141.48 um) into 23
columns and 15 rows of windows, 9.781 x 9.432 um each, and runs the deck on a
fifth of them, 69 of 345. ``--seed`` draws another 69. Every draw of the base
revision so far has passed, and this record counts the windows that the
passing draws have checked together.

Each draw writes its windows as ``drc/windowI.gds``, numbered within the draw.
A window's file holds the die's outline and every shape that touches the
window grown by 0.6 um. ``flow/drc_windows.py`` places each file on the grid
from its routing vias (V1 to V8), which reach out to that margin on every side
that lies inside the die. It fails when a file cannot be read, holds no via or
does not span exactly one window and its margin, when two files of one draw
fall on one window, and when the number of files differs from the count in
the draw's report.

Draws
~~~~~

The further draws ran in a clone whose ``build/`` holds release 1.0's
clean-run databases, one at a time, each into a folder of its own. The
release 1.0.1 base has the same final DEF and netlist, byte for byte, so
the draws hold for it:

.. code-block:: text

   signoff run signoff/dcr.toml --only drc --seed K -j N --out build/signoff/drc_seedK

N was the number of cores free at the start of the draw (2 to 6). Seeds 1 to
4 ran on the closure run's GDS. That file differs from the release run's only
in the dates of its library and structure records (185 records), so the
layout is the same and their windows count here.

The table, the map and the figures below were printed by
``flow/drc_windows.py``, given the completed draws' folders in the order run,
the stopped ones after ``--screened``, and ``--def build/dcr/final.def
--cells build/dcr_eco/reports/eco_added_boxes.txt --box 48.1 93.1 83.1
131.4``.

.. list-table:: Draws on the base revision, in the order run
   :header-rows: 1

   * - Seed
     - Windows
     - New
     - Union
     - Verdict
     - Markers outside the stock rules
     - GDS
   * - default
     - 69
     - 69
     - 69
     - pass
     - 0
     - release run
   * - 1
     - 69
     - 49
     - 118
     - pass
     - 0
     - closure run
   * - 2
     - 69
     - 35
     - 153
     - pass
     - 0
     - closure run
   * - 3
     - 69
     - 26
     - 179
     - pass
     - 0
     - closure run
   * - 4
     - 69
     - 9
     - 188
     - pass
     - 0
     - closure run
   * - 5
     - 69
     - 19
     - 207
     - pass
     - 0
     - release run
   * - 13
     - 69
     - 11
     - 218
     - pass
     - 0
     - release run
   * - 7
     - 69
     - 8
     - 226
     - pass
     - 0
     - release run
   * - 20
     - 69
     - 8
     - 234
     - pass
     - 0
     - release run
   * - 25
     - 69
     - 7
     - 241
     - pass
     - 0
     - release run
   * - 34
     - 69
     - 5
     - 246
     - pass
     - 0
     - release run
   * - 45
     - 69
     - 4
     - 250
     - pass
     - 0
     - release run
   * - 48
     - 69
     - 5
     - 255
     - pass
     - 0
     - release run
   * - 47
     - 69
     - 4
     - 259
     - pass
     - 0
     - release run

Every draw passed with 0 markers outside the rules that stock blocks break
too. The union after the last draw (``#`` checked, ``.`` not checked, column
0 and row 0 in the south-west corner):

.. code-block:: text

      01234567890123456789012
   14 ....#####.##....#......
   13 ..##EEEE#.##...#.......
   12 .#.#EEEEE#######.#..#..
   11 .####EEEE############..
   10 ########E##############
    9 ####E##################
    8 #######################
    7 #######################
    6 #######################
    5 #######################
    4 #######################
    3 ...####################
    2 ....########..###.##...
    1 ..#....#...#...#...#...
    0 ...##...#.#....#...#...

Choosing seeds
~~~~~~~~~~~~~~

Every seed from 5 to 50 was screened first. A screened draw was started and
stopped within about 15 s after the deck had begun, once its 69 window files
were written (about two minutes after the start), and its windows were
counted against the union of the completed draws. Stopped draws checked
nothing and count only in how often windows are picked. After every five
screens, the stopped seed that added most windows to the union was started
again and run to completion, if it added at least 8 windows. The threshold
was lowered to 5 at a union of 234 and to 3 at 246, since by then few seeds
added 8. Seed 47 was run last, after screening had ended, as the best seed
left (4 new windows).

Seeds 6, 8 to 12, 14 to 19, 21 to 24, 26 to 33, 35 to 44, 46, 49 and 50
were stopped and not run again. Seed 10 was started three times, and the
first two were stopped before any window was written.

A seed picks the same windows on every run and on both revisions:

- Each seed that was run in full picked the windows of its screen, in the
  same order.
- The default draw picked the same 69 windows in the base's sign-off run, the
  base's release run and both runs of the ECO revision.
- Screens of seeds 1 and 5 on the ECO revision's GDS picked the windows of
  those seeds on the base.

Only the numbering differs between the revisions (8 of the default draw's 69
files, for example). Draws of the ECO revision can therefore be chosen from
the windows that each seed is known to pick.

Windows left unchecked
~~~~~~~~~~~~~~~~~~~~~~

The draws do not pick windows evenly. A window is picked more often the more
standard cells it holds (counted by their origins in the final DEF, taps,
fill, decaps and macros left out). The table counts the picks of all 51 seeds
(the default and 1 to 50), of which 14 were completed and 37 stopped:

.. code-block:: text

   cells     windows checked picked picks per window and draw
   0              56       2     13                    0.0060
   1-49           52      20     31                    0.0204
   50-149         22      22     22                    0.1007
   150-299        48      48     48                    0.2071
   300-399        42      42     42                    0.2806
   400+          125     125    125                    0.3493

Every window with 50 or more standard cells has been checked, 237 of them.
The 86 windows left unchecked hold fewer than 50 standard cells: 54 hold
none and 32 hold 1 to 49. They lie under and between the macros (the two
bank rows along the north and south edges and the LO tables in the west
corners) and along the die's edges. A window without standard cells is
picked in about one draw of 170, so checking the last of the 54 would take
several hundred further draws (about 760 on average). No more windows can
be covered by a few further draws, and draws were stopped there.

ECO revision's windows
~~~~~~~~~~~~~~~~~~~~~~

The map marks with ``E`` the 15 windows that release 1.0's added cells met;
one of them, (4, 9), held only a cell outside the chirp region. The rebuilt
ECO revision's 211 cells meet 13 windows, all within columns 5 to 8 and rows
9 to 13, which the base's draws have checked as well. The box of the chirp
region meets the 25 windows of columns 4 to 8 and rows 9 to 13, all checked
on the base. The ECO revision's own draws follow in the next section.

Script check
~~~~~~~~~~~~

The script was run on five copies of seed 4's folder, each with one window
file spoiled, and failed on each:

.. code-block:: text

   window17.gds emptied:             FAIL  .../window17.gds cannot be read: Stream has unknown format
   window30.gds replaced by 12:      FAIL  window30.gds and window12.gds of .../bad_twice fall on the same window (19, 9)
   window68.gds removed:             FAIL  .../bad_missing: the report says 69 windows, the folder holds 68
   window40.gds replaced by the die: FAIL  .../window40.gds: vias span 0.036 0.096 224.910 141.444, which is not window (11, 7) grown by 0.6 um
   window5.gds holding the outline:  FAIL  .../window5.gds holds no via, so its window cannot be placed

DRC on the ECO revision
-----------------------

A seed picks the same windows on both revisions' GDS, since both share the
die: the windows streamed by seeds 1 and 5 on the ECO revision's GDS
equalled those of the same seeds on the base's. The new cells meet 13
windows (columns 5 to 8, rows 9 to 13, counted from the south-west corner
in windows of 9.781 x 9.432 um). Sign-off's own draw covers two of them,
and the base's draws showed that seeds 6, 7, 5 and 2 add the other eleven.
Those four draws ran on the region run's ECO GDS, whose final DEF and
netlist are byte-identical to the clean run's. ``flow/drc_windows.py``
reads each draw's windows from its folder:

.. code-block:: text

   seed     windows  new union  verdict
   default       69   69    69  pass, 0 markers
   6             69   47   116  pass, 0 markers
   7             69   37   153  pass, 0 markers
   5             69   30   183  pass, 0 markers
   2             69   15   198  pass, 0 markers

   windows holding the added cells: 13 windows, 13 checked

Every draw passed, with 0 markers outside the 16 rules that stock blocks
break. The five draws checked 198 of the ECO revision's 345 windows.

Release runs
------------

On the clean run's databases at commit b924280, each revision's release run
passed, the ``record`` check holding every figure to ``runs/signoff.csv``:

.. code-block:: text

   SIGNOFF PASS dcr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS dcr_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

.. list-table:: Mutants in release 1.0.1
   :header-rows: 1

   * - Run
     - All (bar 85%)
     - Control (bar 70%)
     - Mutant 0
   * - clean run, ``dcr``
     - 30 of 30
     - 19 of 20
     - proved equivalent by sign-off
   * - clean run, ``dcr_eco``
     - 29 of 30
     - 19 of 20
     - survived
   * - release run, ``dcr``
     - 29 of 30
     - 19 of 20
     - survived
   * - release run, ``dcr_eco``
     - 30 of 30
     - 19 of 20
     - proved equivalent by sign-off

The control miss in every run is mutant 100, the load condition of the
coefficient lane register in ``dcr_table_access``, which no port-level test
can observe. ``make check_views`` then passed on both revisions' views,
written in the same clone by ``make revision_views`` for each revision.

CI
--

``.ci/run`` now installs the Debian packages that the checks call when they
are missing (make, git, patch, time, z3 and util-linux for ``prlimit``),
checks that each command then lies on ``PATH``, and stops with the tool's
name for any other missing tool (Yosys, SymbiYosys, OpenROAD, Verilator,
Icarus Verilog and ``signoff`` come from no package in the versions used).
With ``z3`` hidden from ``PATH`` it installs the package and then stops,
since the package's ``z3`` is still hidden; with ``signoff`` hidden it stops
with ``missing tool: signoff``. CI passed on clean clones of 7beae19 and
019fe96 with an empty ``HOME``, in 23.6 and 18.4 minutes.

