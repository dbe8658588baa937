top-23: the top of the run of record after the repairs
=====================================================

top-23 is the top of one ``make signoff SIGNOFF_FLAGS=--record`` in a
fresh clone with an empty build folder (``build`` a link to a new folder
under /var/cache), at twelve threads, on chain-15's final views
(runs/chain-15.rst). The clone started at commit 9744ea5 at 19:39.
Commits 04ef224 (the ECO's port margin) to c3026d6 were taken into it at
20:12 and 20:33, while the partition was being placed and routed; no
stage had read the files that they change, which are the top's ECO
script and its margins, the capture check, documents and records. The
top's synthesis began at 20:45 and its ECO ended at 23:24; both levels'
sign-off, ``make measure`` and ``make views`` ran on the final databases
after it. runs/signoff.csv holds both levels' figures from this run.

Placement and clock tree
------------------------

::

   Scan stitch: 632 top flops behind partition chains, 5061 in the top's own chains
   Scan stitch: 2 chains turned to end nearer their scan_out pin
   Scan stitch: chains of 843 to 844 flops, 2 lockup latches
   Port drivers: 351 moved to their pins, the farthest by 269.1 um
   Spare cells: 42 groups of 12 cells, 504 in all, 18 grid points on a macro left out

The tree closed with setup +20.1 ps and hold +11.8 ps in the flow's
report.

Global route
------------

No overflow (M7 at 3.27%). Setup repair ended at +20.2 ps. Hold repair
inserted 666 buffers in 334 s (top-22: 998) and left endpoints under its
12 ps margin, the worst at +9.7 ps
(``u_ingress/g_chain[1].g_east.u_skid/skid_data[114]`` SI)::

   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 666 hold buffers.

Routed base
-----------

Detailed routing took 14 minutes and ended clean. 94,373 um2 at 69%. The
base check (every sign-off mode at both corners)::

   func slow setup 13.1 hold 0.9 slew 0 cap 0
   func fast setup 237.0 hold 1.3 slew 0 cap 0
   shift slow setup 277.6 hold 0.9 slew 0 cap 0
   shift fast setup 468.8 hold -20.3 slew 0 cap 0
   capture slow setup -39.5 hold 0.9 slew 0 cap 0
   capture fast setup 237.0 hold 1.3 slew 0 cap 0
   bist slow setup 13.1 hold 0.9 slew 0 cap 0
   bist fast setup 237.0 hold 1.3 slew 0 cap 0

The capture miss is ``u_profile/stage2_old[179]`` at SS, through the
profile SRAMs' capture bypass; the flow's constraints, with
``test_mode`` free, time it too, and the func round repaired it.

ECO
---

The ECO's rounds, each checked in every sign-off mode at both corners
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
     - +13.1 (capture -39.5)
     - +0.9
     - +1.3
     - -20.3
     - 0
   * - func round (20 cells resized, 37 hold buffers, 129 nets rerouted)
     - +17.1
     - +8.5
     - +8.0
     - -20.3
     - 0
   * - shift round (27 hold buffers)
     - +17.9
     - +8.5
     - +8.0
     - +8.0
     - 0
   * - pins round (295 delay cells, no port buffer)
     - +17.5 (capture +15.4)
     - +8.5
     - +8.4
     - +8.1
     - 0
   * - slew round (1 driver sized up, 2 input pins buffered)
     - +18.8
     - +8.5
     - +8.4
     - +8.1
     - 0
   * - hold round (10 delay cells)
     - +19.8
     - +8.5
     - +8.4
     - +8.1
     - 0

The pins round is the first with the port margin of commit 04ef224:
paths from input ports are held to 22 ps rather than 8, on the flow's
constraints. Its 295 delay cells stand mostly on the east and west skid
registers of ``u_ingress``; the hold round added 10 more on such pins
under the func mode's own constraints. The func round stopped once on
DRT-1231 at ``u_ingress/g_chain[1].g_east.u_skid/out_data[47]`` SE and ran
again from its start with the 160 nets around that pin routed again first
(``eco_again``); every later round took the pin's file along and none
stopped. Detailed routing of each round ended clean (func 801, 33, 18, 0
violations; pins 1,054, 95, 67, 2, 2, 0). The final report reads::

   Design area 94403 um^2 69% utilization.
   worst slack max 19.8
   worst slack min 8.4

runs/top-23-final.png shows the final GDS, M2 to M6 with the partitions
merged (``flow/scripts/layout_png.py``, 720 pixels wide).

Sign-off
--------

``signoff run`` on both levels' final databases, with ``--record``::

   SIGNOFF PASS csm_chain: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS csm_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - top-22 (development run)
     - top-23 (run of record)
   * - setup, SS (func, capture, bist)
     - +20.7 ps (shift +254.0 ps)
     - +19.8 ps (shift +279.5 ps)
   * - hold, FF (SS, TT), every mode
     - +7.6 ps (+9.8, +11.4)
     - +8.1 ps in shift, +8.4 ps in the others (+8.5, +8.9)
   * - static drop, TT, at the workload
     - 1.62% on VDD (11.3 mV), 1.76% on VSS (12.3 mV)
     - 1.62% on VDD (11.3 mV), 1.76% on VSS (12.3 mV)
   * - power at the workload, TT, with the partitions (estimate)
     - 249.4 mW
     - 249.3 mW
   * - clock insertion (sign-off's mean, SS), skew, port skew
     - 412.8 ps, 59.8 ps, 50.6 ps
     - 391.2 ps, 51.9 ps, 45.9 ps (sign-off's clocks check passes)
   * - utilization
     - 69.0%
     - 69.0%

drc checked the default draw of the top's windows (sign-off's sampling)
and found none. Timing and power through the SRAMs rest on the kit's
typical-only SRAM views and are estimates. With chain-15's 0.466% (VDD)
and 0.423% (VSS), the two levels add to 2.09% and 2.18% at the workload's
power, under the 2.4% that the requirement's 3% at 1.25 times gives
(2.73% on VSS scaled by 1.25, a calculation, not a run).

Hand-off views
--------------

``make views`` wrote each level's GDS, LEF, Liberty at the three corners,
netlist, SPEF and the SDC of each mode under build/handoff, the top's
models through ``views_clock_arcs.tcl``, and ``make views-check`` passed
(partition 23 items, top 24). The top's slow model spans ``clk`` 316.4 to
451.3 ps with the derates around sign-off's mean arrival of 385.1 ps, and
its latest arc is 5.3 ps above the flat insertion of ``make measure``
(446.0 ps without the port's driving cell).

Measurements
------------

``make measure`` on both levels' final databases:

.. list-table::
   :header-rows: 1

   * - measurement
     - result
   * - flat timing, func (capture and bist the same)
     - setup +7.6 ps at SS, the worst through the partitions' pins (the
       top alone reads +19.8 ps); hold +8.5 ps at SS and +3.7 ps at FF,
       through the partitions' pins +7.8 ps; insertion 478.8 ps, skew
       85.9 ps (at most 595 and 100 ps)
   * - flat timing, shift
     - setup +276.2 ps, hold +15.5 ps at SS and +4.5 ps at FF; insertion
       467.2 ps, skew 74.2 ps
   * - cells (function, spares apart)
     - partition 52,064 and 192 spares (1.00 of the corrected plan);
       top 42,536 and 504 spares (1.06); 250,792 in all (1.01); partition
       utilization 53.91%
   * - SLVT share
     - partition 11.66%, top 1.28% (at most 28%)
   * - cells inserted to repair hold, share of cell area
     - partition 3,128 (3.23%), top 5,257 (5.46%, the ECO's delay cells
       counted) (under 10%)
   * - scan chains
     - partition 6 of 815 to 816 flops, top 30 of 843 to 844 (0.12%
       apart at each level)
   * - scan shift through every chain, final netlist, from the hand-off
       STIL
     - partition 6 of 6 chains, 14,700 scan-cell checks, none wrong;
       top 30 of 30 chains, 75,957 checks, none wrong
   * - BIST through the TAP, final netlists, from the hand-off STIL
     - 368 vectors replayed from three power-up states, no wrong compare
   * - four-state reset simulation
     - passes on the RTL and on the final netlists
   * - scan capture procedure against the RTL
     - partition: 4 patterns, every compared cell agrees in two netlist
       runs; top: 12 patterns, 302,866 cell captures compared in each of
       two netlist runs, 252 of them in the two one-hot state machines,
       none different, 650 unknown in the RTL, no wrong strobe

Every check of ``make measure`` passed. The flat hold miss of top-22
(-2.1 ps at SS on input-port paths) is gone with the ECO's port margin,
and the top's capture simulation passes with the state machines loaded
through their encoding. In the run's clone at commit 2bedf33, ``make -n
signoff-build`` finds every flow stage of both levels up to date.
