top-24: the top of the run of record with the numbering repairs
=================================================================

top-24 was the top of the run of record of the RTL with the repairs of E8
and E9 (doc/design_review.rst), until top-25 replaced it for the RTL with
E10 to E12 (runs/top-25.rst). It was built by ``make signoff
SIGNOFF_FLAGS=--record`` in the clone of the previous run of record, whose
build folder held chain-15's databases (runs/chain-15.rst). No input of
the partition changed: the clone moved from commit 2bedf33 to b440689, make
found every partition stage up to date, and the partition's sign-off ran
again on chain-15's final database at b440689 (SIGNOFF PASS, 28 checks,
its figures as in chain-15). The top was built from synthesis at twelve
threads. Two earlier starts, at b196495 and a9e92f0, were stopped in the
top's synthesis and placement when the RTL changed again. Its ECO stopped twice on faults of its own script, each fixed on
main and pulled into the clone before the ECO went on (runs/closure.rst,
"Repairs after the numbering repairs"):

- at b440689 the func round stopped in setup repair (RSZ-0074); the round
  ran again from the routed base at 56f68b1, without the buffer move;
- the pins round was refused for taking ``rst_n``'s hold in shift at FF
  from -14.9 to -16.5 ps, which no round repairs. At dff7640 a resets round
  follows the shift round, and the rounds went on from the shift round's
  database: resets, pins, slew and hold (``make top-eco-rounds
  TOP_ECO_MODES="resets pins slew hold" TOP_ECO_PREVIOUS=shift``), then
  ``make top-eco-gds``, and the top's sign-off and ``make measure`` as
  ``make signoff`` runs them. From committed files at dff7640, ``make
  signoff`` runs the same rounds in the same order.

