top-26: the top of the run of record with the repair E13
========================================================

top-26 is the top of the run of record of the RTL with the repair of E13
(doc/design_review.rst), which changes ``csm_cdc``, ``csm_ingress`` and
``csm_top``. It was built on chain-16's databases (runs/chain-16.rst) in
the same build folder, on a new machine: ``make signoff-build-top`` at
commit 119f72f, twelve threads for the top, from 23:46 to 03:20. A first
start at bdb9adb, the repair's first form (a wait of 20 cycles after any
configuration transfer), was stopped in its floorplan when the bench
showed that form taking a write made after a first beat as made at rest.
``make signoff-top`` and ``make measure`` then ran on the final database
with ``--record``, at commit 5c8a0fc, which adds only test code factored
into tasks (the bench's 12 runs end on the same cycle counts) and
documents to 119f72f.

Placement and clock tree
------------------------

::

   Scan stitch: 5800 flops, 15 synchronizers kept in order
   Scan stitch: 728 top flops behind partition chains, 5072 in the top's own chains
   Scan stitch: 2 chains turned to end nearer their scan_out pin
   Scan stitch: chains of 845 to 847 flops, 2 lockup latches
   Port drivers: 351 moved to their pins, the farthest by 255.0 um
   Spare cells: 42 groups of 12 cells, 504 in all, 18 grid points on a macro left out

The repair adds six flops to the top (5,800 against top-25's 5,794): the
write flag in ``hclk``, its synchronizer's two stages, and the ingress's
three-bit wait and its flag, less the register of rest that they replace.
Placed timing (``make top-timing``, SS with 5% OCV, on placement
parasitics) reads -2.1 ps (TNS -3.4 ps), four paths within ``u_profile``,
within the -45 ps of the requirements. The tree closed with setup +20.3
ps and hold +11.9 ps in the flow's report.

Global route
------------

No overflow, after three extra iterations of the router. Hold repair
inserted 918 buffers (top-25: 85) and left endpoints under its 12 ps
margin, the worst at +8.8 ps (RSZ-0064); the cell area rose by 0.1%. The
cause of the larger count was not isolated. Global routing with its
repairs took 53 minutes (top-25: about 30).

Routed base
-----------

Detailed routing took 18 minutes and ended clean. 94,552 um2 at 69%. The
base check (every sign-off mode at both corners)::

   func slow setup 4.8 hold 8.6 slew 0 cap 0
   func fast setup 233.5 hold -0.2 slew 0 cap 0
   shift slow setup 275.1 hold -3.7 slew 0 cap 0
   shift fast setup 474.0 hold -3.8 slew 0 cap 0
   capture slow setup -10.3 hold 8.6 slew 0 cap 0
   capture fast setup 233.5 hold -0.2 slew 0 cap 0
   bist slow setup 4.8 hold 8.6 slew 0 cap 0
   bist fast setup 233.5 hold -0.2 slew 0 cap 0

As in top-25 the capture mode missed setup in ``u_profile`` (-10.3 ps,
the func round's first endpoint ``u_profile/bist_group_mismatch[63]``),
and the func round, whose constraints leave ``test_mode`` free, repaired
it with the func paths.

ECO
---

Each round checked in every sign-off mode at both corners
(``check_ROUND.txt``; worst slack in ps, pins over the slew and
capacitance limits):

.. list-table::
   :header-rows: 1

   * - after
     - setup, SS (func, capture, bist)
     - hold, SS
     - hold, FF (func, capture, bist)
     - hold, FF (shift)
     - slew and cap pins
   * - routed base
     - +4.8 (capture -10.3)
     - +8.6 (shift -3.7)
     - -0.2
     - -3.8
     - 0
   * - func round (36 cells sized, 12 up and 24 to a faster Vt, 44 hold
       buffers; 177 nets routed again)
     - +18.4
     - +8.6 (shift -3.7)
     - +8.1
     - -3.8
     - 0
   * - shift round (23 hold buffers)
     - +18.4
     - +8.6
     - +8.1
     - +8.1
     - 0
   * - resets round (5 delay cells)
     - +18.4
     - +8.6
     - +8.1
     - +8.1
     - 0
   * - pins round (230 delay cells, no port buffer)
     - +18.4
     - +13.8
     - +8.1
     - +8.1
     - 0
   * - slew round (one driver sized up, two pins buffered)
     - +20.1
     - +13.8
     - +8.1
     - +8.1
     - 0
   * - hold round (2 delay cells)
     - +20.1
     - +13.8
     - +8.1
     - +8.1
     - 0

Detailed routing of each round ended clean (func 795, 24, 8, 0
violations; pins 266, 27, 19, 6, 5, 0) and no round met DRT-1231. The
final report reads::

   Design area 94576 um^2 69% utilization.
   worst slack max 20.1
   worst slack min 8.1

runs/top-26-final.png shows the final GDS, M2 to M6 with the partitions
merged (``flow/scripts/layout_png.py``, 720 pixels wide).

Sign-off
--------

``make signoff-top SIGNOFF_FLAGS=--record`` on the final database, with
chain-16's, at commit 5c8a0fc::

   SIGNOFF PASS csm_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - top-25 (earlier run of record)
     - top-26 (run of record)
   * - setup, SS (func, capture, bist)
     - +20.3 ps in capture, +20.9 ps in func and bist (shift +291.9 ps)
     - +20.1 ps (shift +275.0 ps)
   * - hold, FF (SS, TT), every mode
     - +8.1 ps (+9.0 in shift and +15.4 in the others at SS; +8.8 and
       +13.1 at TT)
     - +8.1 ps (+13.8 at SS; +10.1 in shift and +12.4 in the others at
       TT)
   * - static drop, TT, at the workload
     - 1.62% on VDD (11.4 mV), 1.76% on VSS (12.3 mV)
     - 1.62% on VDD (11.4 mV), 1.76% on VSS (12.3 mV)
   * - power at the workload, TT, with the partitions (estimate)
     - 249.5 mW
     - 249.5 mW
   * - clock arrival, mean at SS (clk, hclk, tck); skew; port skew
     - 390.3, 396.9 and 403.6 ps; 59.8 ps; 50.0 ps at ``tap_tdo``
     - 395.5, 405.2 and 410.9 ps; 64.4 ps; 54.0 ps at ``tap_tdo`` (limit
       1 ns); sign-off's clocks check passes
   * - source checks
     - mutants 26 of 30 and 17 of 20, lines 99.5%, branches 98.8%
     - mutants 26 of 30 and 17 of 20 (the same survivors), lines 99.5%,
       branches 98.8%
   * - utilization
     - 69.1%
     - 69.1%

The crossings check passes with the new synchronizer ``u_writing_sync``,
whose source ``u_cdc.h_writing`` signoff/csm_top.toml lists with the
handshake's other flags. drc checked the default draw of the top's windows
(sign-off's sampling) and found none. Timing and power through the SRAMs
rest on the kit's typical-only SRAM views and are estimates. With
chain-16's 0.466% (VDD) and 0.423% (VSS), the two levels add to 2.09% and
2.18% at the workload's power, under the 2.4% that the requirement's 3% at
1.25 times gives (a calculation, not a run).

Hand-off views
--------------

``make views`` wrote each level's GDS, LEF, Liberty at the three corners,
netlist, SPEF and the SDC of each mode under build/handoff, and ``make
views-check`` passed (partition 23 items, top 24). The top's slow model
spans ``clk`` 318.0 to 463.2 ps with the derates around sign-off's mean
arrival of 395.5 ps, and its latest arc is 5.1 ps above the flat
insertion of ``make measure`` (458.1 ps without the port's driving cell).
The partition's slow model spans 178.3 to 263.9 ps around 234.8 ps, as
in chain-15.

Measurements
------------

``make measure`` on both levels' final databases:

.. list-table::
   :header-rows: 1

   * - measurement
     - result
   * - flat timing, func (capture and bist the same)
     - setup +20.0 ps at SS, +37.4 ps through the partitions' pins; hold
       +13.8 ps at SS and +2.0 ps at FF, on a path through the partitions'
       pins (``u_chain3/u_exchange/g_xp_part[3].part_data[8]`` to
       ``u_profile/g_command[3].data[200]``, the top's flop clocked 47 ps
       after the partition's); insertion 490.9 ps, skew 96.4 ps (at most
       595 and 100 ps)
   * - flat timing, shift
     - setup +277.5 ps, hold +15.2 ps at SS and +5.5 ps at FF; insertion
       479.3 ps, skew 84.8 ps
   * - cells (function, spares apart)
     - partition 52,064 and 192 spares (1.00 of the corrected plan);
       top 43,826 and 504 spares (1.10); 252,082 in all (1.02); partition
       utilization 53.91%
   * - SLVT share
     - partition 11.66%, top 1.62% (at most 28%)
   * - cells inserted to repair hold, share of cell area
     - partition 3,128 (3.23%), top 5,268 (5.33%, the ECO's delay cells
       counted) (under 10%)
   * - scan chains
     - partition 6 of 815 to 816 flops, top 30 of 845 to 847 (0.12% and
       0.24% apart)
   * - scan shift through every chain, final netlist, from the hand-off
       STIL
     - partition 6 of 6 chains, 14,700 scan-cell checks, none wrong;
       top 30 of 30 chains, 76,278 checks, none wrong
   * - BIST through the TAP, final netlists, from the hand-off STIL
     - 368 vectors replayed from three power-up states, no wrong compare
   * - four-state reset simulation
     - passes on the RTL and on the final netlists
   * - scan capture procedure against the RTL
     - partition: 4 patterns, every compared cell agrees in two netlist
       runs; top: 12 patterns, 303,684 cell captures compared in each of
       two netlist runs, 252 of them in the two one-hot state machines,
       none different, 1,116 unknown in the RTL, no wrong strobe

Every check of ``make measure`` passed (make ended without error). It
ran beside sign-off from 03:20 to 04:48.

Flat hold at FF fell from top-25's +3.7 ps (inside the partitions) to
+2.0 ps (through their pins), and the flat skew rose from 90.8 to 96.4
ps. The top's ECO holds its own paths to 8 ps with the partition's fast
model, which reads the clock-to-output about 19 ps slower than flat
timing (README, Open), and the top's flops here are clocked 47 ps after
the partition's. Both figures still meet their limits, by less than
before.
