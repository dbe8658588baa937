top-19: the top of the signoff build
====================================

The top of the build behind ``make signoff``, on chain-11's final views,
in the same clean clone (``build`` a new, empty folder under /var/cache).
``make signoff SIGNOFF_FLAGS=--record`` at commit c030faf made every stage
from synthesis to the final report at twelve threads (``TOP_CORES``) and
stopped in the ECO's first round (below). The ECO was then made again by
``make top-eco`` at f9c7dc0, stopped by its round check, and again at
72e0cc9; the sign-off and ``make measure`` followed by ``make -j2 -k
signoff-top measure SIGNOFF_FLAGS=--record``, the last phase of ``make
signoff``. No input of a stage before the ECO changed between these
commits.

What changed against top-18 is the wire model of global route's slew
repair (flow/scripts/top_grt_pre.tcl, ``TOP_GRT_SLEW_C_SCALE``):
``repair_design`` there reads the wire capacitance of M2 to M7 at 1.35
times the platform's figures, the mean ratio of extracted to modelled
capacitance on the spine nets of runs/top-18-slew.rst, while setup and
hold repair and the trees' balancing keep the platform's model. Every
stage before global route repeats top-18 exactly at twelve threads
(placed WNS -1.1 ps on the same path, the same tree).

.. list-table::
   :header-rows: 1

   * - stage
     - minutes
     - setup WNS (ps)
     - hold (ps)
     - notes
   * - synthesis, floorplan
     - 2.5
     - \-
     - \-
     - 351.216 x 394.200 um
   * - placement
     - 11.7
     - -1.1 (report_place.tcl on 3_place.odb)
     - \-
     - ``u_profile/g_lane[4].shift[0]`` to ``u_profile/sram_wdata[77]``, four endpoints in ``u_profile``
   * - clock tree
     - 5.9
     - \-
     - \-
     - partition pins 178.5 to 185.2 ps at SS, worst branch 4.0 ps off its middle
   * - global route and repair
     - 50.0
     - -22.1 to +19.8
     - -22.7 to +11.9
     - slew: 3,582 pins over 270 ps on the scaled model, 2,392 buffers in 1,161 nets and 493 cells sized; balancing 47.2 to 7.7 ps off the middle; 945 hold buffers; overflow 0, M7 2.98%
   * - detailed route
     - 20.1
     - \-
     - \-
     - 0 violations
   * - final report, extracted, and the mode check
     - 7.2 and 3
     - see below
     - see below
     - no pin over a slew or capacitance limit in any mode or corner

The base's final report, every sign-off mode at both corners on the
flow's extraction (``check_final.txt``), against top-18's base:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup top-18 (ps)
     - setup top-19 (ps)
     - hold top-18 (ps)
     - hold top-19 (ps)
     - slew pins top-18
     - slew pins top-19
   * - func, SS
     - +11.2
     - +6.6
     - +10.4
     - +11.3
     - 21
     - 0
   * - func, FF
     - +229.6
     - +223.5
     - -5.5
     - -6.6
     - 21
     - 0
   * - shift, SS
     - +366.5
     - +391.3
     - -0.6
     - +4.4
     - 21
     - 0
   * - shift, FF
     - +520.7
     - +522.2
     - -13.5
     - -16.5
     - 21
     - 0
   * - capture, SS
     - -10.8
     - -1.0
     - +10.4
     - +11.3
     - 21
     - 0
   * - capture and bist, FF
     - +229.6
     - +223.5
     - -5.5
     - -6.6
     - 21
     - 0

No pin is over a slew or capacitance limit in any mode or corner once
extracted, against 21 in top-18, so the slew repair at global route now
predicts the extraction (finding C1). The 2,392 buffers cost 1,110 um2 of
design area from the tree to the final database (93,159 to 94,269 um2,
macros included). The wire model does not cover the output ports, which
carry no slew limit in the sign-off modes' constraints: at global route
30 ``scan_out`` ports and ``fe1_ready`` and ``fe3_ready`` read 273 to
943 ps at the port on the platform's model (``scan_out[4]``, 300 um from
its buffer ``scan_out_buffer_4`` at (341, 139) um to its pin at (182, 0)
um), and ``repair_design`` sized these port buffers up without buffering
their wires. The scan outputs run at 100 MHz in shift with 4 ns budgets,
which they meet, but the far-end slew at the port is a weakness of the
top's own chains, whose last flops stand far from their ports.

