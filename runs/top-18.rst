top-18: the top from a clean checkout
=====================================

The top of the closure build, on chain-10's final views, in the same clean
clone as chain-10 (``build`` a new, empty folder under /var/cache). Its
stages were made by ``make -j1`` of ``top-synth`` through ``top-final``
(the stages of ``signoff-build-top``) at twelve threads (``TOP_CORES``),
synthesis to the tree on commit 1f6b368 and global route on e01de93, and
``make top-eco`` first on e1867d9 (its func round reading the slew repair
of 50285bd) and again on be9290b. No input of an earlier stage changed
between these commits.

What changed against top-17:

* scan: the top flops behind each partition chain are taken along the
  line from the partition's ``scan_out`` pin to the chain's port
  (flow/scripts/scan_stitch.tcl), so that each tail ends at its port;
* placement: one sizing pass on placement parasitics after the Vt
  recovery (flow/scripts/top_post_detail_place.tcl);
* global route: hold repair at the 12 ps margin, bounded by 40 passes and
  3% of the instances in buffers, and a reached bound ends the repair,
  not the stage (the first attempt stopped on RSZ-0060 at the 1% bound,
  below);
* final report: ``make top-final`` times every sign-off mode at both
  corners on the extracted parasitics (``check_final.txt``);
* ECO: the func round sizes up the driver of each net with a load over
  290 ps before its timing repair, and every round is refused if it adds
  a pin over a slew, capacitance or fanout limit in any mode or corner.

::

   Scan stitch: 632 top flops behind partition chains, 5063 in the top's own chains
   Scan stitch: chains of 843 to 844 flops, 2 lockup latches

