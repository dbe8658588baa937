Closure by class
================

Each class of violation at each level, from the routed base database
through the ECO's rounds to the sign-off of record, with its cause and
fix, in the run of record of Release 1.0 (runs/top-20.rst). The
partition's figures are chain-12's, which repeats chain-11 exactly, and the
top's are top-20's. Between
the routed base and sign-off the flow's own reports read setup and hold
(worst slack, and the count of failing endpoints where the report gives
it) and pins over the slew and capacitance limits; the other classes are
judged by sign-off alone, so their first figure is sign-off's. Timing
through the SRAMs rests on their typical-only views and is an estimate.

Partition (chain-12)
--------------------

The flow's final report times the flow's constraints at SS and FF on the
extraction; sign-off times every mode at SS, TT and FF.

.. list-table::
   :header-rows: 1
   :widths: 22 14 14 14 14 22

   * - class
     - routed base
     - ECO clock round
     - ECO hold round
     - sign-off
     - cause and fix
   * - setup, every mode, SS and FF
     - +25.4 ps, 0 endpoints
     - +26.0 ps, 0
     - +26.0 ps, 0
     - +26.0 ps (func, capture and bist at SS)
     - met by the flow's repair at a 25 ps margin
   * - hold, every mode, SS and FF
     - -0.8 ps, 3 endpoints
     - +0.3 ps, 0
     - +3.1 ps, 0
     - +5.0 ps (FF)
     - detailed routing took 6 ps of the 12 ps margin that global route
       left; the ECO's hold round adds 27 buffers on the extraction with a
       4 ps margin
   * - slew, capacitance
     - 0, 0
     - 0, 0
     - 0, 0
     - pass (25 items)
     - \-
   * - fanout
     - not limited
     - not limited
     - not limited
     - neither Liberty nor the SDC limits fanout
     - \-
   * - port skew, clock slew
     - not measured
     - not measured
     - not measured
     - 24.5 ps against 45.45 ps; 40.7 ps
     - \-
   * - IR
     - not measured
     - not measured
     - not measured
     - 0.454% (3.18 mV)
     - \-
   * - drc
     - 0 router violations
     - 0
     - 0
     - 0 on 41 of 204 windows (sampled); seeds 2 and 3 also 0, 91 windows in all
     - \-
   * - antenna
     - \-
     - \-
     - \-
     - not applicable: the kit has no antenna rules
     - \-
   * - levels
     - \-
     - \-
     - \-
     - not applicable at the partition
     - \-
   * - goals
     - \-
     - \-
     - \-
     - die area 18,965.9 um2 against at most 18,966 um2
     - \-

Top (top-20)
------------

The routed base and each ECO round are timed in every sign-off mode at
SS and FF on the flow's extraction (``check_*.txt``). The sign-off column
is sign-off's own extraction of the ECO database after its last round.
Setup and hold are the worst slack of the mode.

.. list-table::
   :header-rows: 1
   :widths: 16 9 9 9 9 9 9 14 16

   * - class
     - routed base
     - func round
     - shift round
     - pins round
     - slew round
     - hold round
     - sign-off
     - cause and fix
   * - setup, func and bist, SS
     - +6.6 ps
     - +20.8
     - +20.8
     - +20.8
     - +20.8
     - +20.8
     - +20.8 ps (TT +157.9, FF +223.7)
     - detailed routing took 13 ps of global route's +19.8 ps. The func
       round repairs setup to 20 ps.
   * - setup, capture, SS
     - -1.0 ps
     - +20.8
     - +20.8
     - +20.8
     - +20.8
     - +20.8
     - +20.8 ps
     - as above, on capture's paths through the profile SRAMs' bypass
   * - setup, shift, SS
     - +391.3 ps
     - +391.3
     - +391.3
     - +391.3
     - +391.3
     - +391.3
     - +388.8 ps
     - \-
   * - hold, func, capture and bist, FF
     - -6.6 ps
     - +0.5
     - +0.5
     - +8.1
     - +8.0
     - +8.0
     - +7.8 ps in every mode
     - detailed routing took 18 ps of global route's 12 ps margin on the
       east skid registers of ``u_ingress``. The func round's hold
       buffers, then the pins round's 8 delay cells on the pins under the
       8 ps margin, and the hold round's one on the func sign-off mode
   * - hold, shift, FF
     - -16.5 ps
     - -16.5
     - +0.5
     - +8.1
     - +8.0
     - +8.0
     - +7.8 ps
     - hold between ``clk``, ``hclk`` and ``tck``, which one tester clock
       drives in shift and only the shift constraints time. The shift
       round's 48 hold buffers
   * - hold, SS
     - +4.4 ps (shift)
     - +4.4
     - +12.0
     - +12.0
     - +12.0
     - +12.0
     - +11.6 ps (TT +12.1)
     - as above
   * - slew, capacitance (every mode, SS and FF)
     - 0, 0
     - 0, 0
     - 0, 0
     - 0, 0
     - 0, 0
     - 0, 0
     - every pin passes (25 items)
     - top-18's base had 21 slew pins, because the spine's long wires
       extract 20% to 38% more capacitance than the platform's model.
       Global route's slew repair now reads 1.35 times the wire
       capacitance (C1). The slew round sized two drivers over its 290 ps
       target.
   * - fanout
     - not limited
     - \-
     - \-
     - \-
     - \-
     - \-
     - neither Liberty nor the SDC limits fanout
     - \-
   * - port skew, clock slew
     - not measured
     - \-
     - \-
     - \-
     - \-
     - \-
     - port skew 52.3 ps, clock slew 23.3 ps, skew 58.3 ps (pass, 44 items)
     - \-
   * - IR
     - not measured
     - \-
     - \-
     - \-
     - \-
     - \-
     - 1.70% (11.9 mV), at most 1.8%
     - \-
   * - drc
     - 0 router violations
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0 on 288 of 1,440 windows (sampled)
     - \-
   * - antenna
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - not applicable, since the kit has no antenna rules
     - \-
   * - levels
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - pass, since the partitions read chain-12's sign-off
     - \-
   * - goals
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - die area 138,449.3 um2 against at most 138,450 um2, and 3,951.5 cycles an estimate at four lanes against 4,400; pass
     - \-

