top-10: the spine opened where the partitions' pin fields meet
===============================================================

The top ran from synthesis through detailed placement with the scripts of
top-04 and the partition views of chain-05 (outline 187.488 x 125.820 um),
at commit e5726f9, and then through five more floorplans from the placement
step on, each judged by ``make top-global-route TOP_GRT_ROUNDS=3``. The RTL
is that of top-04.

Diagnosis
---------

Global route of the unchanged floorplan (spine 140 um, engine band 36 um)::

   M2    1378860   403603   29.27%   7 / 0 / 1756
   M4    1321851   379067   28.68%   4 / 0 / 1616
   M6     965142   314790   32.62%   4 / 1 / 1329
   Total 7784117  1970799   25.32%  18 / 14 / 5295

4,723 of the 5,295 were horizontal. Binned by the router's congestion
report, 4,400 lay between x = 140 and 220 um and y = 220 and 300 um: the
north corridor (y = 249.3 to 268.4 um) and the top of SRAMs 0 and 1 below
it, and a strip just inside ``u_chain0``. The nets named there are
``out_data`` and ``out_tag`` of ``u_chain0``, ``in_data`` of ``u_chain1``,
the engine's read data and collar nets, and ingress cells. The partition's
LEF puts the output field of ``u_chain0`` at x = 139.0 to 187.6 um and the
input field of ``u_chain1`` at x = 202.4 to 229.2 um. The 281 outputs run
east to the merge and the 155 inputs come from the ingress in the west, so
both bundles pass through that part of the corridor, and over the SRAM pair
only M6 runs east-west. The placement picture of this run showed the
engine spilling into the same corridor from x = 60 to 190 um, with the
ingress's relay registers for ``u_chain1`` at x = 175 to 215 um. The south
corridor has the same crossing, with a sixth of the overflow, where the
AHB slave, TAP and BIST controller sat next to the south pins.

Trials
------

Each trial was placed again from the floorplan and routed with three
rip-up rounds.

.. list-table::
   :header-rows: 1

   * - floorplan
     - overflow
     - where the rest lay
   * - spine 140 um, band 36 um (as top-04)
     - 5,295
     - north corridor, x = 140 to 220 um
   * - SRAM pairs 40 um apart instead of 6
     - 932
     - the band and the corridors at the west end of SRAMs 1 and 3
   * - spine 156 um
     - 790
     - north corridor, x = 140 to 200 um, where the engine spilled in
   * - spine 140 um, soft blockages over the crossing
     - 712
     - corridors either side of the blockages
   * - spine 156 um, soft blockages over the crossing
     - 21
     - scattered; the engine spread west and east, placed WNS -348.3 ps
   * - spine 164 um, band 44 um, soft blockages over the crossing
     - 2
     - M4, two bins

Fix
---

``top_macros.tcl`` puts a soft placement blockage over each corridor where
the pin fields meet, from the first ``out_*`` pin of the west partition to
the last ``in_*`` or ``cfg_*`` pin of the east one, between the SRAM pair
(with its halo) and the partition's pin edge::

   Top macros: soft blockage 138.960 266.450 229.272 292.140 where u_chain0's outputs meet u_chain1's inputs
   Top macros: soft blockage 138.960 127.980 229.272 153.980 where u_chain2's outputs meet u_chain3's inputs

The spine grows from 140 to 164 um (``TOP_SPINE``) and the engine band
from 36 to 44 um (``TOP_ENGINE_GAP``), so each corridor is about 27 um and
the band holds the whole engine. With the blockages alone the engine spread
along the band beyond the SRAMs, and the BIST compare of all four SRAMs
lost 240 ps. The floorplan document's top section gives the new heights.
No routing-layer adjustment was needed.

.. image:: top-10-place.png
   :alt: placed csm_top on the new spine; engine brown, ingress green, merge purple, AHB blue, TAP cyan, crossings orange, SRAMs and partitions grey

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - spine 140 um
     - spine 164 um
   * - die
     - 390.1 x 396.4 um
     - 390.1 x 420.1 um
   * - cells as placed, area
     - 43,151, 5,708 um2
     - 43,954, 5,820 um2
   * - SLVT share
     - 10.1%
     - 10.1%
   * - WNS, TNS at placement
     - -141.3 ps, -13.0 ns
     - -161.1 ps, -16.5 ns
   * - global-route overflow, 3 rounds
     - 5,295
     - 2
   * - global route
     - 107 s
     - 59 s

The placed timing on the new floorplan, by the units at both ends::

   u_mbist_ctrl -> u_profile        4   -161.1
   u_profile -> u_profile         283   -129.8
   u_profile -> u_status           20    -48.1
   u_ingress -> u_ingress           2    -34.1

The worst path is the BIST compare (``profile_bist_data`` and
``profile_bist_select`` through the collars of all four SRAMs into
``bist_mismatch``), which the RTL is changing; it varied from -107 to
-348 ps between the trials with the engine's spread. The engine's own
paths are 11 ps better than on the old floorplan, and no failing path
crosses the spine to or from a partition.

Open
----

The trials ran three rip-up rounds only. The SRAMs lying on their side
turned out to have no pin access for the router, so top-11 stands them
upright again and keeps the blockages and the 164 um spine.
