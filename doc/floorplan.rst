Rondavel-CSM floorplan
======================

The block is four identical hardened partitions (``csm_chain``) around a
horizontal spine that holds the top's own logic. Each partition keeps its
eight 256x32 SRAMs along its outer long edge and every pin on its inner long
edge, facing the spine. The spine holds the input stage at its west end, the
profile engine with its four 256x256 SRAMs in the middle, and the output
merge at its east end. The sizes and margins below are those behind the
flow's floorplan, pin, clock and power grid scripts, and the function,
clocks and modes are in the Rondavel-CSM specification.

Figures marked (estimate) rest on the first cell count, on the SRAMs'
abstract and typical-only Liberty, or on a hand calculation. They are
replaced by measured figures as runs come in, and the run records in runs/
say which.

Partition outline
-----------------

The first estimate of a partition is about 26,000 cells at about 0.16 um2
each, and eight SRAMs of 8.36 x 42 um. On this kit the cell area grows by 8
to 24% from the scan netlist to the routed database (repair, hold buffers,
the clock tree), and the 54% utilization is judged on the final database.
We therefore size the core for 15% growth.

.. list-table::
   :header-rows: 1

   * - step
     - arithmetic
     - result
   * - cells as placed (estimate)
     - 26,000 x 0.16 um2
     - 4,160 um2
   * - cells on the final database (estimate)
     - 4,160 x 1.15
     - 4,784 um2
   * - SRAMs
     - 8 x 8.36 x 42 um
     - 2,809 um2
   * - core at 54%
     - (4,784 + 2,809) / 0.54
     - 14,061 um2
   * - core at 1:1.5
     - height sqrt(14,061 / 1.5), width 1.5 times that
     - 145.2 x 96.8 um
   * - core on the grid
     - height up to 180 row pairs of 0.54 um, width up to 337 steps of
       0.432 um (the common grid of the site and the M5 tracks)
     - 145.6 x 97.2 um, 14,151 um2
   * - first outline
     - core plus 1.08 um on each side for the pins and the row ends
     - 147.7 x 99.4 um

At the ends of the kit's growth range the final utilization is
(4,160 x 1.08 + 2,809) / 14,151 = 51.6% and (4,160 x 1.24 + 2,809) / 14,151
= 56.3%, so either end stays within 2.6 points of 54%. Sized on its placed
area alone (6,969 / 0.54 = 12,905 um2), the same partition would end at 57
to 62%.

The outline script repeats this derivation from the synthesized netlist on
every run (cell area, the scan flops' extra area and the lockup latches,
then the same growth and utilization) and prints each step. The outline is
derived again from the first placed run, with its cell area in place of the
estimate. That run's record in runs/ keeps the result, and the size is then
frozen in the partition's flow configuration (``CHAIN_CORE_SIZE``), because
the top floorplan depends on it.

Outline at RTL freeze
---------------------

The first routed runs replaced the estimate. From the scan netlist of
chain-05 (8,291 um2) to its final database (8,666 um2) the cells grew by
4.5%, not 15%, and that partition ended at 50.1%. Since then the outline
script uses a growth of 1.05. At four lanes chain-06 came out at 53.99% on a
core of 178.848 x 119.340 um. The partition is built at two lanes, and
chain-09 derived its outline again from the two-lane netlist (6,361 um2 of
cells, 4,894 flops, 358 um2 more for scan): (6,719 x 1.05 + 2,809) / 0.54 =
18,267 um2 of core, 165.888 x 110.700 um on the grid. On its final database
the partition holds 7,081 um2 of cells and 2,809 um2 of SRAM over 18,364 um2
of core, 53.9%. These are the outlines for RTL freeze, as the flow draws
them (die area in the databases of chain-09 and top-17):

