top-20: make signoff from a clean checkout (chain-12 and top-20)
================================================================

This is the run of record of Release 1.0. A new clone of main at commit
e4d36c3, with ``build`` a new, empty folder under /var/cache, ran one
command from start to end::

    make signoff SIGNOFF_FLAGS=--record

It began at 04:03 UTC and ended at 09:38 UTC (335 minutes), at the
thread counts that the Makefile pins (eight for the partition, twelve
for the top, sign-off at three and ten jobs). No stage was run by hand
and no database was restored. The partition is chain-12 and the top
top-20.

Stages
------

Times are from the logs' dates. The partition's sign-off ran beside the
top's build, and the top's sign-off beside ``make measure``.

.. list-table::
   :header-rows: 1

   * - stage
     - partition (min)
     - top (min)
   * - synthesis, floorplan
     - 3.2
     - 3.4
   * - placement
     - 7.4
     - 12.5
   * - clock tree
     - 5.7
     - 7.4
   * - global route and repair
     - 8.7
     - 51.4
   * - detailed route
     - 17.9
     - 19.8
   * - final report (top: and the mode check)
     - 5.0
     - 9.4
   * - ECO
     - 24.5 (clock and hold)
     - 89.4 (five rounds)
   * - views for the top
     - 1.5
     - \-
   * - sign-off
     - 39 (beside the top's build)
     - 35
   * - ``make measure``
     - \-
     - 68 (beside the sign-off)

The partition repeats chain-11 exactly. Its routed database has the same
content hash, its final netlist, LEF and Liberty views are the same files
byte for byte, and its GDS differs from chain-11's only in the dates of
its library and structure records (1,840 bytes, all in BGNLIB and BGNSTR
records). Its sign-off reads the figures of chain-11 to the last digit,
so ``--record`` left runs/signoff.csv unchanged for ``csm_chain``.

The top repeats top-19 up to its routed base. The tree's database has the
same content hash, the global-route log is the same line for line apart
from the folder names, and the base's mode check (``check_final.txt``) is
the same file. The ECO is the first to run all five rounds as one make
with the fixes made since top-19 (the ``-allow_congestion`` incremental
route, the 20 ps setup aim, the hold round, and the pins round's margin in
ps), so it differs from top-19's.

ECO
---

``make top-eco`` ran as part of ``make signoff`` and kept every round.
Figures are the round check's, every sign-off mode at both corners on the
flow's extraction (the worst of func, capture and bist where they agree).

.. list-table::
   :header-rows: 1

   * - round
     - edits
     - setup, SS (ps)
     - hold, FF (ps)
     - slew, cap pins
     - detailed route
   * - base
     - \-
     - func and bist +6.6, capture -1.0, shift +391.3
     - func, capture, bist -6.6, shift -16.5
     - 0, 0
     - \-
   * - func
     - 113 cells added or resized, 237 nets routed again
     - +20.8
     - +0.5
     - 0, 0
     - 425 violations after the first pass, 0 at the end
   * - shift
     - 48 hold buffers between the clocks, 96 nets
     - unchanged
     - shift +0.5 (SS -> +12.0)
     - 0, 0
     - 70, then 0
   * - pins
     - 8 delay cells (``BUFx2_ASAP7_75t_R``) on pins under the 8 ps margin,
       no port buffer, 16 nets
     - unchanged
     - +8.1 in every mode
     - 0, 0
     - 14, then 0
   * - slew
     - 2 drivers over the 290 ps target sized up, 5 nets
     - unchanged
     - +8.0
     - 0, 0
     - 124, then 0
   * - hold
     - 1 delay cell on the func sign-off mode's pin under the margin, 2 nets
     - unchanged
     - +8.0
     - 0, 0
     - 0

The pins round now finds the pins that top-19's hold round mended by hand
(runs/top-19.rst), since its search takes the margin in ps. Seven of its
eight cells went where top-19's nine did, on the east skid of chain 3 in
``u_ingress`` and on scan inputs in ``u_cdc`` and ``u_profile``::

   ECO: u_ingress/g_chain[3].g_east.u_skid/skid_data[108]$_DFF_P_/D BUFx2_ASAP7_75t_R, hold 0.5 to 11.7 ps, setup 241.1 ps
   ECO: u_cdc/snapshot_chain2[29]$_DFFE_PP_/SI BUFx2_ASAP7_75t_R, hold 4.0 to 22.1 ps, setup 677.8 ps
   ECO: u_profile/g_command[1].noise[2]$_DFF_P_/SI BUFx2_ASAP7_75t_R, hold 3.7 to 14.4 ps, setup 675.8 ps

The slew round sized the same two drivers as top-19's
(``u_profile/g_lane[0].u_sum/_035_``, 295.0 to 197.2 ps, and the BUFx10
of ``u_profile/g_sram[2].u_sram/net11346``, 296.3 to 287.7 ps). The hold
round, on the func sign-off mode's constraints, found one pin::

   ECO: u_profile/stage3_chains[1]$_DFF_P_/D BUFx2_ASAP7_75t_R, hold 8.0 to 18.8 ps, setup 660.2 ps

Sign-off
--------

Both levels read SIGNOFF PASS, each into build/signoff/LEVEL::

   SIGNOFF PASS csm_chain: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS csm_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

``--record`` wrote the figures of both runs to runs/signoff.csv and left
the file as it was: the partition's figures are chain-11's, and the top's
are top-19's final sign-off's to the digits that the file keeps (power
249.36841 mW against 249.36841). The top's final database reads the same
as top-19's final one in every figure, with 51,360 cells. Its pins and
hold rounds added nine delay cells, as many as top-19's hold round, which
ran by hand after its slew round. Only the last digits of the power
differ.

.. list-table::
   :header-rows: 1

   * - figure
     - csm_chain (chain-12)
     - csm_top (top-20)
   * - setup, SS
     - +26.0 ps
     - +20.8 ps in func, capture and bist (``u_profile/g_command[3].estimate[5]``
       to ``u_profile/prepared_tag[0]``), +388.8 ps in shift
   * - hold, FF (SS, TT)
     - +5.0 ps (+20.3, +12.2)
     - +7.8 ps in every mode, ``fe3_data[1]`` to the east skid of chain 3
       (+11.6, +12.1)
   * - slew and capacitance
     - every pin passes
     - every pin passes, worst slew 297.6 ps at ``scan_out_buffer_27/Y``
       (SS, limit 320 ps)
   * - clock skew, port skew, clock slew
     - 39.0 ps, 24.5 ps, 40.7 ps
     - 58.3 ps, 52.3 ps (``tck``, limit 1 ns), 23.3 ps; ``clk`` port
       registers within 16.0 ps of their mean (45.45 ps allowed)
   * - static IR drop, TT
     - 0.454% on VDD (3.18 mV), 0.425% on VSS (2.97 mV)
     - 1.505% on VDD (10.5 mV, at ``u_chain2``), 1.704% on VSS (11.9 mV,
       at ``u_chain3``)
   * - power at the workload, TT (estimate)
     - 52.5 mW
     - 249.4 mW, each partition at 52.5 mW
   * - drc (sampled)
     - 0 on 41 of 204 windows
     - 0 on 288 of 1,440 windows
   * - mutants, coverage
     - 28 of 30 and 18 of 20; 99.8% lines, 99.2% branches
     - 26 of 30 and 18 of 20; 99.6% lines, 98.9% branches
   * - cells, utilization
     - 55,953 placed, 54.4% (sign-off's count, with taps and fill)
     - 51,360 placed, 68.9%
   * - run time
     - 39 minutes at three jobs
     - 35 minutes at ten jobs


Measurements
------------

``make measure`` passed every check on the final databases
(build/measure). Its figures are top-19's to the digit, since the levels'
final netlists are the same in count and in timing.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - flat timing, both netlists and SPEF, SS and FF
     - setup +20.8 ps at SS in func, capture and bist (+391.0 ps in
       shift); hold +4.3 ps at FF (+5.4 ps in shift), +9.7 ps at SS;
       through the partitions' pins setup +71.2 ps, hold +7.4 ps
   * - flat insertion and skew, SS
     - 487.2 ps and 86.7 ps in func, capture and bist; 481.5 ps and
       81.0 ps in shift (limits 595 ps and 100 ps)
   * - scan shift, replayed from the hand-off STIL
     - 30 of 30 chains at the top (75,963 cell checks), 6 of 6 in the
       partition (14,700), no wrong compare
   * - BIST through the TAP, from the hand-off STIL
     - 368 vectors, no wrong compare, from three power-up states
   * - four-state reset
     - PASS on the RTL and on both final netlists
   * - cells
     - 52,185 a partition, 42,618 top, 251,358 in all
   * - chains
     - partition 6 of 815 to 816 flops, top 30 of 843 to 844
   * - hold buffers
     - partition 3.19% of cell area (3,092), top 5.48% (5,202)
   * - SLVT share
     - partition 10.42%, top 1.29%


drc beyond one sample
---------------------

The partition and the top were each checked with two further seeds on
this run's GDS. The windows and results are given in
runs/release-1.0.rst.

What this run left unchecked
----------------------------

- drc is sampled. The run of record checked 41 of the partition's 204
  windows and 288 of the top's 1,440. Further seeds are in
  runs/release-1.0.rst.
- Flat timing reads the flow's SPEF, not sign-off's extraction. The top's
  sign-off times the partitions by their timing models.
- Timing and power through the SRAMs rest on the kit's typical-only views
  and are estimates.
- The capture procedures of the scan STIL are written but no pattern uses
  them, so no simulation has run them.
- The chip-level static drop at 1.25 times the workload's power is scaled
  from the measured drop and was not run.

