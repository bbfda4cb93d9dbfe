Trumpeter-DCR integration
=========================

The dechirp receiver ``dcr`` is delivered to the chip as one flat hard macro,
224.964 x 141.48 um, with its signal pins on M4 and M5, its supply pins on M9
and two clocks, ``clk_sample`` (888.9 ps) and ``clk_fabric`` (2.0 ns). It is
delivered in two revisions, the base (up-chirp only) and the ECO revision with
``CTRL.TRIANGLE``. Both have the same pins, outline, macros and clock tree.
Ports and registers are specified in the Trumpeter-DCR interface document,
and function, floorplan and clocking in the Trumpeter-DCR specification.

Unless a table names another source, figures come from the closure run
(``make signoff`` at commit dade5bc, run record Closure run), its reports in
``build/dcr/reports/``, the sign-off command's reports and the views written
from its database. The ECO revision's figures are given in section ECO
revision, with their own source. Timing is in ps at the corners SS (0.63 V,
100 C), TT and FF.

Release 1.1
-----------

Release 1.1 lowers the block's power and keeps its pins, outline, macros,
modes and constraints. Its layout, clock tree, scan chains and views are new,
so the figures that an integrator reads from them are given here, from the
release 1.1 run (record Power recovery for release 1.1, section Release 1.1
run). Every other section of this document keeps the figures of the releases
before it, and for release 1.1 the views' own files are the source: their
models, written SDC (with its reference registers) and parasitics.

* Each SRAM macro and the read register beside it have clock gates of their
  own, opened only in the cycles that access the macro. The gates' test
  enable is ``scan_en``, so every macro and read register is clocked in
  every shift cycle, as before.
* Power at SS on the workload: 89.8 mW (44.96 mW in the SRAMs); idle, with
  both clocks running and ``CTRL.RUN`` clear: 4.1 mW. Static IR drop at SS:
  VDD 1.19%, VSS 1.07%. All are estimates on the SRAMs' typical-only views.

.. list-table:: Sign-off slack (ps), release 1.1 base
   :header-rows: 1

   * - Mode
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS
     - Hold TT
     - Hold FF
   * - func
     - +5.0
     - +123.8
     - +164.5
     - +25.3
     - +15.0
     - +10.0
   * - shift, capture
     - +5,055
     - +5,321
     - +5,461
     - +25.3
     - +15.0
     - +10.0

.. list-table:: Scan chains, release 1.1 base (``scan_chains.txt``)
   :header-rows: 1

   * - Chains
     - Clock
     - Flops
     - Output
   * - 0, 1, 3, 5, 7, 9, 11, 13
     - ``clk_sample``
     - 389 each
     - inverted
   * - 2, 4, 6, 8, 10, 12, 14
     - ``clk_sample``
     - 390 each
     - not inverted
   * - 15
     - ``clk_fabric``
     - 96
     - not inverted