.. list-table::
   :header-rows: 1

   * - level
     - core (um)
     - die (um)
     - die area (um2)
     - source
   * - ``csm_chain``
     - 165.888 x 110.700, from (1.080, 1.080) to (166.968, 111.780)
     - 168.048 x 112.860
     - 18,965.9
     - chain-09, 53.9% on the final database
   * - ``csm_top``
     - 349.056 x 392.040, from (1.080, 1.080) to (350.136, 393.120)
     - 351.216 x 394.200
     - 138,449.3
     - top-17: four partitions, the channels and the 164 um spine

The partition's core is held at that size in its flow configuration
(``CHAIN_CORE_SIZE``), so that a later synthesis does not move the top's
floorplan. A netlist that grows or shrinks by more than about 2% of the
cell area moves the final utilization out of the 1 point tolerance and
needs the outline derived again.

SRAM row
--------

In the frame of the partition, its pins are on the south edge and its SRAMs
along the north edge, the long edge away from the spine. The eight SRAMs
stand upright (42 um tall) in one row. Set A (banks 0 to 3) starts at the
west end and set B (banks 4 to 7) at the east end. The macro has all its
pins on one 42 um side. Set A is therefore mirrored about the y axis (MY)
and set B is placed as drawn (R0), so that each pin edge faces the middle of
the row, where the crossbar and the butterfly sit. Neither set is flipped
about the x axis. That keeps the read data pins at the south end of each pin
edge, nearest the crossbar registers, and the clock, address and controls at
the north end.

