top-12: sign-off and the project's own checks of the routed design
==================================================================

Both levels' final databases were checked together: the partition's ECO
database of chain-06 (variant ``eco2h``) and the routed top of top-12. The
partition's sign-off under build/signoff/csm_chain read SIGNOFF PASS (27
checks) on the RTL and bench of commit 8be444f, which the top's run also
used.

Project's own checks
--------------------

``make -k measure`` with the final databases of both levels, 4 threads:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift, 30 chains through both levels' final netlists
     - PASS, 30 of 30 chains
   * - BIST through the TAP, final netlists, three random power-up states
     - PASS from each: done after 2 polls, fail map 000000000
   * - four-state reset, RTL and final netlists
     - PASS on both
   * - chains
     - PASS: partition 6 of 910 to 911 flops, top 30 of 911 to 939 (3.07%)
   * - hold buffers
     - PASS: partition 3,217 (2.69% of the area), top 4,947 (5.7%)
   * - SLVT share
     - PASS: partition 14.23%, top 1.29%
   * - cells as placed
     - FAIL as pending lists: 66,144, 42,657 and 307,233; partition
       utilization 54.0% on the final database
   * - flat timing, func
     - FAIL: setup -57.1 ps at SS, hold -40.1 ps at SS and -31.1 ps at
       FF, insertion 527.4 ps, skew 120.6 ps
   * - flat timing, shift
     - FAIL: hold -10.2 ps at SS and -17.6 ps at FF, insertion 508.4 ps,
       skew 84.4 ps
   * - flat timing, capture
     - FAIL: setup -117.1 ps at SS, hold -40.1 and -31.1 ps, insertion
       527.4 ps, skew 120.6 ps
   * - flat timing, bist
     - FAIL: as func

The flat insertion, 527.4 ps in func with the port's driving cell, is
inside the 595 ps cap. The flat skew of 120.6 ps runs from an ingress
register clocked at 353.6 ps to ``u_profile/stage3_chains[3]``, both top
registers, so the top's own tree after routing is what breaks the 100 ps.

Sign-off of the top
-------------------

``signoff run signoff/csm_top.toml`` on these databases (8 threads, 52
minutes, most of it in drc) passed lock, placement, size, design, grid,
equiv, parasitics, bench, corners, coverage, macros, lvs, gatesim,
constrained, exceptions, sdc, rtl, mutants, levels and goals, and failed
these:

::

   FAIL  structure    6 of 7 items passed
         fail unread_input: 17 unread inputs not listed under [[allow]] what = "unread_input": ahb_htrans[0], ahb_hwdata[16], ahb_hwdata[17], ahb_hwdata[18], ahb_hwdata[19] and 12 more
   FAIL  crossings    8 of 13 items passed
         fail unlisted/func: 3 crossings with no [[crossing]] entry: u_cdc.c_config_valid (clk) to u_cdc.u_deliver_sync.meta (hclk), u_mbist_ctrl.mbist_busy (clk) to u_tap.u_busy_sync.meta (tck), u_tap.data_shift[13] (tck) to scan_out[5] (clk)
         fail synchroniser/u_cdc.h_request: u_cdc.c_deliver: matches no crossing that an earlier entry has not taken
         fail synchroniser/u_tap.mbist_request: u_mbist_ctrl.drain_request: matches no crossing that an earlier entry has not taken
   FAIL  electrical   12 of 25 items passed
         fail slew/func/SS: 455 pins over; worst u_merge/place15128/A 0.5204 ns (at most 0.32), place12718/Y 0.4884 ns (at most 0.32)
   FAIL  slack        57 of 72 items passed
         fail setup/capture/SS: -0.11711 ns (at least 0), u_profile/sram_wdata[197]$_DFF_P_/QN to u_profile/bist_group_mismatch[12]$_SDFF_PN0_/D; 107 of 14138 endpoints miss
         fail hold/capture/SS: -0.04012 ns (at least 0), u_profile/bist_group_mismatch[55]$_SDFF_PN0_/QN to u_profile/xc_data[114]$_DFF_P_/SI; 32 of 14117 endpoints miss
   FAIL  clocks       41 of 44 items passed
         fail port_skew/func/SS/clk: 0.050104 ns (at most 0.04545), u_ingress/g_chain[0].g_west.u_skid/out_data[98]$_DFF_P_/CLK at 0.3536, mean 0.4037; 47 of 1452 port registers over
   FAIL  routing      5 of 10 items passed
         fail rules/Rect_Only/M4: 825 ... det_last at 377.526 126.732 um ...
         fail rules/Rect_Only/M6: 822 ... fe0_data[0] at 0.048 285.952 um ...
         fail rules/Metal_Spacing/M5: 28, rules/Lef58EolKeepOut/M5: 6, at the south pins

