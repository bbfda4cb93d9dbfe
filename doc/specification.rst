Trumpeter-DCR specification
===========================

Trumpeter-DCR is the stretch-processing dechirp receiver of one radar receive
channel. It takes four 12-bit ADC samples in every cycle of the 1.125 GHz
sample clock, mixes them with a locally generated chirp, filters and decimates
the product by 64, and hands one complex 16-bit sample to the range FFT every
16 cycles (70.3 MS/s). It is built in ASAP7 as one flat hard block, ``dcr``,
with about 48,000 cells and 18 SRAM macros. Ports, registers and the outcome
of colliding requests are given in the Trumpeter-DCR interface document.

Datapath
--------

Every unit works on four lanes per cycle. Lane j carries sample j of a word.
The pipeline runs whenever ``CTRL.RUN`` is set and is never stalled.

.. list-table::
   :header-rows: 1
   :widths: 18 20 42 20

   * - Unit
     - Module
     - Function
     - Cycles
   * - Input capture
     - ``dcr_adc_capture``
     - registers ``adc_data`` and ``adc_trig`` next to the west pins
     - 1
   * - Chirp generator
     - ``dcr_chirp``
     - 48-bit phase and frequency recursions, four lane phases
     - 2
   * - LO lookup
     - ``dcr_lo`` (x4)
     - quadrant fold, table read, fine-phase correction
     - 6
   * - Mixer
     - ``dcr_mixer`` (x4)
     - sample times complex LO, rounded to 16-bit I and Q
     - 3
   * - Delay line
     - ``dcr_delay_line``
     - frame-slot writes and reads over the delay banks, slot multiplexer
     - see below
   * - Filter
     - ``dcr_fir_mac``
     - symmetric pre-add, 4T multipliers of 17 x 16 bits, adder trees,
       40-bit accumulators
     - see below
   * - Output
     - ``dcr_output``
     - shift, round, saturate, valid and marker
     - see below
   * - Register port
     - ``dcr_ahb_slave``, ``dcr_request_channel``, ``dcr_registers``,
       ``dcr_table_access``
     - AHB-Lite slave, clock-domain crossing, registers, table and
       coefficient access
     -

The mixer output of a word leaves the front end (capture, chirp, LO and mixer)
12 cycles after the word is sampled at the pins, within the 14 that the
requirements allow. The sample data runs through a delay that matches the
chirp and LO pipeline. The output of frame m appears 40 cycles after the last
word of the frame is sampled (the interface document gives the exact edge).

Sizing parameter
~~~~~~~~~~~~~~~~

``TAPS_PER_BRANCH`` (T) is a localparam in ``dcr_pkg``. It sets the filter
length and the number of delay and coefficient banks. Throughput does not
depend on it.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Formula
     - T = 3
     - T = 4
     - T = 5
   * - Taps N
     - 64 T
     - 192
     - 256
     - 320
   * - Coefficients
     - N / 2
     - 96
     - 128
     - 160
   * - Frame slots
     - T + 2
     - 5
     - 6
     - 7
   * - Delay banks
     - 2 (T + 2)
     - 10
     - 12
     - 14
   * - Coefficient banks
     - ceil(T / 2)
     - 2
     - 2
     - 3
   * - First valid output
     - T - 1
     - 2
     - 3
     - 4

The planned value was 4. The first synthesis at 4 gave 84,975 cells, and each
step of the parameter moves about 8,600 cells, so the value is 3, which comes
nearest 48,000 cells (see Size and floorplan).

Chirp generator
~~~~~~~~~~~~~~~

The state holds the phase P and frequency F of sample 0 of the current word
and the rate R. All three are 48 bits wide and wrap modulo 2^48. The start
values P0, F0 and R0 come from the registers.

In each cycle that carries a valid word, the operands are

* (A, B, C) = (P0, F0, R0) if the word carries a trigger,
* (A, B, C) = (P, F, R) otherwise.

The phase of lane j is A + jB + j(j-1)/2 C, so the lanes get A, A+B, A+2B+C
and A+3B+3C. The state then advances to P = A + 4B + 6C, F = B + 4C and
R = C. No restart value is precomputed or stored. While ``CTRL.RUN`` is clear,
P, F and R are zero, so after ``CTRL.RUN`` rises and before the first trigger
every lane phase is zero.

