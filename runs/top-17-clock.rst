top-17-clock: the top's clock tree on M6 and M7, balanced again at global route
================================================================================

The top ran in its own build folder (pd1) on a copy of top-16's databases
up to placement (the same RTL, partition views of chain-08's ECO database,
placed at -39.3 ps), so that only the tree and the stages after it were
redone. The tree and global route were ``make top-cts`` and ``make
top-grt`` (``WORK_ROOT=... NUM_CORES=6``), at commit ec6f451, and detailed
routing ``make top-route``. ``make top-final`` then began global route
again, because top_grt_pre.tcl had changed after that stage (only its
hold report after the repair, commit e524bf6); it was stopped, and the
final report was made by the flow's ``do-finish`` on the routed database.
The ECO was not run.

Cause
-----

In top-16 the tree came out at 42.4 ps of register skew on placement
parasitics and 116.9 ps after routing. We read the same tree at each
stage in scratch sessions, pin by pin from the port to every register, to
see where the arrivals moved.

1. The tree was built and balanced on an M5 wire model (19.3 ohm/um), but
   the clock nets routed on M2 to M7 (21% of their length on M2, 25% on
   M3, 23% on M4). Registers behind long horizontal hops that the router
   put on M6 (11.9 ohm/um), the west skid registers of ``u_ingress`` among
   them, came out up to 35 ps earlier than placed, and registers behind
   hops into the engine on M5 and lower up to 54 ps later. Per register,
   the placed arrivals and the routed ones correlated at 0.33.
2. Global route detoured clock nets through the packed spine. On the same
   tree, global route of the clock nets alone on an empty grid gave a
   register skew of 57.3 ps at a mean of 430.0 ps; routed among the
   signals, 86.7 ps at 454.5 ps, and single trunk hops grew by up to 37 ps.
   Global-route parasitics of the stock layer range correlated with the
   routed result at 0.84, so a balance on them keeps most of its value
   after routing, while one on placement parasitics does not.
3. Pads were counted from each branch's latest register only, so a branch
   with a wide window stood early.
4. The tree's cells stayed PLACED, and the legalizer moved them among the
   1,770 cells that global route's repair added.

Fix
---

- Clock nets above the leaves route on M6 and M7 alone
  (``set_routing_layers -clock`` in top_grt_pre.tcl, ``TOP_CLOCK_LAYERS``).
  The two have nearly the same resistance, so the delay of a wire does not
  depend on which the router gives it, and the tree's wire model takes M6
  as horizontal and M7 as vertical (``set_wire_rc -clock -layers``).
- Each branch (unit buffer or SRAM leaf) is balanced on the middle of its
  window, from its earliest arrival with the early derate to its latest
  with the late derate, against the middle of the partitions' window,
  first with whole pads and then with threshold-voltage steps of single
  pads (RVT, LVT, SLVT on one footprint).
- The tree's cells are FIRM from the end of the balance on.
- At global route the same balance runs again on global-route parasitics,
  after repair_design and before setup and hold repair, and there it also
  takes pads out. Its edits go through the resizer's commands
  (``insert_buffer``, ``remove_buffers``): an edit through odb, or a
  ``global_connect``, on global-route parasitics stopped the next
  ``repair_timing`` with EST-0104 in scratch sessions. The supplies of the
  new pads are connected after the repair.
- Hold repair at global route aims at the flow's 12 ps margin with no pin
  left out (``TOP_GRT_HOLD_SKIP`` and ``TOP_GRT_HOLD_MARGIN`` are gone),
  still bounded to 40 passes and 1% of the instances in buffers.

Tried and left out:

