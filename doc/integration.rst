Rondavel-CSM integration notes
==============================

Rondavel-CSM (``csm_top``) is one hard block of 351.216 x 394.200 um. It
holds four hardened ``csm_chain`` partitions, one per receive chain, around
a spine with the top's own logic and its four profile SRAMs. A tri-band
access point carries three of these blocks, and each has its own clock,
reset, stream, AHB-Lite, TAP and scan ports. Function, ports and registers
are in the Rondavel-CSM specification and interface documents, and test
access is in doc/test.rst.

The block is built at two FFT lanes, and every figure here names the run
that made it. The partition is chain-09 (runs/chain-09.rst), signed off in
build/signoff/csm_chain. The top is top-17 (runs/top-17.rst), built on
chain-09's views. Its ECO kept the func and shift rounds and refused the
slew round. The top's figures come from the sign-off of its ECO database
(build/signoff/csm_top), ``make measure`` on the final netlists
(build/measure) and ``make views`` on the final databases, unless a row
names another run. Power and IR drop are the exception and come from the
sign-off of the routed database before the ECO
(build/signoff-base/csm_top) and the IR check on the current bump plan
(build/ir-check2/csm_top), for the reason given under Power. The few
figures kept from the four-lane build (top-16 on chain-08) are marked as
such.

The block is not signed off. The partition reads SIGNOFF PASS (chain-09).
The second complete sign-off of the ECO'd top (build/signoff-final) reads
SIGNOFF OPEN with 28 checks passing; electrical is open on slew. (The first
failed levels, because the partition's sign-off was being run again into
its folder at the same time.) The misses are listed at the end of these
notes.

.. image:: ../runs/top-17-floorplan.png

The picture is drawn from top-17's final database after the ECO and
chain-09's final database (``flow/scripts/layout_image.py``).

Views
-----

``make views`` writes the views of both levels from their final databases
(the ECO variant of each) under build/handoff/csm_top and
build/handoff/csm_chain, and then checks that every view is there, is not
empty and names its level (``scripts/check_views.py``; ``make
views-selftest`` shows it failing on a missing, an empty and a wrong view).
From a clean checkout it first builds both levels to their final
databases, one stage a make, as ``make signoff`` does; that takes hours.
``NUM_CORES`` sets the threads, and the logs go to build/handoff/logs.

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
       partition's model of the same corner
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
name. In the four-lane build, sign-off's own extraction of top-16 gave the
same parasitics at SS, TT and FF, and the same as the final report's, line
for line past the header. The corners of the timing models differ in their
cell libraries only.

The mode SDC files refer to a register clock pin inside the level
(``-reference_pin``), because the port budgets count from the mean clock
arrival at the registers. They need neither this repository nor the
sign-off installation.

``make views NUM_CORES=2`` on the final databases of top-17 and chain-09
built and checked every view of both levels in 8 minutes, and its check
passed on all 16 items of each level (runs/top-17.rst). The files in
build/handoff:

.. list-table::
   :header-rows: 1

   * - view
     - ``csm_top`` (top-17)
     - ``csm_chain`` (chain-09)
   * - GDS
     - 175.2 MB
     - 80.4 MB
   * - LEF
     - 157 kB
     - 161 kB
   * - Liberty, each corner
     - 740 to 742 kB
     - 929 to 932 kB
   * - netlist
     - 9.8 MB
     - 11.2 MB
   * - SPEF, each corner
     - 88.9 MB
     - 79.7 MB
   * - SDC, each mode
     - 395 to 438 kB
     - 427 to 443 kB

The partition's LEF and Liberty in build/handoff are the files on which
top-17 was built (``make chain-views-final``), byte for byte. The top's
GDS holds the partition's layout under its four instances, and empty cells
for the SRAMs. The bist SDC differs from the func SDC in holding the SRAM
collar selects at the BIST side, since BIST runs in the functional mode
through the collars. The timing models carry the clock insertion as the
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs of ``clk``. In
top-16's slow model (four lanes) they read 359.4 and 486.6 ps for a rising
edge. In top-17's they read 324.2 ps (min) and 178.4 ps (max), the max
below the min, which has not been explained, so the chip should take the
block's insertion from the Clocks table below rather than from these arcs.

As a check that the views stand alone, a scratch OpenSTA session on the
four-lane views read only the kit's SS libraries, the SRAM and partition
models, the top's netlist, its slow SPEF and its func SDC from
build/handoff. Its worst setup path was sign-off's for top-16,
``fe2_valid`` to ``u_ingress/taken_count[21]`` at -80.0 ps. That check has
not been repeated on two-lane views.

Outline and pins
----------------

.. list-table::
   :header-rows: 1

   * - level
     - outline (um)
     - layers
     - signal pins
     - run
   * - ``csm_top``
     - 351.216 x 394.200, core 349.056 x 392.040
     - signals M1 to M7; M8 and M9 carry only the supply mesh
     - 988 on the west, east and south edges; none on the north edge
     - top-17
   * - ``csm_chain``
     - 168.048 x 112.860
     - M1 to M6
     - 1,068 on M5 along its south edge, x = 2.0 to 166.0 um
     - chain-09

