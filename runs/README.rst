Runs
====

Each run that decided something has a record here, failed ones too.
Timing is at SS (0.63 V, 100 C) with 5% OCV derates and 3% setup
uncertainty, on placement parasitics until a run reaches routing. Hold is
judged only after the clock tree, and overflow and DRC only after global
and detailed routing, so a dash means the run did not get there. Area is
the standard-cell area as placed, without fill and taps.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
   * - chain-01
     - csm_chain
     - 4d8b12d, RTL being edited
     - detailed placement
     - -9.8 to -18.7
     - -32.5 to -52.5
     - \-
     - \-
     - \-
     - \-
   * - chain-02
     - csm_chain
     - 4d8b12d, RTL being edited
     - detailed placement, Vt swap trials
     - -18.3
     - -46.8
     - \-
     - \-
     - \-
     - \-
   * - chain-03
     - csm_chain
     - be966a7
     - detailed placement
     - -39.1
     - -2,105
     - \-
     - \-
     - \-
     - 8,542
   * - top-01
     - csm_top
     - 1f1dc2f, top scripts and RTL being edited
     - detailed placement, then global route outside the flow
     - -633
     - -103,052
     - \-
     - 122,722
     - \-
     - 5,991
   * - top-02
     - csm_top
     - 6608bd0, top RTL being edited
     - detailed placement
     - -756
     - -136,989
     - \-
     - \-
     - \-
     - 6,111
   * - top-03
     - csm_top
     - 676ce18, RTL of 3cfa41d
     - detailed placement, global route of 20 rounds
     - -210.5
     - -38,909
     - \-
     - 4,366
     - \-
     - 6,071
   * - top-04
     - csm_top
     - 1e94312, RTL of 3ef5d2c
     - detailed placement, global route of 3 rounds
     - -139.9
     - -13,283
     - \-
     - 6,168
     - \-
     - 5,797
   * - top-05
     - csm_top
     - e92a0bb
     - detailed placement
     - -124.2
     - -7,872
     - \-
     - \-
     - \-
     - 5,725
   * - top-06
     - csm_top
     - e92a0bb and a module a tap, uncommitted
     - detailed placement
     - -53.1
     - -1,198
     - \-
     - \-
     - \-
     - 5,777
   * - top-07
     - csm_top
     - top-06 and a seven-cycle exchange, uncommitted
     - detailed placement (top scan chains of 1,083 flops)
     - -14.8
     - -75
     - \-
     - \-
     - \-
     - 5,885
   * - top-08
     - csm_top
     - part of 5f74628
     - detailed placement
     - -53.4
     - -1,173
     - \-
     - \-
     - \-
     - 5,764
   * - top-09
     - csm_top
     - 5f74628, then 1777a57
     - detailed placement
     - -40.2, then -29.7
     - -801, then -471
     - \-
     - \-
     - \-
     - 5,696, then 5,758
   * - top-10
     - csm_top
     - e5726f9 and its floorplan trials, RTL of 3ef5d2c
     - detailed placement, global route of 3 rounds
     - -161.1
     - -16,470
     - \-
     - 2
     - \-
     - 5,820
   * - top-11
     - csm_top
     - 0a8dc94 and its floorplan trials, RTL of 3ef5d2c
     - detailed placement, global route of 3 rounds
     - -148.6
     - -7,604
     - \-
     - 43
     - \-
     - 5,684
   * - top-12
     - csm_top
     - f9a1633 to the tree, then 54c4809 and 9d612b8; RTL of 8be444f
     - GDS (15 routing passes)
     - -117.1
     - -2,910
     - -40.1
     - 0
     - 1,699
     - 5,694
   * - top-13
     - csm_top
     - da6d489; ECO at 3a397aa
     - GDS, ECO (func round)
     - -20.4
     - -114
     - -2.9
     - 0
     - 0
     - 5,700
   * - top-14
     - csm_top
     - 8db4022 (rewritten averaging step, reverted)
     - detailed placement
     - -64.0
     - -1,863
     - \-
     - \-
     - \-
     - 5,832
   * - top-15
     - csm_top
     - 2deff76, RTL of f1639bf
     - global route, stopped in hold repair
     - -39.3 (placed)
     - -486
     - -4.5 (global route)
     - 0
     - \-
     - \-
   * - chain-size
     - csm_chain
     - b25b4b3
     - synthesis trials (mapping options), one to global placement
     - -182 (full-adder map, global placement)
     - -36,416
     - \-
     - \-
     - \-
     - 7,850 (reference)
   * - chain-04
     - csm_chain
     - 6608bd0, back end of f2c2079 less its fixes
     - GDS and sign-off (FAIL, 8 checks)
     - -22.0
     - -88.9
     - -0.5
     - 0
     - 0
     - 8,443
   * - chain-05
     - csm_chain
     - placement of chain-04, back end of f2c2079
     - GDS and sign-off (OPEN, 5 checks)
     - 13.7
     - 0
     - 3.2
     - 0
     - 0
     - 8,443
   * - chain-06
     - csm_chain
     - f8b09d8, ECO of 5fb3447
     - GDS, ECO and sign-off (PASS)
     - 7.8
     - 0
     - 4.2
     - 0
     - 0
     - 8,716
   * - chain-07
     - csm_chain
     - 3a397aa, rebuilt on a new machine
     - GDS, ECO and sign-off (PASS)
     - 7.8
     - 0
     - 4.2
     - 0
     - 0
     - \-
   * - chain-08
     - csm_chain
     - c44cf14, rebuilt on a new machine
     - GDS, ECO and sign-off (PASS)
     - 7.8
     - 0
     - 4.2
     - 0
     - 0
     - \-
   * - top-16
     - csm_top
     - 4df45d6, rebuilt on a new machine
     - GDS, ECO and sign-off (OPEN)
     - -113.9
     - -632.4
     - -10.6
     - 0
     - 0
     - 5,714
   * - chain-09
     - csm_chain
     - d8e7b39 (RTL of 1dbfdc3, two lanes), ECO on 9bab3b6
     - GDS, ECO and sign-off (PASS)
     - +26.0
     - 0
     - +5.0
     - 0
     - 0
     - 7,081
   * - top-17-clock
     - csm_top
     - ec6f451 on top-16's databases (four lanes)
     - clock tree to routing, final report
     - -19.0
     - \-
     - -6.0
     - 0
     - 0
     - \-
   * - top-17-eco
     - csm_top
     - e3f5641 on top-16's databases (four lanes)
     - ECO rounds, sign-off groups
     - +7.1
     - \-
     - +1.3
     - \-
     - \-
     - \-
   * - top-17
     - csm_top
     - 9bab3b6 to 8df68f8 (stages in the record), two lanes
     - GDS, ECO and sign-off (OPEN)
     - +10.1
     - \-
     - +7.2
     - 0
     - 0
     - 6,580
   * - measure-01
     - both
     - ca64751, on chain-05 and the placement of top-04
     - the project's own checks on the final-netlist sizes
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - chain-10
     - csm_chain
     - eca9772, clean checkout (closure build)
     - GDS, ECO and sign-off (PASS)
     - +26.0
     - 0
     - +5.0
     - 0
     - 0
     - 7,081
   * - top-18
     - csm_top
     - 1f6b368 and e01de93, clean checkout (closure build); ECO on e1867d9 refused, again on be9290b
     - detailed route and final report; ECO stopped with the machine in its slew round, databases lost
     - -10.8 (base, flow's SDC)
     - -13.2
     - -1.4
     - 0
     - 0
     - \-
   * - chain-11
     - csm_chain
     - 7c8ca7a, clean checkout (signoff build); sign-off from ``make signoff`` at c030faf
     - GDS, ECO and sign-off (PASS)
     - +26.0
     - 0
     - +5.0
     - 0
     - 0
     - 7,081
   * - top-19
     - csm_top
     - c030faf (make signoff) to the final report; ECO at 72e0cc9 after stops at c030faf and f9c7dc0, hold round at 8765f8d; sign-off at 188551a
     - GDS, ECO (five rounds kept) and sign-off (PASS)
     - +20.8
     - 0
     - +7.8
     - 0
     - 0
     - 7,003
   * - chain-12
     - csm_chain
     - e4d36c3, ``make signoff`` in a clean checkout (release 1.0)
     - GDS, ECO and sign-off (PASS), repeating chain-11 exactly
     - +26.0
     - 0
     - +5.0
     - 0
     - 0
     - 7,081
   * - top-20
     - csm_top
     - e4d36c3, the same ``make signoff`` (release 1.0)
     - GDS, ECO (five rounds kept) and sign-off (PASS)
     - +20.8
     - 0
     - +7.8
     - 0
     - 0
     - 7,004
   * - chain-13
     - csm_chain
     - 376ffbd to bf23750, output limits and spare cells (release 1.1 work)
     - GDS, ECO with a new setup round, and sign-off (PASS)
     - +27.2
     - 0
     - +3.4
     - 0
     - 0
     - 7,093
   * - top-21
     - csm_top
     - bf23750 on chain-13's views; global route again at 0a61008
     - routed base and its mode check; no ECO, no full sign-off
     - -29.5 (capture), -11.0 (func)
     - \-
     - -18.1 (FF), -22.3 (shift, FF)
     - 0
     - 0
     - \-
   * - chain-14
     - csm_chain
     - 7705e97 (framing repair) to the routed base; ECO again at 568cfa7 to 90728e3
     - GDS, ECO, and sign-off (PASS, 28 checks, record renewed)
     - +15.2
     - 0
     - +5.3
     - 0
     - 0
     - 7,090
   * - top-22
     - csm_top
     - 90728e3 (repaired RTL of cbb66a3) on chain-14's first-round views; ECO at b671a62
     - GDS, ECO, and sign-off (PASS, 29 checks, record renewed); flat hold -2.1 ps at SS
     - +20.7
     - 0
     - +7.6
     - 0
     - 0
     - \-
   * - chain-15
     - csm_chain
     - 9744ea5, run of record with top-23
     - GDS, ECO, and sign-off (PASS, 28 checks, ``--record``)
     - +20.0
     - 0
     - +4.7
     - 0
     - 0
     - 7,091
   * - top-23
     - csm_top
     - 9744ea5 with 04ef224 to c3026d6 (ECO port margin), run of record
     - GDS, ECO, sign-off (PASS, 29 checks, ``--record``), ``make measure``, ``make views``
     - +19.8
     - 0
     - +8.1
     - 0
     - 0
     - 7,121
   * - top-24
     - csm_top
     - b440689 (RTL with E8 and E9) on chain-15, signed off again at b440689; ECO at 56f68b1 and dff7640, its hold round again at 1084c1a (main's 92f2789), run of record until top-25
     - GDS, ECO, sign-off (PASS, 29 checks, ``--record``), ``make measure`` (flat hold at FF -2.9 ps after the first hold round, +1.2 ps after the second), ``make views``
     - +21.5
     - 0
     - +8.0
     - 0
     - 0
     - 7,219
   * - top-25
     - csm_top
     - 6635203 (RTL with E10 to E12) on chain-15, signed off again at 6f649d7; a first start at db44841 stopped in global routing; run of record until top-26
     - GDS, ECO, sign-off (PASS, 29 checks, ``--record``), ``make measure``, ``make views``
     - +20.3
     - 0
     - +8.1
     - 0
     - 0
     - 7,212
   * - chain-16
     - csm_chain
     - 2fd15d8, a rebuild of chain-15 on a new machine; signed off at b49e1d5; run of record with top-26
     - GDS, ECO, and sign-off (PASS, 28 checks, ``--record``)
     - +20.0
     - 0
     - +4.7
     - 0
     - 0
     - 7,091
   * - top-26
     - csm_top
     - 119f72f (RTL with E13) on chain-16, signed off at 5c8a0fc; a first start at bdb9adb stopped in its floorplan; run of record
     - GDS, ECO, sign-off (PASS, 29 checks, ``--record``), ``make measure``, ``make views``
     - +20.1
     - 0
     - +8.1
     - 0
     - 0
     - 7,295

Sign-off so far
---------------

chain-09 was the partition's first SIGNOFF PASS at two lanes, and top-17
the first top built on it from ``make``: routed clean with its ECO, it
read SIGNOFF OPEN with electrical open (18 pins over the 320 ps slew at
SS), its ECO's slew round refused for a loss of 55.7 ps of setup, while
``make measure`` passed every check (runs/top-17.rst). The closure build
repeated the partition as chain-10 and the top as top-18 in a clean
checkout (runs/chain-10.rst, runs/top-18.rst); top-18 found the cause of
the slew (runs/top-18-slew.rst) and its databases were lost with the
machine during its ECO. chain-11 and top-19 are the build behind ``make
signoff`` on a new machine (runs/chain-11.rst, runs/top-19.rst). chain-12
and top-20 are the run of record of Release 1.0: one ``make signoff`` from
a clean checkout at e4d36c3, start to end (runs/top-20.rst,
runs/release-1.0.rst). chain-13 and top-21 are the first builds with the
changes for Release 1.1 (runs/chain-13.rst, runs/top-21.rst). chain-14 and top-22 are the builds of the RTL
repaired after Release 1.0, with those changes (runs/chain-14.rst,
runs/top-22.rst). chain-15 and top-23 were the run of record of the
repaired design: one ``make signoff`` in a fresh clone, start to end
(runs/chain-15.rst, runs/top-23.rst). chain-15 and top-24 are the run of
record of the RTL with the numbering repairs E8 and E9, which change only
the top: ``make signoff`` in the same clone, which found every partition
stage up to date (runs/top-24.rst). chain-15 and top-25 are the run of
record of the RTL with the repairs E10 to E12, again only the top's: the
top built from synthesis on chain-15's databases, and the partition
signed off again (runs/top-25.rst). chain-16 and top-26 are the run of
record of the RTL with the repair E13, again only the top's, on a new
machine: the partition rebuilt from its unchanged inputs, which repeated
chain-15 exactly, and the top built from synthesis on it
(runs/chain-16.rst, runs/top-26.rst).
