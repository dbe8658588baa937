chain-16: the partition of the run of record with the repair E13
================================================================

chain-16 is the partition of the run of record of the RTL with the repair
of E13 (doc/design_review.rst), which changes only the top's RTL
(``csm_cdc``, ``csm_ingress``, ``csm_top``). It was built on a new machine
with an empty build folder, so every partition stage ran again: ``make
signoff-build-chain`` at commit 2fd15d8, eight threads, from 22:20 to
23:37. No partition input changed between chain-15's commit and this one,
so the run is a rebuild of chain-15.

Placement and routing
---------------------

Synthesis to the final database repeats chain-15 exactly: the same
netlist, scan order and placement, the same stop of the clock round on
DRT-1231 at ``u_exchange/g_xp_part[2].part_data[6]$_DFF_P_/SE`` and its
run again from the start with the pin's nets routed first, and the same
figures::

   Scan stitch: chains of 815 to 816 flops, 6 lockup latches
   Port drivers: 624 moved to their pins, the farthest by 65.4 um
   Design area 10004 um^2 54% utilization.      (routed base)
   worst slack max 8.9
   worst slack min -1.4
   Design area 10006 um^2 54% utilization.      (final, after the ECO)
   worst slack max 20.0
   worst slack min 4.1

The partition's views for the top were written from this final database,
one corner a session, before the top started. The slow model's clock arcs
read 190.5 ps rise and 200.8 ps fall at their latest sink, as in chain-15.

Sign-off
--------

``make signoff-chain SIGNOFF_FLAGS=--record`` ran at commit b49e1d5, whose
bench is the top's with the cases of E13, beside the top's build::

   SIGNOFF PASS csm_chain: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - chain-15
     - chain-16
   * - setup, SS (every mode but shift)
     - +20.0 ps
     - +20.0 ps
   * - hold, FF (SS, TT), every mode
     - +4.7 ps (+14.8, +7.7)
     - +4.7 ps (+14.8, +7.7)
   * - clock insertion (sign-off's mean, SS) and skew
     - 234.8 ps, skew 43.2 ps
     - 234.8 ps, skew 43.2 ps
   * - port skew
     - 23.9 ps
     - 23.9 ps
   * - static drop, TT, at the workload
     - 0.466% (3.26 mV)
     - 0.466% (3.26 mV)
   * - power at the workload, TT (estimate)
     - 52.5 mW
     - 52.5 mW
   * - mutants, coverage
     - 28 of 30, 18 of 20; 99.8%, 99.2%
     - 28 of 30, 18 of 20; 99.8%, 99.2%

The bench's BIST drain, from request to done, reads 12,523 cycles where
chain-15's sign-off read 12,543. Setup and power through the SRAMs rest on
the kit's typical-only SRAM views and are estimates. ``make measure``'s
partition figures are in runs/top-26.rst.
