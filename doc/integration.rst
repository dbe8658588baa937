Rondavel-CSM integration notes
==============================

Rondavel-CSM (``csm_top``) is one hard block of 351.216 x 394.200 um. It
holds four hardened ``csm_chain`` partitions, one per receive chain, around
a spine with the top's own logic and its four profile SRAMs. A tri-band
access point carries three of these blocks, and each has its own clock,
reset, stream, AHB-Lite, TAP and scan ports. Function, ports and registers
are given in the Rondavel-CSM specification and interface documents, and
test access in the scan and memory BIST document (doc/test.rst).

Release 1.0 is built at two FFT lanes. Its figures come from one ``make
signoff`` in a clean checkout at commit e4d36c3: the partition chain-12
and the top top-20 (runs/release-1.0.rst), each signed off by the
``signoff`` command into build/signoff/LEVEL, with ``make measure`` on
both levels' final netlists (build/measure) and ``make views`` on the
final databases (build/handoff). A row that names another run says so.
Both levels read SIGNOFF PASS, so no item is open (see Open items).

.. image:: ../runs/top-20-final.png

The picture is drawn from top-20's final database and chain-12's
(``flow/scripts/layout_image.py``).

Views
-----

``make views`` writes the views of both levels from their final databases
(the ECO variant of each) under build/handoff/csm_top and
build/handoff/csm_chain, and then checks that every view is there, is not
empty and names its level (``scripts/check_views.py``). From a clean
checkout it first builds both levels to their final databases, one stage
a make, as ``make signoff`` does, which takes hours.

.. list-table::
   :header-rows: 1

   * - view
     - file, for LEVEL ``csm_top`` and ``csm_chain``
     - made by
   * - layout
     - ``LEVEL.gds``
     - the flow's GDS stream; the top's holds the partition's layout
   * - abstract
     - ``LEVEL.lef``
     - ``write_abstract_lef -bloat_occupied_layers`` at the slow corner
   * - timing model
     - ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``
     - ``write_timing_model``, one corner a session, from the SDC without
       port drivers and the extracted parasitics; the top's reads the
       partition's model of the same corner. The clock arcs are then set
       from the sinks (see below).
   * - netlist
     - ``LEVEL.v``
     - the final netlist without fill and tap cells; the top's instantiates
       ``csm_chain``, whose netlist is ``csm_chain.v``
   * - parasitics
     - ``LEVEL_slow.spef``, ``LEVEL_typical.spef``, ``LEVEL_fast.spef``
     - OpenRCX in the final report
   * - constraints
     - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``, ``LEVEL_capture.sdc``,
       ``LEVEL_bist.sdc``
     - OpenSTA's ``write_sdc`` of each mode, with the port budgets resolved
       against the built clock tree

The kit's extraction rules have one model, so the final report extracts
once and the three SPEF files are the same parasitics under each corner's
name. The corners of the timing models differ in their cell libraries
only. Each timing model is written in a session with its corner alone,
because with several corners loaded the fast model takes the slow
clock-to-output and hides hold misses in the chip.

The mode SDC files refer to a register clock pin inside the level
(``-reference_pin``), because the port budgets count from the mean clock
arrival at the registers. They need neither this repository nor the
sign-off installation.

The views of the release, with the SHA-256 of each file, are listed in
runs/release-1.0.rst, so that a file taken by the chip can be told apart
from one of another build. None is committed.

The partition's LEF and Liberty in build/handoff are the files on which
the top was built (``make chain-views-final``), byte for byte. The top's
GDS holds the partition's layout under its four instances, and empty cells
for the SRAMs. The bist SDC differs from the func SDC in holding the SRAM
collar selects at the BIST side, since BIST runs in the functional mode
through the collars.

