top-12: the first routed top
============================

The top ran from synthesis through the clock tree at commit f9a1633,
global route at commit 54c4809 and detailed route with the setting of
commit 9d612b8 (the settings below), with the RTL of commit 8be444f, the upright SRAM row of top-11, the clock trees of
commit a341435 and the partition views of chain-06's ECO database
(variant ``eco2h``, its LEF 181.008 x 121.500 um).

A first attempt on the floorplan of top-10, with the profile SRAMs turned,
stopped at pin access in global route (DRT-0073 on ``rd_out[0]`` of all four
SRAMs, as top-11 records), so the run started again from the floorplan of
top-11.

Placement
---------

::

   Top outline: partition 181.008 x 121.500 um, die 377.568 x 411.480 um
   Scan swap: 5631 flops swapped, 0 sequential cells left unscanned
   Scan stitch: chains of 911 to 939 flops, 2 lockup latches
   Cells: 42657 placed, 5693.6 um2, 5655 scan flops
   worst slack max -50.1
   tns max -574.5

All 43 failing endpoints lie inside ``u_profile``, from the per-tap mean
(``stage2_mean``) to the SRAM write data, as in top-09. The same RTL on
the turned floorplan of top-10 placed at -24.6 ps; the upright row puts
the engine's region between the inner SRAM pair, farther from the SRAMs'
pins at their outer sides.

Clock tree
----------

::

   Clock tree: trunk and H to 4 partition pins, 10 buffers
   Clock tree: padded to 455.9 ps with 429 buffers
   Clock repaired slow: partition pins 222.6 to 228.0 ps (u_chain0 227.9, u_chain1 222.6, u_chain2 228.0, u_chain3 222.6)
   Clock repaired slow: clk 431.6 to 465.2 ps late (skew 33.6), from 375.9 early, mean 420.1; partition registers at 455.9
   Clock repaired slow: sram 420.9 to 421.5 ps late (skew 0.6), from 369.5 early, mean 395.5; partition registers at 455.9
   Clock repaired slow: flat clk 415.4 to 491.0 ps late, skew 75.6 (estimate from the partition's view)
   Clock repaired slow: SRAM lead on registers nearby 24.7 to 31.1 ps

The west pair of partition pins is 3 ps over the 225 ps budget. The tree's
repair left setup at -77.0 ps and hold at +11.9 ps on placement
parasitics. The setup misses are clock-gating checks at the ingress's
skid buffers for the east partitions, whose enable comes from the
front-end port through a gate::

   fe1_valid (in) -> u_ingress/g_chain[1].g_east.u_skid/_1042_ (OA21x2)
     -> u_ingress/g_chain[1].g_east.u_skid/u_main_gate/u_icg/ENA
   input external delay 410.0 after the registers' mean arrival (541.5 ps)
   ICG clock at 184 ps after the edge, library setup 54.1 ps
   slack -137.8 ps before repair

The port budget counts from the registers' mean clock arrival, but the
clock gate sits at the head of its branch, about 300 ps earlier. The
enable needs a register between the port and the gate (or the skid's
registers a hold mux instead of a gate); that is an RTL change for the
next run.

Global route
------------

No overflow (21.2% of the tracks). Its repair was first run as in the
partition: the hold repair stalled for over 20 minutes on one scan input,
``u_profile/xc_data[241]/SI``, at -9.2 ps, adding about 25 buffers a minute
elsewhere, with a hold margin of 12 ps and again of 2 ps. The stage now
repairs nothing (``SKIP_INCREMENTAL_REPAIR``), and the tree's repair stands.

Detailed route
--------------

The first detailed route stalled from the 11th pass on at about 1,700
violations, which the 12th to 14th passes did not move::

   [INFO DRT-0199]   Number of violations = 20160.
   [INFO DRT-0199]   Number of violations = 4451.
   [INFO DRT-0199]   Number of violations = 3662.
   ...
   [INFO DRT-0199]   Number of violations = 1704.

The report of the 10th pass has 1,665 'Rect Only' violations, nearly all at
x = 0 between y = 120 and 290 um, the front-end pins of the west edge on M4
and M6. ``top_pins.tcl`` draws every pin 2 track widths wide across the
edge and 0.3 um along it. That suits the south edge, whose pins are on the
vertical layers M5 and M7, but on the west and east edges the layers are
horizontal, so the pin is a short upright bar that each wire meets at a
right angle, and the rule allows rectangles only. The east edge's pins
showed only a few, and the south edge 56. We stopped that route and ran
it again with 15 passes at most (``DETAILED_ROUTE_END_ITERATION``); the
fix is a pin 0.3 um across the edge and 2 track widths along it on the west
and east edges, for the next run.

Final database
--------------

The second route ended after its 15 passes with 1,699 violations, 1,665
of them the same 'Rect Only' at the west pins, 28 metal spacing and 6
end-of-line keep-outs. The final report reads, with each corner on the
extracted parasitics::

   Clock final slow: partition pins 197.2 to 199.9 ps (u_chain0 198.4, u_chain1 197.2, u_chain2 199.9, u_chain3 198.3)
   Clock final slow: clk 379.6 to 500.3 ps late (skew 120.6), from 327.5 early, mean 403.7; partition registers at 427.9
   Clock final slow: sram 396.8 to 409.7 ps late (skew 12.8), from 347.6 early, mean 379.1; partition registers at 427.9
   Clock final slow: SRAM lead on registers nearby 21.6 to 51.6 ps
   worst slack max -117.1
   worst slack min -40.1
   tns max -2909.8

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - hold WNS (ps)
     - note
   * - placement
     - -50.1
     - \-
     - TNS -575 ps, 43 endpoints in ``u_profile``
   * - tree, before repair
     - -219.1
     - -52.0
     - ingress clock-gate enables from the front-end ports
   * - tree, repaired
     - -77.0
     - +11.9
     - placement parasitics
   * - global route
     - \-
     - \-
     - overflow 0, no repair
   * - routed and extracted
     - -117.1
     - -40.1
     - 1,699 routing violations, 1,665 at the west pins

The worst setup path runs from ``u_profile/sram_wdata[197]`` to
``u_profile/bist_group_mismatch[12]``, the BIST compare beside the SRAMs,
and the worst hold path from ``u_profile/bist_group_mismatch[55]`` to
``u_profile/xc_data[114]``, so the engine's SRAM side lost most between the
tree and the extracted database: routing moved the register clock skew of
the top from 33.6 ps to 120.6 ps at SS, with no repair after the tree.
The top's trunk reaches the partition pins at 197 to 200 ps, inside the
225 ps budget.

.. image:: top-12-route.png
   :alt: routed csm_top with its four partitions, M2 to M6

Measured by the project's own scripts on this database: 42,657 cells as
placed (307,233 with the partitions), 4,947 hold buffers or 5.7% of the
top's cell area, 1.29% SLVT cells, 30 chains of 911 to 939 flops at the
top's ports. The sign-off run of this database and the rest of the
project's own checks (flat timing, scan shift, BIST, four-state reset)
are recorded in runs/top-12-signoff.rst.
