Release 1.0.1
=============

Mutant 0
--------

Mutant 0 of sign-off's ``mutants`` check (draw "all", seed 1) inverts bit 7
of ``cos_low_product`` in lane 2's LO lookup, on the B input of the sum in
``rtl/dcr_lo.sv`` line 129 (line 127 in runs on commits older than
89db4f8, which restyled the comments):

.. code-block:: text

   assign cos_product = (cos_high_product <<< 8) + cos_low_product;

Every sign-off run whose ``mutants.csv`` is still on this machine proved it
equivalent and drew a replacement, so each counted 30 of 30 with two others
proved equivalent. The commit of each run is the one its clone held when the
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
survivor and reports 29 of 30 (97%), which still meets the bar of 85%. No
run on this machine did so. The proof covers ``dcr_lo`` alone, whose text is
the same in every lane and which the triangle patch does not change.