The implementation takes the trigger from the port register, one cycle ahead
of its word, and loads (P0, F0, R0) into the state registers on the edge
before the trigger's word. The adders then always read (P, F, R), and the
only multiplexer in each recursion is the load multiplexer at the state
register's input, so each recursion closes in one cycle with no multiplexer
in front of the adders. This form is proved equivalent to the first landed
form, which selected the operands in front of the adders, by induction and by
PDR (``make formal``), for start values that stay unchanged while
``CTRL.RUN`` is set.

LO lookup
~~~~~~~~~

Each lane has its own 256 x 32 table. Entry k holds the cosine (bits 31:16) and
sine (bits 15:0) of the angle (k + 1/2) x 2 pi / 1024 as 16-bit two's
complement values. Software loads the tables. The reference tables hold
floor(32767 x cos + 1/2) and floor(32767 x sin + 1/2).

For a lane phase phi, let q = phi[47:46], i = phi[45:38] and f = phi[37:30].
Bits 29:0 are not used. The lookup computes, in two's complement:

#. Fold. For odd q the index is inverted, k = 255 - i, else k = i.
#. Fine offset. dn = f - 128 (range -128 to 127), negated for odd q. The
   offset from the step centre is d = dn x 2 pi / 2^18 radians, represented as
   dq = 101 dn, so that d = dq / 2^22 to within 0.5%.
#. Table read. tc and ts are the cosine and sine halves of entry k.
#. Correction. cc = tc - ((dq ts + 2^21) >> 22) and
   cs = ts + ((dq tc + 2^21) >> 22), where >> is an arithmetic shift. cc and
   cs are 17 bits wide.
#. Quadrant. The LO is (c, s) = (cc, cs) for q = 0, (-cc, cs) for q = 1,
   (-cc, -cs) for q = 2 and (cc, -cs) for q = 3, 17 bits wide.

With the reference tables, c and s lie within 3 LSB of 32767 cos(2 pi phi /
2^48) and 32767 sin(2 pi phi / 2^48) at every phase, in every quadrant. The
reference model's tests hold it to that bound.

Mixer
~~~~~

A sample x (12 bits) is mixed with the conjugate of its lane's LO:

* I = sat16((x c + 2^10) >> 11)
* Q = sat16((-(x s) + 2^10) >> 11)

where sat16 limits to -32768 to 32767. The corrected LO stays within 32767
with the reference tables, so the mixer saturates only when a loaded table
drives it beyond unity (up to 32869). Mixer saturation is not reported. The
rounding of Q is that of the negated product, so Q is not always the exact
negation of the rounded product x s.

Delay line and filter
~~~~~~~~~~~~~~~~~~~~~