- A non-default rule of double spacing on M6 and M7 for the clock nets
  above the leaves. Global route then dropped the rule net by net where
  the nets cross the SRAM row, at gcell edges of two tracks::

     [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clock_clk_free_head_net_207

  56 nets in two rounds, and each drop restarted the router's 30 overflow
  rounds; a run with the rule on every such net had not ended after 30
  minutes. With the rule on M7 alone, or on the 128 nets longer than
  10 um alone, it was still in its overflow rounds after 10 minutes.
- Routing the clock first and then the signals around it. The clock nets
  route alone in 5 to 7 s (``set_nets_to_route``, or the signal nets made
  special), but an incremental route of the rest then crashes in
  ``grt::GlobalRouter::addDirtyNet`` (signal 11) on every net that the
  first route did not know. The clock is routed among the signals, and
  the balance at global route takes in the detours instead.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure (SS, late derate unless stated)
     - top-16
     - top-17-clock
   * - register skew after the tree, placement parasitics
     - 42.4 ps (430.6 to 473.0)
     - 19.8 ps (417.9 to 437.7)
   * - register skew at global route, its parasitics
     - not reported
     - 31.5 ps (444.6 to 476.1)
   * - register skew routed, extracted
     - 116.9 ps (403.9 to 520.8)
     - 48.8 ps (427.1 to 475.9)
   * - register skew routed at FF
     - 87.1 ps
     - 61.4 ps
   * - port skew at SS, sign-off (clk, func)
     - 45.8 ps, 4 registers over 45.45 ps
     - 29.3 ps, none over
   * - partition pins routed
     - 204.9 to 226.7 ps
     - 214.7 to 222.4 ps
   * - flat skew, estimate from the partition's view, routed
     - 123.1 ps
     - 87.7 ps
   * - SRAM lead on registers nearby, routed
     - not reported
     - 30.5 to 46.8 ps
   * - hold repair at global route
     - margin 0, one pin left out, -2.9 ps at its end
     - margin 12 ps, no pin left out, +9.4 ps at its end (RSZ-0064)
   * - setup after global route
     - +19.9 ps
     - +17.5 ps
   * - overflow at global route
     - 0
     - 0
   * - detailed route
     - clean after 8 passes
     - clean after 6 passes (17,655 violations in the first)
   * - setup, hold in the final report, before the ECO
     - -23.6 ps, -26.4 ps
     - -19.0 ps, -6.0 ps

Report lines
------------

After the tree (4_1_cts.log)::

   Clock tree: cts balanced, worst branch 5.8 ps off its middle
   Clock cts slow: partition pins 192.5 to 196.0 ps (u_chain0 195.9, u_chain1 192.5, u_chain2 196.0, u_chain3 192.5)
   Clock cts slow: clk 417.9 to 437.7 ps late (skew 19.8), from 364.0 early, mean 401.5; partition registers at 423.9
   Clock cts slow: flat clk 385.3 to 459.0 ps late, skew 73.7 (estimate from the partition's view)
   Clock cts slow: SRAM lead on registers nearby 39.6 to 40.7 ps
   worst slack max 20.1
   worst slack min 11.8

At global route (5_1_grt.log), where the branches stood up to 28.3 ps off
their middle as built::

   Clock tree: round 0, 47 pads added, 24 taken out
   Clock tree: grt balanced, worst branch 10.8 ps off its middle
   Clock grt slow: partition pins 218.0 to 229.5 ps (u_chain0 218.0, u_chain1 229.5, u_chain2 218.0, u_chain3 229.5)
   Clock grt slow: clk 444.6 to 476.1 ps late (skew 31.5), from 388.2 early, mean 429.2; partition registers at 457.4
   Clock grt slow: flat clk 405.7 to 492.5 ps late, skew 86.8 (estimate from the partition's view)
   Clock grt fast: clk 275.7 to 326.4 ps late (skew 50.7), from 241.6 early, mean 281.3; partition registers at 315.3
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 554 hold buffers.
   Took 630 seconds: repair_timing ... -hold -max_passes 40 -max_buffer_percent 1 -verbose

Global route had no overflow (21.3% of the tracks, M7 3.4%).

The final report of the routed database (6_report.log)::

   Clock final slow: partition pins 214.7 to 222.4 ps (u_chain0 222.4, u_chain1 220.7, u_chain2 214.7, u_chain3 220.6)
   Clock final slow: clk 427.1 to 475.9 ps late (skew 48.8), from 371.4 early, mean 416.9; partition registers at 450.3
   Clock final slow: hclk 424.1 to 458.7 ps late (skew 34.6), from 373.8 early, mean 423.3; partition registers at 450.3
   Clock final slow: sram 397.7 to 410.3 ps late (skew 12.6), from 349.2 early, mean 381.0; partition registers at 450.3
   Clock final slow: flat clk 397.7 to 485.4 ps late, skew 87.7 (estimate from the partition's view)
   Clock final slow: SRAM lead on registers nearby 30.5 to 46.8 ps
   Clock final fast: clk 266.0 to 327.3 ps late (skew 61.4), from 233.0 early, mean 273.2; partition registers at 310.6
   worst slack max -19.0
   worst slack min -6.0

Of the clock wire above the leaves, 78% lies on M6 and M7 after detailed
routing (42.4% and 35.6%), the rest mostly on M5 and M4 at the pins; the
leaf nets lie on M2 and M3 (97%). Of all the clock wire, leaves
included, 42.0% lies on M6 and M7, against 5.2% in top-16. The worst
setup path of the routed database is ``u_mbist_ctrl/g_sram[3].select`` to
``u_profile/bist_group_mismatch[63]``, the worst hold path the input
``fe2_valid`` to its west skid register.

Sign-off's clock check
----------------------

``signoff run -j 6 --only clocks`` on the routed database of this run
(the base variant, before any ECO; results, partition and views under
build/ of this build folder), 13 minutes::

   PASS  port_skew/func/SS/clk: 0.029326 ns (at most 0.04545), scan_out_flop_20/CLK at 0.4462, mean 0.4169; 0 of 1452 port registers over
   PASS  port_skew/func/TT/clk: 0.033391 ns (at most 0.04545)
   PASS  port_skew/func/FF/clk: 0.034239 ns (at most 0.04545)
   PASS  slew/func/TT: 26.88 ps (at most 60)
   FAIL  clocks       44 of 45 items passed, 773 s
         fail pending/*: nothing fails under the pending row csm_top:clocks: remove the row

The same in capture and bist; in shift every clock passes its 0.5 ns.
The west skid registers of ``u_ingress``, 45.8 ps early in top-16, no
longer lead the list, and the worst port register now stands 29.3 ps
after the mean. The one failure is the pending row, which the ECO's
database must confirm before it is removed. The check reads
clock_skew_ns 0.0813 and clock_latency_ns 0.4234 as figures.

Hold repair at global route
---------------------------

The repair started at 810 endpoints and -14.7 ps, met every endpoint by
its 120th iteration, and ended at its pass bound after 630 s with every
endpoint met and one, ``u_profile/stage2_old[59]`` (SI), at +9.4 ps
against the 12 ps margin, where it had stood since its 520th iteration.
It did not run on without end as in top-16.

We read that endpoint at the fast corner on a fresh global route of the
saved database (where it read +13.9 ps). The launch register
``u_profile/sram_wdata[58]`` hangs on the stage 3 gate and is clocked at
254.3 ps; the capture register on the stage 2 gate at 306.9 ps, 52.6 ps
later. The capture clock is late: the register trunk reaches the stage 2
gate over a long hop (42.0 ps of wire and a 127 ps slew at the gate at FF),
while the launch branch carries its delay in pads. Wire delay hardly
shrinks at FF and a pad's does, so two branches balanced at SS part by up
to 50 ps at FF. Setup at the endpoint is +671 ps, so no candidate buffer
breaks setup there; three hold buffers already stand on the path, and the
path's first net also feeds a second load.

Not done or not checked
-----------------------

- The fast-corner skew (50.7 ps at global route, 61.4 ps routed) comes
  from the long hops of the register trunk to gates placed at their
  subtree's centroid. They were not shortened or given repeaters in this
  run, and the balance reads the slow corner alone.
- Setup after global route is +17.5 ps, 2.4 ps short of top-16's +19.9 ps:
  hold repair at the 12 ps margin added 554 buffers, against 256 at a
  margin of 0 in top-16.
- The east partition pins read 229.5 ps at global route, over the 225 ps
  budget, and 11.5 ps after the west pair, over the 8 ps share of the
  split in doc/floorplan.rst. Routed they read 220.6 to 222.4 ps and the
  four pins lie within 7.7 ps, but the margin is thin and nothing in the
  flow balances the legs.
- The ECO was not run, so the routed figures above are those of the base
  variant. Of sign-off only the clock check ran; the flat timing script
  (``make measure``) did not run, so the flat skew here is the final
  report's estimate from the partition's view.
- The SRAM lead on the registers nearby reads 46.8 ps on one profile SRAM
  after routing, over the floorplan's 40 ps: the balance sets each SRAM
  leaf's window, not the lead on the registers beside it.
- The balance was checked at global route in scratch sessions on top-16's
  and this run's tree databases, not committed; the figures of this
  record come from the flow's own logs.