The timing models carry the insertion of each clock as the
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs of its pin: the
earliest and the latest arrival over the level's flops and SRAMs, at the
top with each partition's registers counted through the partition's own
arcs. The chain-end lockup latches are not counted. The arcs are without
derates, so the chip applies its own. They count from the pin driven by
``BUFx4_ASAP7_75t_R``, with that cell's slew but none of its delay, so the
chip adds the delay of its own driver. The chip balances its front end and
detector to the pin plus the mean arrival in the Clocks table, and the
arcs give the spread around it.

``write_timing_model`` alone gets the top's arcs wrong. It chooses the
partitions' registers as the latest sinks but writes only the arrival at
the partition pins, which put the release's slow model at 336.5 ps (min)
and 185.8 ps (max). This is a fault of OpenSTA that the project works
around. The views scripts measure both arcs again in the session that
writes each model and write them over it
(``flow/scripts/views_clock_arcs.tcl``, runs/views-clock-arcs.rst). The
release's timing models predate this, so their clock arcs must not be
used.

``make views-check`` holds every model's arcs to the runs on the same
databases, within 10 ps. Sign-off's mean arrival of ``clk`` at the
level's own registers in func, at the model's corner, must lie between the
earliest arc with the 5% early derate and the latest with the late one.
At the top, the slow model's latest arc with the late derate must also
equal the flat insertion of ``make measure`` less the whole delay of the
BUFx4. The 10 ps allow for the slew at the partition pins. Each
partition's model is measured with the BUFx4's slew at its pin, about
38 ps, while in the top the top's tree drives that pin. At SS, with any
slew from an ideal edge to 60 ps at its pin, the partition's latest sink
lies from 9.0 ps below to 3.5 ps above the model's arc
(runs/views-clock-arcs.rst), so the flat figure stays within 10 ps.
Models whose arcs do not shrink from the slow to the typical to the fast
corner fail too, which catches a fast model written with slow delays.

Outline and pins
----------------

.. list-table::
   :header-rows: 1

   * - level
     - outline (um)
     - layers
     - signal pins
   * - ``csm_top``
     - 351.216 x 394.200, core 349.056 x 392.040
     - signals M1 to M7; M8 and M9 carry only the supply mesh
     - 988 on the west, east and south edges; none on the north edge
   * - ``csm_chain``
     - 168.048 x 112.860
     - M1 to M6
     - 1,068 on M5 along its south edge, x = 2.0 to 166.0 um

The top places ``u_chain0`` north-west and ``u_chain1`` north-east as
drawn (R0), and ``u_chain2`` south-west and ``u_chain3`` south-east
mirrored about the x axis (MX), so that every partition's pin edge faces
the spine. The block uses every metal layer up to M9 over its whole
outline, signals up to M7 and its supply mesh on M8 and M9, so chip wires
go around it.

The pins of ``csm_top`` by edge are given below as pin centres from the
die's lower left corner, in top-20's final database.

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - layers
     - span (um)
     - order
   * - west
     - front end, 4 x 137 = 548
     - M4 and M6, alternating
     - y = 117.0 to 277.2
     - ``fe0`` at the top (237.8 to 277.2), then ``fe1``, ``fe2``, and
       ``fe3`` at the bottom (117.0 to 156.4)
   * - east
     - detector, 283
     - M4 and M6, alternating
     - y = 117.0 to 277.2
     - ``det_valid``, ``det_ready``, ``det_last``, ``det_chain``,
       ``det_tag``, ``det_noise`` from the bottom, then ``det_data[255:0]``
       from y = 132.4
   * - south
     - 157
     - M5 and M7
     - x = 165.6 to 185.7
     - ``hclk``, ``hresetn``, AHB-Lite, ``clk`` (x = 175.6), TAP,
       ``rst_n`` (x = 177.7), ``test_mode``, ``scan_en``, ``scan_in``,
       ``scan_out``
   * - north
     - none
     -
     -
     -

The south pins are centred on the 10.8 um channel between ``u_chain2`` and
``u_chain3``, where the clock trunk runs up to the spine.

Clocks
------

