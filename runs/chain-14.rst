chain-14: the partition with the framing-error repair and the new bump array
============================================================================

chain-14 is the partition built for the repairs that followed Release 1.0
(doc/design_review.rst, "Simulation from the ports after Release 1.0"), on
a new machine in an empty build folder, one make a stage as ``make
signoff`` runs them, at eight threads. Its RTL differs from chain-13's in
``csm_ingest`` alone: ``sts_framing`` is a one-cycle pulse for each beat
whose ``in_last`` disagrees with the count (E2). The flow differs in the
ECO: the setup round sizes without pin swaps, and ECO routing goes through
``flow/scripts/eco_route.tcl``. It was built at commit 7705e97 from synthesis to the routed base; the
ECO then stopped on the faults below and ran again with the fixes of
commits 568cfa7 to 90728e3, so it is not a run of record: its first ECO
round routed again inside the session where the router had stopped, which
the flow no longer does.

Placement and routing
---------------------

::

   Scan stitch: chains of 815 to 816 flops, 6 lockup latches
   Port drivers: 624 moved to their pins, the farthest by 65.4 um
   Spare cells: 16 groups of 12 cells, 192 in all, 8 grid points on a macro left out

Global route read -2.93 ps of setup (the flow's report). Detailed routing
took 18 minutes and ended clean, and the routed base read +8.92 ps of
setup in the flow's final report at 54% utilization.

The ECO and two routing faults
------------------------------

The ECO's first round (clock) stopped twice:

1. ``detailed_route`` stopped on DRT-1231, "Pin
   u_exchange/g_xp_part[2].part_data[6]$_DFF_P_/SE does not have access
   point", about a minute into its first pass. The flop stands in the
   bottom row at (71.6, 2.2) um; the ECO had moved only four SRAM clock
   leaves, 108 um away, and rerouted five nets. Its neighbours' wires
   from the base route are the likely cause (the base's own routing found
   the pin before they were there), but that was not isolated.
   ``eco_route.tcl`` now takes the wires of the nets of every cell within
   2 um of a pin so named off, routes them globally again and runs
   detailed routing again; the pin then routed in both rounds.
2. With that, the round ended with 46 violations, all of them shorts of
   ``clock_sram_head_net_271`` with the M5 and M6 straps: the four SRAM
   clock leaves had moved into the row under the VDD strap on M6 (109.89
   um), where the head net could not reach their inputs past the strap and
   its vias. They now move to the row beside the strap on the side they
   came from (110.16 um), and the round routed clean.

The second round (setup by sizing, then hold at 4 ps) resized 3 cells and
inserted 13 hold buffers, and stopped on the same DRT-1231. Routed again
in the same session, it started from 15,771 violations and ended at 56,
on nets of ``u_egress``, ``u_window`` and a twiddle ROM around (80 to 92,
60 to 67) um and at the bottom edge near x = 115.7 um, and rerouting the
30 nets in them left 56 again. Run again from its start with the pin in
``eco_access_pins.txt``, so that the 184 nets of the cells within 2 um of
it were rerouted before any routing, it routed clean in four passes
(517, 18, 24, 0 violations). The final database reads in the flow's
report::

   Design area 10006 um^2 54% utilization.
   worst slack max 15.2
   worst slack min 4.1

The partition's views for the top were first written from the first
round's database (``views_clock``), so that the top could start while the
second round was redone; the final views differ from them by 0.24 ps in
the slow model's arcs and not at all in the LEF. The top (top-22) is
built on the first.

Sign-off
--------

``make signoff-chain`` on the final database first read SIGNOFF FAIL on
``record`` alone (28 other checks passed): the bench's
``bench_bist_request_to_done`` is 12,543 cycles since the drain repair
(E3, E5) against the 19,942 recorded for Release 1.0. As sign-off's
record rule asks after a change that moves a figure, it was run again with
``--record`` (``make signoff-chain SIGNOFF_FLAGS=--record``), which renewed
the partition's rows of runs/signoff.csv, and read::

   SIGNOFF PASS csm_chain: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - chain-13 (Release 1.0 RTL)
     - chain-14
   * - verdict
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 28 checks (record renewed)
   * - setup, SS (every mode but shift)
     - +27.2 ps
     - +15.2 ps
   * - hold, FF (SS, TT), every mode
     - +3.4 ps (+21.3, +9.8)
     - +5.3 ps (+15.9, +8.8)
   * - clock insertion (sign-off's mean, SS) and skew
     - 234.2 ps
     - 235.2 ps, skew 42.8 ps
   * - static drop, TT, at the workload
     - 0.452%
     - 0.466% (3.26 mV)
   * - power at the workload, TT (estimate)
     - 52.5 mW
     - 52.5 mW
   * - utilization
     - 54.5%
     - 54.5%

Setup and power through the SRAMs rest on the kit's typical-only SRAM
views and are estimates. The output transitions are judged by sign-off's
electrical check (25 of 25 items passed); ``make port-slews`` has not run
on chain-14.
