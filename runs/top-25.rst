top-25: the top of the run of record with the repairs E10 to E12
==================================================================

top-25 is the top of the run of record of the RTL with the repairs of E10
to E12 (doc/design_review.rst), which change only ``csm_ingress``. It was
built in a clone whose build folder held chain-15's databases
(runs/chain-15.rst), copied from the build of top-24, with the content
ledger's entries for the new clone's paths taken from that build
(``scripts/content_dates.py``), so that make found every partition stage
up to date. The partition's sign-off ran again on chain-15's final
database at commit 6f649d7, whose bench is the top's with the new cases
(SIGNOFF PASS, 28 checks, ``--record``). The top was built from synthesis
with ``make signoff-build-top`` at commit 6635203 (twelve threads for the
top), then ``make signoff-top`` and ``make measure`` with ``--record``. A
first start at db44841, the RTL before the late chain's wait, was stopped
in global routing when the RTL changed again.

The top's synthesis began at 08:39 and its ECO ended at 11:40; sign-off
and ``make measure`` ran on that database.

Placement and clock tree
------------------------

::

   Scan stitch: 5794 flops, 14 synchronizers kept in order
   Scan stitch: 704 top flops behind partition chains, 5090 in the top's own chains
   Scan stitch: 2 chains turned to end nearer their scan_out pin
   Scan stitch: chains of 846 to 849 flops, 2 lockup latches
   Port drivers: 351 moved to their pins, the farthest by 268.4 um
   Spare cells: 42 groups of 12 cells, 504 in all, 18 grid points on a macro left out

