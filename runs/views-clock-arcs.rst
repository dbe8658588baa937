views-clock-arcs: the clock insertion arcs of the timing models
================================================================

The release's slow model of ``csm_top`` gave ``clk`` a
``min_clock_tree_path`` of 336.5 ps and a ``max_clock_tree_path`` of
185.8 ps (runs/release-1.0.rst). The chip balances its front end and
detector to the block's insertion, and the top's own flow reads the same
arcs from the partition's model to place the partition registers
(flow/scripts/top_clock_latency.tcl), so both arcs must be right.

OpenSTA's source was not read. Debian offers only ``opensta``
0~20191111gitc018cb2, whose source has no ``write_timing_model`` (no
``MakeTimingModel``), and no other source of OpenSTA was fetched. The
cause below was found by experiment with the installed ``openroad``
(26Q2), on small cases and on the partition's databases of the rebuild.

Cause
-----

``write_timing_model`` writes the arcs of a clock port from the same
choice that ``report_clock_latency`` makes. It picks the earliest sink
(early paths) and the latest (late paths) over every register clock pin,
flops, latches and macros, with each macro's own clock tree path arcs
added to the latency at its pin, as ``report_clock_latency
-include_internal_latency`` prints it. The arc then takes the latency at
the chosen pin alone, without the macro's own part, and with the derate
divided out. Clock gates are not sinks.

When the latest sinks of the top are the partitions' registers, the
maximum is the latency to a partition's ``clk`` pin, while the minimum is
the earliest of the top's own registers. The release's 185.8 ps fits the
pins of top-20, which the integration notes give at 191.3 to 205.2 ps
with the driving cell and the late derate, and its 336.5 ps fits the
top's own registers, whose mean arrival was 390.2 ps.
The small case tests/cases/views_clock_arcs (``make views-case``) has the
same shape: a partition whose registers sit five and six buffers down its
tree, in a top with its own two registers two and three buffers down.
OpenSTA's own report of it reads::

   rise -> rise
       min     max
      0.00    0.00 source latency
     63.85         network latency u_first/CLK
             21.99 network latency u_part/clk
      0.00  139.50 internal clock latency
   ---------------
     63.85  161.49 latency