The chains hold 5,938 flops; a full load at 10 ns takes 390 shift cycles
(3.90 us). In the ECO revision chains 3 and 5 take one new flop
each and hold 390 flops, so they no longer invert; the chains hold 5,940
flops and the load time stays the same (the ECO revision's chain report).

``clk_sample`` insertion in func mode (own clock report): mean 314.9 ps at SS,
235.9 at TT and 191.0 at FF. The earliest registers (151.8 ps at SS) are the
enable flops of the SRAM and idle gates, clocked beside their gates ahead of
the gated branches. Port registers lie within 14.5 ps of the mean arrival at
SS (sign-off ``clocks``, limit 44 ps). The written SDC of the release 1.1
base takes ``lane[3].lo/cos_low_product[12]_reg/CLK`` as the reference pin of
``clk_sample`` (mean arrival 314.9 ps at SS) and ``ahb_slave/hrdata[21]_reg/CLK``
as that of ``clk_fabric`` (122.5 ps). ``make revision_views`` wrote the base's
views from the release 1.1 run's database and ``make check_revision_views``
passed on them. The same was done for the ECO revision's views, and the check
passed on them against the patched RTL.

Views
-----

``make views`` writes the views of both revisions, the base into
``build/dcr/views/`` and the ECO revision into ``build/dcr_eco/views/``. It
first brings both routed databases up to date, so on a stale tree it runs the
flow and the ECO stage. ``make revision_views`` writes the views of one routed
database as it stands and never runs the flow. Each file takes the name of
the design.

.. list-table:: Views of a revision, in ``build/dcr/views/`` or ``build/dcr_eco/views/``
   :header-rows: 1
   :widths: 26 74

   * - File
     - Contents
   * - ``dcr.gds``
     - The final stream. The SRAMs are empty cells, since the kit has no
       layout for them.
   * - ``dcr.lef``
     - Abstract from ``write_abstract_lef -bloat_occupied_layers``: signal
       pins, the supply pins ``VDD`` and ``VSS`` on M9, and an obstruction
       over the whole outline on every layer from M1 to M9.
   * - ``dcr_SS.lib``, ``dcr_TT.lib``, ``dcr_FF.lib``
     - Timing models from ``write_timing_model``, library ``dcr_SS`` (and so
       on), cell ``dcr``, each written in a session with its corner alone.
   * - ``dcr.v``
     - Final netlist, without supply ports.
   * - ``dcr_SS.spef``, ``dcr_TT.spef``, ``dcr_FF.spef``
     - Parasitics. The kit has one set of extraction rules, so the three
       files are one extraction.
   * - ``dcr_func.sdc``, ``dcr_shift.sdc``, ``dcr_capture.sdc``
     - The sign-off constraints of each mode, written by ``write_sdc`` after
       they were read on the final database with its parasitics. Every value
       is a number and every reference register is named.

The models are written from ``constraints/views.sdc``, which reads the
functional constraints with ``set_driving_cell`` turned off.
``write_timing_model`` would otherwise count the port driver into every arc
(12.4 ps more on the ``clk_sample`` insertion at SS, measured on the views of
an earlier run at commit 753d478). The models carry no on-chip-variation
derate, because ``write_timing_model`` sets the derates aside, so the chip
applies its own. The models are written in the functional mode. The test
inputs ``scan_in``, ``scan_en`` and ``test_mode`` have no arcs in them,
``scan_out`` keeps clock-to-output arcs although func cuts it, and the test
modes are timed with the shift and capture SDC. The models list ``VDD`` and
``VSS`` as plain input pins with no arcs.

By default ``revision_views`` takes the base revision's files. For the ECO
revision ``make views`` names its files in the ``VIEWS_*`` variables, as in::

   make revision_views VIEWS_DB=build/dcr_eco/final.odb VIEWS_NETLIST=build/dcr_eco/final.v \
     VIEWS_SPEF=build/dcr_eco/final.spef VIEWS_DIR=build/dcr_eco/views

``make check_revision_views`` holds one revision's views (``VIEWS_DIR``)
against its RTL files (``VIEWS_RTL``). ``make check_views`` runs it on both
revisions, the base's views against ``rtl/`` and the ECO revision's against
the patched copy in ``build/eco/rtl/``, which it patches first, and fails if
either fails. The check reads the ports of the RTL top with ``read_slang`` and
the clocks from ``design.json``. It fails with a named problem in any of these
cases:

* the abstract, a model or the netlist lacks one of the RTL's port bits, adds
  a pin or turns one,
* the abstract has ``VDD`` or ``VSS`` off M9, or a routing layer up to M9
  without an obstruction,
* a model does not mark a clock as a clock pin with a minimum and a maximum
  clock tree path,
* a mode's SDC lacks a clock on its port, or gives a port no delay on a clock
  at both -max and -min, where the port is neither held constant nor bounded
  as an asynchronous input.

On a copy of the closure run's views in ``build/views_base`` (``make
check_revision_views VIEWS_DIR=build/views_base``) it passes:

.. code-block:: text

   rtl: 207 port bits, clocks clk_sample, clk_fabric
   abstract        207 pins, 0 missing, 0 extra, 0 of another direction
   abstract supply pins: VSS GROUND on M9, VDD POWER on M9
   abstract obstructions on LVTN LVTP M1 M2 M3 M4 M5 M6 M7 M8 M9 RVTN RVTP SLVTN SLVTP
   model SS        207 pins, 0 missing, 0 extra, 0 of another direction
   model TT        207 pins, 0 missing, 0 extra, 0 of another direction
   model FF        207 pins, 0 missing, 0 extra, 0 of another direction
   netlist         207 pins, 0 missing, 0 extra, 0 of another direction
   func           clocks clk_sample on clk_sample, clk_fabric on clk_fabric; 202 ports with delays, 2 held constant, 1 bounded as asynchronous
   shift          clocks clk_sample on clk_sample, clk_fabric on clk_fabric; 205 ports with delays, 0 held constant, 0 bounded as asynchronous
   capture        clocks clk_sample on clk_sample, clk_fabric on clk_fabric; 205 ports with delays, 0 held constant, 0 bounded as asynchronous
   check_views: the views in build/views_base match the rtl's 207 port bits and carry every clock and port budget

It was seen to fail on a copy of those views in ``build/views_damaged``
with the pin ``adc_trig`` taken out of the abstract, the ``clock`` attribute
of ``clk_fabric`` taken out of the TT model, and the two output delays of
``hresp`` taken out of the func SDC:

.. code-block:: text

   problem: abstract lacks 1 of the rtl's ports: adc_trig
   problem: model TT has no clock pin clk_fabric
   problem: func gives no output delay to hresp
   check_views: 3 problems in build/views_damaged

The check's output on the ECO revision's views is given in section ECO
revision.

Outline and pins
----------------

The block uses M1 to M7 for signals and its own power grid. M8 and M9 carry
the chip's power mesh over the block, and the block's supply pins are its M9
straps. The abstract obstructs every layer up to M9 over the whole outline,
so the chip routes no signal across the block. Pins are 0.084 x 0.024 um
on M4 at the west and east edges and 0.024 x 0.084 um on M5 at the north and
south edges, each touching the outline.