The mixer output sample x[n] is complex, numbered from sample 0 of word 0.
The filter has N = 64 T symmetric taps with coefficients h[0] to h[N/2-1]
(16-bit two's complement). Output m is

    y[m] = sum over n < N/2 of h[n] (x[64m+63-n] + x[64m+64-N+n])

so its window is exactly frames m-T+1 to m. The two samples of a pair are
added first (17 bits per component), each sum is multiplied by its
coefficient (33 bits), and the products are accumulated in 40 bits, wrapping
modulo 2^40. With 16-bit coefficients the sum stays below 160 x 2^31 < 2^39,
so the wrap never acts. I and Q are filtered alike.

A delay-bank word holds two complex samples: word k of a frame holds samples
2k and 2k+1, with I in bits 15:0 and Q in bits 31:16 of the first and I in
bits 47:32 and Q in bits 63:48 of the second. Frame f is written to slot
f mod (T+2). Each slot has an even-word bank and an odd-word bank, so in cycle
c of a frame the even bank of its slot takes word 2c and the odd bank word
2c+1.

Output m is computed during the 16 cycles in which frame m+1 is written. In
cycle c of those 16, pair p (p = 0 to floor(T/2) - 1) reads words 31-2c and
30-2c of frame m-p and words 2c and 2c+1 of frame m-T+1+p. The pair covers
n = 64p + 4c to 64p + 4c + 3. With an odd T the middle frame m-(T-1)/2 pairs
with itself and reads words c and 31-c, which covers n = 64(T-1)/2 + 2c and
that plus 1. Each bank of a live slot therefore makes exactly one access per
cycle, and one slot rests. Twelve banks are needed for access rate, not
depth, since a bank holds only 16 live words. The pairing of slots changes
every frame, so the read buses pass a slot multiplexer before the pre-adders.

Coefficient bank p holds word c = h[64p + 4c + l] in bits 16l+15 to 16l for
l = 0 to 3. For an odd T the last bank holds the middle coefficients, word c
holding h[64(T-1)/2 + 2c + l] in lane l = 0, 1 and zero in lanes 2 and 3.

Output
~~~~~~

For s = ``OUT_SHIFT``, the accumulator value a (signed, 40 bits) becomes
sat16(a) when s = 0 and sat16(floor((a + 2^(s-1)) / 2^s)) otherwise, for I and
Q alike. A saturation of either component on a valid output sets
``STATUS.SAT``. The first valid output is m = T - 1, so no output reads a slot
that was not written since ``CTRL.RUN`` rose.

Stop and restart
~~~~~~~~~~~~~~~~

When ``CTRL.RUN`` falls, every unit clears its valid flags, triggers,
counters, pending marker and chirp state on the next edge and discards the
outputs in flight. ``out_valid`` and ``out_marker`` are low from then on. Each
idle gate closes one cycle after ``CTRL.RUN`` falls, so the clearing edge always
reaches its flops. Accumulators and sample registers carry no control meaning
and are not cleared. A later start therefore behaves exactly as the first
start after a reset, at every phase of the frame in which the stop came.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Use
     - Count (T = 3)
     - Macro
     - Size (um)
     - Access per cycle
   * - LO tables, one per lane
     - 4
     - ``fakeram7_256x32``
     - 8.36 x 42.0
     - one read
   * - Delay banks
     - 10
     - ``fakeram7_128x64``
     - 16.72 x 21.6
     - one read or one write
   * - Coefficient banks
     - 2
     - ``fakeram7_128x64``
     - 16.72 x 21.6
     - one read

Both macros are single-port with one cycle of read latency. Their views are
typical-only: 218 ps clock-to-output, taken with a 10% derate, so every timing
figure that includes them is an estimate. They have no write mask and all pins
on the west edge on M4. Each sits in a wrapper (``dcr_sram_128x64``,
``dcr_sram_256x32``) with its read register and two clock gates. The macro's
gate is enabled by the signal on the macro's ``ce`` pin in the same cycle, so
the macro sees a clock edge only in a cycle in which it is accessed. The read
register's gate opens on the edge after a read, so the register takes the word
read and keeps it until the next read. After a write, whose read data nothing
uses, it keeps the word last read. Read data therefore arrives two edges after
the cycle that presents the address. Only 16 of the 128 words of a delay or
coefficient bank are used.

Each macro belongs to the datapath while ``CTRL.RUN`` is set and to the
register port while it is clear. The choice is made in the sample domain. The
macros, their input multiplexers and read registers are clocked outside the
idle gates, because the register port uses them while the datapath is idle.
The LO tables' and coefficient banks' select is a multiplexer of ``CTRL.RUN``
and the register port's one-cycle select, not a flop output, so their gates
take it in the same cycle. A gate enabled by a registered copy would open a
cycle late and lose a table write, or the write of a coefficient
read-modify-write.

While running, the write slot's two delay banks and the T read slots' banks
are accessed in every cycle, and the remaining slot's two banks rest for the
whole frame, so their macro gates stay closed. Their read gates pass one edge
at the start of the resting frame, to take the bank's last read of the
previous frame. Toward a delay bank that does not
write, the write data is held at zero, so that its pins and the hold buffers
in front of them stay still.

Register port and clock crossings
---------------------------------

The AHB-Lite slave (``dcr_ahb_slave``) decodes each transfer. Fabric-domain
registers answer at once. Every other access passes one request channel
(``dcr_request_channel``) with a four-phase handshake. The fabric side loads the
address, write data and direction into holding registers, raises the request
and extends the data phase. The sample side performs the access
(``dcr_registers``, ``dcr_table_access``), loads the read data and the error
flag into its response registers and raises the acknowledge. The fabric side
returns the response and drops the request, and the sample side then drops
the acknowledge. A new request is raised only while the synchronized
acknowledge is low.

A table or coefficient access is one SRAM access. A 16-bit coefficient write
is a read-modify-write inside the sample domain. The request and the
acknowledge each pass a two-flop synchronizer.

.. list-table::
   :header-rows: 1

   * - Crossing
     - Scheme
   * - request, fabric to sample
     - synchronizer
   * - acknowledge, sample to fabric
     - synchronizer
   * - request fields and response fields
     - qualified by the synchronized request or acknowledge
   * - ``rst_sample_n`` into the sample domain
     - reset, one synchronizer, bypassed in ``test_mode``
   * - ``rst_sample_n`` pin into the fabric domain
     - synchronizer, the pin listed as asynchronous
   * - ``STATUS.RUNNING`` and ``STATUS.SAT``
     - synchronizer, level signals

The holding and response registers have no reset, and they load only while
their own domain is out of reset and the handshake is idle. They therefore
hold their value until the other side has finished with it, whichever reset
comes. Their clock gates do not open for reset, which is the one exception to
the rule below, and is safe because these registers have no reset to apply.

Resets and clock gating
-----------------------

``rst_sample_n`` is released through a two-flop synchronizer in the sample
domain, bypassed in ``test_mode``. ``rst_fabric_n`` is the AHB HRESETn, released
synchronously by the system, and is used directly as the fabric domain's
synchronous reset. All flops use synchronous resets, because no ASAP7 scan flop
has an asynchronous reset, and each domain's clock must run throughout its
reset. Datapath registers that carry no control meaning have no reset.

Clock gates are ICG cells behind ``dcr_clock_gate``, with their test enable tied
to ``scan_en``. Synthesis places one at every enabled register group, each
datapath unit has an idle gate that closes while ``CTRL.RUN`` is clear, and
each SRAM macro and its read register have gates of their own (section
Memories). Every
clock gate's enable includes its domain's reset, so that a synchronous reset
reaches the flops behind a closed gate. The minimum lengths of the resets are
given in the interface document.

Timing budget
-------------

At the slow corner (SS, 0.63 V, 100 C) the period is 888.9 ps, the setup
uncertainty 25 ps and every cell and net is derated by 5% early and late. The
typical-only SRAM views are derated by 10%.

.. list-table::
   :header-rows: 1

   * - Path
     - Budget
   * - Register to register
     - 888.9 - 25 = 864 ps, less the 5% derate, about 820 ps of cell and wire
       delay
   * - ADC pin to capture flop
     - 888.9 - 580 - 25 = 284 ps, so the capture flops sit within a few um of
       the west pins
   * - Output flop to pin
     - 888.9 - 355 - 25 = 509 ps
   * - SRAM read
     - 218 x 1.1 = 240 ps clock-to-output plus wire, captured by the read
       register beside the macro
   * - AHB-Lite input and output
     - 2000 - 900 - 25 = 1075 ps
   * - Port register skew
     - within 44 ps (5% of the period) of the mean clock arrival

Multipliers are pipelined in two stages, and the 48-bit recursions are the
only wide adds that close in one cycle. ``rst_fabric_n`` is timed as an AHB
input. LVT cells are used freely and SLVT cells on at most 32% of cells.

The flow repairs setup to a margin of 5 ps at SS and hold to 10 ps at SS
and FF. Every stage after the clock tree reads its constraints after the
parasitics, as sign-off does, because the port delays count from a reference
register chosen on the delays that are loaded when the constraints are read.
On the same extracted database the flow's slacks then agree with sign-off's
within 2 ps on port paths and exactly on register paths, so the setup
margin of 5 ps covers the difference that remains.

Size and floorplan
------------------

The plan estimated about 46,500 cells at T = 4, 6,500 um2 of standard cells
after scan and 570 um2 of hold buffers. The first synthesis, with delay-driven
mapping against 888.9 ps, gave 84,975 cells (10,493 um2) at T = 4 and 76,322
cells at T = 3. The multipliers and adder trees take about twice the cells
that an area mapping gives, which the timing at 888.9 ps needs. The
requirements' figure of about 48,000 cells is an estimate, and the filter size
nearest it is T = 3, so the planned size is the T = 3 synthesis, about 76,000
cells. The size check measures the synthesized netlist against the locked
96,000 cells with a bar of 1.5 times that figure. At T = 3 the macros take
5,738 um2 (twelve of 361.2 um2 and four of 351.1 um2). With the scan flops and
the hold-buffer allowance, cells and macros need a core of 31,017 um2 at the
starting utilization of 52%. The outline, fixed at RTL freeze, is:

.. list-table::
   :header-rows: 1

   * - Outline
     - Width (um)
     - Height (um)
     - Area (um2)
   * - Core
     - 222.804
     - 139.32
     - 31,041
   * - Die
     - 224.964
     - 141.48
     - 31,828

The core is 1.60:1 inside a margin of 1.08 um. Its height is a whole number
of rows that puts the north macros' pins on M4 tracks.

Macros are placed only at R0, R180, MX or MY. ASAP7 is a FinFET process with
one fin and gate direction, so a real SRAM turned by 90 degrees cannot be
made, although an abstract would place and route. The twelve 128 x 64 macros
therefore stand in two rows of six along the north and south edges of the
eastern part, each row as facing pairs (R0 beside MY in the north row, MX
beside R180 in the south row) with a channel of at least 14 um between the pin
edges, since narrower rows get no taps. A row is 6 x 16.72 + 3 x 14 = 142.4 um
long and 21.6 um deep. The coefficient banks stand at the centre of each row.
The narrowest core that holds the LO table pairs, a bank row and the register
port's frontage is 187.2 um.

The floorplan follows the data from west to east. The capture flops line the
west edge, the chirp generator sits where a trial global placement puts it,
north of centre between the LO tables and the register port, and the four LO tables stand as facing pairs in the
north-west and south-west corners with their pins toward the LO arithmetic
between them. The mixer follows, and its write bus runs east to the banks. The
slot multiplexer, pre-adders, multipliers, adder trees and accumulators fill
the band between the rows, and the output registers line the east edge. The
register port sits near the north edge west of the bank row, where the AHB-Lite
pins are, and the test pins are on the south edge. Each macro input pin keeps
room for about five hold buffers. Macros are flush with the core edge.

The chirp region is the box that holds the middle 80% of the chirp's cells
in that trial, grown by 2 um. It keeps a placement density of 36% (0.6 of the
60% target) in global placement, which leaves room for the ECO's new cells
beside the chirp's state registers. The ECO stage reads the same box from the
floorplan database and places every new cell inside it, and ``make
eco_region`` measures the room in it. The trial placement is the only one
that exists when the room has to be reserved, so the ECO uses the room where
the floorplan left it rather than a box drawn around the chirp's final
cells. New cells are aimed 1.6 um (x) and 0.54 um (y) inside the box's edges
so that legalization keeps them in it, and a legalized cell outside it stops
the ECO stage. In the closure run's layout the box spans 48.1 to 83.1 um by
93.1 to 131.4 um and 74% of it (993 um2) is fill, room for about 5,000 cells
of the chirp's mean size against the ECO's 211.

Clock and power
---------------

``clk_sample`` enters at the middle of the west edge. Its tree balances the
west capture flops, the east output flops and the macro clock pins. Each SRAM
is clocked from the register tree rather than from a separate macro tree. Its
gate, an ICGx5, stands beside the macro's clock pin and is fed from the net
that feeds the read register's gate, so the macro is clocked with the
registers around it. An ICGx2 would give about 148 ps on the 25 fF clock pin
and an ICGx4 about 78 ps before any wire, against the limit of 85 ps below. The
clock report fails where a macro's clock pin is not driven through its own
gate, or where that gate is fed from a gated clock. The
the trunk runs on M5 and M6 under a double-spacing rule at the default width,
since ASAP7's width tables allow only the default width or at least 0.12 um
on M5 and 0.16 um on M6. Repeaters every 60 um at most carry the clock from
its pin buffer to the root of the tree.

Every pin of both trees is held to a transition of 85 ps. Sign-off holds
register clock pins to 60 ps at the typical corner, and the clock buffers'
output transitions at SS are 1.46 times those at TT for the same load, so
60 x 1.46 = 88 ps is rounded down to 85 ps. The limit is set in the
constraints, binds at every corner, and is met by building the tree at SS.

Each unit's idle clock gate stands at the centre of the registers it clocks
and is an ICGx4 where it drives more than 20 registers (ICGx2 otherwise). The
tree builder balances gated against free branches only roughly, so after it
the flow trims its delay chains and adds a buffer ahead of each gate whose
registers arrive more than half a buffer's delay (30 ps) early against the
mean arrival. The skew between units that exchange data (capture, chirp, LO,
mixer, delay line, filter, output) is reported at the tree stage and on the
final layout.
``clk_fabric`` enters on the north edge and has a small tree of its own.

The grid has M1 and M2 rails, M5 and M6 straps across the core and over the
macros (whose supply pins are M4 stripes), and M7 straps with one strap of
each rail every 10.8 um. M8 and M9 carry the chip's mesh over the block, one
1.6 um strap of each rail every 5.4 um, and the block's supply pins are on
M9. Signals use
M1 to M7 only. Static IR drop is judged at the slow corner from the workload's
activity, fed from bumps on a 50 um pitch for each rail, VDD and VSS offset by
half a pitch, each a 16 um pad on the M9 straps beneath it.

The SRAMs' power comes from their views, whose clock-pin energy (1.345 pJ on
each edge) gives a macro clocked in every cycle about 3.03 mW at 1.125 GHz,
above the requirements' estimate of 1.5 mW. The macro gates stop that energy
in every cycle without an access: while running, the resting slot's two delay
banks draw none, and while ``CTRL.RUN`` is clear, no macro is clocked unless
the register port reads or writes it. The views are typical-only, so the power
and IR-drop figures are estimates.

