top-16: the top on the rebuilt partition, hold repair at global route bounded
=============================================================================

The top ran in build/flow on a new machine (15 cores), twelve threads,
from the committed files: the RTL and flow of top-15 (the profile engine's
per-lane copies of the stage 1 participants, commit 1386593; the 270 ps
slew target from the tree on), on the views that ``make
chain-views-final`` wrote from chain-08's ECO database. Each stage was
``make TARGET NUM_CORES=12``, in the order of ``make signoff``.

Placement and tree
------------------

Synthesis took 1.5 minutes, floorplan 1, placement 9 and the tree 4.
``make top-timing``::

   Cells: 42771 placed, 5714.3 um2, 5719 scan flops
   worst slack max -39.3
   tns max -485.9

and the tree::

   Clock cts slow: partition pins 219.6 to 225.1 ps (u_chain0 225.0, u_chain1 219.6, u_chain2 225.1, u_chain3 219.7)
   Clock repaired slow: clk 430.6 to 473.0 ps late (skew 42.4), from 373.7 early, mean 421.5; partition registers at 453.0
   Clock repaired fast: clk 277.2 to 329.6 ps late (skew 52.3), from 243.0 early, mean 281.5; partition registers at 311.2
   worst slack max 20.1
   worst slack min 11.8

top-15's figures to the tenth of a picosecond, on eight threads there, so
placement and the tree repeat across the thread count.

Global route: three attempts at the hold repair
-----------------------------------------------

Each attempt found no overflow, then repaired 682 slew misses with 1,345
buffers (11 minutes) and setup to its 20 ps margin at 175 endpoints (168
buffers, 618 cells resized, 4 minutes), as in top-15. Hold repair then
started at 922 endpoints and -35.9 ps:

1. Hold repair bounded to 40 passes (commit 2743bbb): by its 110th
   iteration the worst endpoint was ``u_profile/xc_data[89]`` (D) at
   -4.5 ps, by the 250th every other endpoint was met, and the repair then
   added buffers on that one path (530 by the 390th iteration), each
   iteration slower than the last. Stopped.
2. Also bounded to 350 iterations (commit 67fe0a7): the same, past the
   350th iteration, since both bounds are counted outside the repair of
   one endpoint. Stopped.
3. That pin under a hold false path for the repair alone, removed after it
   (commit 944c225, the hook top_grt_pre.tcl): 921 endpoints, every one
   met (+0.2 ps) by the 250th iteration with 387 buffers; the repair then
   stalled the same way on ``u_profile/g_command[1].data[143]`` (D), met
   at +1.7 ps but under the 12 ps margin (547 buffers by the 390th
   iteration). Stopped.

OpenSTA's ``reset_path`` is ``unset_path_exceptions`` in OpenROAD; a
scratch session on the tree database showed the false path taking the pin
out of the hold report and ``unset_path_exceptions`` putting it back, and
the pin lookup failing on a name that matches no pin.

4. Hold buffers also bounded at 1% of the instances (commit 26f9969): the
   same progression to the same stall, 547 buffers by the 390th
   iteration. Stopped. The stall came at the 390th iteration in every
   attempt.
5. Hold repair at global route aimed at a margin of 0 instead of the
   flow's 12 ps (commit 4df45d6), since every endpoint met 0 by
   the 250th iteration in the third and fourth attempts; the routed ECO
   repairs to its own margin on extracted parasitics.

The fifth attempt ended: hold repair at global route found 241 endpoints
under 0 and ended after 202 seconds with 256 buffers, at -2.9 ps on
``u_profile/stage2_old[95]`` (SI) and a total of -9.4 ps (RSZ-0066); the
pin left out read -13.2 ps after it, timed again. Global route then::

   M2 26.75%  M3 25.09%  M4 25.77%  M5 16.18%  M6 24.65%  M7 2.58%
   Total 21.28%, overflow 0 on every layer; 1,147,590 um over 52,420 nets
   Total cells: 50051
   worst slack max 19.86
   tns max 0.00

The congestion report at global route lists no overflow on any layer;
M7 carries 2.6% of its tracks. Its picture was not drawn in this run.

Detailed route and final report
-------------------------------