.. list-table:: Signal pins, abstract of the closure run's database
   :header-rows: 1
   :widths: 28 10 8 8 46

   * - Ports
     - Edge
     - Layer
     - Pins
     - Position along the edge (um)
   * - ``adc_data[47:0]``, ``adc_trig``, ``clk_sample``, ``rst_sample_n``
     - west
     - M4
     - 51
     - y = 67.932 to 73.596, ``clk_sample`` at 71.196
   * - ``out_i[15:0]``, ``out_q[15:0]``, ``out_valid``, ``out_marker``
     - east
     - M4
     - 34
     - y = 69.180 to 72.348
   * - ``clk_fabric``, ``rst_fabric_n``, ``hsel``, ``haddr``, ``htrans``,
       ``hwrite``, ``hsize``, ``hwdata``, ``hready``, ``hreadyout``,
       ``hresp``, ``hrdata``
     - north
     - M5
     - 88
     - x = 72.060 to 80.412, ``clk_fabric`` at 72.156
   * - ``scan_in[15:0]``
     - south
     - M5
     - 16
     - x = 32.892 to 34.332
   * - ``test_mode``, ``scan_en``, ``scan_out[15:0]``
     - south
     - M5
     - 18
     - x = 78.780 to 80.412

Each bit's own position is in the abstract. The pins of an interface lie in
a few micrometres, so the chip's wires fan out from there.

Power
-----

Supply pins and straps
~~~~~~~~~~~~~~~~~~~~~~

.. list-table:: Supply straps over the block, closure run
   :header-rows: 1
   :widths: 12 14 14 14 46

   * - Layer
     - Direction
     - Width (um)
     - Pitch of a rail (um)
     - Placement
   * - M9
     - vertical
     - 1.6
     - 5.4
     - Supply pins. 42 ``VSS`` straps from x = 1.28 um and 41 ``VDD`` straps
       from x = 3.98 um (left edges), each from y = 1.071 um to 140.409 um
       (``VSS``) or 140.58 um (``VDD``).
   * - M8
     - horizontal
     - 1.6
     - 5.4
     - Joined to M9 and M7 inside the block, with 1.1 um between the rails.
   * - M7
     - vertical
     - 0.544
     - 10.8
     - Block grid, down to M5, M6 and the M1 and M2 rails.

Over the block, the chip's mesh on M8 and M9 is these straps. The chip joins
its bumps and its own mesh to the M9 pins and puts no other shape on M8 or M9
over the block. The flow's settings (``flow/settings.tcl``, power grid) give
the same widths, spacings and offsets.

Bumps and static IR drop
~~~~~~~~~~~~~~~~~~~~~~~~

The drop was judged with the block fed directly from the chip's bumps above
it. The bump pattern is generated from the outline and the M9 straps by
``signoff/gen_bumps.py`` into ``signoff/dcr_bumps.toml``.

.. list-table:: Bump pattern assumed by sign-off
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Assumption
   * - Pitch of each rail
     - 50 um in both directions
   * - ``VDD`` to ``VSS``
     - offset by 25 um in both directions, the pattern centred on the core
   * - Pad
     - 16 um square, joined to every M9 strap of its rail beneath it along
       the whole overlap
   * - Bumps over the block
     - 15 ``VDD`` at x = -0.02, 49.98, 99.98, 149.98, 199.98 um and
       y = 8.23, 58.23, 108.23 um, and 15 ``VSS`` at x = 24.98, 74.98, 124.98,
       174.98, 224.98 um and y = 33.23, 83.23, 133.23 um (bump centres in
       die coordinates)
   * - Feed points
     - 319 on ``VDD`` and 348 on ``VSS``, on the straps under the pads

.. list-table:: Power and static IR drop at SS on the workload, closure run
   :header-rows: 1

   * - Figure
     - Limit
     - Measured
   * - Drop on ``VDD``
     - 3% of 0.63 V
     - 1.41% (8.9 mV), at delay bank 4
   * - Drop on ``VSS``
     - 3% of 0.63 V
     - 1.42% (9.0 mV), at a hold buffer of the delay line next to delay
       bank 1
   * - Power
     -
     - 99.8 mW, of which 51.0 mW in the SRAMs

The drop is the block's own, from the pads down. The drop of the chip's
package and of its mesh up to the pads adds to it, so the chip's share of the
supply budget is what remains after these figures. A chip whose bumps lie
elsewhere over the block, or further apart, must recompute the block's drop
with its own sources. Power and drop are estimates (see SRAM models).

Clocks
------

.. list-table:: Clocks by mode
   :header-rows: 1

   * - Clock
     - Pin
     - func (ps)
     - shift, capture (ps)
     - Relation
   * - ``clk_sample``
     - west, M4
     - 888.9
     - 10,000
     - asynchronous to ``clk_fabric``
   * - ``clk_fabric``
     - north, M5
     - 2,000
     - 10,000
     - asynchronous to ``clk_sample``