The block has three clock ports on the south edge, asynchronous to each
other in func, capture and bist: ``clk`` (core, 909 ps), ``hclk``
(AHB-Lite, 2.5 ns) and ``tck`` (TAP, 20 ns). In scan shift one tester
clock drives all three in phase at 10 ns. The front end and the detector
share ``clk`` with the block, and the block's port budgets count from the
mean clock arrival at its own registers. The chip therefore balances its
front-end and detector registers to the ``clk`` pin plus that mean
arrival, which means treating the pin as a sink with the insertion delay
below.

.. list-table::
   :header-rows: 1

   * - clock
     - pin (x, um)
     - mean arrival at the top's registers, SS / TT / FF (ps)
   * - ``clk``
     - 175.6, M7
     - 390.2 / 308.1 / 262.7
   * - ``hclk``
     - 165.6, M7
     - 403.1 / 305.6 / 250.5
   * - ``tck``
     - 177.0, M5
     - 400.3 / 302.4 / 247.0

Arrivals are counted as sign-off counts them for the port budgets (top-20
sign-off): from the pin with the SDC's driving cell
(``BUFx4_ASAP7_75t_R``), with the 5% derates, on extracted parasitics.
Inside the block:

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - measured
     - run
   * - ``clk`` pin to a partition's clock pin, SS
     - 225 ps
     - 191.3 to 205.2 ps (``u_chain0`` latest; FF 137.2 to 151.4 ps)
     - top-20, flow's final report
   * - partition clock pin to its registers, SS
     - 280 ps
     - mean 234.4 ps
     - chain-12 sign-off
   * - ``clk`` pin to any flop or macro, flat, SS
     - 595 ps
     - 487.2 ps in func, capture and bist, 481.5 ps in shift
     - ``make measure``
   * - skew over every flop and macro, flat
     - 100 ps
     - 86.7 ps in func, capture and bist, 81.0 ps in shift
     - ``make measure``

Port budgets
------------

The block assumes the budgets below at its ports, counted from the mean
clock arrival above. The chip's own logic may use up to the budget on its
side of each port. The block's side has the period less the budget and the
3% setup uncertainty. Every input is assumed to be driven by
``BUFx4_ASAP7_75t_R`` and every output to see 10 fF. Hold needs nothing of
the chip, because the minimum delay is 0 on both sides.

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - clock
     - input
     - output
   * - ``fe<c>_*``
     - west
     - ``clk``
     - 410 ps
     - 410 ps
   * - ``det_*``
     - east
     - ``clk``
     - 455 ps
     - 455 ps
   * - ``ahb_*``
     - south
     - ``hclk``
     - 1.25 ns
     - 1.1 ns
   * - ``hresetn`` outside shift
     - south
     - ``hclk``
     - 1.25 ns
     -
   * - ``tap_*``
     - south
     - ``tck``
     - 8 ns
     - 8 ns (``tap_tdo`` leaves on the falling edge)
   * - ``scan_in``, ``scan_out`` outside shift
     - south
     - ``clk``
     - 250 ps
     - 250 ps
   * - every port in shift
     -
     - 10 ns
     - 4 ns
     - 4 ns

``ahb_hreadyout``, ``ahb_hrdata`` and ``ahb_hresp`` come straight from
registers, so no combinational path runs from an AHB input to an AHB
output. ``test_mode`` and ``scan_en`` change only between shift and
capture, a shift period away from any clock edge. The fabric releases
``hresetn`` after a rising edge of ``hclk``, and the AHB slave captures it
as data, which is why it has the AHB inputs' budget. ``rst_n`` and
``trst_n`` may be asserted at any time outside test mode, and each is
released through a synchronizer (see Reset and mode sequencing).