Release 1.1 work (chain-13 and top-21)
--------------------------------------

Misses met on the way to Release 1.1, each with its cause and fix. These
runs are not a run of record (runs/chain-13.rst, runs/top-21.rst).

.. list-table::
   :header-rows: 1
   :widths: 18 16 16 50

   * - miss
     - where
     - figure
     - cause and fix
   * - setup on the routed base
     - partition, flow's final report
     - -3.8 ps, then +27.2 ps after the ECO
     - a fanout-100 net in ``u_exchange`` (251 ps at its far load) came
       out slower after detailed routing, which took twice chain-12's time
       with 624 output drivers now at the pin edge. The ECO's second round
       repairs setup by sizing alone ahead of hold (6 cells resized, 8 pin
       swaps).
   * - hold on the partition
     - partition, sign-off at FF
     - +3.4 ps (chain-12: +5.0 ps)
     - met; flat timing in ``make measure`` decides whether it stays met
       inside the top, and that has not run on top-21
   * - hold at global route
     - top, ``u_cdc/snapshot_chain3[24]$_DFFE_PP_/SI``
     - -8.1 ps after 1,202 buffers and 1,122 s
     - cause not found; open. The ECO's pins round is meant to mend such
       a pin with a delay cell.
   * - global route stage aborted
     - top, the project's hold report after repair
     - signal 6 in ``sta::Properties::getProperty``
     - ``get_property`` on a path end read slack in ps and the next call
       aborted OpenROAD; the report now uses ``report_checks`` alone
   * - output transitions
     - both levels
     - top-19 at global route: 273 to 943 ps at 32 outputs
     - no limit at the ports and drivers left far from their pins; limits
       in every mode's SDC and each output's driver moved to its pin.
       chain-13's sign-off reads 71.4 ps at worst against 100 ps.

Repairs after Release 1.0 (chain-14 and top-22)
-----------------------------------------------

Misses met while laying out the repaired RTL (doc/design_review.rst, E1 to
E7), each with its cause and fix. chain-14 and top-22 are development
runs (runs/chain-14.rst, runs/top-22.rst); chain-15 and top-23 are the
run of record with these fixes, in which the partition's clock round and
the top's func round each stopped once on DRT-1231 and routed clean when
run again from their start (runs/chain-15.rst, runs/top-23.rst).

.. list-table::
   :header-rows: 1
   :widths: 18 16 16 50

   * - miss
     - where
     - figure
     - cause and fix
   * - detailed routing stopped on DRT-1231
     - partition ECO, both rounds
     - ``u_exchange/g_xp_part[2].part_data[6]$_DFF_P_/SE`` without access
       point
     - a bottom-row scan flop beside a clock leaf, 108 um from anything
       the ECO moved; the neighbours' wires from the routed base are the
       likely cause, not isolated. ``eco_route.tcl`` keeps such pins, the
       round runs again from its start, and every round takes the wires of
       the nets within 2 um of them off before routing.
   * - violations after routing again in the same session
     - partition ECO, hold round
     - 15,771 in the first pass, 56 at the end, 56 again after the nets
       in them were rerouted
     - routing again in the session where the router had stopped; from a
       fresh session with the pins' file the round routed clean in four
       passes.
   * - shorts of the SRAM clock head net with the straps
     - partition ECO, clock round
     - 46 (42 with ``VDD``, 4 with ``VSS``, M5 and M6)
     - the four SRAM clock leaves moved into the row under the VDD strap
       on M6, where the head net could not reach their inputs; they now
       move to the row beside the strap.
   * - flat hold at SS
     - top with its partitions, ``make measure``
     - -2.1 ps on four bits of ``u_ingress/g_chain[1].g_east.u_skid``;
       sign-off's top alone +9.8 ps
     - the port budget's reference register is chosen from the mean
       arrival of the registers, which flat timing takes with the
       partitions' registers in it: 11.9 ps earlier than in the top alone.
       The skid's registers are clocked 62 ps after that reference, and
       the ECO's hold margin (8 ps) did not cover that difference. The
       pins and hold rounds now hold input-port paths to 14 ps more;
       top-23 reads flat hold +8.5 ps at SS and +3.7 ps at FF
       (runs/top-23.rst).

