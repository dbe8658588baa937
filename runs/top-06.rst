top-06: one module for each tap of the engine's datapath
========================================================

The top ran again from synthesis through detailed placement with the RTL
of top-05 (commit e92a0bb) and one change in the working tree, not
committed: the mean and the averaging of each tap moved into a module of
its own, instantiated 16 times in ``csm_profile``. Scripts and partition
views are those of top-05.

Diagnosis
---------

The flow keeps the hierarchy, so ABC maps each module alone, and it maps a
module's non-critical paths for area up to the delay of its critical one.
In ``csm_profile`` the barrier logic sets that delay, and the mean and the
averaging came out as carry chains just short of it. ``csm_profile`` was
synthesised alone with the flow's Yosys and ABC commands, once as it stood
and once with the datapath in a module of its own (slack at 909 ps without
wires, from OpenSTA on the netlists):

.. list-table::
   :header-rows: 1

   * - path
     - datapath in ``csm_profile``
     - one module a tap
   * - ``g_lane[].chains`` to ``stage2_mean``
     - +155 ps
     - +337 ps
   * - ``stage2_old`` to ``sram_wdata``
     - +134 ps
     - +313 ps
   * - barrier logic to ``g_lane[].chains``
     - +158 ps
     - +315 ps
   * - ``record_number`` to ``candidate_estimate``
     - +57 ps
     - +227 ps

The control gains as much as the datapath, because the engine's network is
now half the size.

Results
-------

::

   Cells: 43758 placed, 5776.8 um2, 5715 scan flops
   worst slack max -53.1
   tns max -1198.3
   Failing endpoints by unit, start -> end: count, worst slack (ps)
     u_profile -> u_profile                                 75    -53.1

.. list-table::
   :header-rows: 1

   * - path
     - slack (ps)
     - cause
   * - ``g_command[0].data`` to ``stage2_mean``
     - -53.1
     - 380 ps of wire and buffers from the command register to the tap's
       module, then 490 ps of sum
   * - ``stage2_old`` to ``sram_wdata``
     - -44.1
     - the averaging, 720 ps of logic as placed
   * - ``g_command[].kind`` to ``g_lane[].chains``
     - -9.5
     - the barrier logic and the fan-out to the copies

The wire is a matter of the floorplan: the command registers of chains 0
and 2 sit at the west exchange pin field (x about 85 um) and those of
chains 1 and 3 at the east one (x about 270 um), and every tap adds powers
from both. The taps' modules lie along the band between (x 71 to 280 um),
so one side's data crosses up to 180 um inside the cycle that adds it.
