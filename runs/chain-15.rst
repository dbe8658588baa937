chain-15: the partition of the run of record after the repairs
==============================================================

chain-15 is the partition of one ``make signoff SIGNOFF_FLAGS=--record``
in a fresh clone with an empty build folder, on the RTL and flow of the
repairs that followed Release 1.0 (doc/design_review.rst, "Simulation from
the ports after Release 1.0"), at eight threads. The clone started at
commit 9744ea5. Commits 04ef224 to the one named in runs/top-23.rst were
taken into it while the partition ran; they change only the top's ECO, the
capture check, documents and records, none of which a partition stage
reads. The top of the same run is top-23.

Placement and routing
---------------------

Synthesis to the routed base repeats chain-14 exactly: the same netlist,
scan order and placement, and the same figures::

   Scan stitch: chains of 815 to 816 flops, 6 lockup latches
   Port drivers: 624 moved to their pins, the farthest by 65.4 um
   Design area 10004 um^2 54% utilization.
   worst slack max 8.9
   worst slack min -1.4

Detailed routing took 15 minutes and ended clean.

ECO
---

The clock round (SLVT clock buffers, the four SRAM clock leaves moved to
the row beside the VDD strap on M6) stopped once on DRT-1231 at
``u_exchange/g_xp_part[2].part_data[6]$_DFF_P_/SE``, the pin that stopped
chain-14. The flow kept the pin in ``eco_access_pins.txt`` and ran the
round again from its start (``eco_again`` in the Makefile), with the 184
nets of the cells within 2 um of it routed again first: it routed clean in
four passes (406, 28, 13, 0 violations). The setup and hold round took the
pin's file along, resized 3 cells and inserted 18 hold buffers, and routed
clean in four passes (541, 53, 27, 0) without stopping. The final
database reads in the flow's report::

   Design area 10006 um^2 54% utilization.
   worst slack max 20.0
   worst slack min 4.1

The partition's views for the top were written from this final database,
one corner a session, before the top started.

Sign-off
--------

``make signoff-chain`` ran with ``--record`` beside the top's build and
read::

   SIGNOFF PASS csm_chain: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - chain-14 (development run)
     - chain-15 (run of record)
   * - verdict
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 28 checks
   * - setup, SS (every mode but shift)
     - +15.2 ps
     - +20.0 ps
   * - hold, FF (SS, TT), every mode
     - +5.3 ps (+15.9, +8.8)
     - +4.7 ps (+14.8, +7.7)
   * - clock insertion (sign-off's mean, SS) and skew
     - 235.2 ps, skew 42.8 ps
     - 234.8 ps, skew 43.2 ps
   * - port skew
     - \-
     - 23.9 ps
   * - static drop, TT, at the workload
     - 0.466% (3.26 mV)
     - 0.466% (3.26 mV)
   * - power at the workload, TT (estimate)
     - 52.5 mW
     - 52.5 mW
   * - utilization
     - 54.5%
     - 54.5%
   * - cells (synthesis, placed)
     - \-
     - 51,865 and 56,002

Setup and power through the SRAMs rest on the kit's typical-only SRAM
views and are estimates. The output transitions are judged by sign-off's
electrical check. ``make measure``'s partition figures are in
runs/top-23.rst.
