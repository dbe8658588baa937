chain-10: the partition from a clean checkout
=============================================

The partition of the closure build, made in a new clone of main at
commit eca9772 with ``build`` a new, empty folder (a link to a folder
under /var/cache), by ``make NUM_CORES=8`` of ``chain-synth``,
``chain-floorplan``, ``chain-place``, ``chain-cts``, ``chain-route``,
``chain-final``, ``chain-eco`` and ``chain-views-final`` in that order,
the stages of ``signoff-build-chain``. No partition input changed after
that commit (the RTL, ``flow/csm_chain``, the partition's scripts and
constraints), so the later commits of the closure find these stages up
to date. Beside it ran the first top test (commit 1f24421) and CI.

.. list-table::
   :header-rows: 1

   * - stage
     - minutes
     - setup WNS (ps)
     - hold (ps)
     - notes
   * - synthesis
     - 5.1
     - \-
     - \-
     - 51,891 cells
   * - floorplan
     - 1.8
     - \-
     - \-
     - 168.048 x 112.860 um
   * - placement
     - 13.7
     - \-
     - \-
     - six chains of 815 to 816 flops
   * - clock tree and repair
     - 10.7
     - \-
     - \-
     -
   * - global and detailed route
     - 43.6
     - \-
     - \-
     - 0 violations
   * - final report, extracted
     - 6.2
     - +25.4
     - -0.3
     - skew 73.8 ps over registers at SS, 88.7 ps with the SRAMs
   * - ECO, clock round
     - \-
     - +26.0
     - +0.9
     - skew 74.9 ps over registers, 82.4 ps with the SRAMs
   * - ECO, hold round
     - 42.4 for both rounds
     - +26.0
     - +4.1
     - 27 hold buffers
   * - views, one corner a session
     - 2.6
     - \-
     - \-
     - LEF and Liberty at the slow, fast and typical corners

Every figure equals chain-09's, so the flow repeats exactly at eight
threads. The stage times are longer than chain-09's because the machine
was shared with the top's test and CI.

Sign-off
--------

``make signoff-chain SIGNOFF_OUT=build/signoff-pre SIGNOFF_CHAIN_JOBS=3``
at commit 1f6b368 (no partition input changed since eca9772), 55
minutes beside the top's flow:

::

   PASS  slack        72 of 72 items passed
           note: paths that touch fakeram7_256x32 are estimates: the timing views are typical only
   PASS  electrical   25 of 25 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
           note: the deck ran on 41 of the die's 204 windows; --seed draws others
           note: 25082 markers lie in 14 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed   (28 of 30, 18 of 20 in control)
   PASS  record       17 of 17 items passed
   figures: bench_estimate_cycles=7903 bench_fft_lanes=2 bench_bist_request_to_done=19942
            synth_cells=51891 die_area_um2=18966 core_area_um2=18364 cell_area_um2=7081.3
            wire_length_um=2.4514e+05 power_mw=52.504 period_ns=0.909
            setup_slack_ns=0.025972 hold_slack_ns=0.005001 timed_endpoints=43088
            exceptions=9 excepted_endpoints=0
   SIGNOFF PASS csm_chain: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The goal on the die area (at most 18,966 um2) passes at 18,965.9 um2.
drc is sampled; the draws with other seeds are below. The SRAMs' timing
views are typical only, so the paths through them are estimates.

drc with other seeds
--------------------

``signoff run signoff/csm_chain.toml --only drc --seed N`` on the same
GDS, each into a folder of its own (build/drc-chain-seed2,
build/drc-chain-seed3), three threads, after the sign-off. Each draw
checks 41 of the die's 204 windows. The windows' centres come from the
window files of each run (scripts/drc_windows.py):

.. list-table::
   :header-rows: 1

   * - run
     - windows
     - result
     - markers in rules that stock blocks break too (not judged)
   * - sign-off (default draw)
     - 41
     - PASS, 0 violations
     - 25,082 in 14 rules
   * - ``--seed 2``
     - 41
     - PASS, 0 violations
     - 23,978 in 14 rules
   * - ``--seed 3``
     - 41
     - PASS, 0 violations
     - 25,267 in 15 rules

The three draws covered 91 different windows of the 204 (by centre, to
1 um), so 113 windows of the partition were never checked. Window
centres in um::

   sign-off:
      (14,71) (15,5) (15,14) (15,24) (15,61) (34,24) (35,5) (41,80) (44,14) (45,33)
      (54,24) (54,33) (54,42) (54,52) (64,14) (64,42) (64,52) (64,89) (74,80) (75,33)
      (83,61) (84,24) (84,89) (84,99) (94,42) (94,52) (95,71) (104,5) (104,24) (104,52)
      (104,71) (112,89) (114,14) (124,24) (124,52) (133,5) (133,71) (134,14) (143,14) (144,52)
      (162,5)
   drc-chain-seed2:
      (6,14) (6,24) (6,70) (15,61) (24,14) (25,24) (25,33) (25,42) (25,61) (26,89)
      (26,99) (34,14) (34,33) (45,24) (45,52) (54,5) (54,14) (54,52) (54,61) (64,5)
      (64,33) (64,42) (64,52) (74,42) (75,33) (84,24) (84,33) (94,5) (95,71) (104,24)
      (104,42) (113,52) (124,14) (124,42) (124,52) (124,61) (133,5) (153,42) (162,5) (162,14)
      (162,70)
   drc-chain-seed3:
      (14,33) (15,24) (15,61) (25,42) (25,71) (34,14) (34,24) (34,33) (34,52) (41,99)
      (45,33) (45,42) (54,5) (54,52) (56,80) (64,24) (64,33) (64,42) (64,71) (74,14)
      (74,71) (74,80) (83,61) (84,5) (94,52) (94,99) (104,5) (104,14) (104,52) (113,52)
      (114,14) (114,24) (114,61) (133,42) (133,61) (143,5) (143,14) (144,42) (144,52) (153,5)
      (162,5)