The repairs add 45 flops to the top (5,794 against top-24's 5,749),
chiefly the four 11-bit counters of the late chains' wait. Placed timing
(``make top-timing``, SS with 5% OCV, on placement parasitics) reads -1.9
ps (TNS -7.0 ps), five paths within ``u_profile``, within the -45 ps of
the requirements; the partition's is chain-15's -30.0 ps. The tree closed
with setup +20.1 ps and hold +11.9 ps in the flow's report.

Global route
------------

No overflow (M7 at 2.86%). Hold repair inserted 85 buffers and left
endpoints under its margin (RSZ-0064), as in top-24.

Routed base
-----------

Detailed routing took 14 minutes and ended clean. 94,475 um2 at 69%. The
base check (every sign-off mode at both corners)::

   func slow setup -1.0 hold 11.0 slew 0 cap 0
   func fast setup 215.8 hold -9.5 slew 0 cap 0
   shift slow setup 291.9 hold -16.9 slew 0 cap 0
   shift fast setup 475.9 hold -19.1 slew 0 cap 0
   capture slow setup -32.1 hold 11.0 slew 0 cap 0
   capture fast setup 215.8 hold -9.5 slew 0 cap 0
   bist slow setup -1.0 hold 11.0 slew 0 cap 0
   bist fast setup 215.8 hold -9.5 slew 0 cap 0

The capture miss is ``u_profile/sram_wdata[206]`` through ``g_sram[0]``'s
bypass to ``stage2_old[206]``, a path that only the capture mode times
(``test_mode`` at 1), on weak drivers: an INVx2 at 161 ps of slew and an
AO22x1 at 143 ps of delay. Its first cells also drive the func paths into
the SRAM's data inputs. A round that would repair setup under the capture
SDC was written (1aaf87d) and tried on a copy of the base, where it sized
16 cells up and read +20.2 ps on global-route parasitics, but the func
round had already taken capture to +20.9 ps by sizing the shared cells, so
the round was taken out again (80bcbbb) and never ran in the ECO.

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
     - -1.0 (capture -32.1)
     - +11.0 (shift -16.9)
     - -9.5
     - -19.1
     - 0
   * - func round (setup repair sized 16 cells up, hold repair 1 buffer;
       105 nets routed again)
     - +20.9
     - +11.0 (shift -17.1)
     - +6.8
     - -19.2
     - 0
   * - shift round (45 hold buffers)
     - +20.9
     - +9.0 in shift
     - +6.8
     - +6.8
     - 0
   * - resets round (5 delay cells)
     - +20.9
     - +9.0 in shift
     - +6.8
     - +6.8
     - 0
   * - pins round (143 delay cells, no port buffer)
     - +20.3 (capture; func and bist +20.9)
     - +9.0 in shift, +16.2 in the others
     - +8.1
     - +8.1
     - 0
   * - slew round (no driver over the target)
     - +20.3
     - +9.0
     - +8.1
     - +8.1
     - 0
   * - hold round (2 delay cells)
     - +20.3
     - +9.0 in shift, +14.9 in the others
     - +8.1
     - +8.1
     - 0

Detailed routing of each round ended clean (func 324, 13, 8, 0
violations; pins 250, 31, 29, 5, 5, 0) and no round met DRT-1231. The
final report reads::

   Design area 94494 um^2 69% utilization.
   worst slack max 20.3
   worst slack min 8.1

runs/top-25-final.png shows the final GDS, M2 to M6 with the partitions
merged (``flow/scripts/layout_png.py``, 720 pixels wide).

Sign-off
--------

``signoff run`` on both levels' final databases, with ``--record``::

   SIGNOFF PASS csm_chain: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS csm_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - top-24 (earlier run of record)
     - top-25 (run of record)
   * - setup, SS (func, capture, bist)
     - +21.5 ps (shift +335.1 ps)
     - +20.3 ps in capture, +20.9 ps in func and bist (shift +291.9 ps)
   * - hold, FF (SS, TT), every mode
     - +8.0 ps (+10.3, +11.2)
     - +8.1 ps (+9.0 in shift and +15.4 in the others at SS; +8.8 and
       +13.1 at TT)
   * - static drop, TT, at the workload
     - 1.62% on VDD (11.4 mV), 1.76% on VSS (12.3 mV)
     - 1.62% on VDD (11.4 mV), 1.76% on VSS (12.3 mV)
   * - power at the workload, TT, with the partitions (estimate)
     - 249.5 mW
     - 249.5 mW
   * - clock arrival, mean at SS (clk, hclk, tck); skew; port skew
     - 386.9, 387.3 and 395.4 ps; 70.0 ps; 56.6 ps at ``tap_tdo``
     - 390.3, 396.9 and 403.6 ps; 59.8 ps; 50.0 ps at ``tap_tdo`` (limit
       1 ns); sign-off's clocks check passes
   * - source checks
     - mutants 26 of 30 and 16 of 20 (bars 26 and 14), lines 99.3%,
       branches 98.7%
     - mutants 26 of 30 and 17 of 20, lines 99.5%, branches 98.8%
   * - utilization
     - 69.1%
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
spans ``clk`` 321.6 to 461.6 ps with the derates around sign-off's mean
arrival of 390.3 ps, and its latest arc is 5.4 ps above the flat
insertion of ``make measure`` (456.2 ps without the port's driving cell).

Measurements
------------

``make measure`` on both levels' final databases:

.. list-table::
   :header-rows: 1

   * - measurement
     - result
   * - flat timing, func (capture and bist the same)
     - setup +20.0 ps at SS, +39.0 ps through the partitions' pins; hold
       +12.4 ps at SS and +3.7 ps at FF, inside each partition
       (``u_exchange/entry_data[133]``, which the partition's own
       sign-off reads at +4.7 ps), +8.3 ps through the partitions' pins;
       insertion 489.0 ps, skew 90.8 ps (at most 595 and 100 ps)
   * - flat timing, shift
     - setup +292.0 ps, hold +9.0 ps at SS and +6.8 ps at FF; insertion
       477.4 ps, skew 79.2 ps
   * - cells (function, spares apart)
     - partition 52,064 and 192 spares (1.00 of the corrected plan);
       top 43,705 and 504 spares (1.09); 251,961 in all (1.02); partition
       utilization 53.91%
   * - SLVT share
     - partition 11.66%, top 1.48% (at most 28%)
   * - cells inserted to repair hold, share of cell area
     - partition 3,128 (3.23%), top 4,689 (4.81%, the ECO's delay cells
       counted) (under 10%)
   * - scan chains
     - partition 6 of 815 to 816 flops, top 30 of 846 to 849 (0.12% and
       0.35% apart)
   * - scan shift through every chain, final netlist, from the hand-off
       STIL
     - partition 6 of 6 chains, 14,700 scan-cell checks, none wrong;
       top 30 of 30 chains, 76,260 checks, none wrong
   * - BIST through the TAP, final netlists, from the hand-off STIL
     - 368 vectors replayed from three power-up states, no wrong compare
   * - four-state reset simulation
     - passes on the RTL and on the final netlists
   * - scan capture procedure against the RTL
     - partition: 4 patterns, every compared cell agrees in two netlist
       runs; top: 12 patterns, 303,683 cell captures compared in each of
       two netlist runs, 252 of them in the two one-hot state machines,
       none different, 1,045 unknown in the RTL, no wrong strobe

Every check of ``make measure`` passed (make ended without error).

The clock skew of the flat tree rose from top-24's 76.6 ps to 90.8 ps
(at most 100 ps), while sign-off's skew of the top alone fell from 70.0
to 59.8 ps; the flat figure spans the partitions' trees and the top's,
and the top's latest sinks moved with the new placement (insertion 489.0
against 471.7 ps). The margin to the 100 ps limit is 9.2 ps.

In the clone, at commit 80bcbbb (the same flow inputs as 6635203) with
the content ledger brought up to date first (``scripts/content_dates.py``),
``make -n signoff-build`` found ``chain-eco``, ``chain-views-final`` and
``top-eco`` up to date, and ``make -q`` on each flow call that it prints
found every stage of both levels up to date from synthesis to routing.
The flow's ``finish`` is the exception at both levels: its GDS merge
depends on the flow's phony ``check-klayout``, so it merges the GDS again
on every call, and the top's ``top-final`` times the routed base again
on every call.