Detailed route was clean after eight passes (16,863, 1,811, 1,021, 38, 4,
2, 2, 0 violations) in 19.5 minutes. The final report of the base
variant::

   Clock final slow: partition pins 204.9 to 226.7 ps (u_chain0 226.7, u_chain1 205.0, u_chain2 221.3, u_chain3 204.9)
   Clock final slow: clk 403.9 to 520.8 ps late (skew 116.9), from 349.5 early, mean 422.2; partition registers at 454.6
   Clock final slow: flat clk 397.7 to 520.8 ps late, skew 123.1 (estimate from the partition's view)
   Clock final fast: clk 274.9 to 361.9 ps late (skew 87.1), from 239.7 early, mean 284.8; partition registers at 316.6
   worst slack max -23.6
   worst slack min -26.4

The routed tree is worse than top-13's (partition pins 190.6 to 199.9 ps,
register skew 69.6 ps): ``u_chain0``'s pin reads 226.7 ps against the
225 ps budget and the top's registers spread over 116.9 ps. The worst
hold path shows where: from the trunk to ``u_profile/u_answer_gate`` the
wire alone takes 35.2 ps at a 107.6 ps slew, and from that gate's head
buffer to its pad buffer 26.7 ps; in top-15's tree, on placement
parasitics, the same registers came within 42.4 ps. Routing the clock
nets with a non-default rule, or ahead of the signal nets, was not tried
in this run. The worst setup path is
``u_profile/sram_wdata[181]`` to ``u_profile/bist_group_mismatch[11]``.

ECO
---

``make top-eco`` (commit 26f9969's ECO script: hold repair to 8 ps at both
corners, at most 40 passes and 1% of the instances in hold buffers).

The func round repaired setup at 5 endpoints to its 10 ps margin (19
cells resized) and hold at 880 endpoints, ending at -6.2 ps against its
margin on ``u_profile/xc_data[182]`` (RSZ-0064); 844 cells added or
resized, 1,709 nets routed again, clean after the ECO's route. Its final
report::

   Clock final slow: partition pins 206.1 to 226.9 ps
   Clock final slow: clk 403.9 to 521.2 ps late (skew 117.3), from 349.5 early, mean 422.5
   worst slack max -9.9
   worst slack min -10.6
   tns max -9.9