Each SRAM has a 6 um channel on its pin side. Its 75 signal pins need about
2.1 um of vertical tracks there (M3 and M5 give 48.6 tracks per um, less the
router's 25%), and the rest holds the collar's muxes and the hold buffers of
the SRAM inputs. A 1 um halo keeps rows off the other three sides.

.. list-table::
   :header-rows: 1

   * - part of the row
     - arithmetic
     - width
   * - SRAMs
     - 8 x 8.36 um
     - 66.9 um
   * - pin channels
     - 8 x 6 um
     - 48.0 um
   * - middle of the row, between the sets
     - 165.9 - 114.9 um
     - 51.0 um

These widths are those of the frozen core (165.888 x 110.700 um). The row
takes 42 um of the 110.7 um core height and leaves about 68.7 um below it
for the datapath and the registers along the pin edge. On the first outline
(145.6 x 97.2 um) the middle of the row was 30.7 um and 55 um were left
below it. The partition's M5 and M6 straps (4.32 um pitch) cross every
SRAM, at least two of each net over each macro, so they reach its M4 supply
bars without a ring.

Partition pins
--------------

All 1,068 signal pins lie on the south edge of the 168.048 um outline,
spread evenly over it less 2 um at each corner, which puts them
(168.048 - 4) / 1,067 = 0.154 um apart from x = 2.0 to 166.0 um. Each sits
on the nearest M5 track (0.048 um, so about 3.2 tracks a pin). One abstract
serves all four positions, and the top mirrors the south pair about the x
axis only, so the order from west to east is the same at all four.

.. list-table::
   :header-rows: 1

   * - group, west to east
     - pins
     - reason for the place
   * - ``in_*``, ``cfg_*``
     - 155
     - the ingress sits at the west end of the spine
   * - ``rst_n``, ``test_mode``, ``scan_en``, ``bist_*``
     - 14
     - from the reset pipeline and the BIST controller in the spine
   * - ``xp_*`` controls
     - 22
     - next to the exchange data
   * - ``xp_data[i]`` beside ``xc_data[i]``, then the two noise buses
     - 544
     - the engine in the middle of the spine adds and returns each bit in
       one slice
   * - ``xc_valid``, ``xc_beat``, ``sts_*``
     - 39
     - status goes to the spine's middle
   * - ``out_*``
     - 281
     - the merge sits at the east end of the spine
   * - ``clk``
     - 1
     - the middle of the edge, where the top's tree arrives
   * - ``scan_in[k]``, ``scan_out[k]``
     - 12
     - at the sixths of the edge, where the stitching starts and ends the
       chains of each column of flops

Top floorplan
-------------

The top places the four partitions as follows.

.. list-table::
   :header-rows: 1

   * - instance
     - place
     - orientation
     - pin edge faces
   * - ``u_chain0``
     - north-west
     - R0
     - south
   * - ``u_chain1``
     - north-east
     - R0
     - south
   * - ``u_chain2``
     - south-west
     - MX
     - north
   * - ``u_chain3``
     - south-east
     - MX
     - north

The south pair is mirrored about the x axis so that all four pin edges face
the spine, and each partition keeps set A to the west. A partition routes
M1 to M6, which leaves the top only M7 over it, and M7 is vertical. All
east-west top wires therefore run in the spine, and north-south wires may
cross a partition on M7.

**Spine.** The spine's height is set by the east-west wires that cross a
vertical cut through it. The worst cut is near the die's middle, between
the two pairs of partitions, where the through traffic and the engine's
buses overlap. Counted from the partition's pins and the top's units:

.. list-table::
   :header-rows: 1

   * - wires across the middle cut
     - arithmetic
     - wires
   * - input streams and configuration of the east pair, from the ingress
       at the west end
     - 2 x (137 + 18)
     - 310
   * - output streams of the west pair, to the merge at the east end
     - 2 x 281
     - 562
   * - status and BIST of the partitions on the far side of their unit
     - 2 x 45
     - 90
   * - commands of the east pair, to the engine
     - 2 x 294
     - 588
   * - result broadcast, one net a bit to all four partitions
     - 256 + 16 + 5
     - 277
   * - read data of one SRAM pair to the read select, and the write data,
       address and controls to the other pair
     - 256 + 256 + 20
     - 532
   * - all
     -
     - 2,359

The first plan counted about 1,860 here for a top of 15,000 cells. The top
places at about 47,000 cells (the engine alone about 29,000), and the spine
of 112 um with the SRAMs upright in a row overflowed at its first global
route (122,722, half of it around the SRAMs and the engine). The placer
there also spread the engine over the 190 um of that row, and the worst
path took about 300 ps of repeaters to cross it.

A profile SRAM (33.25 x 84 um) blocks M1 to M4 and has all its 523 signal
pins on one 84 um edge, on M4, each 0.024 um square and 0.144 um apart. It
must stand upright (R0 or MY). Turned on its side, a pin can only be
reached through a V4 via, whose M4 enclosure (0.046 x 0.024 um) is wider
than the pin and lands on the macro's M4 obstruction, so the router finds
no access point at all (runs/top-11.rst). Upright, the wire leaves the pin
sideways on M4.

The four SRAMs therefore stand in one row across the middle of the spine.
The west pair is mirrored so that every pin edge faces the middle, where
the engine sits between the inner pair. The engine's region is centred
between the exchange pin fields of the west and east partitions, which it
serves alike. On the final outline the middles of their ``xp_data`` pins
lie at about x = 74 and 252 um, so the region is centred at about
x = 163 um. The outer SRAMs' pins face the back of the inner ones across a
14 um channel. Their 523 wires leave it upward and downward on M3, M5 and
M7, about 48 derated tracks per um, so they take 11 um of it, and the rest
holds the collar's cells.

With the kit's track pitches and the router's 25% derating, a spine of
height h offers:

.. list-table::
   :header-rows: 1

   * - layer
     - tracks per um of height
     - where
   * - M2
     - 7 per 0.27 um row = 25.9
     - outside the SRAMs
   * - M4
     - 1 / 0.048 = 20.8
     - outside the SRAMs
   * - M6
     - 1 / 0.064 = 15.6
     - the whole height

capacity(h) = 0.75 x (15.6 h + 46.7 (h - b)) tracks, where b is the height
the SRAMs block at the cut (84 um upright, 66.5 um for two lying on their
side, which cannot be routed).

.. list-table::
   :header-rows: 1

   * - spine
     - derated tracks
     - use at 2,359 wires
   * - 112 um, SRAMs upright (first floorplan)
     - 2,291
     - 103%
   * - 112 um, SRAMs lying in pairs
     - 2,904
     - 81%
   * - 140 um, SRAMs lying in pairs
     - 4,212
     - 56%
   * - 164 um, SRAMs upright in one row
     - 4,721
     - 50%

The cut count leaves out the engine's own local wiring, which uses the same
M2 and M4 tracks inside its region, and the detours at the partitions' pin
fields (1,068 pins on 164 um of each edge). Those decide the height in the
end. The average use of a cut says little, because the traffic is not
spread evenly. The output field of a west partition and the input field of
the east partition beside it open onto the same corridor, and the 281
outputs running east to the merge and the 155 inputs arriving from the
ingress in the west cross each other there. On the final outline these
fields lie at about x = 125 to 168 um and 183 to 207 um, and on the earlier
outline of top-10 at x = 139 to 188 um and 202 to 229 um. At 140 um, with
the SRAMs lying in pairs around a 36 um engine band, global route
overflowed by 5,295 after three rounds, nearly all of it in that zone of
the north corridor, where the engine had also spilled in (runs/top-10.rst).
We therefore keep placement out of that zone of both corridors with soft
blockages, from the first output pin of the west partition to the last
input pin of the east one, and make the corridors 40 um tall:

.. list-table::
   :header-rows: 1

   * - part of the spine, south to north
     - height
     - holds
   * - south corridor
     - 40.1 um
     - through traffic, the south pair's pin fields, the ingress's relay
       registers west of the blocked zone
   * - SRAM row
     - 84.0 um
     - from west to east SRAM 0, a 14 um channel, SRAM 1, the engine's
       region (110 um), SRAM 2, a 14 um channel, SRAM 3
   * - north corridor
     - 40.1 um
     - through traffic, the north pair's pin fields

The spine is then 164 um (``TOP_SPINE``). The die's height is rounded up to
the row grid (below), so the spine as drawn is 164.16 um, with 40.08 um on
either side of the SRAM row (40.1 um in the table). The engine's region
holds 9,240 um2, against about 6,100 um2 that the engine needs at the
placer's density of 0.55 (3,364 um2 of cells as placed in top-10). The rest
of it takes the AHB slave, the configuration synchronizers, the TAP and the
BIST controller at its south end, next to the channel where the south pins
arrive, and the ingress's relay stage for the east partitions. Global route
of this floorplan left an overflow of 43 after three rounds
(runs/top-11.rst), and every run that reached global route since top-12 has
had none (top-19: overflow 0, with 2.98% of the M7 tracks used). The
ingress fills the spine west of SRAM 0 and the merge the spine east of
SRAM 3, at full height.

**Die.** The partition outline is 168.048 x 112.860 um (chain-09, at 54%
on its final database). Width 2 x 168.048 + 2 x 2.16 + 10.8 = 351.216 um,
with a 10.8 um channel between the partitions of each pair for the clock
trunk and the south pins. Height 2 x 112.860 + 2 x 2.16 + 164 = 394.04 um,
which the row grid takes to 394.2 um, so the die is 351.216 x 394.200 um.
The spine keeps its 164 um at two lanes, because its height is set by the
profile SRAMs (84 um upright) and the corridors above and below them, not
by the partitions. The spine's ends, the H-tree and the bump lattice are
derived from the die by the flow (top_macros.tcl, top_clock_tree.tcl,
``make top-bumps``). Each channel outside the spine is 10.8 um or less,
inside the requirement's 12 um.

.. list-table::
   :header-rows: 1

   * - edge
     - interface
     - pins
     - placement
   * - west
     - front end, ``fe0`` to ``fe3``
     - 4 x 137 = 548
     - within the spine's 164 um, on M4 and M6, 0.29 um apart, with ``fe0`` and
       ``fe1`` in the north half, ``fe2`` and ``fe3`` in the south half
   * - east
     - detector, ``det_*``
     - 283
     - within the spine's 164 um, on M4 and M6, 0.57 um apart
   * - south
     - ``clk``, ``rst_n``, AHB-Lite (88), TAP (5), test (62)
     - 157
     - about 20 um centred on the channel between ``u_chain2`` and
       ``u_chain3``, ``clk`` at the middle, on M5 in the channel and M7 on
       either side
   * - north
     - none
     -
     -

The AHB slave, the configuration synchronizers, the TAP, the BIST
controller and the reset synchronizers sit at the south end of the engine's
region, about 50 um from where the south pins arrive.

Clock
-----

The ``clk`` port is at the middle of the south edge. The trunk runs up the
channel between ``u_chain2`` and ``u_chain3`` to the centre of the spine,
197 um, and splits there as an H-tree. Its arms run about 89 um east and
west, then 82 um north and south to the four partition clock pins at the
middle of each pin edge, 369 um from the port in all. Branches of the same
first level run on to the two halves of the spine, whose ends are about
175 um from the centre. The first plan had 289 um here, and the difference
comes from the partition's outline and the taller spine.

Insertion is counted from the ``clk`` port with its driving cell
(``BUFx4_ASAP7_75t_R``), at SS (0.63 V, 100 C) with the 5% late derate.

.. list-table::
   :header-rows: 1

   * - part
     - budget
   * - port to a partition clock pin, top tree
     - 225 ps
   * - partition clock pin to any sink, partition tree
     - 280 ps
   * - both
     - 505 ps
   * - left of the 595 ps cap for the gap between a partition's abstract
       and its routed tree
     - 90 ps

Counted without the derate, a split of 250 and 300 ps looks like 550 ps but
is 550 x 1.05 + 25 = 603 ps once derated and driven, over the cap. That is
why every figure here is counted derated.

For the top's share, a plain repeater chain of four ``BUFx12f`` 72 um apart
(288 um) on wire of 12 ohm and 0.17 fF per um, driven by the port's
``BUFx4``, times at 173 ps in OpenSTA at SS with the late derate (estimate).
Scaled to the 369 um of this die, that is about 222 ps of the 225 ps, which
leaves almost nothing for the H-tree's branch loads and the balancing. The
first top tree must show whether the split holds or the trunk needs a faster
wire. On the first outline the farthest sink inside a partition was about
73 + 97 = 170 um from the clock pin (84 + 111 = 195 um on the final
outline). A similar trunk covers 170 um in about 100 to 130 ps, which
leaves about 150 ps of the 280 ps for the clustering levels and leaf wires
(estimate). The first tree of each level replaces both estimates. In
top-19 the top's tree reached the partition pins at 178.5 to 185.2 ps at
SS, and flat timing of the final netlists reads an insertion of 487.2 ps
against the 595 ps cap (``make measure``).

Skew stays within 100 ps over every flop and macro of the flat block,
counted as the project's flat timing counts it: the latest arrival at SS
with the late derate, less the earliest, over the partitions' sinks and the
top's together. The top's own sinks are nearer the port than those of the
partitions. The top tree therefore delays them to match, and for that it
needs the insertion of each partition from the partition's timing model. An
SRAM clock pin may lead its neighbouring flops by up to 40 ps. The SRAM
inputs have 50 ps of hold (55 ps with the 10% derate on a typical-only
model), and the lead removes most of the hold buffers on the 336 SRAM inputs
of each partition. It costs the same 40 ps of setup on those inputs and
gives 40 ps to the read path.

The 100 ps are shared between the levels as follows.

.. list-table::
   :header-rows: 1

   * - part of the flat skew
     - share
     - measured
   * - inside a partition, from its clock pin to its earliest and its latest
       sink, SRAMs included
     - 72 ps
     - 70.1 ps, (250.5 - 183.7) x 1.05 from the view of chain-08's final
       database
   * - between the four partition clock pins, top tree
     - 8 ps
     - 7.7 ps routed (214.7 to 222.4 ps), top-17-clock
   * - the top's own registers and SRAMs outside the window of the
       partitions' sinks, early and late together
     - 20 ps
     - 9.9 ps routed, the profile SRAMs at 397.7 ps against the
       partitions' earliest sink at 407.6 ps, top-17-clock (estimate from
       the partition's view)
   * - all
     - 100 ps
     - 86.7 ps flat on the final netlists, top-19 (``make measure``)

The partition's own report gives 91.7 ps of skew (chain-06 and chain-08),
but that figure runs from its earliest arrival with the early derate to
its latest with the late derate. In flat timing every sink is taken late,
and there the partition spans the 70.1 ps above. The partition's window
after its pin runs from 192.9 to 263.0 ps derated, so the top's own sinks,
whose register skew is held under 60 ps, fit inside it when the top
centres them on it. The sign-off's port skew check holds the registers on
port paths within 45.45 ps (5% of the period) of their mean, which the
same centring keeps.

``hclk`` and ``tck`` have small trees of their own in the south corridor.
They are delayed to the same point as ``clk``, because shift times all
three clocks together.

Clock tree and routing
~~~~~~~~~~~~~~~~~~~~~~

The trunk, the H and the register trunk are built by placement
(top_clock_tree.tcl). Below the register trunk every clock gate and every
region of free registers has a subtree of leaves (at most 24 sinks within
20 um) and units (at most 10 leaves within 60 um). Each unit, and the head
of the SRAMs, is a branch that the balancing delays with pads.

Clock nets above the leaves route on M6 and M7 alone. Their resistance is
nearly the same (11.9 and 12.5 ohm/um, against 19.3 to 46 ohm/um on M2 to
M5), so a wire keeps its delay whichever of the two the router picks, and
the tree's wire model takes M6 as horizontal and M7 as vertical. Leaf nets
route with the signals. No non-default rule is used. With double spacing
on M6 and M7 the global router dropped the rule net by net near the SRAM
row (GRT-0273), 56 nets in two rounds, and every drop restarted its
overflow rounds.

Each branch is balanced on its window, from its earliest arrival with the
early derate to its latest with the late derate. The middle of the window
is brought to the middle of the partitions' window (the SRAM branch 40 ps
before it), first with whole pads (``BUFx4``, about 30 ps each at SS),
then with threshold-voltage steps of single pads (RVT, LVT, SLVT on one
footprint, a few ps each). The tree's cells are then fixed in place
(FIRM), so that the legalizing after each repair leaves them, and the
balancing runs again at global route on its parasitics, before setup and
hold repair, where it can also take pads out (top_grt_pre.tcl, with
``TOP_GRT_BALANCE`` at 1). top-17 ran with this second balancing off,
because its edits through odb then stopped the setup repair after it on
EST-0104. It now edits through the resizer's own commands, and top-18 and
top-19 ran with it. In top-19 it took the worst branch from 47.2 ps off
the middle of its window to 7.7 ps.

