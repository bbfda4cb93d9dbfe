Release 1.0.1
=============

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

The further draws ran in a clone whose ``build/`` holds the release runs'
databases, one at a time, each into a folder of its own:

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

The ECO revision's 211 added cells (their boxes in the ECO stage's
``reports/eco_added_boxes.txt``) overlap 15 windows, counted without the
0.6 um margin: (4, 9), (4, 12), (4, 13), (5, 11), (5, 12), (5, 13), (6, 11),
(6, 12), (6, 13), (7, 11), (7, 12), (7, 13), (8, 10), (8, 11) and (8, 12),
marked ``E`` in the map. The cell at (44.0, 92.6) um lies outside the box
below and alone puts window (4, 9) in this list. The box 48.1 to 83.1 um by
93.1 to 131.4 um, in which the rebuilt ECO places its cells, meets the 25
windows of columns 4 to 8 and rows 9 to 13. Every one of these windows has
been checked on the base.

Because a seed picks the same windows on both revisions, the script names
the seeds that pick each window, screened seeds included. The default draw
with seeds 7, 5 and 2 picks all 15 windows of the present cells, and seeds
48, 6, 27, 5, 33 and 34 pick all 25 windows of the box.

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
