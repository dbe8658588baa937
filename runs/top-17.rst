top-17: the top at two FFT lanes
================================

The first pass of the top on the two-lane partition (chain-09's final
views), built by ``make top-synth`` through ``top-final`` and ``make
top-eco`` from the committed files, the stages up to global route at eight
threads and routing and the final report at twelve, beside the partition's
sign-off and two experiments on top-16's databases: synthesis to
placement on commit 9bab3b6, the tree on 714eabf, global route (third
attempt) on 915253a, routing and the final report on ecaa460's hooks
(unchanged from 915253a for those stages) and the ECO on 8df68f8. The top's RTL is
unchanged since top-16; its floorplan follows the smaller partition:

::

   Top outline: partition 168.048 x 112.860 um, die 351.216 x 394.200 um
   bump_sources: VDD has 56 bumps on 7 of 68 M9 and 8 of 76 M8 straps
   bump_sources: VSS lattice offset 22.500 x 22.500 um from VDD's
   bump_sources: VSS has 49 bumps on 7 of 68 M9 and 8 of 77 M8 straps
   Scan stitch: 632 top flops behind partition chains, 5063 in the top's own chains
   Scan stitch: chains of 843 to 844 flops, 2 lockup latches

What changed against top-16, besides the partition:

* scan: top flops of ``clk`` are stitched behind each partition chain,
  nearest its pin first, so that the 30 chains come within one flop of
  each other (843 to 844, against 816 in the partition and 844 in the
  top's own chains if each level kept its own);
* clock tree (commit bb20aea, flow/scripts/top_clock_*.tcl): the wire model
  on M6 and M7, where the clock nets above the leaves now route alone
  (``set_routing_layers -clock``), each branch balanced on the middle of its
  early-to-late window with threshold-voltage trims of its pads, and the
  tree cells FIRM after the tree, so that later legalizing leaves them;
* global route: hold repair without any excluded pin, to 0 ps (see below);
  balancing again on global-route parasitics is off (below).

.. list-table::
   :header-rows: 1

   * - stage
     - minutes
     - setup WNS (ps)
     - hold (ps)
     - clock (SS)
   * - synthesis, floorplan
     - 3
     - \-
     - \-
     - \-
   * - placement
     - 11
     - -78.0
     - \-
     - ideal
   * - clock tree and repair
     - 5
     - -12.6
     - +11.9
     - partition pins 178.5 to 185.3 ps, ``clk`` registers 399.2 to 419.0 ps (19.9 ps)
   * - global route and repair
     - 19 (third attempt)
     - +20.1
     - \-
     - pins 186.6 to 203.9 ps, registers 409.7 to 440.4 ps (30.7 ps); overflow 0, M7 2.72%
   * - detailed route
     - 19
     - \-
     - \-
     - 0 violations
   * - final report, extracted
     - 8
     - -16.4
     - -13.9
     - pins 184.3 to 197.6 ps, registers 391.0 to 437.9 ps (46.9 ps); flat estimate 86.8 ps

Against top-16 after routing: register skew 46.9 ps against 117.3 ps, the
latest partition pin 197.6 ps against 226.9 ps (225 ps budget), and the
flat estimate from the partition's view 86.8 ps against 100 ps.

The placed WNS of -78.0 ps is the chain tail of ``scan_out[7]``: its last
top flop, a west skid register of the ingress beside ``u_chain0``'s pin,
drives the port at the south edge through one ``BUFx4`` and an unbuffered
wire (553 ps of wire delay at placement, ideal clocks, 250 ps output budget
in func). Global route's repair_design buffers it. The stitch should end
a tail near its port instead; that is not done.

Global route took three attempts. The first two balanced the trees again
on global-route parasitics: the ``clk`` registers came within 26.9 ps, but
the setup repair after it stopped on ``EST-0104`` (inconsistent parasitics
state) both times, the first after a dont_touch clock cell could not be
reconnected (``ODB-0370``, fixed). The balancing there is off
(``TOP_GRT_BALANCE`` 0). The third attempt's hold repair at the flow's
12 ps margin took hold from -3.4 ps (754 endpoints) to +0.6 ps in 30
iterations, then stalled on one endpoint::

      30 |       0 |      45 |            0 |    +0.0% |   0.616 |   0.000 | u_profile/xc_data[187]$_DFF_P_/SI
     180 |       0 |     195 |            0 |    +0.0% |   2.751 |   0.000 | u_cdc/snapshot_chain3[4]$_DFFE_PP_/SI
     210 |       0 |     225 |            0 |    +0.0% |   2.751 |   0.000 | u_cdc/snapshot_chain3[4]$_DFFE_PP_/SI

a buffer an iteration without gain on a scan input already 2.8 ps above
0. It was stopped, and hold repair at global route now aims at 0 ps
(``TOP_GRT_HOLD_MARGIN``), where it ended in 16 s (26 endpoints). Why a
buffer on that SI path gains nothing was not found.

ECO
---

``make top-eco NUM_CORES=8`` (commit 8df68f8) ran its rounds on the routed
database, each read as sign-off reads it and timed again in every mode at
both corners before it was kept (ps, worst of each mode):

.. list-table::
   :header-rows: 1

   * - after
     - cells added or resized
     - func setup SS
     - capture setup SS
     - hold SS
     - hold FF (func, capture, bist)
     - shift hold FF
     - kept
   * - routed base
     - \-
     - +3.7
     - -16.4
     - -10.2
     - -10.8
     - -19.0
     - \-
   * - func round
     - 291
     - +11.5
     - +10.1
     - +11.8
     - +7.2
     - -18.9
     - yes
   * - shift round
     - 46
     - +11.5
     - +10.1
     - +11.8
     - +7.2
     - +7.2
     - yes
   * - slew round
     - 149
     - -44.2
     - -44.2
     - +8.2
     - +7.1
     - +7.1
     - no

The slew round's ``repair_design`` inserted 145 buffers in 148 nets, among
them on the tails of the scan chains (``scan_out_buffer_22/Y`` at 317 ps
against 270), and lost 55.7 ps of setup at SS in func, capture and bist.
The round check refused it, the variant went back to its files from
after the shift round, and ``make top-eco`` stopped, as it should on a
loss, so the hold round did not run. The GDS of the kept variant was then
written by the ECO's last step alone (ORFS ``do-gds`` of the variant).
Which path lost the 55.7 ps was not read. The slew misses therefore stay
as before the ECO (18 pins at SS in the base sign-off, and ``scan_in[2]``
and ``scan_in[4]`` without a buffer), open in signoff/pending.

Base sign-off
-------------

Before the ECO, ``signoff run`` on the routed base database
(build/signoff-base/csm_top, four threads, 88 minutes beside the ECO):

::

   FAIL  crossings    13 of 14 items passed
           fail other/rst_n#2: rst_n, trst_n: matches no crossing that an earlier entry has not taken
   OPEN  electrical   12 of 25 items passed   (18 slew pins at SS; scan_in[2], scan_in[4])
   OPEN  slack        59 of 72 items passed   (hold -12.0 ps SS, -10.8 ps FF; capture setup -16.4 ps)
   FAIL  clocks       44 of 45 items passed
           fail pending/*: nothing fails under the pending row csm_top:clocks: remove the row
   FAIL  sdc          37 of 40 items passed   (hresetn: no [[timing.port]] gives input_ns)
   FAIL  ir           1 of 2 items passed     (drop/VSS: 1.8491 % (at most 1.8), 49 VSS bumps)
   PASS  drc          3 of 3 items passed
           note: the deck ran on 288 of the die's 1440 windows; --seed draws others
   FAIL  record       6 of 18 items passed    (runs/signoff.csv held top-16's figures)
   SIGNOFF FAIL csm_top (not signed off): 23 passed; failed: crossings, ir, clocks, sdc, record; open: slack, electrical

Each failure was in the sign-off configuration, not the layout: the
capture-mode reset crossing still named ``rst_n`` and ``trst_n``, which
capture now holds by case analysis; ``hresetn``, now timed as an AHB
input, had no port budget entry; the clocks row of the pending list was
stale, since port skew now passes; and the bump plan left a VSS row off
the 394.2 um die. All four were corrected. On the base database the IR
check with 56 VSS bumps reads VDD 1.505% and VSS 1.704%
(build/ir-check2). drc is sampled: 288 of 1,440 windows.

Measurements of the base netlists (``make -k measure
TOP_RESULTS=.../base MEASURE_WORK=build/measure-base``): cells PASS
(52,185, 42,640 and 251,380, within 25% of the corrected plan), SLVT 10.4%
and 1.2%, hold buffers 3.19% and 4.33%, chains PASS (6 of 815 to 816, 30
of 843 to 844); flat timing fails on hold before the ECO (func -21.0 ps at
SS, -11.3 ps at FF) and meets skew (90.8 ps) and insertion (479.4 ps);
through the partitions' pins setup +62.6 ps and hold +1.6 ps, so the split
of the port budgets holds.

Sign-off of the ECO database
----------------------------

``make signoff-top NUM_CORES=6 SIGNOFF_FLAGS=--record`` on the ECO variant
(build/signoff/csm_top, 52 minutes beside ``make measure`` and ``make
views``), with the four configuration entries corrected:

::

   PASS  slack        72 of 72 items passed
           setup/func/SS 0.011524 ns, u_profile/g_command[1].tag[5] to u_profile/g_lane[13].chains[1]
           hold/func/FF  0.007171 ns, u_profile/g_command[2].data[128] to u_status/timeouts[1] (SI)
   PASS  clocks       20 of 20 items passed
   PASS  sdc          40 of 40 items passed
   PASS  crossings    14 of 14 items passed
   PASS  ir           2 of 2 items passed     (VDD 0.968%, VSS 1.075%, partitions at Liberty power, not used)
   PASS  drc          3 of 3 items passed
           note: the deck ran on 288 of the die's 1440 windows; --seed draws others
   OPEN  electrical   13 of 25 items passed   (18 slew pins at SS, worst 397 ps; 4 at TT and FF)
   FAIL  levels       0 of 1 items passed
           fail csm_chain: no run of its own has judged this GDS; see 'signoff help levels'
   figures: synth_cells=40417 die_area_um2=1.3845e+05 cell_area_um2=6613.9 power_mw=39.144
            setup_slack_ns=0.010118 hold_slack_ns=0.007171 timed_endpoints=58465
            exceptions=22 excepted_endpoints=5638 estimate_cycles_at_four_lanes=3951.5
   SIGNOFF FAIL csm_top (not signed off): 27 passed; failed: levels; open: electrical

``levels`` failed because the partition's sign-off was run again into
build/signoff/csm_chain (on the changed bist constraints, SIGNOFF PASS
again, runs/chain-09.rst) while the top's run was going, which emptied
that folder first; the base run, with the partition's first run in place,
passed ``levels``. A second complete run of the top (build/signoff-final)
was started after it. The same rerun of the partition left this run
without the partition's power: its power check counted each
``csm_chain`` at what its Liberty states (39.1 mW for the block), where
the base run counted each at the 52.5 mW of its own run, so this run's IR
figures (0.968% and 1.075%) are too low and are not used. The second
complete run (below) counts the partitions' own power again and reads
VDD 1.51% and VSS 1.70%, as the ``--only ir`` run on the base database
did (1.505% and 1.704%). The SRAMs' timing views
are typical only, so paths through them are estimates.

Measurements of the final netlists
----------------------------------

``make -k measure MEASURE_THREADS=4`` on chain-09's and top-17's final
databases: every check passes.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - flat timing, func, capture and bist
     - PASS: setup +11.5 ps (func) and +10.1 ps (capture) at SS, hold +1.0 ps
       at SS and +0.1 ps at FF; through the partitions' pins setup +62.6 ps,
       hold +1.7 ps; insertion 479.4 ps, skew 90.8 ps
   * - flat timing, shift
     - PASS: hold +25.9 ps at SS and +5.4 ps at FF, insertion 473.7 ps, skew
       85.0 ps
   * - scan shift, replayed from the hand-off STIL
     - PASS: 30 of 30 chains at the top (75,963 scan-cell checks), 6 of 6 in
       the partition (14,700), no wrong compare
   * - BIST through the TAP, replayed from the hand-off STIL
     - PASS: 368 vectors, no wrong compare, from three random power-up states
   * - four-state reset, RTL and final netlists
     - PASS on both
   * - chains
     - PASS: partition 6 of 815 to 816 flops, top 30 of 843 to 844
   * - cells as placed
     - PASS against the corrected plan: 52,185, 42,640 and 251,380; the
       partition at 53.86% on its final database
   * - hold buffers
     - PASS: partition 3.19% of the cell area (3,092), top 4.81% (4,240)
   * - SLVT share
     - PASS: partition 10.42%, top 1.17%

``make views NUM_CORES=2`` built and checked every view of both levels
from these databases in 8 minutes (16 items a level).

Second sign-off of the ECO database
-----------------------------------

``make signoff-top NUM_CORES=12 SIGNOFF_FLAGS=--record
SIGNOFF_OUT=build/signoff-final`` on the same database, with the
partition's sign-off in place (34 minutes):

::

   PASS  slack        72 of 72 items passed
   PASS  clocks       44 of 44 items passed
   PASS  power        5 of 5 items passed
           note: each csm_chain counts with the 52.5 mW of its own run
   PASS  ir           2 of 2 items passed     (VDD 1.51%, VSS 1.70%, at most 1.8%)
   PASS  drc          3 of 3 items passed
           note: the deck ran on 288 of the die's 1440 windows; --seed draws others
   OPEN  electrical   13 of 25 items passed   (18 slew pins at SS, 4 at TT and FF)
   PASS  levels       1 of 1 items passed
   figures: synth_cells=40417 die_area_um2=1.3845e+05 power_mw=249.16
            setup_slack_ns=0.010118 hold_slack_ns=0.007171 timed_endpoints=58465
            exceptions=22 excepted_endpoints=5638 estimate_cycles_at_four_lanes=3951.5
   SIGNOFF OPEN csm_top (not signed off): 28 passed; open: electrical

This is the top's sign-off of record for top-17. drc is sampled (288 of
1,440 windows); paths through the SRAMs rest on typical-only views and are
estimates. What is left: the 18 slew pins, which the ECO's slew round
could not repair without losing 55.7 ps of setup.