and ``write_timing_model`` wrote min 67.2 ps (63.85 / 0.95) and max
20.9 ps (21.99 / 1.05). The partition's model alone is not swapped,
since its only macros are SRAMs without such arcs. Its chain-end lockup
latches count as sinks, though (one of them was the earliest on the
partition's clock-tree database), and its port is timed on an ideal edge.

Fix
---

``flow/scripts/views_clock_arcs.tcl`` measures each clock port's
insertion again in the session that wrote the model and writes it over
both arcs. It is called at the end of ``flow/scripts/chain_views.tcl``
(the partition's views for the top) and of
``flow/scripts/handoff_views.tcl`` (``make views``), at every corner.

- Sinks are the flops and macros that ``make measure`` counts
  (``all_registers -edge_triggered``), so lockup latches are left out.
- A macro with clock tree path arcs in its Liberty (the partition, at the
  top) adds its own arc of the edge at its pin.
- Derates are removed, as OpenSTA's own arcs are without them.
- The port is driven by ``BUFx4_ASAP7_75t_R``, the driving cell of the
  SDC's other modes, so that the tree sees its slew. The part of the
  cell's delay that OpenSTA puts on the port's net is read off at the
  net's loads and taken off every sink, so none of the driver's delay is
  in the arcs.

``scripts/check_views.py`` now fails a model whose minimum is above its
maximum on any clock pin, models whose arcs do not shrink from slow to
typical to fast, and, in ``make views-check``, a slow model away from
sign-off's clock latency or from the flat insertion of ``make measure``.

Results
-------

``make views-case`` (build/views-case), arcs for a rising edge in ps:

.. list-table::
   :header-rows: 1

   * - model
     - written by OpenSTA, min / max
     - set, min / max
     - check
   * - case partition
     - 19.8 (the latch) / 139.5
     - 115.1 / 144.4
     - PASS both
   * - case top
     - 67.2 / 20.9
     - 71.9 / 170.2 (``u_part/clk`` with the partition's 144.4)
     - FAIL as written, PASS once set

The partition is the rebuild's final database (ECO variant, 6_final.odb
SHA-1 bf9f7407181f...), copied into this clone's build folder. Its views
were written by ``flow/scripts/chain_views.tcl`` through the flow, one
corner a session, and sign-off's clocks check ran on the same database
(``signoff run -j 2 --only clocks``, PASS, 20 of 20 items). Arcs are for a
rising edge at the pin, in ps and without derates. Sign-off's mean is
``clock_arrival_clk_func_CORNER_ns`` of its report, with the derates and
the SDC's driving cell.

.. list-table::
   :header-rows: 1

   * - corner
     - written by OpenSTA, min / max
     - set, min / max
     - driver's part taken off
     - sign-off's mean
     - allowed range for the mean
   * - slow
     - 181.1 / 240.1
     - 188.6 / 249.1
     - 15.7
     - 234.2
     - 169.1 to 271.5
   * - typical
     - 144.4 / 183.9
     - 148.9 / 189.1
     - 10.4
     - 180.3
     - 131.4 to 208.6
   * - fast
     - 121.9 / 156.3
     - 127.5 / 159.5
     - 7.9
     - 151.3
     - 111.2 to 177.4

The earliest sink at every corner is an SRAM clock pin
(``g_sram[2].u_sram/u_macro/clk``), which the tree leads on purpose. The
latest is a flop (``u_exchange/entry_data[193]`` at SS). The partition's
views that the rebuild's own flow wrote with the old script read the same
as the OpenSTA column. They are not swapped, because the partition has
no macro with clock tree path arcs, but each arc is 3 to 9 ps early for
the ideal edge at the port.

The slew at the port moves the arcs as follows (final database, SS, the
latest sink with an ideal edge replaced by ``set_input_transition``).
The BUFx4 gives about 38 ps there, where the set arc reads 249.1 ps.

.. list-table::
   :header-rows: 1

   * - slew at ``clk`` (ps)
     - 0
     - 10
     - 20
     - 30
     - 40
     - 50
     - 60
   * - latest sink (ps)
     - 240.1
     - 242.6
     - 245.0
     - 247.3
     - 249.5
     - 251.0
     - 252.6

The top's final database was not built in time, so neither the top's
views nor ``make measure`` ran on it, and the top's agreement with the
flat insertion has not been checked. On the rebuild's clock-tree database
of the top (4_cts.odb, placement parasitics, the partition's slow model
above), both OpenSTA and the script put the earliest ``clk`` sink at an
SRAM and the latest at a top flop: min 420.9 and max 561.3 ps as written,
424.9 and 565.6 ps once set. The partition pins arrive at 267.0 to
291.7 ps there with the late derate, so the partitions' latest registers
come to about 527 ps and are not the extreme, and the arcs are not
swapped at that stage. The same database also shows the choice.
``report_clock_latency`` without internal latency names ``u_chain1/clk``
(233.3 ps) as the earliest sink, while the model took the SRAM at
399.9 ps (420.9 / 0.95), which is earliest only once the partition's own
181.1 ps are added to its pin. The release's swap needs the partitions'
registers to be the latest, as the top's balancing makes them in the
final database. top-20's databases were lost with the machine, so the
release's 185.8 ps was not traced to a pin.

Not checked
-----------

- The top's final views, ``make views-check`` on the top and the flat
  comparison, for want of the top's final database.
- ``make views-chain NUM_CORES=2`` ran on the same partition database
  and wrote every view (20 items PASS). Its three Liberty files equal
  those of ``chain_views.tcl`` byte for byte, and the check against the
  sign-off report above passed all 23 items. ``make views-top`` did not
  run.
- OpenSTA's source, as said above.
- With the fix the top's flow reads a partition insertion about 8 ps
  later on average than before (mean of the arcs, 218.9 against 210.6 ps
  at SS), so the top's balancing of its own registers will move by that
  much in the next build.
