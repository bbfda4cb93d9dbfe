Trumpeter-DCR interface
=======================

The block ``dcr`` has four interfaces: the ADC input, the output to the range
FFT, an AHB-Lite slave for configuration and memory loading, and the scan test
port. The ADC and output interfaces are synchronous to ``clk_sample``
(888.9 ps). The AHB-Lite slave is synchronous to ``clk_fabric`` (2.0 ns),
which is asynchronous to ``clk_sample``. Every output changes only on a rising
edge of its own clock.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 12 54

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk_sample``
     - in
     - 1
     -
     - Sample clock, 1.125 GHz, from the ADC's divider. Enters at the middle of
       the west edge.
   * - ``rst_sample_n``
     - in
     - 1
     - async
     - Sample-domain reset, active low. Asserted asynchronously, released
       through a synchronizer.
   * - ``adc_data``
     - in
     - 48
     - ``clk_sample``
     - Four 12-bit two's-complement samples. Sample k is in bits 12k+11 to
       12k, and sample 0 is the earliest.
   * - ``adc_trig``
     - in
     - 1
     - ``clk_sample``
     - Chirp restart. Sample 0 of the word that comes with it is the first
       sample of the new chirp.
   * - ``out_i``, ``out_q``
     - out
     - 16 each
     - ``clk_sample``
     - Filtered complex output, two's complement. Changes only on an edge
       that raises ``out_valid``.
   * - ``out_valid``
     - out
     - 1
     - ``clk_sample``
     - High for exactly one cycle with each output sample.
   * - ``out_marker``
     - out
     - 1
     - ``clk_sample``
     - High with the output that starts a chirp (see below). Never high
       without ``out_valid``.
   * - ``clk_fabric``
     - in
     - 1
     -
     - AHB-Lite clock, 500 MHz.
   * - ``rst_fabric_n``
     - in
     - 1
     - ``clk_fabric``
     - AHB HRESETn, active low, asserted and released synchronously to
       ``clk_fabric``.
   * - ``hsel``, ``haddr``, ``htrans``, ``hwrite``, ``hsize``, ``hwdata``,
       ``hready``
     - in
     - 1, 12, 2, 1, 3, 32, 1
     - ``clk_fabric``
     - AHB-Lite slave inputs. ``hburst``, ``hprot`` and ``hmastlock`` are not
       used and have no port.
   * - ``hreadyout``, ``hresp``, ``hrdata``
     - out
     - 1, 1, 32
     - ``clk_fabric``
     - AHB-Lite slave outputs.
   * - ``test_mode``
     - in
     - 1
     - static
     - Low in functional operation. High in scan capture, where it bypasses
       the sample reset synchronizer.
   * - ``scan_en``
     - in
     - 1
     - static
     - Scan shift enable. Low in functional operation.
   * - ``scan_in``
     - in
     - 16
     - both
     - Scan chain inputs. Chains 0 to 14 are clocked by ``clk_sample``, chain
       15 by ``clk_fabric``.
   * - ``scan_out``
     - out
     - 16
     - both
     - Scan chain outputs. Held low until the chains are stitched.

Sample stream
-------------

The ADC delivers one word of four samples in every cycle of ``clk_sample``.
Words are counted from the word that is sampled at the pins on the edge at
which ``CTRL.RUN`` rises in the sample domain (word 0). A frame is 16 words
(64 samples), so frame f holds words 16f to 16f+15.

``adc_trig`` is sampled with ``adc_data``. A trigger on a word with
``CTRL.RUN`` set restarts the chirp on that word. Triggers on adjacent words
each restart the chirp. A trigger while ``CTRL.RUN`` is clear is ignored.

Output m is the filter output taken at the last sample of frame m. The first
output after ``CTRL.RUN`` rises is m = ``TAPS_PER_BRANCH`` - 1, and one output
follows in every frame after it. ``out_valid`` for output m is high in the
cycle that follows the 40th ``clk_sample`` edge after the edge that samples
word 16m+15 at the pins. Output latency is therefore fixed, and the stream
gives one output every 16 cycles (70.3 MS/s).

``out_marker`` is high with the first output whose newest frame is the frame of
a trigger, or a later frame. A trigger in frames 0 to ``TAPS_PER_BRANCH`` - 2
marks the first output. Several triggers before the next output give one
marker.

Clearing ``CTRL.RUN`` stops the stream at once. An output whose ``out_valid``
rises on the edge at which ``CTRL.RUN`` falls is delivered, and no later one.
Outputs in flight are discarded, and every trigger, valid flag, counter and
chirp state is cleared before the idle clock gates close, so the next run
starts exactly as after a reset. ``out_i`` and ``out_q`` keep the
last output.

AHB-Lite slave
--------------

The slave answers single transfers of one word. A transfer is accepted when
``hsel``, ``htrans[1]`` and ``hready`` are high at a rising edge of
``clk_fabric``. IDLE and BUSY transfers, and cycles without ``hsel``, get a
zero-wait OKAY. SEQ is treated as NONSEQ, so bursts work as runs of single
transfers.