Both clocks are rising-edge only. Every path between them ends on a two-flop
synchronizer or is a held field qualified by one (Trumpeter-DCR
specification, section Register port and clock crossings), and the
constraints bound such paths to the shorter period.

Insertion delay
~~~~~~~~~~~~~~~

The insertion delay runs from the clock pin to the clock pins of the
registers. The mean arrival is the figure that the port budgets count from.
The models' clock tree paths are what a chip-level timer reads from the
Liberty views.

.. list-table:: Insertion delay in func mode (ps), closure run, from the clock report and the views' models
   :header-rows: 1

   * - Clock
     - Corner
     - Mean arrival
     - Earliest register
     - Latest register
     - Model min (rise)
     - Model max (rise)
   * - ``clk_sample``
     - SS
     - 313.7
     - 293.9
     - 340.1
     - 272.6
     - 344.7
   * - ``clk_sample``
     - TT
     - 234.7
     - 219.3
     - 257.7
     - 204.9
     - 261.8
   * - ``clk_sample``
     - FF
     - 189.9
     - 176.9
     - 211.1
     - 166.8
     - 214.4
   * - ``clk_fabric``
     - SS
     - 124.1
     - 119.6
     - 129.1
     - 101.1
     - 117.0
   * - ``clk_fabric``
     - TT
     - 91.8
     - 88.1
     - 95.4
     - 75.7
     - 87.4
   * - ``clk_fabric``
     - FF
     - 73.4
     - 69.9
     - 76.4
     - 61.3
     - 70.8

The first three columns come from ``make clock_report`` on the closure run's
final database (``clock_func_*.txt``), with clocks propagated and the extracted
parasitics, each register taken midway between its early and late arrival.
The SRAM clock pins hang on the ``clk_sample`` register tree and are not
counted as registers there. The chip balances its own sinks of each clock
against the mean arrival, since the port budgets below assume that the
other end of each port path is clocked at that time.

The constraints hold every pin of both trees to a transition of 85 ps
(Trumpeter-DCR specification, section Clock and power), so the written SDC
carries that limit too. The clock report finds no pin over it in any mode or
corner, and the worst is 77.6 ps at SS.

Port budgets
------------

Every port budget counts from the mean clock arrival at the block's
registers, not from the clock pin. In the written SDC this is an input or
output delay with a ``-reference_pin`` on the register whose arrival lies
nearest the mean at all three corners. Sign-off resolves the reference at
each corner on its own, while the written SDC keeps one register for all
three.

.. list-table:: Reference registers in the written SDC, closure run
   :header-rows: 1
   :widths: 16 14 44 26

   * - Mode
     - Clock
     - Reference pin
     - Offset from the mean, SS / TT / FF (ps)
   * - func, capture
     - ``clk_sample``
     - ``fir_mac/lane[0].sum_i[7]_reg/CLK``
     - 0.0 / +0.1 / +0.1
   * - func, capture
     - ``clk_fabric``
     - ``ahb_slave/hrdata[2]_reg/CLK``
     - -2.2 / -1.2 / -0.5
   * - shift
     - ``clk_sample``
     - ``delay_line/bank[2].memory.rdata[62]_reg/CLK``
     - 0.0 / 0.0 / +0.1
   * - shift
     - ``clk_fabric``
     - ``ahb_slave/hrdata[29]_reg/CLK``
     - -0.1 / -0.1 / -0.1

In shift mode the scan-enabled clock gates pass no edge in the timer, so the
registers behind them drop out of the mean, which is 319.2 ps for
``clk_sample`` at SS in that mode.

.. list-table:: Port budgets from the constraints, all modes unless named
   :header-rows: 1
   :widths: 34 12 18 36

   * - Ports
     - Clock
     - Delay max / min (ps)
     - Remarks
   * - ``adc_data``, ``adc_trig`` (in)
     - ``clk_sample``
     - 580 / 0
     - the ADC's retiming flops sit across its macro
   * - ``out_i``, ``out_q``, ``out_valid``, ``out_marker`` (out)
     - ``clk_sample``
     - 355 / 0
     -
   * - ``hsel``, ``haddr``, ``htrans``, ``hwrite``, ``hsize``, ``hwdata``,
       ``hready``, ``rst_fabric_n`` (in)
     - ``clk_fabric``
     - 900 / 0
     - ``rst_fabric_n`` is released in step with ``clk_fabric``
   * - ``hreadyout``, ``hresp``, ``hrdata`` (out)
     - ``clk_fabric``
     - 900 / 0
     -
   * - ``scan_in[14:0]``, ``scan_out[14:0]``
     - ``clk_sample``
     - 4,000 / 0
     - shift and capture, 40% of the test period, cut in func
   * - ``scan_in[15]``, ``scan_out[15]``
     - ``clk_fabric``
     - 4,000 / 0
     - shift and capture, cut in func
   * - ``rst_sample_n``, ``test_mode`` (in)
     - ``clk_sample``
     - 4,000 / 0
     - shift and capture
   * - ``scan_en`` (in)
     - ``clk_sample``
     - 4,000 / 0
     - timed in capture, where it is free, to every scan flop and clock
       gate; held in func and shift
   * - ``rst_sample_n`` (in), func
     -
     - 888.9 (max delay)
     - asynchronous, bounded to one sample period, no hold check
   * - ``test_mode``, ``scan_en`` (in), func
     -
     - held at 0
     -

