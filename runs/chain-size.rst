chain-size: cell count of the partition and the choice of LANES
=================================================================

The requirements plan about 26,000 cells a partition and let the number of
FFT lanes (2 to 4) be chosen after trial synthesis. The first synthesis at
four lanes gave about 65,000 cells, so we tried the mapping options that
change the count without touching the RTL, and estimated two lanes from the
per-unit counts. All trials synthesized the RTL of commit b25b4b3 with the
project's flow settings (hierarchical, LVT RVT SLVT, WC Liberty), changing
one setting each.

.. list-table::
   :header-rows: 1

   * - trial
     - setting
     - cells
     - area (um2, with SRAMs)
     - result
   * - reference
     - ``SYNTH_ARGS = -noabc``, no adder map
     - 65,078
     - 10,658
     - placed WNS -15.9 to -39.1 ps (chain-03)
   * - ABC mapping
     - ``SYNTH_ARGS`` empty
     - 63,610
     - 10,500
     - 2% fewer cells, not placed
   * - Booth multipliers
     - ``-noabc -booth``
     - 67,889
     - 10,900
     - more cells
   * - full-adder cells
     - platform adder map (``FAx1``)
     - 56,170
     - 9,130
     - WNS -182 ps, TNS -36.4 ns at global placement, against -26.6 ps
       for the reference at the same stage

The full-adder map saves 14% of the cells, but ``FAx1`` is slow at SS and
the multiplier stages then miss by about 180 ps, so it was dropped. The
reference setting stays.

Where the cells are (reference, cells)::

   28 partial-product multipliers (16x8)      24,540
   butterfly, twiddle ROMs and pipeline      10,970
   divider of the Wiener weights              4,486
   extension                                  4,211
   window                                     3,851
   egress                                     3,596
   bank crossbar and address generation       3,460
   exchange                                   2,949
   ingest                                     1,934
   SRAM collars, BIST, controller, glue       2,940

**Two lanes (estimate, not built).** At two lanes a butterfly takes two
cycles, so two complex multipliers serve the three twiddle products
(16 partial products instead of 24), one twiddle ROM goes, and the
extension, crossbar and ingest halve. The divider, window, exchange,
egress and the butterfly adders stay. That removes about 12,000 cells,
leaving about 53,000, twice the plan, while doubling the transform time
(about 7,900 cycles an estimate against 8,800 at two lanes). The RTL
supports four lanes only, so this figure is an estimate from the unit
counts above and was not synthesized.

**Choice.** LANES stays at 4. Neither width comes near 26,000 cells on
this kit. The partition's standard cells take about 7,900 um2, against the
plan's 4,200 um2 (26,000 cells of 0.16 um2), and at 0.12 um2 they are
smaller than planned, because ASAP7 without fast full-adder cells builds
each partial product from about 870 small gates. The sign-off size check allows 78,000 synthesized cells (1.5 times
the specification's 52,000), which both widths meet. The cell count against
the plan stays open in signoff/pending.