Spare cells
-----------

The block goes into three instances on the chip, so a fault found after
tape-out should be fixable in the metal layers alone. Each level therefore
carries groups of spare cells, whose inputs are tied low by a tie cell of
their own and whose outputs are left open. A metal-only change disconnects
a group's inputs from its tie net and wires the cells into the function.

We chose a group's cells from the fixes that this design is likely to
need. The function is a chain of registered stages steered by small state
machines (ingress, merge, exchange, BIST and TAP), so a late fault is
most likely a wrong enable, valid or ready condition, a wrong polarity, a
missing hold of a value for one more cycle, or a hold miss on one path.

.. list-table::
   :header-rows: 1

   * - cells in a group
     - count
     - used for
   * - ``INVx2_ASAP7_75t_R``
     - 2
     - a polarity, and with the NAND and NOR an AND or OR
   * - ``NAND2x1_ASAP7_75t_R``, ``NOR2x1_ASAP7_75t_R``
     - 2 each
     - a term added to or taken from a condition
   * - ``AOI22x1_ASAP7_75t_R``
     - 1
     - with an inverter, a 2:1 mux or an AND-OR of two conditions
   * - ``XOR2x1_ASAP7_75t_R``
     - 1
     - a conditional inversion or a compare
   * - ``BUFx4_ASAP7_75t_R``
     - 2
     - a rerouted long net, or a delay on a hold path
   * - ``SDFHx1_ASAP7_75t_L``
     - 1
     - one more register stage, clocked from the nearest leaf of the tree
   * - ``TIELOx1_ASAP7_75t_R``
     - 1
     - the group's tie net
   * - in all
     - 12
     - 1.40 um2