The port environment in every mode is a ``BUFx2_ASAP7_75t_R`` driving each
input, clocks included, and 10 fF on each output. Setup uncertainty is 25 ps
and hold uncertainty 8 ps. Cells and nets are derated by 5% early and late,
and the SRAMs, whose views are typical-only, by 10%. In sign-off the port
registers of ``clk_sample`` lay within 8.6 ps of the mean arrival in func
mode against a limit of 44 ps (closure run, sign-off check clocks).

Seen at the pins, the models give the following windows, worst over the bits
of each group. A setup value below zero means that data may arrive after the
clock edge at the pin, because the clock reaches the registers later.

.. list-table:: Timing at the pins from the models (ps), views of the closure run
   :header-rows: 1
   :widths: 30 14 14 14 28

   * - Ports and arc
     - SS
     - TT
     - FF
     - Clock
   * - ADC inputs, setup
     - -114.5
     - -103.9
     - -93.5
     - ``clk_sample``
   * - ADC inputs, hold
     - 185.9
     - 153.4
     - 133.5
     - ``clk_sample``
   * - AHB inputs, setup
     - 169.2
     - 108.9
     - 76.1
     - ``clk_fabric``
   * - AHB inputs, hold
     - 41.9
     - 37.0
     - 36.6
     - ``clk_fabric``
   * - FFT outputs, clock to output at 11.52 fF
     - 454.2 to 489.6
     - 332.9 to 353.0
     - 263.2 to 276.0
     - ``clk_sample``
   * - AHB outputs, clock to output at 11.52 fF
     - 252.6 to 294.2
     - 182.4 to 206.6
     - 141.7 to 157.2
     - ``clk_fabric``

No data port reaches an SRAM. A trace through the closure run's final
netlist finds every path from an input and to an output ending at a register,
and only the ``clk_sample`` tree reaching the SRAM clock pins. The models'
setup, hold and clock-to-output arcs therefore hold no SRAM delay.

Resets and clock control
------------------------

Both resets are active low and synchronous inside the block, so each needs its
clock running (Trumpeter-DCR interface, section Resets). ``rst_sample_n`` is
asserted asynchronously and released through a two-flop synchronizer.
``rst_fabric_n`` is the AHB HRESETn and must be released in step with
``clk_fabric``.

.. list-table:: Reset and clock sequences
   :header-rows: 1
   :widths: 30 70

   * - Event
     - What the chip must do
   * - Power-up
     - Run both clocks, assert ``rst_sample_n`` for at least 16
       ``clk_sample`` and 4 ``clk_fabric`` cycles and ``rst_fabric_n`` for at
       least 8 ``clk_fabric`` cycles, then release them. ``rst_fabric_n``
       needs ``clk_sample`` running or ``rst_sample_n`` asserted.
   * - First access after ``rst_fabric_n``
     - Allowed on the first ``clk_fabric`` edge after release.
   * - Accesses after ``rst_sample_n``
     - Answered with ERROR for up to 3 ``clk_fabric`` cycles after release.
       Software waits that long or retries.
   * - Stopping ``clk_sample``
     - Assert ``rst_sample_n`` for at least 4 running ``clk_sample`` cycles
       first, and keep it asserted while the clock is stopped.
   * - Restarting ``clk_sample``
     - Keep ``rst_sample_n`` asserted until the clock has run at least 16
       cycles, then release it.
   * - ``clk_sample`` stopped, reset asserted
     - Accesses that need the sample domain get ERROR within 3 ``clk_fabric``
       cycles. ``STATUS`` and ``INFO`` answer normally.

A stopped ``clk_sample`` without ``rst_sample_n`` is not allowed, because an
access to the sample domain would then wait for ever on a bus without a
time-out.

Test mode and scan chains
-------------------------

``test_mode`` and ``scan_en`` are low in functional operation and static in
each test mode. The chip drives them, and ``rst_sample_n``, in step with
``clk_sample`` under test. ``scan_en`` switches between shift and capture:
the capture mode leaves it free, so that sign-off and the hand-off capture
SDC time that switch at the test period against its 4,000 ps budget
(section Port budgets).

.. list-table:: Modes
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocks
   * - func
     - 0
     - 0
     - 888.9 ps and 2.0 ns
   * - shift
     - either, timed free
     - 1
     - both 10 ns
   * - capture
     - 1
     - 0, timed free
     - both 10 ns, ``rst_sample_n`` bypasses its synchronizer

