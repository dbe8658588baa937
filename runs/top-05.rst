top-05: copies of the engine's fan-out registers
================================================

The top ran from synthesis through detailed placement with the top RTL of
commit e92a0bb and the top scripts of commit e5726f9. The partition views
are those of the routed partition of chain-05 (LEF and the three Liberty
corners written from 6_final), not the placed ones of chain-03 that top-04
used, so the partition's pin timing differs a little between the two runs.

What changed
------------

This is the first RTL round against the failing paths of top-04:

* Every tap of the engine's word (a lane, 16 bits) got its own copy of
  ``stage1_chains`` and of the stage 2 shift registers, so that no register
  drives the whole 256-bit mean or the whole averaging shifter.
* ``csm_mbist_ctrl`` drives each profile SRAM's collar from a select and a
  data register of its own, and ``csm_profile`` registers the BIST compare
  in 32-bit groups and ORs the groups into the fail map in the next cycle,
  which is the cycle the single compare register used before.
* ``csm_status`` registers the engine's timeout and tag-error events before
  its counters.
* The configuration valid of ``csm_cdc`` comes from its register, and the
  ingress forms the accept itself, so that the accept, which every chain's
  commit waits for, is no longer formed in one module and used in another.
* The drain check and the engine's candidate compare the estimate numbers
  side by side instead of through a newest number or a distance.

Synthesis merges registers of equal input, so every copy sits in an
``always_ff`` of its own with ``(* keep *)``. A keep on the variable alone
was not enough: in a small trial with the flow's Yosys, four such copies
came out as one register. In 1_2_yosys.v all copies are there under their
own names: 64 ``g_lane[i].chains``, 64 shift copies, and 4 each of
``g_sram[k].select`` and ``g_sram[k].data``.

Results
-------

::

   Scan swap: 5691 flops swapped, 0 sequential cells left unscanned
   Scan stitch: chains of 911 to 949 flops, 2 lockup latches
   Cells: 42643 placed, 5725.1 um2, 5715 scan flops
   worst slack max -124.2
   tns max -7871.7
   Failing endpoints by unit, start -> end: count, worst slack (ps)
     u_profile -> u_profile                                168   -124.2
     u_cdc -> u_ingress                                      4    -16.1

The BIST select (-132.2 ps in top-04) now has +13.5 ps, the status counters
+51 ps and the ingress's own paths are met. The ingress's commit still
misses by 16.1 ps from the configuration valid in ``csm_cdc``. The engine still fails, for two
reasons that the copies did not touch or made:

.. list-table::
   :header-rows: 1

   * - path
     - slack (ps)
     - cause
   * - ``g_command[0].data`` to ``stage2_mean``
     - -124.2
     - about 280 ps of wire from the command register to the tap's adder,
       then 630 ps of sum ending in a carry chain of nine ``MAJx2`` cells
   * - ``g_command[].beat`` to ``g_lane[].chains``
     - -122.2
     - the fan-out that the copies removed after ``stage1_chains`` now sits
       ahead of them, at the end of the barrier logic
   * - ``stage2_old`` to ``sram_wdata``
     - -36.0
     - the averaging's subtract, shifter and add

The mean's logic is as deep as in top-04: synthesis
maps the engine's 256-bit datapath and its control as one network, and the
adders come out as carry chains wherever the network's slack allows it.
top-06 takes the datapath into modules of its own.