ECO
---

The first attempt, inside ``make signoff`` (c030faf), stopped in its func
round: the incremental global route of the 228 nets of the round's 111
new and resized cells ended on ``[ERROR GRT-0116] Global routing finished
with congestion``. The round now routes them with ``-allow_congestion``
and leaves the last crossings to detailed routing, which must end with
no violation or the round stops (f9c7dc0).

The second attempt (``make top-eco`` at f9c7dc0) was refused by its round
check after the func round:

::

   ECO check capture slow   setup     -1.0 ->      4.8  hold   11.3 ->   12.2  slew 0 -> 0  cap 0 -> 0  kept
   ECO check func fast      setup    223.5 ->    223.5  hold   -6.6 ->    0.5  slew 0 -> 0  cap 0 -> 0  kept
   ECO check func slow      setup      6.6 ->      4.8  hold   11.3 ->   12.2  slew 0 -> 0  cap 0 -> 0  lost setup
   ECO check bist slow      setup      6.6 ->      4.8  hold   11.3 ->   12.2  slew 0 -> 0  cap 0 -> 0  lost setup
   ECO: check_func.txt loses against check_base.txt in 2 figures
   ECO: round func is not kept; the variant is as it was before it

The round's setup repair had taken ``u_profile/prepared_tag[0]`` (D)
from 6.6 ps to over its 10 ps margin on the session's parasitics, but
once the nets of the resized cells were routed again and extracted it
read 4.8 ps (arrival 1,224.4 to 1,226.2 ps). The setup repair of the ECO
now aims at 20 ps (``TOP_ECO_REPAIR_SETUP_MARGIN``, as global route's own
margin), while the check's margin stays 10 ps (72e0cc9).

The third attempt (``make top-eco`` at 72e0cc9, 69 minutes) kept every
round:

