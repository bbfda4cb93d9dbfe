First synthesis and the choice of TAPS_PER_BRANCH
=================================================

Run: ``make synth`` at commit 1d73921, ``TAPS_PER_BRANCH`` = 4, LVT cells
only, ABC's speed script against 888.9 ps, parallel-prefix adders and radix-4
Booth multipliers.

The netlist has 84,975 cells (18 macros aside) and 6,609 flops, against the
plan's estimate of about 46,500 cells. Standard cells take 10,493 um2
against the planned 6,500 um2. From ``build/dcr/reports/synth_stat.txt``:

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
   * - ``dcr_fir_mac``
     - 35,038
   * - ``dcr_mixer`` (x4)
     - 4,725 to 4,853 each, 19,284 in all
   * - ``dcr_lo`` (x4)
     - 4,195 to 4,291 each, 16,968 in all
   * - ``dcr_delay_line``
     - 4,883
   * - ``dcr_chirp``
     - 3,886
   * - ``dcr_output``
     - 1,271
   * - register port, capture, reset and top
     - 3,663

The excess comes from delay-driven mapping. ABC's speed script buffers and
upsizes every cone to the slowest path, so multipliers and adder trees take
about twice the cells that an area mapping gives. A slower mapping was not
tried, because the multiplier stages already have only a few picoseconds of
slack after placement (see the trial placement record).

The specification sets ``TAPS_PER_BRANCH`` to the value that comes nearest
48,000 cells. Each step of the parameter moves the count by roughly 8,000
cells here, so 3 comes nearest, and the parameter was set to 3 (10 delay banks,
2 coefficient banks, 16 macros). The count at 3 is in the trial placement
record at T = 3.
