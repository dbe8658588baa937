chain-05: the fixes of chain-04, from the tree on
================================================

This run took the placed database of chain-04 again, with the back end of
commit f2c2079: ``global_connect`` ahead of the tree's dont_touch marks, a
buffer at each ``scan_out`` pin, a leading branch for the chain-end
latches, and repair margins of 25 ps for setup and 12 ps for hold. It took
7 minutes for the tree, 14 for global route, 26 for detailed route and
6 for the final report.

.. image:: chain-05-route.png
   :alt: routed csm_chain, M2 grey, M3 blue, M4 green, M5 orange, M6 purple

The SRAM row stands along the north edge, set A to the west and set B to
the east, and the pins lie along the south edge.

The tree is that of chain-04 with one more branch, 369 cells::

   Clock tree: sram 8 sinks on 4 leaves
   Clock tree: latch 6 sinks on 3 leaves
   Clock tree: 3 roots, 8 trunk buffers, 23 branches
   Clock tree: padded to 282.5 ps with 62 buffers

and after routing, with extracted parasitics::

   Clock final slow: register insertion 212.1 to 294.9 ps, 277.9 ps from the pin's arrival of 16.9 ps
   Clock final slow: sram insertion 194.7 to 237.3 ps, 220.4 ps from the pin's arrival of 16.9 ps
   Clock final slow: skew 100.2 ps over registers and SRAMs, 82.8 ps over registers
   Clock final slow: SRAM lead on registers nearby 22.9 to 40.3 ps
   Clock final fast: skew 55.9 ps over registers and SRAMs, 47.3 ps over registers

The latest flop is 277.9 ps from the partition's clock pin, inside the
280 ps budget, and 294.9 ps from the port when the SDC's BUFx4 driving
cell is counted. Sign-off reads a mean insertion of 248.7 ps, a skew of
47.4 ps, a port skew of 30.2 ps against 45.45 and a clock slew of
42.5 ps.

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - added
   * - tree built, before repair
     - -52.3
     - -2,125
     - -69.3
     - 369 clock cells, 6 port buffers
   * - tree repaired
     - 24.9
     - 0
     - 11.7
     - 33 buffers, 2,953 hold buffers
   * - global route, repaired
     - 23.9
     - 0
     - 12.0
     - 98 buffers, 183 hold buffers
   * - routed and extracted
     - 13.7
     - 0
     - 4.0 (3.2 in sign-off)
     - \-

Global route again found no overflow (20.8% of the tracks), and detailed
routing ended clean after four passes (18,022, 1,996, 1,277, 34, then 0).
Routing took 10 ps of setup and 8 ps of hold from global route's figures,
so the margins held. The final database has 3,141 hold buffers, 229 um2
or 2.64% of the cell area, and 12.0% of its cells are SLVT (both from the
project's own scripts).

Sign-off
--------

Slack, clocks, grid and electrical's port buffers now pass. Their pending
rows failed the run as stale, and these remained:

::

   fail slew/func/FF: 6 pins over; worst u_xbar/_5152_/A1 0.3224 ns (at most 0.32), u_xbar/_5151_/C 0.3223 ns (at most 0.32)
   fail drop/VDD: 0.63157 % (at most 0.5), 4.42 mV at clock_sram_leaf_289 (42.552, 124.47)
   fail drop/VSS: 0.67514 % (at most 0.5), 4.73 mV at clock_sram_leaf_289 (42.552, 124.2)

The slew is one net, ``u_xbar/net9981``, a BUFx10 with 67 loads that
global route's repair left just under the limit. The drop is new only
because chain-04 could not count it. It peaks at the core's north edge,
in the pin channel of SRAM bank 2, where the rows run only between
macros. We did not look further into the grid. structure
(``xc_beat[3:0]``), rtl (68 registers of ``u_fft``) and record are as in
chain-04.

Fix that followed
-----------------

We removed the three stale rows from the pending list. For the slew we
tried a margin of a tenth of the limit in repair from the tree on
(``SLEW_MARGIN = 10``) and ran again from global route. Its repair found
nothing to fix, since global route timed that net under 288 ps at both
corners, so the run would have repeated this one. We stopped it in
detailed routing and dropped the setting. The net needs splitting before
routing, or its driver upsized in an ECO on this database. The drop needs
the partition's grid near the SRAM channels, not the back end.

With those rows gone, sign-off on the same database reads::

   SIGNOFF OPEN csm_chain (not signed off): 23 passed; open: rtl, structure, ir, electrical, record; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Not run here: the flat timing of the block, the scan shift simulation and
the project's chain check, which need the top. The routed views for the
top (``make chain-views-final``) were written from this database.