A transfer with ``hsize`` other than 3'b010, or with ``haddr[1:0]`` other than
zero, gets an ERROR response at once, without wait states, and has no
effect. So does an access to an unmapped address. An ERROR response takes
two cycles: ``hreadyout`` low with ``hresp`` high, then ``hreadyout`` and
``hresp`` high.

Fabric-domain registers (``STATUS``, ``INFO``) answer with zero wait states.
Every other register, the LO table and the coefficients live in the sample
domain. Such an access passes the request channel, and ``hreadyout`` stays low
until the sample side acknowledges it. With both clocks at speed it is low
for 4 to 7 ``clk_fabric`` cycles (wait states) for a register access, a
table write or an access refused while ``CTRL.RUN`` is set, and for 6 to 8 for
a table or coefficient read or a coefficient write; the upper ends occur when
a transfer follows another at once, because the new request waits for the
previous acknowledge to fall. ``hrdata`` is valid only in the last cycle of
an OKAY read and is zero otherwise.

Register map
~~~~~~~~~~~~

Addresses are byte addresses in ``haddr[11:0]``. Bits not listed read zero and
ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 12 14 8 12 54

   * - Address
     - Name
     - Access
     - Domain
     - Contents
   * - 0x000
     - ``CTRL``
     - rw
     - sample
     - Bit 0 ``RUN``: the datapath runs and owns the memories. Bit 1
       ``TRIANGLE``: in the base revision reserved, reads zero. In the ECO
       revision it is read and written with ``RUN``, and while it is set
       every second trigger keeps the frequency and negates the rate
       (Trumpeter-DCR specification, section ECO provision).
   * - 0x004
     - ``STATUS``
     - ro
     - fabric
     - Bit 0 ``RUNNING``: ``CTRL.RUN`` as seen through a synchronizer. Bit 1
       ``SAT``: an output saturated since ``CTRL.RUN`` last rose. Each bit as
       it was in the sample domain 2 to 3 ``clk_fabric`` cycles before the
       edge that accepts the read.
   * - 0x008
     - ``PHASE_LO``
     - rw
     - sample
     - Start phase P0, bits 31:0.
   * - 0x00C
     - ``PHASE_HI``
     - rw
     - sample
     - Start phase P0, bits 47:32 in bits 15:0.
   * - 0x010
     - ``FREQ_LO``
     - rw
     - sample
     - Start frequency F0, bits 31:0.
   * - 0x014
     - ``FREQ_HI``
     - rw
     - sample
     - Start frequency F0, bits 47:32 in bits 15:0.
   * - 0x018
     - ``RATE_LO``
     - rw
     - sample
     - Rate R0, bits 31:0.
   * - 0x01C
     - ``RATE_HI``
     - rw
     - sample
     - Rate R0, bits 47:32 in bits 15:0.
   * - 0x020
     - ``OUT_SHIFT``
     - rw
     - sample
     - Bits 4:0: right shift applied to the accumulator before rounding.
   * - 0x024
     - ``LO_LANE``
     - rw
     - sample
     - Bits 1:0 ``LANE``: the lane whose LO table answers a table read. Bit 8
       ``WRITE_ONE``: table writes go to lane ``LANE`` alone instead of all
       four lanes.
   * - 0x028
     - ``INFO``
     - ro
     - fabric
     - Bits 3:0 ``TAPS_PER_BRANCH``, bits 15:8 the number of coefficients
       (32 x ``TAPS_PER_BRANCH``).
   * - 0x100 to 0x37C
     - ``COEF[n]``
     - rw
     - sample
     - Coefficient h[n], n = (address - 0x100) / 4, in bits 15:0. Only
       n < 32 x ``TAPS_PER_BRANCH`` is mapped.
   * - 0x400 to 0x7FC
     - ``LO_TABLE[k]``
     - rw
     - sample
     - LO table entry k = (address - 0x400) / 4: cosine in bits 31:16, sine in
       bits 15:0. A write goes to all four lanes, or to lane ``LO_LANE.LANE``
       alone when ``LO_LANE.WRITE_ONE`` is set. A read comes from lane
       ``LO_LANE.LANE``.

Every other address is unmapped. The sample-domain registers reset to zero
on ``rst_sample_n``. ``rst_fabric_n`` does not change ``STATUS``. Writes to
``STATUS`` and ``INFO`` are ignored with OKAY. ``STATUS.SAT`` is cleared by a
sample reset and when ``CTRL.RUN`` rises. A coefficient read returns zero in
bits 31:16.