The top's synthesis began at 01:24 and its ECO's first pass ended at
04:52. Sign-off and ``make measure`` on that database passed every check
but flat hold at FF, -2.9 ps (see Measurements). The hold round, the
ECO's last, was then run again from the slew round's database in a copy
of the build, with the paths from the partitions into ``u_cdc`` held to
the port margin (the script of commit 1084c1a, main's 92f2789), after a
hold round that held every path from the partitions to it had been
refused (be2194b). The final database is that second hold round's, ended
at 06:01; the top's sign-off, ``make measure`` and ``make views`` ran on
it. From committed files at main, ``make signoff`` runs the same rounds in
the same order.

Placement and clock tree
------------------------

::

   Scan stitch: 5749 flops, 14 synchronizers kept in order
   Scan stitch: 680 top flops behind partition chains, 5069 in the top's own chains
   Scan stitch: 2 chains turned to end nearer their scan_out pin
   Scan stitch: chains of 844 to 845 flops, 2 lockup latches
   Port drivers: 351 moved to their pins, the farthest by 247.2 um
   Spare cells: 42 groups of 12 cells, 504 in all, 18 grid points on a macro left out

The repairs add 56 flops to the top (5,749 against top-23's 5,693): the
late marks, their targets and the registered comparisons of
``csm_ingress``. Placed timing (``make top-timing``, SS with 5% OCV, on
placement parasitics) reads -4.3 ps (TNS -9.4 ps), three paths within
``u_profile``; ``make chain-timing`` on chain-15's placement reads -30.0
ps (TNS -691.8 ps, ``u_extend`` to ``u_fft``), both within the -45 ps of
the requirements. The tree closed with setup +20.0 ps and hold +11.6 ps
in the flow's report.

Global route
------------

No overflow (M7 at 3.13%). Hold repair inserted 223 buffers (top-23:
666) and left endpoints under its 12 ps margin, the worst at +7.4 ps
(``u_profile/g_lane[15].chains[2]`` SI).

Routed base
-----------

Detailed routing took 15 minutes and ended clean. 94,449 um2 at 69%. The
base check (every sign-off mode at both corners)::

   func slow setup 13.0 hold 6.5 slew 2 cap 0
   func fast setup 236.3 hold -8.2 slew 2 cap 0
   shift slow setup 335.1 hold -35.8 slew 2 cap 0
   shift fast setup 508.6 hold -23.0 slew 2 cap 0
   capture slow setup 8.1 hold 6.5 slew 2 cap 0
   capture fast setup 236.3 hold -8.2 slew 2 cap 0
   bist slow setup 13.0 hold 6.5 slew 2 cap 0
   bist fast setup 236.3 hold -8.2 slew 2 cap 0

The func miss is at FF, on the pins that the func round repairs; the
shift misses are ``u_tap/tap_tdo`` SI at SS and the crossings between
the three clocks, which the shift round repairs, and ``rst_n`` into
``u_reset`` at FF, which only the resets round repairs. The two pins over
slew are in ``u_ingress/g_chain[1].g_east.u_skid``.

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
     - +13.0 (capture +8.1)
     - +6.5 (shift -35.8)
     - -8.2
     - -23.0
     - 2
   * - func round (255 cells added or resized by the round's count: setup
       repair reports 16 sized, hold repair 15 buffers and 3 sized; 529
       nets routed again)
     - +21.5
     - +10.4 (shift -35.8)
     - +5.7
     - -23.0
     - 2
   * - shift round (46 hold buffers)
     - +21.5
     - +10.4
     - +5.6
     - -14.9
     - 2
   * - resets round (5 delay cells)
     - +21.5
     - +10.4
     - +5.7
     - +5.7
     - 2
   * - pins round (258 delay cells, no port buffer)
     - +21.5
     - +9.4
     - +6.8
     - +6.8
     - 2
   * - slew round (2 drivers sized up)
     - +21.5
     - +10.4
     - +6.8
     - +6.8
     - 0
   * - hold round, first (16 delay cells)
     - +21.5
     - +10.3
     - +8.0
     - +8.0
     - 0
   * - hold round, as kept (32 delay cells: those 16, and 16 on paths
       from the partitions into ``u_cdc``)
     - +21.5
     - +10.3
     - +8.0
     - +8.0
     - 0

The first pins round, on the shift round's database before the resets
round existed, took the shift hold at FF from -14.9 to -16.5 ps and was
refused; the rounds from resets on ran from that database. The resets
round put an HB4xp67 on each of the five ``u_reset`` pins that ``rst_n``
reaches (for example ``chain_pipeline[1]`` D from -14.9 to +25.1 ps at
the round's own reading). Detailed routing of each round ended clean
(func 1,175, 51, 29, 1, 1, 0 violations; pins 778, 74, 37, 0) and no
round met DRT-1231. The final report reads::

   Design area 94501 um^2 69% utilization.
   worst slack max 21.5
   worst slack min 8.0

runs/top-24-final.png shows the final GDS (the second hold round's), M2 to M6 with the partitions
merged (``flow/scripts/layout_png.py``, 720 pixels wide).

Sign-off
--------

``signoff run`` on both levels' final databases, with ``--record``::

   SIGNOFF PASS csm_chain: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS csm_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - top-23 (earlier run of record)
     - top-24 (run of record)
   * - setup, SS (func, capture, bist)
     - +19.8 ps (shift +279.5 ps)
     - +21.5 ps (shift +335.1 ps)
   * - hold, FF (SS, TT), every mode
     - +8.1 ps in shift, +8.4 ps in the others (+8.5, +8.9)
     - +8.0 ps (+10.3, +11.2); the same on the first hold round's database
   * - static drop, TT, at the workload
     - 1.62% on VDD (11.3 mV), 1.76% on VSS (12.3 mV)
     - 1.62% on VDD (11.4 mV), 1.76% on VSS (12.3 mV)
   * - power at the workload, TT, with the partitions (estimate)
     - 249.3 mW
     - 249.5 mW
   * - clock arrival, mean at SS (clk, hclk, tck); skew; port skew
     - 391.2 ps (latest mean), 51.9 ps, 45.9 ps
     - 386.9, 387.3 and 395.4 ps; 70.0 ps; 56.6 ps at ``tap_tdo`` (limit 1 ns); sign-off's clocks check passes
   * - source checks
     - mutants 26 of 30 and 18 of 20
     - mutants 26 of 30 and 16 of 20 (bars 26 and 14), lines 99.3%, branches 98.7%
   * - utilization
     - 69.0%
     - 69.1%

drc checked the default draw of the top's windows (sign-off's sampling)
and found none. Timing and power through the SRAMs rest on the kit's
typical-only SRAM views and are estimates. With chain-15's 0.466% (VDD)
and 0.423% (VSS), the two levels add to 2.09% and 2.18% at the workload's
power, under the 2.4% that the requirement's 3% at 1.25 times gives
(2.73% on VSS scaled by 1.25, a calculation, not a run).

Hand-off views
--------------

``make views`` wrote each level's GDS, LEF, Liberty at the three corners,
netlist, SPEF and the SDC of each mode under build/handoff, and ``make
views-check`` passed (partition 23 items, top 24). The top's slow model
spans ``clk`` 322.4 to 439.6 ps with the derates around sign-off's mean
arrival of 386.9 ps, and its latest arc is 0.7 ps above the flat
insertion of ``make measure`` (438.9 ps without the port's driving cell).

Measurements
------------

``make measure`` on both levels' final databases (the top's second hold
round):

.. list-table::
   :header-rows: 1

   * - measurement
     - result
   * - flat timing, func (capture and bist the same)
     - setup +20.0 ps at SS, +42.8 ps through the partitions' pins; hold
       +10.3 ps at SS and +1.2 ps at FF, through the partitions' pins
       (``u_chain3``'s exchange output into ``u_profile``'s command
       register); insertion 471.7 ps, skew 76.6 ps (at most 595 and 100
       ps)
   * - flat timing, shift
     - setup +338.7 ps, hold +19.8 ps at SS and +2.1 ps at FF; insertion
       464.9 ps, skew 69.8 ps
   * - cells (function, spares apart)
     - partition 52,064 and 192 spares (1.00 of the corrected plan);
       top 43,338 and 504 spares (1.08); 251,594 in all (1.01); partition
       utilization 53.91%
   * - SLVT share
     - partition 11.66%, top 1.56% (at most 28%)
   * - cells inserted to repair hold, share of cell area
     - partition 3,128 (3.23%), top 5,249 (5.46%, the ECO's delay cells
       counted) (under 10%)
   * - scan chains
     - partition 6 of 815 to 816 flops, top 30 of 844 to 845 (0.12%
       apart at each level)
   * - scan shift through every chain, final netlist, from the hand-off
       STIL
     - partition 6 of 6 chains, 14,700 scan-cell checks, none wrong;
       top 30 of 30 chains, 76,125 checks, none wrong
   * - BIST through the TAP, final netlists, from the hand-off STIL
     - 368 vectors replayed from three power-up states, no wrong compare
   * - four-state reset simulation
     - passes on the RTL and on the final netlists
   * - scan capture procedure against the RTL
     - partition: 4 patterns, every compared cell agrees in two netlist
       runs; top: 12 patterns, 303,324 cell captures compared in each of
       two netlist runs, 252 of them in the two one-hot state machines,
       none different, 864 unknown in the RTL, no wrong strobe

Every check of ``make measure`` passed (make ended without error). On the first hold round's
database flat timing had read hold at FF -2.9 ps in every mode. A flat
query of every endpoint under 3 ps at FF in func found 45, of which five
were below 0, all from ``u_chain3``'s status outputs into ``u_cdc``'s
snapshot registers::

   -2.9 u_chain3/sts_noise[0]        -> u_cdc/snapshot_chain3[0]
   -1.8 u_chain3/sts_window_last[3]  -> u_cdc/snapshot_chain3[27]
   -1.7 u_chain3/sts_noise[9]        -> u_cdc/snapshot_chain3[9]
   -0.9 u_chain3/sts_noise[8]        -> u_cdc/snapshot_chain3[8]
   -0.8 u_chain3/sts_window_first[1] -> u_cdc/snapshot_chain3[17]

and the rest, the exchange's paths into ``u_profile``'s command registers
among them, at +0.3 ps and more. The top alone read the worst of them at
+8.0 ps: its partition model gives 198.9 ps from ``u_chain3/clk`` to
``sts_noise[0]``, where flat timing reads about 180 ps through the
partition's netlist; the cause of that difference is not isolated. A hold
round that held every path from a partition's output to 22 ps, as paths
from input ports are, put 420 delay cells in, and capture setup at SS fell
from +21.5 to +0.4 ps, which the round's session, on the func mode alone,
does not see; the round was refused. The kept round holds the paths into
``u_cdc``, whose snapshot registers have some 600 ps of setup to spare, to
22 ps, and flat hold at FF now reads +1.2 ps. That margin is thin: the
exchange's paths read +1.2 ps flat where the top alone reads about 8 ps
more.

The first pass's database was left in the run's clone: there, at commit
997659f, with the content ledger brought up to date first
(``scripts/content_dates.py``, as every flow call does), ``make -n
signoff-build`` found every flow stage of both levels up to date. The
second hold round ran in a copy of that build, whose dates do not allow
the same check.