Workload power at SS is held to at most 90.0 mW for the base revision, and the
ECO revision to within 0.5 mW of the base. Idle power (both clocks running,
``CTRL.RUN`` clear) is measured by sign-off's power check over the workload
run's idle stretch after its last stop (``signoff/dcr_idle.toml``) and should
be about 10 mW or less.

Test
----

Full scan uses ASAP7 scan flops, which have only an inverted output, so the
chains invert. There are 16 chains, stitched by location: 15 over the
``clk_sample`` flops and one over the ``clk_fabric`` flops. No chain crosses a
clock domain or ends on the first stage of a synchronizer. In ``test_mode`` the
sample reset synchronizer is bypassed.

ECO provision
-------------

The ECO revision adds ``CTRL.TRIANGLE``, which lets up-chirps and down-chirps
take turns on successive triggers. With the bit clear, the ECO revision
behaves exactly as the base revision at every port and register. In the base
revision the bit is reserved and reads zero.

Triangle chirp
~~~~~~~~~~~~~~

With ``TRIANGLE`` set, the triggers alternate between ordinary and reversing
ones. An ordinary trigger restarts the chirp from (P0, F0, R0) as in the base
revision. On a reversing trigger the operands of the trigger's word are
(A, B, C) = (P0, F, -R0), where F is the frequency that the word would have
had without the trigger. The following words run on the recursion, so
R = -R0 until the next trigger. The phase reloads, the frequency carries on
from its live value and the rate changes sign. A reversing trigger always
follows an ordinary one in the same run, where R = R0, so the rate is exactly
negated.