The chains are stitched by location and never cross a clock domain. The scan
flops have only an inverted output, so every flop inverts, and a chain with
an odd number of flops shows its input inverted at ``scan_out``.

.. list-table:: Scan chains, closure run (``scan_chains.txt``)
   :header-rows: 1

   * - Chains
     - Clock
     - Flops
     - Output
   * - 0, 1, 3, 5, 6, 8, 10, 11, 13
     - ``clk_sample``
     - 388 each
     - not inverted
   * - 2, 4, 7, 9, 12, 14
     - ``clk_sample``
     - 389 each
     - inverted
   * - 15
     - ``clk_fabric``
     - 96
     - not inverted

The chains hold 5,922 flops. A full load at 10 ns takes 389 shift cycles
(3.89 us). In the ECO revision chains 3 and 5 take one new flop each, so both
hold 389 flops and invert (section ECO revision). The load time stays the
same.

Loading tables and coefficients
-------------------------------

The LO tables and the filter coefficients sit in SRAMs that no reset clears,
so software loads them after power-up and after any ``rst_sample_n`` that
came during a table or coefficient write (Trumpeter-DCR interface, section
Requests that meet). Both are loaded through the AHB-Lite slave while
``CTRL.RUN`` is clear. While it is set, every table or coefficient access is
answered with ERROR.

.. list-table:: Memory windows (Trumpeter-DCR interface, section Register map)
   :header-rows: 1
   :widths: 22 18 60

   * - Window
     - Addresses
     - Contents
   * - ``LO_TABLE[k]``
     - 0x400 to 0x7FC
     - 256 entries, cosine in bits 31:16 and sine in bits 15:0. A write goes
       to all four lanes, or to lane ``LO_LANE.LANE`` alone with
       ``LO_LANE.WRITE_ONE`` set. A read comes from lane ``LO_LANE.LANE``.
   * - ``COEF[n]``
     - 0x100 to 0x27C
     - 96 coefficients at ``TAPS_PER_BRANCH`` = 3 (``INFO`` gives the count),
       16 bits each in bits 15:0.

A start-up sequence writes the 256 table entries, the 96 coefficients,
``OUT_SHIFT`` and the start registers, and then sets ``CTRL.RUN``. With both
clocks at speed ``hreadyout`` is low for 4 to 7 ``clk_fabric`` cycles (wait
states) on a register or table write and 6 to 8 on a coefficient write, the
upper ends when transfers follow at once, so the load takes about 3,000
``clk_fabric`` cycles (6 us), an estimate from those wait states.

SRAM models and estimates
-------------------------

The 16 SRAMs (twelve ``fakeram7_128x64``, four ``fakeram7_256x32``) have
typical-only Liberty views (218 ps clock to output, derated by 10% each way)
and no layout in the kit. It follows that:

* The GDS holds them as empty cells, which the chip's stream must fill or
  keep as black boxes, and LVS traced metal to their LEF pins only.
* Every timing figure on an SRAM path is an estimate. The worst hold slack
  into an SRAM (+10.2 ps at FF, into the write data pins of delay bank 0) is
  one. The block's worst setup slack (+10.8 ps at SS) and worst hold slack
  (+10.0 ps at FF) are on paths between registers.
* Power (99.8 mW, of which 51.0 mW in the SRAMs) and the IR drop figures are
  estimates, resting on the SRAMs' Liberty power alone, about 3.2 mW for
  each macro.
* The DRC deck saw only the sampled windows of the die (69 of 345 in each of
  five draws).

The models' port arcs hold no SRAM delay, so they are not estimates in this
sense. Like all of the block's timing, they rest on one extraction for every
corner.

ECO revision
------------

The ECO revision adds ``CTRL.TRIANGLE`` (``CTRL`` bit 1). While it is set,
every second trigger keeps the live frequency and negates the rate, so the
chirp rises and falls in turn, and the phase still restarts on every trigger.
With the bit clear the ECO revision behaves exactly as the base revision at
every port and register.

In the base revision ``CTRL.TRIANGLE`` is reserved and reads zero
(Trumpeter-DCR interface, section Register map), so the base runs up-chirp
only whatever software writes there. In the ECO revision the bit is read and
written with ``CTRL.RUN``. Software selects the triangular waveform by setting
it, in the same write that sets ``RUN`` or while the datapath runs, and can
tell the revisions apart by setting it while idle and reading it back. Which
trigger reverses, and what happens when the bit changes during a run, when
``RUN`` falls and at each reset, is given in the Trumpeter-DCR specification,
section ECO provision.

The ECO revision is built from the base revision's routed database by ``make
eco_triangle``, with at most 400 instances added or moved. Pins, pin order,
outline, macros, the clock tree and the placement of the base cells stay as
they are. The ECO revision's abstract is the base's file, byte for byte, and
the bump pattern holds for both. Its timing models, SDC, netlist, parasitics
and scan chains are its own.

