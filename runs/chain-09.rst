chain-09: the partition at two FFT lanes
========================================

The first pass of the partition at two lanes (``LANES`` 2, the package's
default from commit 4f8a6d8), built from the committed files by the make
targets ``chain-synth`` through ``chain-final``, then ``chain-eco`` and
``chain-views-final``, each at ``NUM_CORES=8`` beside the top's clock and
ECO experiments, on the RTL of commit 1dbfdc3 and the flow of commit
d8e7b39. The outline was derived again from the two-lane netlist
(``CHAIN_CORE_SIZE`` no longer held):

::

   Outline: synthesized cells 6361.2 um2 with 4894 flops, scan adds 358.1 um2
   Outline: 6719.2 um2 x 1.05 = 7055.2 um2 of cells on the final database
   Outline: (7055.2 + 2809.0 of SRAM) / 0.54 = 18267.0 um2 of core
   Outline: derived core 165.888 x 110.700 um
   Outline: die 0 0 168.048 112.860, core 1.08 1.08 166.968 111.780

against 181.008 x 121.500 um at four lanes (chain-06 to chain-08).

.. list-table::
   :header-rows: 1

   * - stage
     - minutes
     - setup WNS (ps)
     - hold (ps)
     - notes
   * - synthesis
     - 2
     - \-
     - \-
     - 51,899 cells (runs/chain-size.rst)
   * - floorplan
     - 1
     - \-
     - \-
     - outline above
   * - placement
     - 8
     - -22.7 (detailed placement)
     - \-
     - 52,185 cells placed; six chains of 815 to 816 flops, 6 lockups
   * - clock tree and repair
     - 6
     - +23.2
     - +11.9
     - skew 69.2 ps over registers at SS; 2,906 hold buffers
   * - global and detailed route
     - 27
     - \-
     - \-
     - no DRC after 0 violations at the last pass
   * - final report
     - 5
     - +25.4
     - -0.3
     - skew 73.8 ps over registers, 88.7 ps with the SRAMs
   * - ECO (clock, then hold)
     - 4 (failed), then 25
     - +26.0
     - +4.1
     - skew 74.9 ps over registers, 82.4 ps with the SRAMs
   * - views, one corner a session
     - 1.6
     - \-
     - \-
     - LEF and Liberty for the top

The ECO's first attempt stopped in its detailed route::

   [ERROR DRT-1231] Pin u_fft/g_two.partial\[360\]$_DFF_P_/SE does not have access point

The flop stands at (27.7, 34.0) um, beside the new leaf buffer of the one
clock leaf net that the ECO splits (``clock_free0_leaf_net_182``, 65.8 um
across, 12 of its 23 sinks moved). The ECO now routes again the nets of
every cell within 2 um of a moved or new cell (330 nets in this run),
and the second attempt routed clean.

Sign-off of the ECO database (``make signoff-chain NUM_CORES=3
SIGNOFF_FLAGS=--record``, beside the top's flow) is given below.

::

   PASS  slack        72 of 72 items passed
   PASS  clocks       20 of 20 items passed
   PASS  ir           2 of 2 items passed   (VDD 0.454%, VSS 0.425%, at most 0.5%)
   PASS  drc          3 of 3 items passed
           note: the deck ran on 41 of the die's 204 windows; --seed draws others
   figures: bench_estimate_cycles=7903 bench_fft_lanes=2 synth_cells=51891
            die_area_um2=18966 core_area_um2=18364 cell_area_um2=7081.3
            power_mw=52.504 setup_slack_ns=0.025972 hold_slack_ns=0.005001
            timed_endpoints=43092 exceptions=8 excepted_endpoints=0
   SIGNOFF PASS csm_chain: 27 passed; not applicable: frozen, antenna, rebuilt,
            levels, goals, faults, record

32 minutes on three threads. Worst setup +26.0 ps (``u_fft`` multiplicand to a
partial product), worst hold +5.0 ps, port skew 24.5 ps at SS against
45.45 ps. ``record`` wrote the run's figures to runs/signoff.csv. drc is
sampled: its deck ran on 41 of the die's 204 windows. The SRAMs' timing
views are typical only, so the paths through them are estimates.

The partition was signed off again on the same database once the
constraints changed (the bist mode holds the BIST collar select by case
analysis, commit 8df68f8): ``make signoff-chain NUM_CORES=3
SIGNOFF_FLAGS=--record`` read **SIGNOFF PASS** again (27 checks), with 9
exceptions instead of 8 and 43,088 timed endpoints instead of 43,092, the
other figures unchanged; runs/signoff.csv holds this run's figures.