.. list-table::
   :header-rows: 1

   * - round
     - edits
     - setup, SS (ps)
     - hold, FF (ps)
     - slew, cap pins
   * - base
     - \-
     - func and bist +6.6, capture -1.0, shift +391.3
     - func, capture, bist -6.6, shift -16.5
     - 0, 0
   * - func
     - 5 cells sized, 66 hold buffers; 237 nets routed again (425 violations after the first pass, 0 at the end)
     - +20.8 in func, capture and bist
     - +0.5 in func, capture and bist
     - 0, 0
   * - shift
     - 48 hold buffers between the clocks; 96 nets routed again
     - unchanged
     - shift +0.5 (SS +12.0)
     - 0, 0
   * - pins
     - none: no pin under the hold margin on the flow's constraints, no input meeting logic without a buffer
     - unchanged
     - unchanged
     - 0, 0
   * - slew
     - 2 drivers over the 290 ps target sized up (``u_profile/g_lane[0].u_sum/_035_`` AND2x2 to AND2x4, 295.0 to 197.2 ps; ``u_profile/g_sram[2].u_sram/net11346``'s BUFx10 to BUFx16f, 296.3 to 287.7 ps)
     - unchanged
     - unchanged
     - 0, 0

Every mode at both corners then reads setup at least +20.8 ps and hold at
least +0.5 ps on the flow's extraction, with no slew or capacitance pin.
The pins round found nothing because its repair reads the flow's
constraints, on which no hold endpoint stood under the 8 ps margin,
while the sign-off modes read +0.5 ps at FF.

Sign-off of the ECO database
----------------------------

``make -j2 -k signoff-top measure SIGNOFF_FLAGS=--record`` at 72e0cc9
(``signoff run -j 10``, 33 minutes, beside ``make measure``):

::

   FAIL  electrical   25 of 26 items passed, 343 s
           fail pending/*: nothing fails under the pending row csm_top:electrical: remove the row
   FAIL  slack        68 of 72 items passed, 346 s
           fail hold/func/FF: -0.000308 ns (at least 0), fe3_data[108] to u_ingress/g_chain[3].g_east.u_skid/skid_data[108]$_DFF_P_/D; 1 of 14266 endpoints miss, by 0.000308 ns in all
           fail hold/shift/FF: -0.000308 ns (at least 0), ...
           fail hold/capture/FF: -0.000308 ns (at least 0), ...
           fail hold/bist/FF: -0.000308 ns (at least 0), ...
   PASS  clocks       44 of 44 items passed, 635 s
   PASS  power        5 of 5 items passed, 792 s
           note: each csm_chain counts with the 52.5 mW of its own run
   PASS  ir           2 of 2 items passed, 1067 s
   PASS  drc          3 of 3 items passed, 1940 s
           note: the deck ran on 288 of the die's 1440 windows; --seed draws others
           note: 443808 markers lie in 17 rules that stock blocks break too, and are not judged
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF FAIL csm_top (not signed off): 27 passed; failed: slack, electrical; not applicable: frozen, antenna, rebuilt, faults, record

Electrical passes every pin: it failed only on the pending row of the
slew, which the fix of C1 has closed and which is now removed. Setup is
+20.8 ps at SS in func, capture and bist (+388.8 ps in shift), hold +11.6
ps at SS and +12.1 ps at TT, and at FF one endpoint misses by 0.3 ps in
every mode (sign-off's timing/func/FF/hold.rpt, abridged):

::

   Startpoint: fe3_data[108] (input port clocked by clk)
   Endpoint: u_ingress/g_chain[3].g_east.u_skid/skid_data[108]$_DFF_P_
     0.2449 v input external delay   (from u_profile/g_command[3].data[82], the register nearest the mean arrival)
     0.2782 v hold23289/Y (BUFx2_ASAP7_75t_R)
     0.3034 v u_ingress/g_chain[3].g_east.u_skid/skid_data[108]$_DFF_P_/D
     0.2915 ^ skid_data[108]/CLK, 0.3037 required with uncertainty and hold time
                                       -0.0003   slack (VIOLATED)

The round check read this endpoint at +0.5 ps on the flow's extraction;
sign-off's own extraction reads it 0.8 ps worse. Its margin went into the
clock of the east skid of chain 3, which arrives 46.6 ps after the
register that the input budget counts from, and the port path has one hold
buffer. The ECO's rounds repair hold on the flow's constraints, on which
no pin stood under the 8 ps margin, so the pins round did nothing. The
ECO has a last round, hold (d3af51d), that puts delay cells on the pins
which the func sign-off mode finds under the margin.

Other figures: die 351.216 x 394.200 um (138,449.3 um2, goal at most
138,450), utilization 68.9%, 51,351 cells placed, power 249.4 mW at the
workload (typical corner, each partition at its own run's 52.5 mW and each
256x256 SRAM at 5 mW, so an estimate), static drop 1.70% (11.9 mV) on
800 VDD and 840 VSS bump points, clock skew 58.3 ps, port skew 52.3 ps,
clock slew 23.3 ps. drc is sampled: no violation on the 288 of the die's
1,440 windows that the deck drew.

Measurements of the final netlists
----------------------------------

``make measure`` (from ``make -j2 -k signoff-top measure``, 60 minutes
beside the sign-off) on chain-11's and this ECO database: every check
passes.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - flat timing, func, capture and bist
     - PASS: setup +20.8 ps at SS, hold +9.7 ps at SS and +0.4 ps at FF;
       through the partitions' pins setup +71.2 ps, hold +7.4 ps;
       insertion 487.2 ps, skew 86.7 ps
   * - flat timing, shift
     - PASS: setup +391.0 ps, hold +12.0 ps at SS and +5.4 ps at FF,
       insertion 481.5 ps, skew 81.0 ps
   * - scan shift, replayed from the hand-off STIL
     - PASS: 30 of 30 chains at the top (2,536 vectors, 75,963 scan-cell
       checks), 6 of 6 in the partition (2,452 vectors, 14,700), no wrong
       compare
   * - BIST through the TAP, replayed from the hand-off STIL
     - PASS: 368 vectors, no wrong compare, three runs
   * - four-state reset, RTL and final netlists
     - PASS on both
   * - chains
     - PASS: partition 6 of 815 to 816 flops, top 30 of 843 to 844
   * - cells as placed
     - PASS against the corrected plan: 52,185, 42,618 and 251,358; the
       partition at 53.86% on its final database
   * - hold buffers
     - PASS: partition 3.19% of the cell area (3,092), top 5.48% (5,202)
   * - SLVT share
     - PASS: partition 10.42%, top 1.29%

Flat hold at FF passes by 0.4 ps, on the endpoint that sign-off reads at
-0.3 ps (above): flat timing reads the flow's SPEF, as the round check
does.

The hold round
--------------

``make top-eco-rounds TOP_ECO_MODES=hold TOP_ECO_PREVIOUS=slew`` at
565663f, then ``make top-eco-gds``, found no pin to repair although the
func mode read +0.5 ps at FF against its 8 ps margin. The search for
failing pins gave ``find_timing_paths`` its ``-slack_max`` in seconds,
which the command converts from ps itself, so it looked only below 0 ps.
The pins round has had the same fault since it was written, which is why
it found nothing in top-18 and top-19. The search now passes the margin
in ps (8765f8d). The hold round again (``make top-eco-rounds
TOP_ECO_MODES=hold TOP_ECO_PREVIOUS=slew`` at 8765f8d, 18 minutes, then
``make top-eco-gds``) put a BUFx2 on nine pins, each kept below its setup
margin and above its hold margin:

::

   ECO: u_ingress/g_chain[3].g_east.u_skid/skid_data[108]$_DFF_P_/D BUFx2_ASAP7_75t_R, hold 0.5 to 11.7 ps, setup 241.1 ps
   ECO: u_profile/g_command[1].noise[2]$_DFF_P_/SI BUFx2_ASAP7_75t_R, hold 3.7 to 14.4 ps, setup 675.8 ps
   ECO: u_cdc/snapshot_chain2[29]$_DFFE_PP_/SI BUFx2_ASAP7_75t_R, hold 4.0 to 22.1 ps, setup 677.8 ps
   ...
   ECO: 9 delay cells on failing pins
   ECO check func fast      setup    223.5 ->    223.5  hold    0.5 ->    8.0  slew 0 -> 0  cap 0 -> 0  kept
   ECO check shift fast     setup    522.2 ->    522.2  hold    0.5 ->    8.0  slew 0 -> 0  cap 0 -> 0  kept
   ECO check capture fast   setup    223.5 ->    223.5  hold    0.5 ->    8.0  slew 0 -> 0  cap 0 -> 0  kept
   ECO check bist fast      setup    223.5 ->    223.5  hold    0.5 ->    8.0  slew 0 -> 0  cap 0 -> 0  kept

Six of the nine are D pins of the east skid of chain 3 behind the
front-end ports. Every mode at both corners then reads setup +20.8 ps and
hold +8.0 ps on the flow's extraction. In a clean ``make top-eco`` the
pins round, now searching correctly, would run before the slew round and
take these pins first, so a rebuild from the committed files does not
repeat this database's order of rounds exactly.

Sign-off of record
------------------

``make -j2 -k signoff-top measure SIGNOFF_FLAGS=--record`` at 188551a on
the database after the hold round (``signoff run -j 10``, 32 minutes,
beside ``make measure``):

::

   PASS  electrical   25 of 25 items passed, 338 s
   PASS  slack        72 of 72 items passed, 341 s
   PASS  clocks       44 of 44 items passed, 659 s
   PASS  ir           2 of 2 items passed, 728 s
   PASS  drc          3 of 3 items passed, 1880 s
   SIGNOFF PASS csm_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Setup +20.8 ps at SS (func, capture and bist; +388.8 ps in shift), hold
+7.8 ps at FF in every mode, no pin over a slew or capacitance limit,
static drop 1.70% (11.9 mV), clock skew 58.3 ps, port skew 52.3 ps, clock
slew 23.3 ps, 51,360 cells placed at 68.9%, power 249.4 mW (an estimate:
each partition at its own run's 52.5 mW, each 256x256 SRAM at 5 mW). drc
is sampled: no violation on the 288 of the die's 1,440 windows that the
deck drew; no other seed was run on this GDS. With chain-11's SIGNOFF
PASS, both levels are signed off on this build.

``make measure`` on this database: flat timing passes in all four modes
(setup +20.8 ps at SS, hold +4.3 ps at FF in func, capture and bist and
+5.4 ps in shift; insertion 487.2 ps, skew 86.7 ps), and cells, chains,
hold buffers and SLVT share pass as before. On this database the
scan replays (30 of 30 chains at the top, 6 of 6 in the partition), the
BIST replay and the four-state reset of the netlists also pass: ``make
-j2 -k signoff-top measure`` ended with exit 0 after 56 minutes.

What was not run
----------------

* ``make signoff`` as one uninterrupted command: this build's ECO stopped
  twice and its hold round ran after the slew round, by the ECO's own
  targets; a clean ``make signoff`` at the final commit has not run.
* drc with further seeds on the top's GDS, ``make views`` and the shift
  power of the top on this build.
