Trumpeter-DCR design review
===========================

The plan was reviewed before design work by working concrete cases through
it. Findings R1 to R11 came from the first review and R12 to R16 from a second
reading of the plan against the requirements. Every fix is part of the
specification. The last column names the test or run that covers the finding.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The filter formula and the delay-line schedule described different
       filters. An impulse at sample 640 gave the coefficients in opposite
       orders, the first output after ``CTRL.RUN`` read a slot never written in
       the run, and a trigger in frames 0 to 2 got no marker.
     - high
     - Output m is taken at the last sample of frame m, its window is frames
       m-T+1 to m, the first valid output is m = T-1, and the marker goes on
       the first valid output whose newest frame is the trigger's frame or
       later.
     - Model tests of impulse and step responses at several frame offsets;
       bench runs ``workload`` and ``triggers`` (first outputs after
       ``CTRL.RUN`` with stale memory contents, triggers in the first frames).
   * - R2
     - Precomputed restart values made the ECO several times its budget of 400
       instances, since keeping the live frequency needed new 48-bit adders.
     - high
     - The trigger restarts the chirp on its whole word, and the lane adders
       and recursion work from operand multiplexers that choose (P, F, R) or
       (P0, F0, R0).
     - Trial synthesis of the ECO's changed RTL (runs record); placed timing
       of the recursion.
   * - R3
     - A synchronizer on the AHB reset lost the first transfer after reset,
       which completed OKAY while the slave was still in reset.
     - high
     - ``rst_fabric_n`` is the AHB HRESETn, used directly as the fabric
       domain's synchronous reset and timed as an AHB input.
     - Bench run ``resets`` (an access in the first cycle after release, and
       a reset in each phase of a transfer).
   * - R4
     - A synchronous reset did not reach flops behind a closed idle gate, so
       ``out_valid`` could stay high through reset.
     - high
     - Every clock gate's enable includes its domain's reset.
     - Gate-level simulation from random starts and all ones; four-state
       reset simulation; bench run ``resets`` (control outputs at their reset
       values through each reset).
   * - R5
     - Idle gates stopped the memories that the register port owns while
       idle, so table writes were lost.
     - medium
     - Macros, their input multiplexers and read registers are clocked
       outside the idle gates.
     - Bench run ``registers`` (load and read back every lane and
       coefficient, then run and check the output).
   * - R6
     - A stopped ``clk_sample`` hung the AHB bus, since a request was never
       acknowledged.
     - medium
     - The fabric side takes the sample-reset status from the pin through its
       own synchronizer and ends a waiting request with ERROR.
     - Bench run ``resets`` (``clk_sample`` stopped with ``rst_sample_n``
       asserted; reset in each cycle of a request).
   * - R7
     - The LO fine-phase correction had the wrong sign and origin, up to
       about 300 LSB of error, and the bit-exact bench could not see it.
     - medium
     - d = (fine - 1/2) x 2 pi / 1024, negated where the index is inverted;
       the LO is cos - d sin and sin + d cos.
     - Model test holding the LO within 3 LSB of the true cosine and sine in
       all quadrants.
   * - R8
     - Table read-back did not fit the address map.
     - medium
     - The read-back lane is a register field, and the map fits in 512 words.
     - Bench run ``registers`` (a different word in each lane, read back from
       every lane).
   * - R9
     - The bank rows and hold-buffer room did not fit the edges, and hold
       buffers were missing from the area budget.
     - medium
     - Facing pairs with channels of at least 14 um and a wider outline; hold
       buffers in the area budget.
     - Placement run with legal macros and taps; floorplan check in CI.
   * - R10
     - With an odd ``TAPS_PER_BRANCH`` a half-frame split gave one
       single-port bank two accesses in one cycle.
     - medium
     - Word-parity banks for every slot, the middle frame reading words c and
       31-c.
     - Assertion in the delay line and its formal proof at T = 3, 4 and 5.
   * - R11
     - Spare gates would not serve the function.
     - low
     - No spare gates; lower placement density near the chirp generator.
     - The ECO run.
   * - R12
     - Clearing ``CTRL.RUN`` just after ``out_valid`` rose left it high behind
       a closed idle gate, and stale trigger and valid bits restarted the next
       run wrongly.
     - high
     - On a stop every unit clears its valid, trigger, counter, marker and
       chirp state on the next edge and discards outputs in flight, and each
       idle gate closes one cycle later.
     - Bench run ``triggers`` (stop and restart in each of the 16 phases of a
       frame).
   * - R13
     - The preferred floorplan turned fourteen SRAMs by 90 degrees, which a
       FinFET SRAM cannot be, although abstracts would place, route and pass
       DRC and LVS.
     - high
     - Macros only at R0, R180, MX or MY, in facing pairs with 14 um channels;
       the outline follows from that arrangement.
     - Floorplan check in CI (macro orientation).
   * - R14
     - A fabric reset during an access could change the held address or data
       while the sample side still saw the request, so a wrong register could
       be written.
     - high
     - Request and response fields have no reset and load only while their
       domain is out of reset and the handshake is idle; minimum reset lengths
       cover the handshake.
     - Bench run ``resets`` (each reset in each cycle of a handshake, at
       minimum length).
   * - R15
     - The planned ECO complemented the rate only in the operand multiplexers,
       so the frequency fell by 8 instead of 4 per word on every later word.
     - medium
     - The recursion loads its start values on the edge before the trigger's
       word, so the ECO only changes the loads: F keeps its recursion and R
       loads the true negation -R0, with a held toggle choosing every second
       trigger. No constant correction enters the adders.
     - Equivalence proof of the recursion against its first form; trial
       synthesis of the ECO on that recursion; placed timing of the trial
       still to be run.
   * - R16
     - The rule that each clock runs through its reset contradicted the rule
       for a stopped ``clk_sample``, so a reset with the clock stopped reset
       nothing and ``CTRL.RUN`` survived.
     - medium
     - ``rst_sample_n`` is asserted at least 4 cycles before ``clk_sample``
       stops and held until the clock has run 16 cycles after it restarts.
     - Bench run ``resets`` (clock stop, reset, restart).

