chain-03: csm_chain placed from commit be966a7
==============================================

This is the partition's reference run through detailed placement, made
from a clean export of commit be966a7 (``git archive``), so that its RTL
and scripts are the committed ones. It took 18 minutes on 8 threads.

Synthesis and outline
---------------------

::

   65598 1.07E+04 cells
   Chip area for top module '\csm_chain': 10729.618600
   Outline: synthesized cells 7977.7 um2 with 5465 flops, scan adds 399.7 um2
   Outline: 8377.4 um2 x 1.15 = 9634.1 um2 of cells on the final database
   Outline: (9634.1 + 2809.0 of SRAM) / 0.54 = 23042.6 um2 of core
   Outline: derived core 186.192 x 124.200 um
   Outline: die 0 0 188.352 126.360, core 1.08 1.08 187.272 125.280

The 15% growth sits inside the 8 to 24% that cell area grows on this kit
from the scan netlist to routing. The floorplan check reads 49.1% at
placement, so the final database reaches 54% if the cells grow by 10%
from here (the tree, hold buffers and repair).

Scan
----

::

   Scan swap: 5465 flops swapped, 0 sequential cells left unscanned
   Scan stitch: chains of 910 to 911 flops, 6 lockup latches

The partition has no synchronizer, so no pair was kept together. The
chains are 9% under the limit of 1,000 flops: 535 more flops in the RTL
would need a seventh chain, which the specification does not provide.

Placement and timing
--------------------

Floorplan repair found no setup violation without wires. After detailed
placement, before and after the Vt swap of chain-02::

   tns max -1485.47
   wns max -39.05
   Vt recovery: 14226 of 22015 SLVT cells to LVT, SLVT now 10.8% of 72257 cells
   worst slack max -39.1
   tns max -2105.4

The swap kept the worst slack but cost 0.6 ns of TNS on the 140 failing
endpoints; its check does not see second-order effects (a swapped load's
slew on its driver's other paths). Failing endpoints by the units at both
ends:

.. list-table::
   :header-rows: 1

   * - start, end
     - endpoints
     - worst slack (ps)
   * - ``u_fft``, ``u_fft``
     - 104
     - -39.1
   * - ``u_exchange``, ``u_xbar``
     - 6
     - -37.0
   * - ``u_window``, ``u_xbar``
     - 24
     - -34.6
   * - ``u_extend``, ``u_extend``
     - 6
     - -11.6

The worst paths, for the RTL:

* ``u_fft/select_other[4]`` to ``u_fft/partial[287]``: clock to output
  72 ps, the operand select and its fanout (two buffer levels of fanout 15
  and 19, an inverter, an AND and an AOI) 315 ps, then 510 ps through 17
  levels of ``g_lane[2].g_product[1].u_high``. The select reaches every
  bit of the multiplicand, so registering the selected operand (or one
  copy of ``select_other`` per lane and product) takes about 250 ps out
  of the multiplier's cycle.
* ``u_exchange/last_pass[0]`` to ``u_xbar/sram_addr[63]``: 208 ps in
  ``u_exchange``, 200 ps in the partition's own glue (``_401_`` to
  ``_413_``, fanout 10), then 400 ps through ``u_xbar/u_read_agu`` into
  the address register. The exchange's stall decision feeds the read
  address increment within one cycle. ``u_window/weight_ready`` meets the
  same cone (-34.6 ps). A registered advance, or both next addresses
  computed and selected by the late signal, removes it.

.. list-table::
   :header-rows: 1

   * - figure
     - result
     - target
   * - cells as placed (no fill, no taps)
     - 68,118
     - 26,000 planned, 52,000 limit
   * - scan flops
     - 5,465
     -
   * - cell area as placed
     - 8,541.8 um2
     -
   * - utilization as placed
     - 49.1%
     - 54% on the final database
   * - WNS, TNS at placement (SS, 5% OCV, 3% setup uncertainty)
     - -39.1 ps, -2,105 ps
     - -45 ps
   * - SLVT share
     - 11.4% of placed cells
     - at most 28%
   * - chains
     - 6 of 910 to 911 flops
     - at most 1,000, within 5%

The floorplan check passed all 13 of its checks on this database. The
picture (chain-03-place.png, made by ``flow/scripts/layout_image.py``)
shows the SRAM row at the north edge, set A on the west, and cells by
unit: ``u_fft`` brown in the middle, ``u_window`` light orange to the
east, ``u_egress`` green at the east end of the pin edge, ``u_exchange``
red and ``u_ingest`` pink along the pin edge to the west, the crossbar
light green between the SRAM sets.

Not run: clock tree, routing, hold and the fast corner. Timing rests on
placement parasitics and the SRAMs' typical-only Liberty, so it is an
estimate.