One group is enough for a two-term change with one register, and a larger
fix takes neighbouring groups. The kit has no 2:1 mux cell, hence the
AOI22. The spare flop is a scan flop like the function's, with ``SE``,
``SI``, ``D`` and ``CLK`` tied low, and it is on no chain.

The groups stand on an even grid, so that a fix anywhere finds one within
half a pitch in each direction. The partition takes a grid of 6 by 4 over
its core (27.6 um by 27.7 um), and the top a grid of 12 by 5 over the
spine between the partitions, so that the channels between and around the
partitions get none. Grid points on an SRAM or a partition are left out.
The cells are created after global placement (``spare_cells.tcl``), placed
side by side at their grid point and legalized with the rest. Gates and
tie cells are dont_touch, so that no repair sizes or removes them, and
their supplies are connected before that, since ``global_connect`` passes
over dont_touch cells. The flops are left free, because a dont_touch flop
stops the tree builder. Nothing in the flow edits a flop with no timing
path.

The partition's first placement with spares (chain-13) holds 16 groups,
since 8 of the 24 grid points fall on the SRAMs. That is 192 cells and
22.4 um2, 0.12% of the core, so the partition stays at its 54%
utilization. Cell figures count the spares apart from the function's
cells.

Power
-----

Static IR drop is judged at the typical corner, 0.7 V, and the drops of the
two levels add. The requirement is under 3% at 1.25 times the sustained
workload's power.

