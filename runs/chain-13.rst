chain-13: the partition with output transition limits and spare cells
=====================================================================

chain-13 is the first partition built with the changes for Release 1.1
(commits 376ffbd to bf23750): a transition limit on every output port in
every mode's SDC, each output's driver moved to its pin after global
placement, spare cells on a grid of 6 by 4, and single-domain chains
turned to end nearer their ``scan_out`` pin. It was built on a new machine
in an empty build folder, one make a stage as ``make signoff`` runs them,
at eight threads, and signed off with ``make signoff-chain`` beside the
top's build (top-21). It is not a run of record, since the flow changed
during the run (the ECO's setup round below).

Placement
---------

The placement's hook moved 624 output drivers to the row site nearest
their pin, the farthest by 58.2 um, and placed 16 spare groups. Eight of the
24 grid points fall on the SRAMs::

   Scan stitch: 1 chains turned to end nearer their scan_out pin
   Scan stitch: chains of 815 to 816 flops, 6 lockup latches
   Port drivers: 624 moved to their pins, the farthest by 58.2 um
   Spare cells: 16 groups of 12 cells, 192 in all, 8 grid points on a macro left out

The placed database holds 52,185 function cells and 192 spare cells
(22.4 um2, of which 176 are dont_touch, the 16 flops left free), at 53%
utilization of the core. The output ports read 50 to 67 ps at placement,
and ``scan_out`` 158.7 ps. ``signoff run --early`` on the placed database
passed lock, placement, exceptions, constrained and sdc, so the spare flops
with their clock tied low leave no unclocked register.

Routing and the ECO
-------------------

Detailed routing took 35.9 minutes against chain-12's 17.9 and ended with
no violation. The routed base read -3.8 ps of setup in the flow's final
report (chain-12: +25.4 ps), on a path from ``u_exchange/entry_position[1]``
to ``u_window/weight_tap_difference[15]`` through a fanout-100 net
(``place9597``, 70.9 fF, 251 ps at the far load, 79.6 ps of wire). The
extra congestion at the pin edge, where 624 drivers now stand, is the
likely cause of both, but it was not isolated.

The ECO's second round now repairs setup by sizing alone before hold
(``chain_eco_hold.tcl``, 15 ps margin). The change went in while the run
was in its first ECO round, so this run took it::

   worst slack max -1.6
   [INFO RSZ-0051] Resized 6 instances: 3 up, 0 up match, 0 down, 3 VT
   [INFO RSZ-0043] Swapped pins on 8 instances.
   worst slack max 27.2
   [INFO RSZ-0032] Inserted 2 hold buffers.

The eight pin swaps keep their cells, so the round's own list of changed
cells leaves their nets out of the rerouting. The incremental global route
rerouted them, detailed routing ended clean, and sign-off's LVS and
equivalence passed on the result. A later run should still give the
repair ``-skip_pin_swap`` or reroute the swapped nets by name.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - figure
     - chain-12 (Release 1.0)
     - chain-13
   * - verdict
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 29 checks
   * - setup, SS
     - +26.0 ps
     - +27.2 ps
   * - hold, FF (SS, TT)
     - +5.0 ps (+20.3, +12.2)
     - +3.4 ps (+21.3, +9.8)
   * - worst output transition, SS
     - not limited
     - 71.4 ps at ``xp_data[182]`` (limit 100 ps)
   * - clock latency, skew, slew
     - 234.4 ps, 39.0 ps, 40.7 ps
     - 234.2 ps, 38.2 ps, 31.4 ps
   * - static IR drop, TT
     - 0.454%
     - 0.452% (3.16 mV)
   * - power at the workload, TT (estimate)
     - 52.5 mW
     - 52.5 mW
   * - utilization
     - 54.4%
     - 54.5%
   * - drc (sampled)
     - 0 on 41 of 204 windows
     - 0 on 41 of 204 windows

``make port-slews`` on the final database at SS gives 66.2 to 71.4 ps on
every functional output group and 39.9 ps on ``scan_out``. The partition's
hold at FF fell to +3.4 ps, 1.6 ps under chain-12's. Flat timing reads
hold inside a partition a few ps worse than the partition alone, so
``make measure`` on top-21 decides whether that margin is enough.

What this run left unchecked
----------------------------

- The timing views that top-21 was built on were written before the
  clock arcs were set from the sinks (runs/views-clock-arcs.rst). The
  views that ``make chain-views-final`` now writes differ in their clock
  arcs (SS 188.6 to 249.1 ps, against 181.1 to 240.1 ps as OpenSTA wrote
  them).
- drc is sampled, as in every run.