With triggers L words apart and S = 4L, the phase advances by F0 + s R0 from
sample s of an up half and by F0 + (S - s) R0 from sample s of a down half,
counting samples from each trigger. The frequency therefore rises from F0 to
F0 + S R0 and falls back to F0 in a symmetric triangle, while the phase
restarts from P0 at every trigger.

A trigger reverses when ``TRIANGLE`` is set for its word, the trigger before
it was ordinary and ``TRIANGLE`` was set for every word from that trigger's
word to this one, with no stop or sample reset between them. Every other
trigger is ordinary. It follows that:

* The first trigger after ``CTRL.RUN`` rises, after a sample reset and after
  ``TRIANGLE`` is set is ordinary. The second reverses, the third is
  ordinary, and so on.
* Triggers while ``TRIANGLE`` is clear are ordinary and are not counted.
  Clearing the bit discards the count, so the count starts afresh when it is
  set again. A down-chirp that is running when the bit is cleared continues
  until the next trigger.
* When ``CTRL.RUN`` falls, the count is cleared with the rest of the chirp
  state. ``TRIANGLE`` keeps its value, so a run started with it set begins
  with an ordinary trigger.
* A sample reset clears ``TRIANGLE`` and the count. A fabric reset affects
  neither.
* Triggers on consecutive words each count. After an ordinary trigger on
  word w, a reversing trigger on word w + 1 gives (A, B, C) =
  (P0, F0 + 4 R0, -R0), and an ordinary trigger on word w + 2 restarts the
  up-chirp.

