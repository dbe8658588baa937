top-03: the spine redesigned from the first congestion map
==========================================================

The top ran from synthesis through detailed placement and then a global
route, at commit 676ce18 for the top scripts and constraints, with the
top RTL of commit 3cfa41d (``csm_profile`` as committed in eb60bf0,
taken from a clean export of that commit, since the file was being edited
in the working tree). The partition views are those of chain-03, as in
top-01 and top-02.

Diagnosis
---------

The global route of top-01 overflowed by 122,722, half of it in the spine
between x = 120 and 280 um on M2, M4 and M6, and most of the rest at the
partitions' pin edges. Binned by position, the router's congestion report
of that run put its overflow in two columns, x = 140 to 180 um and 200 to
240 um, where the west pair's output pins and the east pair's input pins
open onto the spine next to the SRAM row, and in two bands within about 15
um of the pin edges. A vertical cut through one upright SRAM has 28 um of
M2 and M4 left in a 112 um spine, about 2,290 derated tracks, against
about 2,360 wires across the middle of the die. The engine's cells
followed its SRAMs across the 190 um row, and the worst path of top-02
(``stage2_mean`` to ``sram_wdata``, -756 ps) had three repeaters, about
300 ps, to cross it.

Fix
---

The derivation is in the floorplan document's top section. In short:

* The four profile SRAMs lie on their side in two pairs with their pin
  edges facing one engine band, 174 x 35.9 um, centred between the west
  and east exchange pin fields (x = 181.7 um). A cut through the SRAMs
  now loses 66.5 um of M2 and M4 instead of 84, and M5 to M7 cross them.
* The spine is 140 um, with corridors of 18.9 and 19.1 um above and below
  the pairs, which puts the middle cut at about 56% of its derated tracks.
  The die grows from 391.8 x 369.4 to 391.8 x 397.4 um.
* The SRAMs' M4 supply bars run north-south once the SRAM is turned, under
  the M5 straps, so the grid joins them from the M6 straps (872 VDD and
  880 VSS via stacks on SRAM 0, the one counted).
* ``improve_placement`` left 4,744 cells off the site grid, many of them
  against the edge that a turned SRAM would have if it stood upright
  (x = 217.86 um for SRAM 1), so it appears to take the SRAM for an
  upright one::

     [INFO DPL-0314] Found 4744 site alignment problems.
     [ERROR DPL-0033] detailed placement checks failed.

  ``detailed_placement`` alone was legal on the same database (checked in
  a session of its own), so the flow now runs without it
  (``ENABLE_DPO = 0``).
* The top SDC derated ``fakeram7_256x32``, which exists only inside the
  partitions' timing models, so the constraint matched nothing. It is
  gone.

Results
-------

::

   Top macros: engine band 180.670 to 216.540 um, centred at x 181.740 between
     the exchange pin fields at 82.164 and 281.316 um
   Scan stitch: chains of 911 to 923 flops, 2 lockup latches
   Cells: 47137 placed, 6070.9 um2, 5562 scan flops
   worst slack max -210.5
   tns max -38908.5

The global route, from ``make top-global-route`` with
``TOP_GRT_ROUNDS=20`` (20 rip-up rounds instead of the router's 50,
since each round took about three minutes)::

   M2    1394376   477297   34.23%   6 / 2 / 1241
   M3    1747618   551821   31.58%   2 / 9 / 422
   M4    1336754   393157   29.41%   9 / 1 / 1204
   M5    1406476   346776   24.66%   1 / 6 / 190
   M6     972555   297135   30.55%   5 / 0 / 1258
   M7    1017274   144035   14.16%   2 / 2 / 51
   Total 7875053  2210221   28.07%  25 / 20 / 4366
   Global route: 3349 s, 20 rounds at most
   worst slack max -1207.2

.. list-table::
   :header-rows: 1

   * - figure
     - top-01 or top-02
     - top-03
   * - die
     - 391.8 x 369.4 um
     - 391.8 x 397.4 um
   * - cells as placed, area
     - 47,151, 6,111 um2 (top-02)
     - 47,137, 6,071 um2
   * - WNS, TNS at placement
     - -755.6 ps, -137.0 ns (top-02)
     - -210.5 ps, -38.9 ns
   * - global-route overflow
     - 122,722 (top-01, 5 rounds)
     - 4,366 (20 rounds)
   * - WNS after global route
     - not run
     - -1,207 ps, one detoured net

The worst paths now lie inside the logic, not on the wires:

.. list-table::
   :header-rows: 1

   * - path
     - slack (ps)
     - cause
   * - ``u_profile/g_command[1].data`` to ``stage2_mean``
     - -210.5
     - four-chain sum and mean, about 850 ps of logic, and 125 ps of three
       repeaters from the command register
   * - ``u_profile/current_beat`` to ``u_status/timeouts``
     - -186.3
     - barrier and timeout logic over 20 levels
   * - ``u_mbist_ctrl/profile_bist_select`` to ``u_profile/bist_mismatch``
     - -140.2
     - one select flop drives the collars of all four SRAMs (63 and 36 on
       its last two buffers), then the compare
   * - ``rst_n`` to ``u_chain0/rst_n``
     - -36.3
     - 430 um from the south edge to the north-west partition's pin, and
       335 ps of setup inside the partition's model. Only the flow sees
       this path, because ``test_mode`` is free there.
   * - ``u_ingress/cfg_estimate`` to ``u_ingress/allow``
     - -30.5
     - 16 levels of logic

The picture (top-03-place.png) shows the engine (brown) packed into its
band between the two SRAM pairs, with some of it over and under the pairs
in the corridors, the ingress (green) at the west end and along the south
corridor, and the merge (purple) at the east end.

Overflow after the route
------------------------

The overflow fell from 122,722 to 4,366, 3,718 of it horizontal. Binned by
position, 3,202 of it lies between x = 160 and 200 um, from the SRAM pair
0 and 1 (y = 216.5 um) up to 20 um into ``u_chain0``'s outline, with the
most at the north pin edge (y = 268.9 um). There the 281 output pins of
``u_chain0`` (x = 139.6 to 188.5 um) and the 155 input and configuration
pins of ``u_chain1`` (x = 203 to 230 um) open onto the north corridor
beside the 6 um gap between SRAMs 0 and 1, and the picture shows ingress
cells in the same corner. The south pin edge has about a sixth as much.
The slack after the route, -1,207 ps, comes from one net of the engine's
noise sum whose route grew long (113 fF on the output of one ``BUFx3``,
1,328 ps at the buffer it drives); only the three worst paths were read,
all through that net.

The next floorplan step is to open that corner: move the north SRAM pair
off the output pin field of ``u_chain0`` (or widen the gap between the
pairs under it), and keep the ingress out of the north corridor west of
``u_chain1``'s input pins.

Open
----

The placed WNS is still 165 ps short of the -45 ps goal, and the rest is
in the engine's and the ingress's logic depth, which the ``csm_profile``
rewrite addresses. That rewrite had not landed when this run was made
(top-04 places it). The overflow of 4,366 is not near 0 yet.
The clock tree, detailed routing and the pin access of the turned SRAMs
(their M4 pins sit every 0.144 um on an edge that now faces north or
south) are not run. The trunk to the partitions' clock pins is 369 um on
this die, which leaves little of the 225 ps for the top's tree (see the
floorplan document's clock section).
