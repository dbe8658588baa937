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