Every output port has a transition limit in every mode's SDC: 100 ps on
the functional outputs of ``clk`` at both levels, 200 ps on the AHB
outputs, and 320 ps on ``tap_tdo`` and ``scan_out`` (constraints document,
Output transitions). Each output's driver stands at the row site nearest
its pin. In Release 1.0 the ports had no limit, and a ``scan_out`` port
read up to 943 ps at global route (top-19). The partition built this way
(chain-13) reads at most 71.4 ps at any output at SS in sign-off. The top built
this way (top-21) passes sign-off's electrical check on its routed base,
with 74.6 ps at worst on ``scan_out``, but has not been signed off in full.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``, with its pins on the
M9 straps. Its grid runs M8 east-west and M9 north-south, 1.5 um straps
every 5 um on each rail, over the whole die. M7 straps every 5.4 um take
the supply down to the spine's M5 and M6 straps and to the partitions' M6
straps, which are the partitions' own supply pins.

The block is fed from one bump array at 50 um pitch that carries both
rails: 7 columns and 8 rows, with the sites alternating between ``VDD``
and ``VSS`` in a checkerboard, so 28 bumps of each. The array's south-west
site is a ``VDD`` bump at (25.258, 22.100) um from the die's origin, and
the others follow every 50 um east and north. Sign-off takes each bump as
its 20 um pad's footprint on the four M9 straps of its rail under the pad,
560 points for each rail (signoff/csm_top.bumps.toml, from
``make top-bumps``).

Static IR drop is shared out between the levels, because their drops add.
The requirement is under 3% on each rail at 1.25 times the power of the
sustained workload. Sign-off judges each level at the workload's own power
against its share. The column at 1.25 times scales the measured drop by
1.25, which holds for a static drop from fixed sources, and was not run.

.. list-table::
   :header-rows: 1

   * - level
     - share at the workload
     - worst drop at the workload, 0.7 V (TT)
     - at 1.25 times (scaled)
     - run
   * - ``csm_chain``, from its M6 pins
     - 0.5%
     - 0.466% on VDD (3.26 mV), 0.423% on VSS (2.96 mV)
     - 0.583% on VDD
     - chain-15 sign-off (run of record; chain-14 the same)
   * - ``csm_top``, from the bumps to the partition pins and the spine
     - 1.8%
     - 1.62% on VDD (11.4 mV), 1.76% on VSS (12.3 mV)
     - 2.20% on VSS
     - top-25 sign-off (run of record; top-22 to top-24 the same)
   * - both
     - 2.3%
     - 2.09% on VDD, 2.18% on VSS
     - 2.73% on VSS, against 3%
     -

Power on the workload (all four partitions transforming, ``clk`` at
909 ps, TT) is 249.4 mW for the block, which counts each partition at its
own sign-off's 52.5 mW (top-20 and chain-12 sign-off). The SRAMs
count at 1.5 mW a 256x32 and 5 mW a 256x256, estimates given by the
specification, so the power and the drops above are estimates too. The
power in scan shift is given in doc/test.rst (section "Shift power").

Reset and mode sequencing
-------------------------

Each clock domain has its own active-low reset port (``rst_n``,
``hresetn``, ``trst_n``). A reset is asserted asynchronously at its port
and released through a two-flop synchronizer in its own domain. Every flop
has a synchronous reset, so the clock of a domain must run while its reset
is low. The testbench holds every reset low for 40 ``clk`` cycles at power
up (about 14 ``hclk`` cycles) and ``rst_n`` for 50 cycles when it resets
the core alone. Shorter resets were not simulated. The partitions leave
reset three ``clk`` cycles after the top's core logic.

The resets need no order. A reset of one domain alone is handled as the
specification describes. After ``rst_n``, every ``fe<c>_ready`` stays low
until the configuration is back from ``hclk``, core registers answer ERROR
on AHB while the core is in reset (``CONFIG_STATUS`` bit 1), and no reset
starts a BIST run.

``test_mode`` and ``scan_en`` are dedicated ports and are held at 0 in
normal operation. The modes are:

