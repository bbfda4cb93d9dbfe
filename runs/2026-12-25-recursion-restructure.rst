Chirp recursion restructured
============================

The trial placement at T = 3 left the chirp generator at -24.4 ps. Placed
alone, the first landed recursion closed at +0.2 ps only after repair, and
its worst path ran from the trigger register through the select net of about
150 operand multiplexer bits into the adders.

The restructured form takes the trigger from the port register, one cycle
earlier, and loads (P0, F0, R0) into the state registers on the edge before
the trigger's word. The adders always read (P, F, R), and each recursion has
only its load multiplexer at the register input. The lane phases and flags
are cycle-identical.

Proof: ``make formal`` extracts the first landed ``dcr_adc_capture`` and
``dcr_chirp`` from commit 5dbbe0e and proves the pair equal to the current one
with ABC's PDR and z3 (2 min 45 s), for start values that stay unchanged
while ``CTRL.RUN`` is set and with the idle gates of both copies replaced by
the ungated clock. The same proof by k-induction with z3 (``make
formal_induction``, outside CI) passed in 29 minutes. A copy with one bit of the loaded start
frequency inverted fails in step 3 (lane phase assertion).

The bench, coverage and mutants pass on the restructured RTL
(``signoff run --only lock,design,bench,coverage,mutants``).

Placement run: ``make place THREADS=4`` on a copy of the repository with the
restructured recursion and with ``scan_en`` given the cycles of the 10 ns test
period in the flow constraints.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (trial placement, T = 3)
     - After
   * - WNS at SS, ideal clocks (ps)
     - -29.6
     - -5.2
   * - TNS (ps)
     - -9,814
     - -63
   * - chirp worst slack (ps)
     - -24.4
     - +0.6
   * - worst unit
     - mixer, lane 2
     - LO lookup lane 1 and filter, -5.2
   * - cell area, macros aside (um2)
     - 10,566
     - 10,509

The remaining misses are the first multiplier stages of the LO correction,
the mixer and the filter.