``TRIANGLE`` for a word is the bit's value in the sample domain on the edge
that samples the word at the pins, the rule by which the word sampled on the
rising edge of ``CTRL.RUN`` is word 0. A ``CTRL`` write therefore takes effect
from the word sampled on the edge at which the register changes, and it sets
``RUN`` and ``TRIANGLE`` together, so a run can start with ``TRIANGLE`` set. A
trigger on a word sampled before the ``clk_fabric`` edge that accepts the
write sees the old value, and one sampled after the edge that completes the
transfer sees the new value. A trigger in between may see either, because the
write crosses the request channel.

Implementation
~~~~~~~~~~~~~~

The state registers load the start values on the edge before the trigger's
word, so the ECO changes only those loads. On a reversing trigger the
frequency register takes its ordinary recursion F = B + 4C in place of F0,
and the rate register takes -R0 = ~R0 + 1. The incrementer works on the
static start register, outside the recursion, and the following words use
R = -R0 with no correction, so the negation is exact on every word.

Two flops are added. ``triangle`` in ``dcr_registers`` holds the bit on the
registers' clock. The toggle ``second_trigger`` in ``dcr_chirp`` sits on the
chirp's gated clock. It is cleared while the sample reset is asserted, while
``CTRL.RUN`` is clear and while ``TRIANGLE`` is clear, and otherwise flips on
every trigger. A trigger reverses when the toggle and ``TRIANGLE`` are both
set. The bit enters this select as well as the toggle's clear so that
clearing it acts on the same word as setting it. The idle gate stays open for
the edge after ``CTRL.RUN`` falls, so the toggle is always clear when a run
starts.