While ``CTRL.RUN`` is set, the following are answered with ERROR and have no
effect: writes to ``PHASE_*``, ``FREQ_*``, ``RATE_*`` and ``OUT_SHIFT``, and
every read or write of ``COEF`` or ``LO_TABLE``. Reads of registers and writes
to ``CTRL`` and ``LO_LANE`` are allowed at any time. The start values and the
memories therefore change only while the datapath is idle.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Table or coefficient access while ``CTRL.RUN`` is set
     - ERROR, no effect. The check is made in the sample domain at the moment
       the request is served.
   * - ``CTRL.RUN`` written while another request is in flight
     - Cannot happen. The slave holds one transfer at a time and extends its
       data phase until the sample side has answered, so a ``CTRL`` write is
       served after the earlier access has completed, including the write
       half of a coefficient read-modify-write.
   * - Trigger on word 0 or on the first words after ``CTRL.RUN`` rises
     - The chirp restarts on that word. The frame count is not affected, since
       frames count from word 0.
   * - Trigger while ``CTRL.RUN`` is clear, or on the word that would follow
       the last word of a run
     - Ignored.
   * - ``rst_fabric_n`` asserted in any phase of a sample-domain access
     - The request is dropped. If the sample side has already seen it, the
       access is completed with the original address and data, which are not
       reset and cannot change while the request or its acknowledge is high.
       Otherwise it has no effect. No response is returned, since the bus is
       in reset.
   * - ``rst_sample_n`` asserted in any phase of a sample-domain access
     - The waiting transfer ends with ERROR once the fabric side sees the
       reset through its synchronizer: the first ERROR cycle begins at most 3
       ``clk_fabric`` cycles after ``rst_sample_n`` falls, or in the second
       cycle of the data phase for a transfer accepted later. A register write
       may or may not have taken effect, and the reset then clears the
       register. A table or coefficient write that the sample side had
       started may or may not have reached the memory, which a reset does not
       clear. A broadcast table write reaches all four lanes or none.
       Software must rewrite the tables and coefficients after such a reset.
   * - First access after ``rst_fabric_n`` is released
     - Accepted on the first rising edge of ``clk_fabric`` after release and
       served normally.
   * - Accesses after ``rst_sample_n`` is released
     - Answered with ERROR until the fabric side sees the release, at most 3
       ``clk_fabric`` cycles later. The sample side is out of reset by then,
       and later accesses are served normally.
   * - ``clk_sample`` stopped, ``rst_sample_n`` asserted
     - Every access that needs the sample domain gets ERROR within 3
       ``clk_fabric`` cycles. ``STATUS`` and ``INFO`` answer normally.
   * - ``clk_sample`` stopped without ``rst_sample_n``, or stopped within 4
       cycles of its assertion
     - Not allowed. A sample-domain access would wait for ever, since AHB-Lite
       has no time-out, or a refused access could be served when the clock
       restarts.

Resets
------

Each reset acts on its own domain only.

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - Reset
     - Minimum assertion
     - Effect
   * - ``rst_sample_n``
     - 16 ``clk_sample`` cycles and 4 ``clk_fabric`` cycles, both clocks
       running
     - Stops the datapath, clears ``CTRL`` and every sample-domain register,
       drops the acknowledge and holds ``out_valid`` and ``out_marker`` low.
       The fabric side ends a waiting request with ERROR.
   * - ``rst_fabric_n``
     - 8 ``clk_fabric`` cycles, with ``clk_sample`` running or
       ``rst_sample_n`` asserted
     - Returns the slave to idle with ``hreadyout`` high and ``hresp`` low and
       drops the request. The sample side finishes an access it has started
       and drops its acknowledge before the reset ends.

The sample-domain minimum lets the fabric side see the reset through its own
synchronizer and drop a waiting request before the sample side leaves reset,
so a request that was answered with ERROR is never served afterwards. The
fabric-domain minimum covers the slowest sample-side access (a coefficient
read-modify-write) and the return of the acknowledge through two synchronizer
stages.

All flops use synchronous resets, so a reset acts only while its clock runs.
Before ``clk_sample`` stops, ``rst_sample_n`` must be asserted for at least 4
running ``clk_sample`` cycles, so that the reset has passed its synchronizer.
It must then stay asserted until ``clk_sample`` has run for at least 16 cycles
after it restarts. Without the first rule, a request that the fabric side has
already answered with ERROR could be served on the first edge after the clock
restarts.

``rst_sample_n`` reaches the sample domain through its two-flop synchronizer,
so ``out_valid`` and ``out_marker`` are low from the third ``clk_sample`` edge
after ``rst_sample_n`` falls, and stay low until the first output of a new
run. ``hreadyout`` and ``hresp`` are 1 and 0 from the first ``clk_fabric`` edge
with ``rst_fabric_n`` low until the first transfer after the reset.

Test
----

``test_mode`` and ``scan_en`` are low in functional operation and static in each
test mode. In ``shift`` mode (``scan_en`` high) both clocks run at 10 ns and
every flop shifts. In ``capture`` mode (``test_mode`` high, ``scan_en`` low)
both clocks run at 10 ns, and ``rst_sample_n`` resets the sample domain
without its synchronizer. The chains invert, because the scan flops have only
an inverted output.
