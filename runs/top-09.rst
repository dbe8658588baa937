top-09: control paths that end beside their logic
==================================================

The top ran twice more from synthesis through detailed placement, with the
scripts and partition views of top-05: first with the RTL of commit
5f74628, then with that of commit 1777a57, which differs only in where the
engine's status events are registered.

What changed
------------

* The SRAM enables and addresses of the engine are formed after the
  prepared-read registers (``prepared_read``, ``prepared_tag``,
  ``prepared_beat``) and the stage 3 write registers, instead of being
  registered beside the SRAMs. The registers now sit with the barrier
  logic, and the long wires to the four SRAMs lie after them, where the
  macro's setup leaves most of the cycle. This saves 29 registers.
* The ingress registers its configuration ready from the next values of
  the registers it is formed from, so it equals the old combination cycle
  for cycle, and the accept that every chain's commit waits for is one
  gate from registers.
* In the second run the engine's timeout and tag-error events are
  registered in ``csm_profile``, beside the barrier logic, and
  ``csm_status`` takes them as it did before top-05. They reach the
  counters one cycle after the event, as in top-05 to top-08.

Sign-off's size check passes on the second run's netlist (``synth_cells``
40,335 against 45,000). The bench passes all 12 runs at 4,116 cycles an
estimate, the profile unit
test with its 384 timed answers at 6 cycles and the ingress unit test.
The copies are in 1_2_yosys.v under their own names: 64
``g_lane[i].shift``, ``shift_four`` and ``shift_none`` registers, and 4
each of ``g_sram[k].select`` and ``g_sram[k].data``.

Results
-------

First run (5f74628)::

   Scan stitch: chains of 911 to 939 flops, 2 lockup latches
   Cells: 43291 placed, 5695.8 um2, 5655 scan flops
   worst slack max -40.2
   tns max -800.7
   Failing endpoints by unit, start -> end: count, worst slack (ps)
     u_profile -> u_profile                                 54    -40.2
     u_ingress -> u_profile                                  5    -28.6
     u_profile -> u_status                                   3    -19.5

Second run (1777a57)::

   Scan swap: 5631 flops swapped, 0 sequential cells left unscanned
   Scan stitch: chains of 911 to 939 flops, 2 lockup latches
   Cells: 43940 placed, 5758.1 um2, 5655 scan flops
   Cells: L 62.7%
   Cells: R 37.3%
   Cells: SL 0.0%
   worst slack max -29.7
   tns max -470.7
   Failing endpoints by unit, start -> end: count, worst slack (ps)
     u_profile -> u_profile                                 46    -29.7

.. list-table::
   :header-rows: 1

   * - figure
     - top-04
     - top-09, second run
   * - cells as placed, area
     - 44,076, 5,797 um2
     - 43,940, 5,758 um2
   * - synthesised cells, with the four partitions and SRAMs
     - 37,795
     - 40,343
   * - top flops before scan, longest chain
     - 5,526, 921
     - 5,631, 939
   * - WNS, TNS at placement
     - -139.9 ps, -13.3 ns
     - -29.7 ps, -0.47 ns
   * - failing endpoints
     - 261
     - 46
   * - exchange without contention
     - 6 cycles
     - 6 cycles

Failing endpoints by the units at both ends, against the pairs of top-04:

.. list-table::
   :header-rows: 1

   * - start, end
     - top-04
     - top-09, second run
   * - ``u_profile``, ``u_profile``
     - 221, -139.9 ps
     - 46, -29.7 ps
   * - ``u_mbist_ctrl``, ``u_profile``
     - 4, -132.2 ps
     - none, worst +13.5 ps
   * - ``u_ingress``, ``u_ingress``
     - 16, -35.8 ps
     - none
   * - ``u_profile``, ``u_status`` (the events, now ``u_profile``)
     - 13, -15.3 ps
     - none, worst +16.0 ps
   * - ``u_ingress``, ``u_profile``
     - 7, -4.5 ps
     - none, worst +11.3 ps

What remains are the engine's two datapath stages:

.. list-table::
   :header-rows: 1

   * - path
     - endpoints
     - slack (ps)
   * - ``stage2_mean`` to ``sram_wdata`` (averaging)
     - 46
     - -29.7
   * - ``stage1_chains`` to ``stage2_mean`` (fan-out to 272 gates, sum)
     - 189
     - -28.2
   * - ``stage2_old`` to ``sram_wdata``
     - 41
     - -10.1
   * - ``stage1_chains`` to ``stage2_floor``
     - 10
     - -7.0

The command data reaches its tap's sum across the band in the same cycle
(top-06), and the averaging needs a subtract and an add in one cycle.
Neither can get a cycle more within the top's scan-chain budget (top-07).
The placement runs no timing repair, and the worst cells on these paths are
x1 drives into long wires, which the repair after the clock tree resizes.
The control endpoints moved by up to 50 ps between runs with little or no
change to their logic, so a figure of one run carries that much
uncertainty.

The mutant draw at commit db0377a left a survivor in the new drain check
(its match for chain 0 stuck at 0 after chain 2's term). The bist run now
holds chains 0 and 3 behind estimate 2 at the request and catches it, and
the draw gives 27 of 30 and 18 of 20, as before these changes. Coverage
stays at 99.6% of lines and 98.8% of branches.

Not run: the clock tree, routing, the global route of this netlist and
sign-off. The top's timing still rests on the partition's views, so it is
an estimate.