The change is kept as a patch of the frozen RTL, which ``make eco_rtl``
applies to a copy and never to the frozen sources. ``make eco_formal`` proves
that the patched RTL with ``TRIANGLE`` held at 0 equals the frozen RTL. The
register block and chirp generator of both revisions, each with its own idle
gate, take the same requests and triggers, and no ``CTRL`` write sets bit 1.
After a reset of three cycles every output of both units is equal in every
cycle. The proof is by k-induction with Z3, because it covers 48-bit sums.

With the operand multiplexers of the first landed form, the same ECO needed
the one's complement of R0 in the operands and constant corrections of +1, +3,
+6 and +4 in the lane and recursion adders, which are the tightest
single-cycle paths. The trial synthesis of the ECO counts its added and
rewired instances against the limit of 400 (``make eco_trial``). On the
frozen RTL it gives 211 (163 new cells, two of them flops, and 48 rewired),
an estimate. The ECO itself is made by a scripted stage on the base's routed
database (``make eco_triangle``), whose count replaces this estimate: 211
instances added and none moved, against the limit of 400 (run record
Triangle ECO revision).

The base layout keeps lower placement density around the chirp generator and
no spare gates.

RTL freeze
----------

The RTL of releases 1.0 and 1.0.1 was frozen at commit 89db4f8. Its code had
not changed since commit 0b36e62, and 89db4f8 changed comments only (the
synthesized netlist is byte-identical). A functional change after freeze is
made as an ECO on the routed database, with its RTL change kept as a patch
that the ECO's flow applies to a copy, so that the frozen RTL and scripts
still rebuild the base database.

Release 1.1 changes the RTL once after that freeze, for power and not for
function. Sign-off's power report of release 1.0.1 gave 99.8 mW at SS on the
workload, 48.4 mW of it in the SRAMs' clock pins, with every macro clocked on
every edge whether accessed or not. Commit 9fad226 adds the macro and read
gates in both SRAM wrappers, and holds the delay banks' write data at zero
toward banks that do not write (section Memories). Commit d027584 names the
gated write data and otherwise changes only checks that synthesis leaves out.
The function is meant to be unchanged, and the locked testbench passes
unchanged. The RTL is frozen again at commit d027584. The triangle patch applies to it without fuzz, and ``make
eco_formal`` proves the patched RTL with ``TRIANGLE`` at 0 equal to it.
