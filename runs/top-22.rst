top-22: the top with the repaired RTL and the shared bump array
===============================================================

top-22 is the top built for the repairs that followed Release 1.0
(doc/design_review.rst, E1 to E7): the RTL of ``csm_ingress``,
``csm_profile`` and ``csm_status`` as repaired (commit cbb66a3 and
later), on chain-14's views. It ran on a new machine in an empty build
folder, one make a stage as ``make signoff`` runs them
(``make signoff-build-top``), at twelve threads: synthesis to the routed
base at commit 90728e3 (the RTL of cbb66a3), the ECO at b671a62. Its
partition views came from chain-14's first ECO round
(``CHAIN_VIEWS=build/flow/csm_chain/views_clock``), so that the top could
start while the partition's second round was run again; the final views
differ from them by 0.24 ps in the slow model and not at all in the LEF,
and sign-off and the measurements read the final views. It is not a run
of record.

Timeline: synthesis at 13:34, placement done at 13:50, the tree at 13:57,
global route at 14:37, detailed route at 14:54 (963 s, no violation), the
final report and the base check at 15:02.

Placement and clock tree
------------------------

::

   Scan stitch: 632 top flops behind partition chains, 5061 in the top's own chains
   Scan stitch: 2 chains turned to end nearer their scan_out pin
   Scan stitch: chains of 843 to 844 flops, 2 lockup latches
   Port drivers: 351 moved to their pins, the farthest by 262.4 um
   Spare cells: 42 groups of 12 cells, 504 in all, 18 grid points on a macro left out

The tree closed at 93,227 um2 (68%) with setup +20.2 ps and hold +11.9 ps
in the flow's report.

Global route
------------

No overflow (M7 at 3.13%). Setup repair ended at +19.2 ps. Hold repair
inserted 998 buffers in 581 s (top-21: 1,202 in 1,122 s) and left four
endpoints under 0 at FF, the worst at -0.94 ps
(``u_profile/g_command[1].data[175]``, from ``u_chain1/xp_data[175]``),
under its 12 ps margin::

   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 998 hold buffers.

Routed base
-----------

94,417 um2 at 69%. The base check (every sign-off mode at both corners,
``check_base.txt``)::

   func slow setup 6.5 hold 5.6 slew 0 cap 0
   func fast setup 216.0 hold -10.3 slew 0 cap 0
   shift slow setup 253.7 hold 5.6 slew 0 cap 0
   shift fast setup 482.2 hold -14.6 slew 0 cap 0
   capture slow setup 6.5 hold 5.6 slew 0 cap 0
   capture fast setup 216.0 hold -10.3 slew 0 cap 0
   bist slow setup 6.5 hold 5.6 slew 0 cap 0
   bist fast setup 216.0 hold -10.3 slew 0 cap 0

top-21's base read setup -29.5 ps (capture) and hold -22.3 ps (shift).

ECO
---

The ECO's rounds, each checked in every sign-off mode at both corners
(``check_ROUND.txt``; setup and hold worst slack in ps, pins over the slew
and capacitance limits):

.. list-table::
   :header-rows: 1

   * - after
     - setup, SS (func, capture, bist)
     - hold, SS
     - hold, FF (func, capture, bist)
     - hold, FF (shift)
     - slew and cap pins
   * - routed base
     - +6.5
     - +5.6
     - -10.3
     - -14.6
     - 0
   * - func round (477 cells added or resized, 976 nets rerouted)
     - +20.7
     - +11.2
     - +5.6
     - -14.6
     - 0
   * - shift round
     - +20.7
     - +11.2
     - +5.6
     - +5.6
     - 0
   * - pins round (2 cells, no port buffer)
     - +20.7
     - +11.2
     - +8.0
     - +8.0
     - 0
   * - slew round (3 drivers sized up, 2 pins buffered)
     - +20.7
     - +11.1
     - +8.0
     - +8.0
     - 0
   * - hold round
     - +20.7
     - +11.1
     - +8.0
     - +8.0
     - 0

The func round's detailed routing went from 1,237 violations to none in
four passes, and no round stopped on a pin without access point. The ECO
ended at 16:26 with the variant's GDS. runs/top-22-final.png shows it,
M2 to M6 with the partitions merged (``flow/scripts/layout_png.py``, 720
pixels wide).

Sign-off
--------

