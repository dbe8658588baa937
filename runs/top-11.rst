top-11: the profile SRAMs upright again, since turned ones cannot be routed
===========================================================================

The floorplan of top-10 reached global route in the flow for the first
time once the top had a clock tree, and stopped in the router's pin
access, before any wire was laid::

   [ERROR DRT-0073] No access point for u_profile/g_sram\[0\].u_sram/u_macro/rd_out[0] (fakeram7_256x256).
   [ERROR DRT-0073] No access point for u_profile/g_sram\[1\].u_sram/u_macro/rd_out[0] (fakeram7_256x256).
   [ERROR DRT-0073] No access point for u_profile/g_sram\[2\].u_sram/u_macro/rd_out[0] (fakeram7_256x256).
   [ERROR DRT-0073] No access point for u_profile/g_sram\[3\].u_sram/u_macro/rd_out[0] (fakeram7_256x256).

``make top-global-route``, which top-03 to top-10 used, runs no pin access,
so none of them saw this.

Diagnosis
---------

The router stops at the first pin that fails, and ``rd_out[0]`` is only
the first. In a session of its own with one ``fakeram7_256x256``, a pin
on a net had no access point in each of the four turned orientations
(R90, MXR90, MYR90, R270), and in R90 at a dozen positions on and off the
M4 and M5 tracks and for every pin tried alone (``rd_out[0]``,
``rd_out[5]``, ``clk``, ``wd_in[0]``), while the same pins upright (R0)
were reached. A pin is a
0.024 um square on M4 inside the macro's M4 obstruction. Upright, the wire
leaves it sideways on M4, which runs east-west. Turned, the pin can only be
reached through a V4 via from M5, and the via's M4 enclosure, 0.046 x
0.024 um, is wider than the pin and lands on the obstruction. Neither the
via-in-pin layers nor a layer range for pin access changed this.

Fix
---

The four SRAMs stand upright in one row across the middle of the 164 um
spine, with 40 um corridors above and below. ``top_macros.tcl`` mirrors the
west pair (MY) and leaves the east pair as drawn (R0), so every pin edge
faces the middle, where the engine's region lies between the inner pair,
centred between the exchange pin fields as before. The outer SRAMs' pins
face the back of the inner ones across a channel (``TOP_SRAM_CHANNEL``).
The soft blockages of top-10 stay over the corridors where the pin fields
meet. The SRAM grid joins the supply bars, which run east-west again, from
the M5 straps. The floorplan document derives the row.

.. list-table::
   :header-rows: 1

   * - engine's region, channel, spine
     - overflow, 3 rounds
     - WNS, TNS at placement
     - notes
   * - 74 um, 16 um, 164 um
     - 62
     - -446.3 ps, -13.2 ns
     - the engine split around SRAM 2, the AHB slave and TAP inside it
   * - 74 um, 16 um, 148 um
     - 34
     - -348.7 ps, -20.0 ns
     -
   * - 110 um, 14 um, 164 um
     - 43
     - -148.6 ps, -7.6 ns
     - taken
   * - 110 um, 14 um, 148 um
     - 15
     - -286.8 ps, -19.2 ns
     -

The worst paths of every trial are in the engine (``stage1_chains`` and
``stage2_old`` into the mean and the write data) and the BIST compare, as
in top-04 and top-10, and their size moves by 150 ps or more between
placements of the same netlist, with a few long unbuffered nets. We kept
the spine at 164 um, which gave the best timing of the four.

.. image:: top-11-place.png
   :alt: placed csm_top with the SRAMs upright; engine brown, ingress green, merge purple, AHB blue, TAP cyan, crossings orange, SRAMs and partitions grey

Results
-------

::

   Top macros: profile SRAM 0 at 45.448 168.060 MY
   Top macros: profile SRAM 1 at 92.698 168.060 MY
   Top macros: profile SRAM 2 at 235.948 168.060 R0
   Top macros: profile SRAM 3 at 283.198 168.060 R0
   Top macros: engine 125.948 to 235.948 um, centred at x 180.948 between the exchange pin fields at 81.804 and 280.092 um
   Scan stitch: chains of 911 to 921 flops, 2 lockup latches
   Cells: 42316 placed, 5684.1 um2, 5550 scan flops
   M4    1569999   404130   25.74%   1 / 0 / 39
   Total 9133500  1843774   20.19%   4 / 1 / 43
   worst slack max -148.6
   tns max -7603.6

.. list-table::
   :header-rows: 1

   * - figure
     - top-10, SRAMs lying
     - top-11, SRAMs upright
   * - die
     - 390.1 x 420.1 um
     - 390.1 x 420.1 um
   * - cells as placed, area
     - 43,954, 5,820 um2
     - 42,316, 5,684 um2
   * - WNS, TNS at placement
     - -161.1 ps, -16.5 ns
     - -148.6 ps, -7.6 ns
   * - global-route overflow, 3 rounds
     - 2
     - 43
   * - pin access of the SRAMs
     - fails
     - every pin reached

The overflow lies at the east end of the engine's region, next to the pin
edge of SRAM 2 (x = 240 to 280 um, y = 200 to 220 um), all but one of it
on M4. Failing endpoints at placement by the units at both ends::

   u_profile -> u_profile        169   -148.6
   u_mbist_ctrl -> u_profile       4   -135.7
   u_profile -> u_status           1     -0.7

Open
----

The full global route with repair, detailed routing and sign-off of this
floorplan follow in top-08.