The run ended::

   FAIL  drc          3 of 10 items passed, 3113 s
         fail rule/M4.AUX.3: 206 of 'M4 may not bend' at (0.05, 166.85) in csm_top ...
         fail rule/M6.AUX.3: 202 of 'M6 may not bend' at (0.06, 167.10) in csm_top ...
         fail rule/M5.W.3: 156 of 'M5 horizontal width may not be an even integer multiple of its minimum width' at (179.10, 0.00) ...
         fail rule/M7.AUX.3: 12 of 'M7 may not bend' at (182.08, 0.30) ...
         fail rule/M5.S.1: 2, rule/M5.S.2: 4, at the south pins
   PASS  levels       1 of 1 items passed
   ERROR power        error run: power.macro_mw: fakeram7_256x32 must be a macro of the layout, with a power above zero
   ERROR ir           (the same)
   ERROR record       runs/signoff.csv has no row for csm_top
   SIGNOFF FAIL csm_top (not signed off): 20 passed; failed: structure, crossings, routing, power, ir, drc, slack, clocks, electrical, record; not applicable: frozen, antenna, rebuilt, faults

Every DRC rule that fails lies at the pins: the bends at the west pins
are the same shapes as the 'Rect Only' of detailed routing, and the M5 and
M7 ones at the AHB, TAP and scan pins of the south edge. ``levels`` passes,
since the partition's run under build/signoff/csm_chain passed on the same
GDS and RTL. The top's configuration listed the partition's
``fakeram7_256x32`` under ``[power] macro_mw``, but those SRAMs lie inside
the hardened partition, whose own run counts them, so power and IR did not
run. The entry now names only ``fakeram7_256x256``.

With that mended, ``signoff run --only power,ir`` on the same databases
(build/signoff-top-ir) reads::

   PASS  power        5 of 5 items passed, 148 s
         note: each csm_chain counts with the 56.58 mW of its own run
   FAIL  ir           0 of 2 items passed, 465 s
         fail drop/VDD: 12.382 % (at most 1.8), 86.7 mV at u_chain0 (92.664, 348.117)
         fail drop/VSS: 22.106 % (at most 1.8), 155 mV at u_chain1 (284.904, 347.733)
   figures: power_mw=266.08

The flow's own drop analysis in the final report read 1.79%, with its
sources on every top strap instead of the 180 bump points. The drop peaks
inside the north partitions, so the joint between the top's M7 grid and
the partitions' M6 pins is the first suspect; it was not diagnosed here.

The causes, and what the next run needs:

- structure: the AHB slave reads only the bits of ``ahb_hwdata`` that its
  registers hold (none is wider than 16 bits), and not ``ahb_htrans[0]``
  (SEQ and NONSEQ are served alike), as csm_ahb.sv shows. The 17 inputs
  are now listed under ``[[allow]]`` by name with that reason, and
  ``signoff run --only structure`` on the same database then passes
  (build/signoff-top-structure).
- crossings: the configuration handshake's register ``c_deliver`` now
  also drives the output ``c_config_valid``, whose name the netlist gives
  the register, and ``drain_request`` is set and cleared with
  ``mbist_busy``, so synthesis keeps one register under the latter name.
  The entries now name those registers. The path from
  ``u_tap.data_shift[13]`` to ``scan_out[5]`` is a stitched chain that
  ends on a TAP register; ``scan_out`` is read only in shift, and the
  path has an entry of its own for the other modes. ``signoff run --only
  crossings`` on the same database then passes
  (build/signoff-top-crossings).
- electrical: global route ran no repair in top-12, so nothing fixed the
  slew of the routed nets. The next run keeps the stage's design repair
  and leaves out only its hold repair.
- slack and clocks: the ingress clock-gate enables, the engine's BIST
  compare beside the SRAMs, and a top register tree whose skew rose from
  33.6 ps to 120.6 ps once routed.
- routing: the west and east pins are drawn across their horizontal layers
  (top-12).
- ir: the grid between the top and the partitions, at the bumps.
