top-04: the rewritten profile engine on the new spine
=====================================================

The top ran again from synthesis through detailed placement with the
scripts of top-03 (commit 1e94312) and the top RTL of commit 3ef5d2c, in
which the profile engine has one averaging datapath for every answer and
a one-hot read select. The partition views are those of chain-03. The
global route that followed had 3 rip-up rounds only, because at this size
20 rounds took 56 minutes in top-03.

::

   Scan swap: 5526 flops swapped, 0 sequential cells left unscanned
   Scan stitch: chains of 911 to 921 flops, 2 lockup latches
   Cells: 44076 placed, 5796.6 um2, 5550 scan flops
   worst slack max -139.9
   tns max -13282.6

.. list-table::
   :header-rows: 1

   * - figure
     - top-03
     - top-04
   * - cells as placed, area
     - 47,137, 6,071 um2
     - 44,076, 5,797 um2
   * - SLVT share
     - 10.5%
     - 9.8%
   * - WNS, TNS at placement
     - -210.5 ps, -38.9 ns
     - -139.9 ps, -13.3 ns
   * - failing endpoints
     - 454
     - 261

Failing endpoints by the units at both ends:

.. list-table::
   :header-rows: 1

   * - start, end
     - endpoints
     - worst slack (ps)
   * - ``u_profile``, ``u_profile``
     - 221
     - -139.9
   * - ``u_mbist_ctrl``, ``u_profile``
     - 4
     - -132.2
   * - ``u_ingress``, ``u_ingress``
     - 16
     - -35.8
   * - ``u_profile``, ``u_status``
     - 13
     - -15.3
   * - ``u_ingress``, ``u_profile``
     - 7
     - -4.5

The worst path runs from ``u_profile/stage1_chains[3]``, one flop that
says which chains take part, to ``stage2_mean[189]``. The flop drives the
whole 256-bit mean, and three buffers to a fanout of 28 take 180 ps before
about 750 ps of the sum and mean. A copy of that flop for each group of
taps would remove most of the buffering. The BIST path is unchanged from
top-03: ``profile_bist_select`` drives the collars of all four SRAMs. The
reset path from ``rst_n`` to ``u_chain0`` now meets its bound. The worst
paths read have no long wire, so the floorplan no longer limits the
placed timing.

The picture (top-04-place.png) looks like top-03's, with a smaller engine.

The global route (``make top-global-route TOP_GRT_ROUNDS=3``)::

   Total 7875145  1978401  25.12%  19 / 18 / 6168
   Global route: 143 s, 3 rounds at most
   worst slack max -248.1
   tns max -35860.4

Its overflow, 6,168 after 3 rounds against 4,366 for top-03 after 20,
lies where top-03's did: 5,493 of it between x = 120 and 240 um and
y = 220 and 300 um, at the north pin edge over SRAMs 0 and 1. The slack
after this route was not analysed further.

Open: the placed WNS is 95 ps short of the -45 ps goal, in the engine's
and the BIST controller's fanout and logic depth. The overflow at the north
pin edge is not fixed, and a full global route, the clock tree and routing
of this netlist are not run.