.. list-table::
   :header-rows: 1

   * - level
     - share at the workload
     - at 0.7 V
     - at 1.25 times
   * - partition, from its M6 pins to its cells
     - 0.5%
     - 3.5 mV
     - 0.625%
   * - top, from the bumps to the partition pins and the spine's cells
     - 1.8%
     - 12.6 mV
     - 2.25%
   * - both
     - 2.3%
     - 16.1 mV
     - 2.875%, under 3% by 0.9 mV

**Power estimate.** The SRAMs count at no less than 1.5 mW for a 256x32 and
5 mW for a 256x256, 32 x 1.5 + 4 x 5 = 68 mW. These figures are estimates.
The kit's Liberty gives about 0.13 mW for either macro (128.9 uW of leakage
and 1.345 fJ a clock edge), so nearly all of the SRAMs' power in sign-off is
this floor. For the logic we take about 95 mW (estimate): at most 30,000
flops at about 1 fJ a cycle at the clock pin and as much again in the tree,
and 0.3 fJ a cycle for each of the other 89,000 cells, at 0.7 V and
1.1 GHz. The block then draws about 163 mW, 233 mA, and a partition about
33 mW, 47 mA (estimate). The workload's measured power replaces all of this.

**Partition grid.** M1 and M2 follow the rows, and M5 and M6 straps at 4.32
um pitch cross the whole core. The M6 straps are the partition's supply
pins, and the top feeds the partition over them. The worst drop is at an
SRAM. At 0.7 V its 1.5 mW is 2.1 mA, which enters through about 20 crossings
of the M5 and M6 straps over the macro at 11.8 ohm a cut, 1.3 mV, plus about
0.2 mV in the M4 vias to its supply bars, about 1.5 mV of the 3.5 mV in all
(estimate).

