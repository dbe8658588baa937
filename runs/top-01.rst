top-01: first floorplan and placement of csm_top
================================================

The top ran through detailed placement on the views of the placed
partition of chain-03 (LEF and slow Liberty, each corner written in a
session of its own), from the working tree at commit 1f1dc2f with the top
scripts as committed in d41f124 (except the chain ends, below) and the top
RTL as it then stood. It then went through one global route of the placed
database, outside the flow, to read the spine's congestion.

Floorplan
---------

The die follows from the partition's outline (188.352 x 126.360 um), a
2.16 um channel at each die edge, a 10.8 um channel between the two
partitions of a pair and the architecture's 112 um spine::

   Top outline: partition 188.352 x 126.360 um, die 391.824 x 369.360 um

That is 29% more die than the planned 304 x 310 um, all of it from the
partition's size. The four profile SRAMs stand upright in one row across
the middle of the spine. SRAMs 0 and 1 are mirrored, so that their pin
edges face east and those of SRAMs 2 and 3 west, toward the engine in a
24 um gap between SRAMs 1 and 2, with a 10 um channel on every pin side. The pins::

   Top pins: 274 on the west edge, 0.195 um apart on M4 M6     (fe0, fe1)
   Top pins: 274 on the west edge, 0.195 um apart on M4 M6     (fe2, fe3)
   Top pins: 283 on the east edge, 0.384 um apart on M4 M6     (det_*)
   Top pins: 157 on the south edge, 0.129 um apart on M7 M5    (clocks, AHB, TAP, test)

The grid joins each partition's M6 supply pins from M7 straps 10.8 um
apart (cut pitch 0.078 um) and carries 1.6 um M8 and M9 straps, each rail
every 50 um, for the bumps. pdngen put no M5 or M6 inside a partition,
whose abstract blocks M1 to M6.

Synthesis, scan and placement
-----------------------------

::

   38651 design             (csm_profile 20,209 of them)
   Scan swap: 5477 flops swapped, 0 sequential cells left unscanned
   Scan stitch: 5477 flops, 14 synchronizers kept in order
   Scan stitch: chains of 911 to 913 flops, 8 lockup latches
   Vt recovery: 3895 of 9747 SLVT cells to LVT, SLVT now 10.9% of 53527 cells

All 14 ``csm_sync`` pairs stay together in their chains. Chain 5 changes
clock twice (``clk`` to ``hclk`` to ``tck``) and has a lockup at each
change. Tracing the placed database from every ``scan_in`` pin found
chains 0 to 5 of 912 or 913 top flops, and chains 6 to 29 each through
one partition chain (911 flops) and one top flop, 912 in all, so the
top's chains are within 0.2% of each other. This run still ended the
top's own chains on a lockup latch as well; the flow now ends them on a
buffer, since a latch that opens at the falling edge would leave no room
for the 4 ns output budget in shift.

After detailed placement (46,277 cells, 5,501 scan flops, 12.6% SLVT)::

   worst slack max -633.1
   tns max -103051.9

``hclk`` and ``tck`` meet with 709 and 460 ps to spare. The worst
``clk`` path is ``u_profile/stage2_mean[20]`` to
``u_profile/sram_wdata[27]``: the averaging step (difference, shift by
``avg_shift``, sum and saturation) takes about 1,000 ps of logic in one
cycle, and about 300 ps more go to three repeaters carrying the operand
across the SRAM row. The profile engine's cells spread over the 190 um of
the row, because its four SRAMs do.

Congestion
----------

Global routing of the placed database (M2 to M7, five rip-up rounds
instead of fifty, which would have taken about an hour)::

   M2    1097042   374854   34.17%   6 / 1 / 41069
   M4    1052052   323535   30.75%   7 / 1 / 50010
   M6     804937   348758   43.33%   6 / 0 / 20342
   M7     838410    35576    4.24%   1 / 4 / 78
   Total 6287870  1785480   28.40%  22 / 15 / 122722

Half of the overflow lies in the spine between x = 120 and 280 um, on the
horizontal layers around the profile SRAMs and engine, and most of the
rest at the partitions' pin edges. M7 is almost unused. The spine as
sized for a 15,000-cell top does not carry a 46,000-cell top whose engine
alone has 20,000 cells.

.. list-table::
   :header-rows: 1

   * - figure
     - result
     - target
   * - die
     - 391.8 x 369.4 um
     - about 304 x 310 um
   * - cells as placed (top only)
     - 46,277
     - 15,000 planned, 30,000 limit
   * - WNS, TNS at placement
     - -633 ps, -103 ns
     -
   * - SLVT share
     - 12.6%
     - at most 28%
   * - chains
     - 30 of 912 to 913 flops
     - at most 1,000, within 5%
   * - global-route overflow
     - 122,722
     - 0

The picture (top-01-place.png, made by ``flow/scripts/layout_image.py``)
shows the four partitions in dark grey, the ingress (green) at the west
end of the spine, the merge (purple) at the east end, the profile engine
(brown) around its SRAMs, and the register file, crossings and TAP
(blue, orange, cyan) west of the engine. Cell area as placed is
5,991 um2.

Not run: the clock tree and everything after it. Timing uses the
partition's placed abstract with an ideal clock inside it, so it is an
estimate.