The top places ``u_chain0`` north-west and ``u_chain1`` north-east as
drawn (R0), and ``u_chain2`` south-west and ``u_chain3`` south-east
mirrored about the x axis (MX), so that every partition's pin edge faces
the spine. The block uses every metal layer up to M9 over its whole
outline, signals up to M7 and its supply mesh on M8 and M9, so chip wires
go around it.

Pins of ``csm_top`` by edge (pin centres from the die's lower left corner,
in top-17's routed database before the ECO):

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

The block has three clock ports on the south edge, all asynchronous to each
other in func, capture and bist: ``clk`` (core, 909 ps), ``hclk``
(AHB-Lite, 2.5 ns) and ``tck`` (TAP, 20 ns). In scan shift one tester clock
drives all three in phase at 10 ns. The front end and the detector share
``clk`` with the block, and the block's port budgets count from the mean
clock arrival at its own registers. The chip therefore balances its front
end and detector registers to the ``clk`` pin plus that mean arrival: it
treats the pin as a sink with the insertion delay below.

.. list-table::
   :header-rows: 1

   * - clock
     - pin (x, um)
     - mean arrival at the top's registers, SS / TT / FF (ps)
     - run
   * - ``clk``
     - 175.6, M7
     - 382.7 / 296.5 / 248.7
     - top-17 sign-off
   * - ``hclk``
     - 165.6, M7
     - 382.2 / 287.8 / 234.4
     - top-17 sign-off
   * - ``tck``
     - 177.0, M5
     - 387.5 / 292.2 / 238.1
     - top-17 sign-off

Arrivals are counted as sign-off counts them for the port budgets: from
the pin with the SDC's driving cell (``BUFx4_ASAP7_75t_R``), with the 5%
derates, on extracted parasitics. Inside the block:

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - measured
     - run
   * - ``clk`` pin to a partition's clock pin, SS
     - 225 ps
     - 184.3 to 197.6 ps (``u_chain0`` latest)
     - top-17, flow's final report before the ECO and after its kept
       rounds
   * - partition clock pin to its latest register, SS
     - 280 ps
     - 259.2 ps (mean 234.4 ps)
     - chain-09, flow's final report after its ECO (mean: chain-09
       sign-off)
   * - ``clk`` pin to any flop or macro, flat, SS
     - 595 ps
     - 479.4 ps in func, capture and bist, 473.7 ps in shift
     - top-17 after the ECO, ``make measure``
   * - skew over every flop and macro, flat
     - 100 ps
     - 90.8 ps in func, capture and bist, 85.0 ps in shift
     - top-17 after the ECO, ``make measure``

Port budgets
------------

The block assumes the budgets below at its ports, counted from the mean
clock arrival above. The chip's own logic may use up to the budget on its
side of each port. The block's side has the period less the budget and the
3% setup uncertainty. Every input is assumed to be driven by
``BUFx4_ASAP7_75t_R`` and every output to see 10 fF. Hold needs nothing of
the chip: the minimum delay is 0 on both sides.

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
as data, so it has the AHB inputs' budget. ``rst_n`` and ``trst_n`` may be
asserted at any time outside test mode, and each is released through a
synchronizer (see below).

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``, with its pins on the
M9 straps. Its grid runs M8 east-west and M9 north-south, 1.5 um straps
every 5 um on each rail, over the whole die. M7 straps every 5.4 um take
the supply down to the spine's M5 and M6 straps and to the partitions' M6
straps, which are the partitions' own supply pins.

The block is fed from bumps on a 50 um pitch for each rail: 56 of ``VDD``
and 56 of ``VSS``, each on a lattice of 7 columns and 8 rows. ``VDD``'s
lattice starts at (13.58, 13.58) um and ``VSS``'s at (36.08, 31.08) um,
22.5 um east and 17.5 um north of it. Every bump sits on a crossing of
its own rail's M8 and M9 straps, and the two rails' 20 um pads stay at
least 2.5 um apart. Sign-off takes each bump as its pad's footprint on the
M9 straps, 800 points for ``VDD`` and 840 for ``VSS``
(signoff/csm_top.bumps.toml, from ``make top-bumps``).

Static IR drop is shared out between the levels, because their drops add.
The requirement is under 3% on each rail at 1.25 times the power of the
sustained workload. Sign-off judges each level at the workload's own power
against its share. The column at 1.25 times scales the measured drop by
1.25, which holds for a static drop from fixed sources, and was not run.