**Top grid.** M8 runs east-west and M9 north-south, each with a VDD and a
VSS strap 1.5 um wide every 5 um, and M7 straps every 5.4 um take both
down to the partitions' M6 pins and to the spine's M5 and M6 straps
(top_pdn.tcl). The package gives one bump array at 50 um pitch that
carries both rails, its sites alternating between ``VDD`` and ``VSS`` in a
checkerboard: 7 columns and 8 rows, centred on the 351.216 x 394.200 um
die, so 28 bumps of each rail, and a rail's nearest bumps stand 70.7 um
apart on the diagonals (``make top-bumps``, scripts/bump_sources.tcl).
Every 20 um pad covers M9 straps of both rails, since each rail has one
every 5 um; the array is moved 0.35 um west of the die's centre line so
that every pad covers four straps of its own rail rather than three.
Each bump then serves about 100 x 50 um and carries about 233 / 28 =
8.3 mA at the estimated workload. The first plan had 6 x 6 = 36 bumps a
rail (6.5 mA each) on the planned die of about 304 x 310 um, with 1 um
straps every 10 um on M8 and M9.

The kit gives no resistance for M8 and M9, so sign-off takes M7's 0.40 ohm
a square. On the first plan's grid, a resistor-grid model of one bump cell
fed over a 20 um pad footprint (estimate) dropped 2.0 mV, or 0.29%. Fed at
a single point, the same cell dropped about 9.4 mV, almost all of it where
the current crowds into the feed, which is why each bump is given to
sign-off as its pad's footprint on the M9 straps. That left about 10 mV of
the top's 12.6 mV for the via stacks and the spine's lower grid. The
grid probe at the floorplan (``make top-grid-probe``: the partitions at
56.58 mW and the SRAMs at 5 mW drawing, the spine's cells left out; an
estimate) reads 1.62% on ``VDD`` and 1.69% on ``VSS`` with this array. It
read 1.80% on ``VSS`` with the array centred, where every ``VSS`` pad
covered three straps, and 1.50% and 1.71% with an earlier plan that
placed 56 bumps of each rail on two lattices 28.5 um apart, which the
50 um array cannot hold. The sign-off figure of each run is in its run
record.