Release 1.1
-----------

The power recovery of release 1.1 was reviewed before work on it, with the
requirements, the plan and the released project. Findings P1 to P5 follow.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - The clock-tree stage disconnected every macro clock pin before the
       tree was built, so a macro gate would have had no sinks and the
       gate-sizing loop would have divided by zero. Skipping such gates would
       have left the later BUFx8 at each pin clocking the macro in every
       cycle, and a gate fed from the read register's gated clock would open
       a cycle after each access.
     - high
     - The macro gates leave the tree builder's view with their macros and
       join the register tree after it, each beside its macro and fed from
       the net that feeds the read register's gate. The read register has a
       gate of its own. The clock report fails where a macro's clock pin is
       not driven through its own gate, or where that gate is fed from a
       gated clock.
     - Clock-tree stage of the power runs and the release 1.1 run (16
       macros, each behind its ICGx5); clock report in every mode and corner
       on both revisions of the release 1.1 run (it failed on release
       1.0.1's database, 16 macros on BUFx8); bench on the final netlists
       (sign-off ``gatesim``).
   * - P2
     - Sized as the flow sizes gates, a macro gate would be an ICGx2, about
       148 ps at SS and 96 ps at TT on the 25 fF clock pin, and its clock pin
       loads feed nets that were already the worst tree pins.
     - high
     - The macro gate is an ICGx5. Clock-path slew is read again at global
       route and on the final layout.
     - Clock report (every tree pin, every mode and corner; worst 71.0 ps
       at SS, a macro gate, in the release 1.1 run); global-route clock
       report of the power runs; sign-off ``clocks`` and ``electrical``.
   * - P3
     - The LO tables' and coefficient banks' select is ``CTRL.RUN`` or the
       register port's one-cycle pulse, so a gate enabled by a registered
       copy would open a cycle late and lose a table write or the write of a
       coefficient read-modify-write. The planned proof saw only the delay
       line with the wrappers as black boxes.
     - medium
     - Every macro gate takes the signal on its ``ce`` pin in the same
       cycle. The gate checks sit in both wrappers and are proved with the
       real wrappers and clock gates, the table access included.
     - ``make formal``: ``bank_access`` and ``table_gates`` at T = 3, 4 and
       5 (each with negative controls, among them a late gate and a lost
       table write); bench runs ``registers`` and ``workload`` (table and
       coefficient loads while idle).
   * - P4
     - The plan's own figures reached about 93.8 mW after the gates, 3.8 mW
       short, with about 3 mW resting on levers that had no estimate.
     - medium
     - The release 1.0.1 power is split by unit and cell class first, and
       every lever gets an estimate. The split showed 11,040 buffers kept
       from timing-driven global placement (9.6 mW); a run without them
       drew 1.2 mW more, so they stay. The delay banks' write data is held
       at zero toward banks that do not write, and the routed ECO stage
       raises cells' threshold voltage where slack allows, in two passes.
     - Power budget and lever estimates in the runs record Power recovery
       for release 1.1, each lever's measured gain beside its estimate;
       each run's power by class; the release 1.1 clean run's sign-off
       ``power``.
   * - P5
     - Idle power was planned from a power computation of the project's
       own.
     - low
     - Idle power is sign-off's power check in a second configuration,
       windowed on the workload run's idle stretch.
     - ``signoff/dcr_idle.toml`` with ``--only power`` on the final
       database: 55.1 mW on release 1.0.1's, 4.1 mW on release 1.1's.
