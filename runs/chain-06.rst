chain-06: the partition at 54%, its ECO, and the first SIGNOFF PASS
===================================================================

This run took the partition from synthesis to GDS at commit f8b09d8, with
four fixes for the misses of chain-05:

- The window selects of ``u_fft`` are decoded from the window token
  instead of registered. Synthesis had merged ``window_blank[3]`` into
  ``window_lane[0]``, an equal register, and sign-off's RTL comparison,
  which pairs registers by name with their states free, then found 68
  butterfly registers that read a different register than the RTL.
- ``xc_beat`` is listed as an unread input with its reason (the
  partition takes answers in order, and only an assertion reads the beat).
- The M5 straps run at 2.16 um instead of 4.32 um, so that each row in
  the 6 um SRAM pin channels meets two straps of each net.
- The flow repairs slew to 270 ps (the flow's SDC only), since a net that
  global route put at 288 ps came out at 322 ps at FF in chain-05.

The outline now comes from a growth of 1.05 from the scan netlist
instead of 1.15, because chain-05 grew 4.5% and ended at 50.1%::

   Outline: 8245.8 um2 x 1.05 = 8658.1 um2 of cells on the final database
   Outline: (8658.1 + 2809.0 of SRAM) / 0.54 = 21235.2 um2 of core
   Outline: die 0 0 181.008 121.500, core 1.08 1.08 179.928 120.420

Placement gave 66,144 cells, 8,343 um2, and a WNS of -28.6 ps (TNS
-669 ps, 99 endpoints, 95 of them inside ``u_fft``). The tree, global route
and detailed route took 7, 13 and 23 minutes on 6 threads; routing ended
clean after five passes. Utilization on the final database is 53.99%.

.. image:: chain-06-route.png
   :alt: routed csm_chain, M2 grey, M3 blue, M4 green, M5 orange, M6 purple

Sign-off of the routed database
-------------------------------

The first sign-off (base variant) read FAIL with 25 checks passed::

   fail drop/VDD: 0.50471 % (at most 0.5), 3.53 mV at clock_sram_leaf_288 (13.824, 120.15)
   fail slew/func/TT: 69.306 ps (at most 60), u_extend/value_b[7]$_SDFF_PN1_/CLK; 6 of 5468 pins over

The drop sits on the SRAM clock leaf buffers themselves, in the top row of
the pin channels, about 2 um above the last M6 strap pair. The clock slew
is one leaf net of 23 registers spread over 36 x 44 um; a stronger driver
does not help, since the probe read 67.7 ps for the BUFx12f, 66.3 ps for
its SLVT twin and 64.0 ps for a BUFx24. Insertion from the pin to the
latest register was 286.3 ps, over the 280 ps budget.

ECO
---

``make chain-eco`` (flow/scripts/chain_eco.tcl, then chain_eco_hold.tcl)
works on a copy of the filled database in two rounds:

1. The 34 buffers that every sink shares (3 roots, 8 trunk buffers, 23
   branch heads) are swapped to SLVT, which needs no routing. The five
   leaf nets that span over 60 um get a second leaf buffer for the half
   of their sinks furthest along the long side. The four SRAM clock leaves
   move down to the row under the nearest M6 strap. The new and moved
   cells are legalized with all others locked, their nets rerouted
   incrementally (detailed routing clean after four passes), and the
   filler cells put back.
2. The splits made their leaves 6 ps faster, which left hold at -1.9 ps
   in the final report. The second round reads the extracted result at
   both corners, repairs hold with a 4 ps margin (two buffers) and
   reroutes them.

.. list-table::
   :header-rows: 1

   * - figure
     - routed
     - after ECO
   * - setup, hold (flow's final report)
     - 5.2 ps, 4.9 ps
     - 7.8 ps, 4.2 ps
   * - insertion, pin to latest register (SS)
     - 286.3 ps
     - 271.6 ps
   * - skew over registers (SS, FF)
     - 91.8 ps, 59.3 ps
     - 91.7 ps, 53.7 ps
   * - SRAM lead on nearby registers (SS)
     - 10.3 to 27.4 ps
     - 17.2 to 29.7 ps
   * - worst clock slew (TT, sign-off)
     - 69.3 ps
     - 32.6 ps
   * - drop on VDD (sign-off)
     - 0.505%
     - 0.455%
   * - hold buffers, SLVT share (own scripts)
     - \-
     - 3,217 cells, 2.69% of the area, 14.2%

The first round was run through the make target (variant ``eco2``) and the
second by the target's own commands on a copy of that result (variant
``eco2h``), so that the first did not run twice. ``make chain-eco`` runs
both in order.

Sign-off of the ECO database::

   SIGNOFF PASS csm_chain: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   figures: ... power_mw=56.577 period_ns=0.909 setup_slack_ns=0.007815 hold_slack_ns=0.004192 ...

It ran with ``--record``, which wrote runs/signoff.csv. Port skew is
28.1 ps against 45.45 ps, and 6 chains of 910 to 911 flops.

Not run here: the flat timing of the block in the top, the scan shift and
BIST simulations of the final netlist at the top, which need the routed
top. The register skew of 91.7 ps at SS leaves little of the 100 ps flat
skew for the top's sinks.