The ECO revision's figures come from the release 1.0.1 clean run, in which
``make signoff`` rebuilt both revisions from a clean checkout at commit
301475b and the ECO stage and its sign-off ran at that commit (run record
Release 1.0.1). They are read from that run's reports in
``build/dcr_eco/reports/`` and from the ECO revision's views. The base
revision of that run has the closure run's final DEF and netlist, byte for
byte, and the base figures beside them are those of the sections above.

Changes against the base
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table:: ECO revision against the base
   :header-rows: 1
   :widths: 40 24 36

   * - Item
     - Base
     - ECO revision
   * - Instances added
     -
     - 211 (2 scan flops, 203 patch cells and 6 repair buffers)
   * - Base instances moved, removed or resized
     -
     - none
   * - Placed cells
     - 85,104
     - 85,315
   * - Cell area (um2)
     - 10,768
     - 10,792
   * - Pins, pin order, outline, macros, clock tree, base placement
     -
     - unchanged
   * - Clock pins on the trees (registers and SRAMs)
     - 5,938
     - 5,940
   * - Flops in the scan chains
     - 5,922
     - 5,924
   * - Chains 3 and 5
     - 388 flops each, not inverted
     - 389 flops each, inverted
   * - Full scan load at 10 ns
     - 389 shift cycles (3.89 us)
     - 389 shift cycles (3.89 us)

The counts come from the sign-off checks frozen and placement and from the
ECO stage's reports (``eco_instances.txt``, ``eco_cones.txt``). No clock
buffer is added, removed or moved.

The new cells are placed in the chirp region that the floorplan reserves at
low density (Trumpeter-DCR specification, section Size and floorplan), which
spans 48.1 to 83.1 um in x and 93.1 to 131.4 um in y. The ECO stage reads
this box from the floorplan database and stops if a legalized cell lies
outside it. The cells' boxes in the final database span 49.3 to 82.4 um in x
and 93.7 to 126.9 um in y (``eco_added_boxes.txt``), so all 211 lie wholly
inside the region.

.. list-table:: New flops (``eco_cones.txt``)
   :header-rows: 1
   :widths: 24 38 38

   * - Flop
     - Clock leaf
     - Scan chain
   * - ``chirp/second_trigger_reg``
     - ``clknet_leaf_7_chirp/gclk``, the chirp generator's gated leaf, 21
       sinks in the base
     - chain 5, flop 154 of 389 counted from ``scan_in[5]``, between
       ``registers/start_freq[34]_reg`` and ``registers/start_phase[39]_reg``
   * - ``registers/triangle_reg``
     - ``clknet_leaf_17_clk_sample_entry_net_regs``, the registers' leaf, 20
       sinks in the base
     - chain 3, flop 222 of 389 counted from ``scan_in[3]``, between
       ``registers/start_phase[32]_reg`` and ``registers/start_freq[43]_reg``

Scan chains
~~~~~~~~~~~

Chains 3 and 5 each take one new flop and become 389 flops long. Both
therefore invert in the ECO revision. The other chains keep their lengths and
polarities. The scan flush of the clean run shifts a pattern through all 16
chains of the ECO revision's netlist and finds these lengths and polarities.

.. list-table:: Scan chains, ECO revision (``scan_chains.txt``)
   :header-rows: 1

   * - Chains
     - Clock
     - Flops
     - Output
   * - 0, 1, 6, 8, 10, 11, 13
     - ``clk_sample``
     - 388 each
     - not inverted
   * - 2, 3, 4, 5, 7, 9, 12, 14
     - ``clk_sample``
     - 389 each
     - inverted
   * - 15
     - ``clk_fabric``
     - 96
     - not inverted

Timing
~~~~~~

.. list-table:: Sign-off slack (ps), ECO revision, base in brackets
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
     - +5,194.5 (+5,194.2)
     - +5,397.0 (+5,398.2)
     - +5,507.9 (+5,508.7)
     - +16.8 (+14.1)
     - +14.1 (+14.1)
     - +10.0 (+10.0)
   * - capture
     - +5,194.5 (+5,194.2)
     - +5,397.0 (+5,398.2)
     - +5,507.9 (+5,508.7)
     - +16.8 (+14.1)
     - +14.1 (+14.1)
     - +10.0 (+10.0)

The worst paths are the base's. Setup at SS runs from
``lane[3].lo/table_ram.rdata[31]_reg`` to
``lane[3].lo/cos_high_product[21]_reg``, hold at FF from
``delay_line/bank[1].memory.rdata[56]_reg`` to the scan input of
``delay_line/write_data[18]_reg``, and hold at SS in the test modes from
``scan_in[9]`` into chain 9.

The two new flops join existing leaves. The mean arrival of ``clk_sample``
moves by about 0.1 ps and that of ``clk_fabric`` not at all.
The port registers of ``clk_sample`` lie within 8.5 ps of the mean arrival in
func mode at SS (base 8.6 ps) against the limit of 44 ps, and those of
``clk_fabric`` within 5.0 ps, as in the base (sign-off check clocks). The
clock report finds no tree pin over 85 ps in any mode or corner, and the
worst is 77.6 ps at SS (``clkbuf_macro_6/A``), as in the base.