``make -j2 -k signoff-top measure SIGNOFF_FLAGS=--record`` on the ECO's
database, with chain-14's final views, at 16:26. The record figures of
the top in runs/signoff.csv were renewed by ``--record``, since the drain
repair moved ``bench_bist_request_to_done`` from 19,942 to 12,543 cycles::

   SIGNOFF PASS csm_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - top-20 (Release 1.0)
     - top-22
   * - setup, SS (func, capture, bist)
     - +20.8 ps
     - +20.7 ps (shift +254.0 ps)
   * - hold, FF (SS, TT), every mode
     - +7.8 ps (+11.6 at SS)
     - +7.6 ps (+9.8, +11.4)
   * - static drop, TT, at the workload
     - 1.70% on VSS, two 50 um lattices, 56 bumps a rail
     - 1.62% on VDD (11.3 mV), 1.76% on VSS (12.3 mV), one 50 um array,
       28 bumps a rail
   * - power at the workload, TT, with the partitions (estimate)
     - 249.4 mW
     - 249.4 mW
   * - clock insertion (sign-off's mean, SS), skew, port skew
     - \-
     - 412.8 ps, 59.8 ps, 50.6 ps (sign-off's clocks check passes)
   * - utilization
     - 68%
     - 69.0%

drc checked the default draw of the top's windows (sign-off's sampling)
and found none. Timing and power through the SRAMs rest on the kit's
typical-only SRAM views and are estimates.

With the partition's 0.466% and 0.423%, the two levels add to 2.09% on
VDD and 2.18% on VSS at the workload's power, under the 2.4% that the
requirement's 3% at 1.25 times gives (2.73% on VSS scaled by 1.25, a
calculation, not a run). The top's 1.76% on VSS is 0.04% under its 1.8%
share; the grid was not changed.

Measurements
------------

``make measure`` on both levels' final databases (chain-14's and
top-22's, with the partition's final views):

.. list-table::
   :header-rows: 1

   * - measurement
     - result
   * - cells (function, spares apart)
     - partition 52,064 and 192 spares (1.00 of the corrected plan);
       top 42,439 and 504 spares (1.06); 250,695 in all (1.01); partition
       utilization 53.91%
   * - SLVT share
     - partition 11.66%, top 1.25% (at most 28%)
   * - cells inserted to repair hold, share of cell area
     - partition 3,123 (3.23%), top 5,903 (6.24%, the ECO's ``eco_hold``
       cells now counted) (under 10%)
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
       runs; top fails: in each of two netlist runs 302,058 cell captures
       compared, 28 different, all in ``u_mbist_ctrl`` (the SRAM selects,
       ``profile_bist_we``, ``profile_bist_ce``, ``profile_bist_addr``,
       ``flush_count``), the controller's state machine among the 252
       cells that synthesis may encode again; 1,206 unknown in the RTL.
       Open, as in top-21 (66 in ``u_tap`` and ``u_mbist_ctrl`` on its
       placed netlist); the cause is not found
   * - flat timing
     - fails, below

``make measure`` ended with the flat timing and the top's capture
simulation failed and every other check passed.

Its flat timing (``measure-flat``) fails:

::

   FAIL clock_tree: hold slack -2.1 ps in func at slow
   FAIL clock_tree: hold slack -2.1 ps in capture at slow
   FAIL clock_tree: hold slack -2.1 ps in bist at slow
   PASS clock_tree shift

Four endpoints miss, all of them bits of chain 1's east input skid
(``u_ingress/g_chain[1].g_east.u_skid/skid_data[125]``, ``[107]``,
``[110]`` and one more) from ``fe1_data``, at SS alone (flat FF +0.6 ps).
Sign-off reads the same path at +9.8 ps. The data path and the capture
clock are the same in both, 441.0 ps against 434.3 ps: the difference is
the input delay's reference. The SDC counts the port budget from the
register whose clock arrives nearest the mean of the registers, which in
the top alone is ``u_profile/stage2_mean[130]`` at 383.9 ps and in flat
timing, with the partitions' registers in the mean, is
``u_cdc/snapshot_chain2[14]`` at 372.0 ps, 11.9 ps earlier. The skid's
registers are clocked 62 ps after that reference, behind their clock
gate and five pad buffers, so their input hold has little room. The ECO
margin for hold (8 ps) stands for the few picoseconds by which flat
timing reads worse than the top alone; on these paths it reads 11.9 ps
worse. Flat setup passes (+15.2 ps at SS), and flat insertion 508.0 ps
and skew 92.2 ps (func) are under 595 and 100 ps.

The flow's repair, a port margin (commit 4350a1e): the ECO's pins and
hold rounds now hold paths from input ports to 14 ps above the hold
margin. As a probe, the hold round of that commit was run once more on
top-22's ECO database, as a scratch variant outside ``make``, followed by
the flow's final report and ``measure-flat-func``. It put 177 delay cells
(``BUFx2``, ``HB1`` to ``HB4``) on input-port endpoints, the least setup
at those pins 137.0 ps, and routed clean in four passes. Flat func then
read hold +10.5 ps at SS and +1.1 ps at FF (``u_profile/g_command[3]``
from a partition pin), setup +15.2 ps, insertion 507.8 ps and skew
92.7 ps. Neither sign-off nor the other flat modes were run on that probe.
The next layout runs the margin from its start.
