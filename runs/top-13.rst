top-13: the top routed clean
============================

The top ran from synthesis to GDS in build/flow-p8 at commit da6d489: the
RTL with the ingress clock-gate fix (design review N6, merged at 029d42b),
the west and east pins along their layers, the stock repair at global
route, clock gates free for repair, and the denser upper grid
(commit 1ec2e21 with 310849c), on the partition views of chain-06's ECO
database (variant ``eco2h``). Eight threads.

Grid and bumps
--------------

The IR failure of top-12 (12.4% on VDD, 22.1% on VSS) had a plain cause:
the bump file had been generated from an early estimate of the grid on a
smaller die, so it held 36 bumps a rail and none over the north row or
the east column. Generated again from top-12's own grid (56 and 64 bumps),
``signoff run --only power,ir`` on the same database read 5.58% on VDD and
7.04% on VSS, still at the partitions' centres (build/signoff-top-ir2).
Each partition draws about 81 mA, and with each rail's M8 and M9 straps
50 um apart, one 1.6 um strap on each layer carried it to a bump.

``make top-grid-probe`` (scripts/grid_probe.tcl: the partitions at their
signed-off 56.58 mW and the SRAMs at 5 mW alone, the bump points as
sources, the flow's resistances; an estimate at the floorplan, not the
sign-off figure) read:

.. list-table::
   :header-rows: 1

   * - grid
     - VDD drop
     - VSS drop
   * - top-12: M7 10.8 um, M8 and M9 50 um apart a rail
     - 5.32%
     - 6.75%
   * - this run: M7 5.4 um, M8 and M9 1.5 um straps 5 um apart a rail
     - 1.60%
     - 1.60%

Scratch probes of the steps between (the same analysis with sign-off's
sheet resistances, not committed) read 3.1% and 2.2% with M8 and M9 10 um
apart, and 2.0% and 2.2% at 5 um with M7 still 10.8 um apart. Straps of
1.5 um keep the 1.0 um spacing that the technology asks of wires over
1 um wide; M8 and M9 carry no signals. M7 took 2.9% of its tracks for
signals at global route, so its denser straps cost nothing there.

Placement
---------

::

   Cells: 42740 placed, 5699.7 um2, 5655 scan flops
   worst slack max -47.9
   tns max -772.4

All 51 failing endpoints lie in ``u_profile``: ``stage2_mean`` and
``stage2_old`` to ``sram_wdata`` through the averaging step (-47.9 ps), and
``stage1_chains`` to ``stage2_floor`` (-38.8 ps), where one register bit
drove the 17 sums, 272 gates, through a buffer tree of about 250 ps.

Clock tree
----------

::

   Clock tree: trunk and H to 4 partition pins, 10 buffers
   Clock tree: padded to 462.8 ps with 268 buffers
   Clock repaired slow: partition pins 219.5 to 224.8 ps
   Clock repaired slow: clk 432.9 to 478.3 ps late (skew 45.5), from 376.4 early, mean 426.0
   worst slack max 19.5
   worst slack min 11.8

The ingress's gating checks, -137.8 ps before repair in top-12, are gone
with the N6 fix: setup after the tree's repair is +19.5 ps on placement
parasitics (top-12: -77.0 ps). The four partition pins lie inside the
225 ps budget.

Global route
------------

No overflow; 21.5% of the tracks, M7 2.9%. The stock repair found 118
slew misses (93 buffers), then setup from -115.6 ps to its margin (733
cells resized, 127 buffers) and hold at 600 endpoints from -28.3 ps (518
buffers), in 15.5 minutes. The report after repair reads setup -26.7 ps,
on ``stage1_chains`` to ``stage2_mean`` again.

Detailed route
--------------

Clean after five passes (16,808, 1,984, 1,297, 54, 0 violations), 24
minutes; top-12's route had stalled at about 1,700 at the west pins.

Final database
--------------

::

   Clock final slow: partition pins 190.6 to 199.9 ps
   Clock final slow: clk 403.2 to 472.8 ps late (skew 69.6), from 349.6 early, mean 406.4
   Clock final slow: flat clk 383.5 to 472.8 ps late, skew 89.3 (estimate from the partition's view)
   worst slack max -44.7
   worst slack min -14.6
   tns max -526.2

The worst setup path is ``stage1_chains`` to ``stage2_mean`` (fixed in the
RTL after this run, commit 1386593), the worst hold path a front-end input
(``fe3_data[118]``) to its skid register, -14.0 ps. The register skew of
the top after routing is 69.6 ps (top-12: 120.6 ps).

ECO
---

``make top-eco`` (commit 3a397aa, the func round only, TOP_ECO_MODES=func)
repaired on the extracted parasitics of both corners: setup at 44
endpoints to its 10 ps margin by resizing 36 cells, and hold at 186
endpoints from -14.6 ps to -3.3 ps with 17 buffers, where the repair stalled
on a front-end input. It moved 192 cells, routed 405 nets again (clean
after four passes) and wrote the variant ``eco``, whose final report reads::

   Clock final slow: partition pins 190.6 to 199.9 ps
   Clock final slow: clk 403.2 to 473.3 ps late (skew 70.1), from 349.6 early, mean 406.5
   Clock final slow: flat clk 383.5 to 473.3 ps late, skew 89.8 (estimate from the partition's view)
   worst slack max -20.4
   worst slack min -2.9
   tns max -114.1

Routing again lost about 30 ps of what the repair had reached on the old
wires: the worst setup path is still ``stage1_chains`` to ``stage2_mean``,
the fan-out that the RTL fixes after this run (top-15). The worst hold path
is ``fe1_data[16]`` to its skid register. The first attempt at this ECO
routed clean and then stopped at ``global_connect`` on 'invalid command
name "iterm"' with the script's loop variables at global level; they now
live in a procedure, and the second attempt passed. The shift round
(hold with the shift mode's constraints) was written but not run.

.. image:: top-13-route.png

Sign-off of the ECO variant
---------------------------

``signoff run`` on the ``eco`` variant (results of the ECO above, the
partition's views of chain-06's ECO, RTL of commit da6d489), eight
threads. The machine stopped before the run ended, so it has no verdict
and no report is kept; what follows was read from its output while it ran.

- Passed: lock, placement, size, structure, design, bench, grid, equiv,
  coverage, parasitics, macros, corners, crossings, gatesim, power,
  exceptions, constrained, sdc, mutants, rtl and lvs.
- ir: 1.71% of drop on both rails at the workload against 1.8%, with the
  bumps as sources (top-12: 12.4% and 22.1%). The check failed only on the
  stale pending row of top-12, since removed.
- clocks and routing: their figures met the limits; each failed only on the
  stale pending row of top-12, since removed.
- electrical (open): 226 pins over the 320 ps slew at SS, worst 425 ps,
  55 at TT and 70 at FF. The run was repaired against the kit's limits;
  the 270 ps target of the tree and global route (commit 770b333) came
  after it.
- slack (open): setup -20.4 ps at SS in func, capture and bist, on the
  ``stage1_chains`` fan-out that commit 1386593 removes; hold misses only
  in shift: -16.8 ps at SS, -22.7 ps at TT and -23.6 ps at FF, on the
  crossings that the shift mode times. The ECO's shift round, written for
  these, was not run.
- drc, levels and record: not ended when the machine stopped.