.. list-table::
   :header-rows: 1

   * - stage
     - minutes
     - setup WNS (ps)
     - hold (ps)
     - clock (SS) and notes
   * - synthesis, floorplan
     - 4.6
     - \-
     - \-
     - 351.216 x 394.200 um
   * - placement
     - 20.6
     - -1.1 (``make top-timing``)
     - \-
     - ideal clocks; 32 cells sized after the Vt recovery (20 in this run's log, 3 pin swaps)
   * - clock tree
     - 8.7
     - \-
     - \-
     - partition pins 178.5 to 185.2 ps, ``clk`` registers 401.1 to 419.7 ps (18.6 ps)
   * - global route, first attempt
     - 34.6
     - \-
     - \-
     - stopped on RSZ-0060 at the 1% hold-buffer bound, hold +9.0 ps against the 12 ps margin
   * - global route and repair
     - 54.8
     - -59.3 to +20.0
     - -22.7 to +12.0
     - 1,371 buffers in 699 slew nets, 941 hold buffers; pins 196.2 to 216.8 ps, registers 424.1 to 447.2 ps (23.1 ps) after balancing; overflow 0, M7 2.98%
   * - detailed route
     - 32.8
     - \-
     - \-
     - 14,636 violations after the first pass, 0 at the end
   * - final report, extracted
     - 11.4, then 2.9 for the mode check
     - -10.8 (flow's SDC)
     - -1.4
     - pins 190.4 to 204.5 ps, registers 400.3 to 442.2 ps (41.9 ps); flat estimate 81.6 ps

runs/top-18-floorplan.png shows the placement (``flow/scripts/layout_image.py``
on 3_place.odb). The diagonal line of ``u_merge`` cells at the east end is
the merge's own 4:1 select of each detector bit, each where the column of
its east-pair pins meets the row of its port (bit 0 at (308, 132) um, bit
128 at (328, 204) um, bit 255 at (347, 275) um), not a buffer chain.

The placed WNS of -1.1 ps (against -45 ps allowed, -78.0 ps in top-17) is
``u_profile/g_lane[4].shift[0]`` to ``u_profile/sram_wdata[77]``, and
the four failing endpoints are all inside the profile engine. No
``scan_out`` path fails at placement.

Global route ran the balancing on its own parasitics and the hold repair
at the 12 ps margin as the flow now stands: the worst branch went from
47.2 ps off its middle to 10.0 ps, the ``clk`` registers' skew at SS
from 18.6 ps after the tree to 23.1 ps, setup from -59.3 ps (116
endpoints, with the 20 ps margin) to +20.0 ps and hold from -22.7 ps
(1,024 endpoints under the margin) to +12.0 ps with 941 buffers, in 23
minutes and without naming an endpoint twice without gain. The first
attempt ran with the 1% buffer bound, reached it at 577 buffers and
+9.0 ps, and RSZ-0060 stopped the stage; the bound is now 3% and a reached
bound ends the repair.

The base's final report times each sign-off mode at both corners
(``check_final.txt``); its first two calls stopped, once on a run-time
Liberty that a Makefile variable defined after its use never built and
once on a segmentation fault in OpenSTA's fanout count
(``sta::CheckFanouts::check``, with no fanout limit set), both fixed:

::

   func slow setup 11.2 hold 10.4 slew 21 cap 0
   func fast setup 229.6 hold -5.5 slew 21 cap 0
   shift slow setup 366.5 hold -0.6 slew 21 cap 0
   shift fast setup 520.7 hold -13.5 slew 21 cap 0
   capture slow setup -10.8 hold 10.4 slew 21 cap 0
   capture fast setup 229.6 hold -5.5 slew 21 cap 0
   bist slow setup 11.2 hold 10.4 slew 21 cap 0
   bist fast setup 229.6 hold -5.5 slew 21 cap 0

The 21 slew pins of the base, their cause (the extracted wire RC of long
spine wires, 20% to 37% above global route's model) and their repair are
in runs/top-18-slew.rst.

ECO
---

``make top-eco`` (first attempt, started on commit e1867d9; its func
round read the slew repair of commit 50285bd, pulled in before the round
began) took the base database, timed every mode and ran the func round
with the slew repair first:

::

   ECO slew: 32 drivers sized up, 31 partition, SRAM, port or flop pins buffered, 3 nets left over the target
   ECO slew left: u_ingress/_0613_ 323.7 ps (SDFHx1_ASAP7_75t_L)
   [WARNING EST-0027] no estimated parasitics. Using wire load models.
   [INFO RSZ-0046] Found 119 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 122 hold buffers.
   ECO check func slow      setup     11.2 ->    -20.9  hold   10.4 ->   10.3  slew 21 -> 4  cap 0 -> 0  lost setup
   ECO check capture slow   setup    -10.8 ->    -20.9  hold   10.4 ->   10.3  slew 21 -> 4  cap 0 -> 0  lost setup
   ECO check func fast      setup    229.6 ->    229.5  hold   -5.5 ->    1.9  slew 21 -> 4  cap 0 -> 0  kept
   ECO check shift fast     setup    520.7 ->    520.7  hold  -13.5 ->  -14.1  slew 21 -> 4  cap 0 -> 0  kept

The slew repair worked (21 pins to 4, each partition pin's first wire now
driven by a BUFx8 beside the pin), but the hold repair after it read the
new nets without parasitics and put hold buffers on the east skid
registers of ``u_ingress`` (``g_chain[3].g_east.u_skid/skid_data[129]``
at -20.9 ps, on an input budget from the front-end ports) that, once
routed, cost 32.1 ps of setup at SS. The round check refused the round,
the variant went back to the base files, and ``make top-eco`` stopped
with exit 2, as it must (40 minutes). The slew repair is now a last
round of its own (``func shift pins slew``), after the timing rounds,
with setup repaired by sizing alone; the pins round would also repair
slew in one intermediate commit (9f103f8), which never ran.

The second attempt (``make top-eco`` on be9290b, from the base database,
rounds ``func shift pins slew``) kept its func round:

::

   ECO check capture slow   setup    -10.8 ->     10.2  hold   10.4 ->   10.4  slew 21 -> 21  cap 0 -> 0  kept
   ECO check func slow      setup     11.2 ->     11.3  hold   10.4 ->   10.4  slew 21 -> 21  cap 0 -> 0  kept
   ECO check func fast      setup    229.6 ->    229.5  hold   -5.5 ->    2.8  slew 21 -> 21  cap 0 -> 0  kept
   ECO check shift fast     setup    520.7 ->    520.7  hold  -13.5 ->  -13.5  slew 21 -> 21  cap 0 -> 0  kept

and its shift round (hold between the clocks with the shift mode's SDC):

::

   ECO check shift fast     setup    520.7 ->    520.7  hold  -13.5 ->    2.8  slew 21 -> 21  cap 0 -> 0  kept
   ECO check shift slow     setup    366.5 ->    366.5  hold   -0.6 ->   10.4  slew 21 -> 21  cap 0 -> 0  kept
   ECO check capture slow   setup     10.2 ->     10.2  hold   10.4 ->   10.4  slew 21 -> 21  cap 0 -> 0  kept

After these two rounds every mode meets setup (+10.2 ps worst, capture at
SS) and hold (+2.8 ps worst, at FF) on the flow's extraction; the 21 slew
pins remain for the slew round. The pins round was kept with every figure unchanged. The machine stopped
during the slew round and its databases were lost, so the slew round's
result is unknown and the top's sign-off and ``make measure`` never ran
on this build. top-19 repeats it with the slew fixed at its cause.

What was not run
----------------

* ``make signoff`` as one command: the stages were made by their targets
  in the clean checkout, and the top's sign-off waits for its ECO.
* The top's sign-off, ``make measure`` and drc with further seeds on the
  top's GDS.
* The wire model of the repair stages from the extraction (the fix of
  runs/top-18-slew.rst at its cause).
