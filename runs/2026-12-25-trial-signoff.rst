Sign-off on the routed trial
============================

Run: ``signoff run`` with every layout, timing and deck check, on copies of
the first routed trial's database, GDS and netlist (RTL of commit c106b6b,
before the recursion change, so no function or equivalence figure from it
counts). A second run took power and IR drop on a copy in which the 18 nets
that shared a name with their driving buffer were renamed, since the netlist
written from the trial could not be read back.

What passed, at every mode and corner where it applies: setup (SS +3.6 ps),
clocks and port skew, SDC, constrained paths, exceptions, placement, macros,
grid, antennas and LVS by tracing. What did not:

.. code-block:: text

   fail hold/func/FF: -0.016571 ns (at least 0), delay_line/bank[5].addr[2]_reg/QN to
        delay_line/bank[5].memory.u_macro/addr_in[2]; 179 of 12805 endpoints miss
   fail hold/shift/SS: -0.020038 ns (at least 0), scan_in[9] to fir_mac/coef_bank[1].memory.rdata[4]_reg/SI
   fail slew/func/FF: 13 pins over; worst delay_line/_4153_/B1 0.3402 ns (at most 0.32)
   fail rules/Corner_Spacing/M3: 1 in routing/violations.txt: fir_mac/_01470_ and net2200 at 212.499 57.717 um
   fail drop/VDD: 5.9911 % (at most 3), 37.7 mV at delay_line/bank[4].memory.u_macro (215.524, 129.6)
   fail drop/VSS: 3.8111 % (at most 3), 24 mV at delay_line/bank[7].memory.u_macro (168.044, 12.264)
   figures: power_mw=124.74

Diagnosis:

- Hold. The macros' address and data pins and a few scan inputs were
  repaired against placement and global-route estimates. The routed and
  extracted wires leave them 13 to 26 ps short. The flow now has an ECO
  stage on the routed database that extracts, repairs setup, hold, slew and
  capacitance at SS and FF, moves only new and resized cells, and reroutes
  the nets whose pins changed. On this trial it added 718 instances and
  rerouted 1,432 nets.
- Slew. The 13 pins are in the delay line's write path at FF. The same ECO
  stage repairs them.
- IR drop. Power is 124.7 mW at SS on the workload, about 3.9 W/mm2. The
  macros take 75.0 mW of it, because each SRAM counts its Liberty clock
  power (1.345 pJ an edge, about 1.53 mW) and the 1.5 mW that the
  specification gives it on top. Summing the I^2 R loss of each grid layer
  from the current report put 2.3 mW in M9, 0.84 mW in M8 and under 0.5 mW
  in each layer below, so the top straps and the way the bumps feed them
  dominate. Each bump was taken as one 1.6 um point on one strap. The
  package joins a 16 um pad to every strap of its rail beneath it, so the
  bump sources now run along each strap for the pad's whole overlap, and
  each rail has twice as many M8 and M9 straps (1.6 um wide on a 5.4 um
  pitch in place of 10.8 um). Wider straps were refused (``PDN-0107 Width
  (3.2000 um) specified for layer M8 is greater than maximum width (2.0000
  um)``).

The macro power that sign-off adds to each SRAM's own Liberty power is listed
in ``signoff/pending`` as ``limits_macro_mw``.

Not run: the function, equivalence, structure and crossing checks on this
trial (superseded RTL). DRC ran on 69 of the die's 345 windows, as the command
samples them, and found one M3 corner-spacing marker, the one that routing
found.