Port budgets
------------

Port budgets count from the mean clock arrival at the registers, with
``BUFx4_ASAP7_75t_R`` driving every input and 10 fF on every output. What
is left inside is the period less the budget and the 3% setup uncertainty.

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - clock
     - in
     - out
     - left inside
   * - ``fe<c>_*``
     - west
     - ``clk``, 909 ps
     - 410 ps
     - 410 ps
     - 909 - 410 - 27 = 472 ps
   * - ``det_*``
     - east
     - ``clk``, 909 ps
     - 455 ps
     - 455 ps
     - 909 - 455 - 27 = 427 ps
   * - ``ahb_*``
     - south
     - ``hclk``, 2.5 ns
     - 1.25 ns
     - 1.1 ns
     - 1.175 ns in, 1.325 ns out
   * - ``tap_*``
     - south
     - ``tck``, 20 ns
     - 8 ns
     - 8 ns
     - 11.4 ns in, and 10 - 8 - 0.6 = 1.4 ns out, because ``tap_tdo``
       leaves on the falling edge
   * - every port in shift, ``scan_in`` and ``scan_out`` included
     - south for the scan ports
     - 10 ns
     - 4 ns
     - 4 ns
     - 5.7 ns, and 0.7 ns for ``tap_tdo``

``ahb_hreadyout``, ``ahb_hrdata`` and ``ahb_hresp`` are driven from
registers with no path from an AHB input, since such a path would have
only 2.5 - 1.25 - 1.1 - 0.075 = 0.075 ns. In func, capture and bist the
scan ports carry no data, and each gets a budget in the project's
constraints or a written exception.