Repairs after the numbering repairs (top-24)
--------------------------------------------

Misses met while laying out the RTL with the numbering repairs of E8 and E9
(doc/design_review.rst) in the run of record top-24, on chain-15's
databases (runs/top-24.rst). Each was fixed in the ECO script and the run
went on from the round before it.

.. list-table::
   :header-rows: 1
   :widths: 18 16 16 50

   * - miss
     - where
     - figure
     - cause and fix
   * - the func round stopped (RSZ-0074)
     - top ECO, func round, setup repair
     - ``u_profile/stage2_old[149]``: the net's incremental global route
       reached 2 of its 8 pins
     - the buffer move rebuilds a net's tree from the global route; the
       round's setup repair now runs without it (sizing, pin swaps and Vt
       swaps, which did all of top-23's setup repair in this round).
   * - hold in shift at FF from ``rst_n``
     - top ECO, routed base and every round
     - -14.9 ps at ``u_reset/chain_pipeline[1]`` D (the round check); the
       pins round took it to -16.5 ps and was refused
     - only shift times the reset inputs' hold: the flow's SDC and the
       other modes bound them with hold excepted, and the shift round
       excepts hold within each clock, which takes in inputs that count
       from that clock. top-23 met it by chance. A resets round, right
       after the shift round, puts delay cells on the pins that ``rst_n``
       and ``trst_n`` reach under the margin in the shift mode (five
       pins of ``u_reset``, all from ``rst_n``).
   * - flat hold at FF
     - top with its partitions, ``make measure``
     - -2.9 ps on five paths from ``u_chain3``'s status outputs into
       ``u_cdc/snapshot_chain3``; the top alone +8.0 ps
     - the partition's fast model gives 198.9 ps from ``u_chain3/clk`` to
       ``sts_noise[0]``, where flat timing reads about 180 ps through the
       netlist (cause not isolated). Holding every path from a partition's
       output to 22 ps in the hold round put 420 delay cells in and took
       capture setup to +0.4 ps, and the round was refused. The hold round
       now holds the paths from the partitions into ``u_cdc``, whose
       snapshot registers have some 600 ps of setup to spare, to 22 ps
       (16 more delay cells); flat hold at FF then reads +1.2 ps, on the
       exchange's paths into ``u_profile``.

The layout of the repairs E10 to E12 (top-25)
----------------------------------------------

top-25, the top built from synthesis for the RTL with the repairs of E10
to E12 on chain-15's databases (runs/top-25.rst), met one miss that no
earlier run had shown, and the flow as it stood closed it.

.. list-table::
   :header-rows: 1
   :widths: 18 16 16 50

   * - miss
     - where
     - figure
     - cause and fix
   * - setup in the capture mode
     - top, routed base
     - -32.1 ps at SS on ``u_profile/sram_wdata[206]`` through
       ``g_sram[0]``'s bypass to ``stage2_old[206]``; func -1.0 ps
     - the SRAM bypass is timed only with ``test_mode`` at 1, and its
       path began on weak drivers (an INVx2 at 161 ps of slew, an AO22x1
       at 143 ps). Those first cells also drive the func paths into the
       SRAM's data inputs, and the ECO's func round, which sized 16 cells
       up, took capture to +20.9 ps. A capture round that would repair
       setup under the capture SDC was written and tried on a copy of the
       base (+20.2 ps on global-route parasitics), and taken out again
       unused.

The layout of the repair E13 (top-26)
-------------------------------------

top-26, the top built from synthesis for the RTL with the repair of E13 on
chain-16's databases (runs/top-26.rst), closed with the flow as it stood.
Two things differed from top-25:

.. list-table::
   :header-rows: 1
   :widths: 18 16 16 50

   * - finding
     - where
     - figure
     - cause and outcome
   * - setup in the capture mode
     - top, routed base
     - -10.3 ps at SS, the func round's first endpoint
       ``u_profile/bist_group_mismatch[63]``; func +4.8 ps
     - the same class of path as in top-25, timed only with ``test_mode``
       at 1. The func round sized 36 cells (12 up, 24 to a faster Vt) and
       took every mode but shift to +18.4 ps, and the slew round to +20.1
       ps. The path itself was not read further.
   * - hold repair at global route
     - top
     - 918 buffers (top-25: 85), worst hold +8.8 ps against the 12 ps
       margin; the routed base's shift hold -3.8 ps (top-25: -19.1)
     - not isolated. The cell area rose by 0.1%, and the top's hold
       buffers end at 5.33% of its cell area (top-25: 4.81%), under the
       10% limit.
