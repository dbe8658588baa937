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

**Both widths counted.** With the two-lane datapath in the RTL we
synthesized the partition at both widths from commit adc5c4d, with the
project's settings as above (``make chain-synth NUM_CORES=3 CSM_LANES=2``
and ``CSM_LANES=4``, each in its own folder under
/var/cache/rondavel/lanes, synth2 and synth4), and counted the cells of
each unit in ``synth_stat.txt``, submodules included.

.. list-table::
   :header-rows: 1

   * - unit
     - two lanes
     - four lanes
   * - 16x8 partial-product multipliers (20 and 28)
     - 17,588
     - 24,540
   * - butterfly adders, twiddle tables (2 and 3) and pipeline
     - 10,854
     - 13,692
   * - divider of the Wiener weights
     - 4,568
     - 4,379
   * - window, without its divider and multipliers
     - 3,411
     - 3,970
   * - exchange
     - 3,033
     - 2,992
   * - egress
     - 2,743
     - 3,603
   * - extension
     - 2,525
     - 3,861
   * - ingest
     - 2,128
     - 2,006
   * - bank crossbar and address generation
     - 2,121
     - 3,458
   * - SRAM collars, BIST, controller, noise sum, glue
     - 2,928
     - 3,025
   * - partition
     - 51,899
     - 65,526
   * - flops
     - 4,894
     - 5,467

The four-lane figure is 448 cells above the reference trial, whose RTL
(b25b4b3) predates later fixes. Two lanes save 13,627 cells, about 1,600
more than estimated: the third complex multiplier (8 partial products,
6,952 cells), a twiddle table, half of the crossbar, the second extension
unit and half of the egress's read path go, while the operand hold
register, the second-cycle multiplexers of the two multipliers and the
ingest's pair multiplexer are added. The butterfly adders stay, since a
butterfly still needs all four operands at once. The unit test measures
6,384 cycles an estimate alone at two lanes, and the bench's workload run
7,903 cycles with the merge, against 8,800.

**Choice.** ``LANES`` is 2, the default of ``CSM_LANES`` in ``csm_pkg``
from the commit that records these counts. Two lanes come nearest 26,000
cells, 2.0 times the plan against 2.5 times at four lanes. Neither width
comes near 26,000 on this kit, because each partial product takes about
880 small gates without fast full-adder cells (the trial above), and the
divider, window and exchange, about 11,000 cells, do not scale with the
lanes. The specification's Size section corrects the planned size to the
count, about 52,000 synthesized cells a partition, which the sign-off
size check's 52,000 matches. The cell count against the requirement's
26,000 stays open in signoff/pending.