.. list-table::
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_en``
     - clocks
   * - func
     - 0
     - 0
     - ``clk`` 909 ps, ``hclk`` 2.5 ns, ``tck`` 20 ns
   * - shift
     - 1
     - 1
     - all three 10 ns, in phase
   * - capture
     - 1
     - 0
     - as func
   * - bist
     - 0
     - 0
     - as func; BIST is started and read through the TAP

With ``test_mode`` high the reset synchronizers are bypassed and the
tester drives each reset directly.

Test access
-----------

The block has 30 scan chains of 843 to 844 flops, ``scan_in[29:0]`` to
``scan_out[29:0]`` (top-20). Chains 0 to 5 are the top's own, and chain
``6 + 6p + k`` runs through chain ``k`` of partition ``u_chain<p>`` and
then through top flops of ``clk``. March C- BIST of all 36 SRAMs is
started and read through the TAP (IEEE 1149.1, instructions MBIST_CTRL and
MBIST_STATUS). doc/test.rst gives the details of scan and BIST for the
test group.

Spare cells
-----------

Both levels carry groups of spare cells for a change in the metal layers
alone. A group has two ``INVx2``, two ``BUFx4``, two ``NAND2x1``, two
``NOR2x1``, one ``AOI22x1``, one ``XOR2x1`` (all RVT), one scan flop
``SDFHx1_ASAP7_75t_L`` and one ``TIELOx1`` (floorplan document, Spare
cells). Every input of a group is tied to the net ``spare_<n>_tie_lo`` of
its tie cell and every output is open. The cells are named
``spare_<n>_<kind>_<i>`` and the tie cell ``spare_<n>_tie``. Each partition
holds its groups on a grid of 6 by 4 over its core, less the points on its
SRAMs, and the top holds its own on a grid of 12 by 5 over the spine between
the partitions, less the points on the profile SRAMs. The run records give
the count of each level.

A metal-only change uses them as follows. In the routed database, the
group nearest the fault is chosen, the inputs that the change needs are
disconnected from the tie net and connected to their new nets, and the
outputs are connected in place of the driver being replaced. The spare
flop takes its clock from the nearest leaf net of the tree and keeps
``SE`` tied low, so it stays off the scan chains. Only the touched nets are
routed again (incremental global route, then detailed route), and fill is
redone. The base layers, and with them the cells' placement, stay as they
are. The gates and tie cells are dont_touch in the database so that no
repair sizes or removes them. The flops are not, because a dont_touch flop
stops the clock tree builder.

Models that are estimates
-------------------------

- The kit's SRAMs (``fakeram7_256x32``, ``fakeram7_256x256``) have one
  typical Liberty file, used at every corner with a 10% derate on their
  cell delays each way. Every timing figure and timing model that reaches
  an SRAM rests on it and is an estimate.
- The SRAMs have no layout. Their GDS cells are empty, and sign-off's drc
  takes them as their LEF pins.
- SRAM power is counted at no less than the specification's figure per
  macro, an estimate.
- OCV is a flat 5% derate on cells and nets, early and late.
- The parasitics are one extraction at every corner (see Views).
- The top is timed in sign-off on the partition's timing model, so its
  slack leaves out paths inside a partition. ``make measure`` times the
  block flat on both levels' netlists and parasitics.

Open items
----------

signoff/pending is empty, and both levels read SIGNOFF PASS in Release
1.0's run of record. The changes for Release 1.1 (output transition
limits, spare cells, clock arcs set from the sinks) have been signed off
on the partition (chain-13) but not yet on the top, whose first build with
them (top-21) passed only the electrical, LVS and equivalence checks on its
routed base and misses setup and hold there before an ECO. The weaknesses that remain are
given under Models that are estimates.

drc is sampled. Each run of sign-off's deck checks a fifth of the die's
windows: the run of record checked 41 of the partition's 204 windows and 288 of
the top's 1,440, and found no violation. Two further seeds at each level
were clean too, which brought the partition to 91 different windows and
the top to at most 864 (runs/release-1.0.rst). The other windows were not checked.