.. list-table::
   :header-rows: 1

   * - level
     - share at the workload
     - measured at the workload, at 0.7 V (TT)
     - at 1.25 times (scaled)
     - run
   * - ``csm_chain``, from its M6 pins
     - 0.5%
     - 0.454% on VDD (3.18 mV), 0.425% on VSS (2.97 mV)
     - 0.568% on VDD
     - chain-09 sign-off
   * - ``csm_top``, from the bumps to the partition pins and the spine
     - 1.8%
     - 1.505% on VDD (10.5 mV, at ``u_chain2``), 1.704% on VSS (11.9 mV,
       at ``u_chain3``)
     - 2.130% on VSS
     - top-17 base, IR check on the current bump plan
   * - both
     - 2.3%
     - 1.959% on VDD, 2.129% on VSS
     - 2.661% on VSS, against 3%
     -

Power on the workload (all four partitions transforming, ``clk`` at 909 ps,
TT) is 249.2 mW for the block, which counts each partition at its own
sign-off's 52.5 mW (top-17 base sign-off and chain-09 sign-off). The
second complete sign-off of the ECO'd top reads the same 249.2 mW and a
drop of 1.51% on VDD and 1.70% on VSS. The first read 39.1 mW and 0.968%
and 1.075%, since it found no run of the partition and counted the
partitions at their Liberty power; those figures are not used. The SRAMs count at 1.5 mW a 256x32 and 5 mW a 256x256,
estimates given by the specification, so the power and the drops above
are estimates too.

Reset and mode sequencing
-------------------------

Each clock domain has its own active-low reset port (``rst_n``,
``hresetn``, ``trst_n``). A reset is asserted asynchronously at its port
and released through a two-flop synchronizer in its own domain. Every flop
has a synchronous reset, so the clock of a domain must run while its reset
is low. The testbench holds every reset low for 40 ``clk`` cycles at power
up (about 14 ``hclk`` cycles) and ``rst_n`` for 50 cycles when it resets
the core alone; shorter resets were not simulated. The partitions leave
reset three ``clk`` cycles after the top's core logic.

The resets need no order. A reset of one domain alone is handled as the
specification describes: after ``rst_n`` every ``fe<c>_ready`` stays low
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
``scan_out[29:0]`` (top-17). Chains 0 to 5 are the top's own, and chain
``6 + 6p + k`` runs through chain ``k`` of partition ``u_chain<p>`` and
then through top flops of ``clk``. March C- BIST of all 36 SRAMs is
started and read through the TAP (IEEE 1149.1, instructions MBIST_CTRL and
MBIST_STATUS). doc/test.rst gives the details of scan and BIST for the
test group.

Models that are estimates
-------------------------

- The kit's SRAMs (``fakeram7_256x32``, ``fakeram7_256x256``) have one
  typical Liberty file, used at every corner with a 10% derate on their
  cell delays each way. Every timing figure and timing model that reaches an
  SRAM rests on it and is an estimate.
- The SRAMs have no layout: their GDS cells are empty, and sign-off's drc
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

signoff/pending lists one open item, and the sign-off of the ECO'd top
(build/signoff/csm_top) failed one check besides:

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - run
   * - ``csm_top:electrical``
     - 18 pins over the 320 ps slew at SS (worst 397.2 ps,
       ``u_merge/place13972/A``) and 4 at TT and FF (worst 348.5 ps, in the
       east skid of ``u_ingress`` chain 1), in every mode. The ECO's slew
       round lost 55.7 ps of setup and was not kept
     - top-17 sign-off
   * - levels
     - no run of the partition had judged its GDS, because the partition's
       sign-off was run again into build/signoff/csm_chain while the top's
       ran (SIGNOFF PASS again). The base sign-off passed levels
     - top-17 sign-off

Every other check of the ECO'd top passed. Slack is met in every mode at
SS, TT and FF: setup +10.1 ps at SS in capture
(``u_profile/sram_wdata[180]`` to ``u_profile/stage2_old[180]``) and
+11.5 ps in func, hold +11.8 ps at SS and +7.2 ps at FF. The crossings,
sdc and ir checks pass with the configuration entries corrected after the
base sign-off (the capture-mode reset crossing, ``hresetn``'s port budget
and the ``VSS`` bump row), ir on the partitions' Liberty power only (see
Power). The clocks check passes with the ``clk`` port registers within
17.3 ps of their mean at SS (45.45 ps allowed). Before the ECO the base
sign-off had hold -12.0 ps at SS and -10.8 ps at FF and setup -16.4 ps in
capture.

``make measure`` passes every check on the final netlists (build/measure).
Flat timing, open before the ECO (hold -21.0 ps at SS and -11.3 ps at FF,
build/measure-base), now has setup +11.5 ps in func and bist and +10.1 ps
in capture at SS, hold +1.0 ps at SS and +0.1 ps at FF outside shift, and
+25.9 ps and +5.4 ps in shift. Through the partitions' pins setup is
+62.6 ps and hold +1.7 ps outside shift.

drc is sampled. Sign-off's deck ran on 288 of the top's 1,440 windows
(top-17, before and after the ECO) and on 41 of the partition's 204
windows (chain-09), and found no violation on them. The other windows were
not checked.
