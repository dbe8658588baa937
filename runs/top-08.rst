top-08: the six-cycle engine with its sum and averaging apart
==============================================================

The top ran again from synthesis through detailed placement, with the RTL
of top-06 changed as follows (working tree, committed with the fixes of
top-09 in 5f74628). Scripts and partition views are those of top-05.

What changed
------------

* The exchange is back at six cycles and two averaging stages.
* Each tap's mean is formed in ``csm_profile_sum`` and its averaging in
  ``csm_profile_average``, two modules instead of one. A trial synthesis of
  a tap in the harness of top-06 gave the mean +454 ps alone against +269
  ps beside the averaging, since ABC relaxes the faster cone of a module to
  the delay of the slower one.
* The copies of ``stage1_chains`` are gone, since in top-06 they moved the
  fan-out onto the barrier logic. ``stage1_chains`` drives the 16 sums and
  the floor's sum.
* The BIST compare is registered in 16-bit groups (64 flops).

The top has 5,659 flops before scan, so its chains hold at most 944.

Results
-------

::

   Scan stitch: chains of 911 to 944 flops, 2 lockup latches
   Cells: 43757 placed, 5763.6 um2, 5683 scan flops
   worst slack max -53.4
   tns max -1173.4
   Failing endpoints by unit, start -> end: count, worst slack (ps)
     u_profile -> u_profile                                 99    -53.4
     u_cdc -> u_ingress                                      7    -26.1
     u_profile -> u_status                                   2    -15.9
     u_ingress -> u_profile                                  4     -6.7

.. list-table::
   :header-rows: 1

   * - path
     - slack (ps)
     - cause
   * - ``current_estimate`` to ``sram_addr``
     - -53.4
     - barrier read preparation; the last cell drives 9.9 fF to the
       address register beside the SRAM
   * - ``stage1_chains`` to ``stage2_mean``
     - -37.2
     - fan-out to 272 gates, then the sum
   * - ``c_config_valid`` to ``cfg_threshold``
     - -26.1
     - the ingress's accept, then 300 ps of buffers to the enables of the
       chains' configuration registers
   * - ``stage2_mean`` to ``sram_wdata``
     - -16.6
     - the averaging

The datapath is close now, and the worst paths are the engine's and the
ingress's control. Between top-05 and top-08 the same control endpoints
moved by up to 50 ps from one placement to the next, with little or no
change to their logic, so top-09 shortens the two paths that end far from
their logic.