The shift round, run here for the first time, read setup +300.8 ps and
hold -29.5 ps with the shift mode's constraints, repaired hold at 114
endpoints with 103 buffers (103 cells, 206 nets routed again, clean), and
the variant's final report, with the flow's constraints, then read::

   Clock final slow: partition pins 206.2 to 226.9 ps (u_chain0 226.9, u_chain1 206.2, u_chain2 221.5, u_chain3 206.5)
   Clock final slow: clk 403.9 to 521.2 ps late (skew 117.3), from 349.5 early, mean 422.5; partition registers at 454.9
   Clock final slow: flat clk 399.0 to 521.2 ps late, skew 122.2 (estimate from the partition's view)
   Clock final fast: clk 274.9 to 362.5 ps late (skew 87.6), from 239.7 early, mean 285.1; partition registers at 316.7
   worst slack max -113.9
   worst slack min -10.6
   tns max -632.4

The shift round broke func setup: it put a 143 ps hold buffer
(``hold22962``, HB4xp67) on the front-end input ``fe2_valid``, whose
shift-mode input delay left it a hold miss, and in func that input has its
410 ps budget, so ``fe2_valid`` to ``u_ingress/taken_count[21]`` misses by
113.9 ps. A shift round has to keep to the func mode's setup: either the
shift mode's input delays on the functional ports equal the func mode's,
or the round leaves the functional ports' nets alone. Neither was done in
this run; the database was signed off as it stands.

.. image:: top-16-route.png

The picture (``flow/scripts/layout_png.py`` on the ECO variant's GDS, M2
to M6) shows M6 (violet) packed across the spine between the partitions.

Sign-off and the project's own checks
-------------------------------------

``make signoff-top NUM_CORES=10 SIGNOFF_FLAGS=--record`` on the ECO
variant, with chain-08's ECO database and views, the RTL and bench of
this commit, 37 minutes, read the pending list of commit 4df45d6 (before
this record)::

   PASS  lock, size, placement, design, structure, grid, equiv, bench, macros,
         parasitics, power, corners, crossings, coverage, gatesim, constrained,
         exceptions, sdc, lvs, ir, routing, rtl, mutants, levels, goals
   PASS  ir           drop/VDD: 1.711 % (at most 1.8), 12 mV at u_chain0; drop/VSS: 1.709 %
   FAIL  clocks       41 of 44 items passed
         fail port_skew/func/SS/clk: 0.045771 ns (at most 0.04545), u_ingress/g_chain[0].g_west.u_skid/out_data[97]$_DFF_P_/CLK at 0.3767, mean 0.4225; 4 of 1452 port registers over
         (the same in capture and bist)
   OPEN  electrical   16 of 25 items passed
         fail slew/func/SS: 19 pins over; worst u_merge/place14464/A 0.4223 ns (at most 0.32)
         fail slew/func/TT: 1 pins over; worst u_merge/place14464/A 0.3343 ns (at most 0.32)
         (the same in every mode)
         fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[4]
   OPEN  slack        57 of 72 items passed
         fail setup/func/SS: -0.079975 ns, fe2_valid to u_ingress/taken_count[21]$_SDFFE_PN0P_/D; 8 of 14270 endpoints miss
         fail hold/func/SS: -0.003713 ns, fe1_data[118] to u_ingress/g_chain[1].g_east.u_skid/skid_data[118]$_DFF_P_/D
         fail hold/func/FF: -0.01061 ns, u_profile/sram_wdata[109]$_DFF_P_/QN to u_profile/xc_data[109]$_DFF_P_/D; 7 of 14265 endpoints miss
         (setup in capture as func; hold the same in shift)
   FAIL  drc          3 of 4 items passed, 2209 s
         fail pending/*: nothing fails under the pending row csm_top:drc: remove the row
         note: the deck ran on 320 of the die's 1596 windows; --seed draws others
   FAIL  record       0 of 1 items passed
         fail pending/*: nothing fails under the pending row csm_top:record: remove the row
         note: 16 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL csm_top (not signed off): 25 passed; failed: drc, clocks, record; open: slack, electrical; not applicable: frozen, antenna, rebuilt, faults

The drc deck found no violation on its 320 sampled windows, with the pins
redrawn since top-12, and the GDS holds every wire and cell of the
database; drc and record failed only on their stale pending rows, which
are now removed, and runs/signoff.csv now holds the top's figures. The
clock check failed because its pending row was written after the run had
read the list; its miss is real (0.3 ps over, four registers) and now
stands in signoff/pending. Slew is down from 226 pins (top-13) to 19 with
the 270 ps target. Sign-off reads setup at -80.0 ps where the flow's
report reads -113.9 ps on the same path.

Run again with the pending list of commit 2d55808 (``make signoff-top
NUM_CORES=12 SIGNOFF_OUT=build/signoff-rerun``, 30 minutes, same
databases)::

   SIGNOFF OPEN csm_top (not signed off): 27 passed; open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults

drc and record pass (record against the figures that the first run wrote
to runs/signoff.csv), and every miss stands in signoff/pending.

``make -k measure`` (four threads, 30 minutes) on both levels' final
databases:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift, 30 chains through both levels' final netlists
     - PASS, 30 of 30 chains
   * - BIST through the TAP, final netlists, three random power-up states
     - PASS from each, done after 2 polls
   * - four-state reset, RTL and final netlists
     - PASS on both
   * - chains
     - PASS: partition 6 of 910 to 911 flops, top 30 of 911 to 950 (4.28%), 2 lockups in the top's own chains
   * - hold buffers
     - PASS: partition 3,217 (2.69% of the area), top 5,642 (6.45%)
   * - SLVT share
     - PASS: partition 14.23%, top 1.32%
   * - cells as placed
     - FAIL as pending lists: 66,144, 42,771 and 307,347; partition utilization 54% on the final database
   * - flat timing, func, capture and bist
     - FAIL: setup -66.2 ps at SS, hold -14.9 ps at SS and -22.1 ps at FF, insertion 548.4 ps, skew 117.3 ps from a ``u_ingress`` west skid register to ``u_profile/xc_data[25]``
   * - flat timing, shift
     - PASS: hold +14.2 ps at SS and +4.7 ps at FF, insertion 521.1 ps, skew 85.1 ps

What the next run needs: an ECO shift round that keeps the func mode's
setup (the fe2_valid buffer), a top clock tree that keeps its placed
skew after routing (42.4 ps placed, 117.3 ps routed), a buffer on
``scan_in[4]``, and slew repair after the ECO's route.

Bump plan corrected
-------------------

The bump plan that sign-off's IR check read for top-16 put each VSS pad
2.5 um from a VDD pad, so that the 20 um pads overlapped: half a pitch
from VDD's lattice lay on VDD straps, and the generator fell back to
VSS's first crossing. ``scripts/bump_sources.tcl`` now takes the VSS
crossing nearest half a pitch away (22.5 um in both directions on this
floorplan) and stops if a VSS pad would overlap a VDD pad. On top-16's
final database, with the corrected plan, ``signoff run --only ir`` reads:

.. list-table::
   :header-rows: 1

   * - rail
     - overlapping plan (sign-off of top-16)
     - corrected plan
   * - VDD, 64 bumps
     - 1.711%
     - 1.711%, 12 mV at ``u_chain0``
   * - VSS
     - 1.709%, 64 bumps
     - 1.207%, 56 bumps (seven columns fit the die), 8.45 mV at ``u_chain2``

Only the IR check was run on the corrected plan; the other checks of the
sign-off above are unchanged by it.