.. list-table:: Insertion delay of ``clk_sample`` in func mode (ps), ECO revision, from the clock report and the views' models
   :header-rows: 1

   * - Corner
     - Mean arrival
     - Earliest register
     - Latest register
     - Model min (rise)
     - Model max (rise)
   * - SS
     - 313.9
     - 294.0
     - 340.1
     - 272.7
     - 344.7
   * - TT
     - 234.8
     - 219.3
     - 257.7
     - 205.0
     - 261.8
   * - FF
     - 190.0
     - 176.9
     - 211.1
     - 166.8
     - 214.4

The first three columns come from ``make clock_report`` on the ECO database
(``build/dcr_eco/reports/clock_func_*.txt``). The ``clk_fabric`` rows equal
the base's.

The written SDC of the ECO revision names other ``clk_sample`` reference
registers than the base's, the registers nearest its own mean arrival. The
``clk_fabric`` references are the base's.

.. list-table:: Reference registers of ``clk_sample`` in the ECO revision's written SDC
   :header-rows: 1
   :widths: 16 54 30

   * - Mode
     - Reference pin
     - Offset from the mean, SS / TT / FF (ps)
   * - func, capture
     - ``fir_mac/lane[0].sum_i[6]_reg/CLK``
     - 0.0 / +0.1 / +0.1
   * - shift
     - ``delay_line/bank[2].memory.rdata[28]_reg/CLK``
     - -0.1 / -0.1 / +0.1

In shift mode the mean arrival of ``clk_sample`` at SS is 319.4 ps.

The windows at the pins were taken from the ECO revision's models in the same
way as the base's (the largest setup and hold constraint over the bits of each
group and both edges, and the range of clock-to-output delays at 11.52 fF).
They equal the base's table, Timing at the pins, at every corner. No arc of
those groups differs by more than 0.003 ps (the ADC inputs' setup and hold
arcs at SS). Outside them, the setup arcs of ``rst_sample_n`` differ by up to
0.2 ps and the clock-to-output arcs of ``scan_out[15]`` by up to 1.2 ps, both
at SS.

IR drop and power
~~~~~~~~~~~~~~~~~

.. list-table:: Power and static IR drop at SS on the workload, ECO revision
   :header-rows: 1

   * - Figure
     - Limit
     - ECO revision
     - Base
   * - Drop on ``VDD``
     - 3% of 0.63 V
     - 1.41% (8.9 mV), at delay bank 4
     - 1.41% (8.9 mV), at delay bank 4
   * - Drop on ``VSS``
     - 3% of 0.63 V
     - 1.42% (9.0 mV), at the same hold buffer as in the base
     - 1.42% (9.0 mV), at a hold buffer of the delay line next to delay
       bank 1
   * - Power
     -
     - 99.9 mW, of which 51.0 mW in the SRAMs
     - 99.8 mW, of which 51.0 mW in the SRAMs

The ECO revision takes 0.01 mW more than the base (99.854 mW against
99.846 mW). Like the base's, these figures rest on the SRAMs' Liberty power
alone and are estimates (see SRAM models).

Views
~~~~~

``make check_views`` was run on the views of the release 1.0.1 clean run,
the base's held against ``rtl/`` and the ECO revision's against the patched
RTL in ``build/eco/rtl/``. It passed on both, and printed for the ECO
revision:

.. code-block:: text

   rtl: 207 port bits, clocks clk_sample, clk_fabric
   abstract        207 pins, 0 missing, 0 extra, 0 of another direction
   abstract supply pins: VSS GROUND on M9, VDD POWER on M9
   abstract obstructions on LVTN LVTP M1 M2 M3 M4 M5 M6 M7 M8 M9 RVTN RVTP SLVTN SLVTP
   model SS        207 pins, 0 missing, 0 extra, 0 of another direction
   model TT        207 pins, 0 missing, 0 extra, 0 of another direction
   model FF        207 pins, 0 missing, 0 extra, 0 of another direction
   netlist         207 pins, 0 missing, 0 extra, 0 of another direction
   func           clocks clk_sample on clk_sample, clk_fabric on clk_fabric; 202 ports with delays, 2 held constant, 1 bounded as asynchronous
   shift          clocks clk_sample on clk_sample, clk_fabric on clk_fabric; 205 ports with delays, 0 held constant, 0 bounded as asynchronous
   capture        clocks clk_sample on clk_sample, clk_fabric on clk_fabric; 205 ports with delays, 0 held constant, 0 bounded as asynchronous
   check_views: the views in build/dcr_eco/views match the rtl's 207 port bits and carry every clock and port budget

The ECO adds no port, and this check cannot tell the two revisions' views
apart. They differ in the netlist, the parasitics, the SDC's reference
registers and the models' arcs given above.
