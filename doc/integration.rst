Rondavel-CSM integration notes
==============================

Rondavel-CSM (``csm_top``) is one hard block of 377.568 x 411.480 um. It
holds four hardened ``csm_chain`` partitions, one per receive chain, around
a spine with the top's own logic and its four profile SRAMs. A tri-band
access point carries three of these blocks, and each has its own clock,
reset, stream, AHB-Lite, TAP and scan ports. Function, ports and registers
are in the Rondavel-CSM specification and interface documents, and test
access is in doc/test.rst.

Every figure here names the run that made it. The figures are those of the
four-lane build: top-16 (runs/top-16.rst) on the partition of chain-08
(runs/chain-08.rst), signed off in build/signoff/csm_chain,
build/signoff/csm_top and build/signoff-rerun/csm_top. When the block is
built again (at two FFT lanes, say), each table's rows are replaced by the
new run's, with its name.

The block is not signed off: the partition reads SIGNOFF PASS and the top
SIGNOFF OPEN, with the misses listed at the end of these notes.

.. image:: ../runs/top-16-floorplan.png

The picture is drawn from top-16's final database and the partition's
(``flow/scripts/layout_image.py``).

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
name. Sign-off's own extraction of top-16 gave the same parasitics at SS, TT
and FF, and the same as the final report's, line for line past the header.
The corners of the timing models
differ in their cell libraries only.

The mode SDC files refer to a register clock pin inside the level
(``-reference_pin``), because the port budgets count from the mean clock
arrival at the registers. They need neither this repository nor the
sign-off installation.

``make views NUM_CORES=3``, run in a fresh clone of commit e45c0af on the
build folder's final databases of top-16 and chain-08, built every view of
both levels in 7 minutes 49 seconds, and its check passed on all 16 items of
each level:

.. list-table::
   :header-rows: 1

   * - view
     - ``csm_top``
     - ``csm_chain``
   * - GDS
     - 201.1 MB
     - 101.5 MB
   * - LEF
     - 158 kB
     - 161 kB
   * - Liberty, each corner
     - 741 to 742 kB
     - 929 to 932 kB
   * - netlist
     - 10.0 MB
     - 14.6 MB
   * - SPEF, each corner
     - 93.0 MB
     - 103.3 MB
   * - SDC, each mode
     - 396 to 425 kB
     - 432 to 460 kB

The partition's LEF and Liberty are those on which the top was built
(``make chain-views-final``), line for line but the date. The top's GDS
holds the partition's layout under its four instances, and empty cells for
the SRAMs. The func and bist SDC of a level are the same file, since BIST
runs in the functional mode. The timing models carry the clock insertion
as the ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs of ``clk``
(359.4 to 486.6 ps for a rising edge in the slow model).

As a check that the views stand alone, a scratch OpenSTA session read only
the kit's SS libraries, the SRAM and partition models, the top's netlist,
its slow SPEF and its func SDC from build/handoff. Its worst setup path was
sign-off's, ``fe2_valid`` to ``u_ingress/taken_count[21]`` at -80.0 ps.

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
     - 377.568 x 411.480, core 375.408 x 409.320
     - signals M1 to M7; M8 and M9 carry only the supply mesh
     - 988 on the west, east and south edges; none on the north edge
     - top-16
   * - ``csm_chain``
     - 181.008 x 121.500
     - M1 to M6
     - 1,068 on M5 along its south edge, x = 2.0 to 179.0 um
     - chain-08

The top places ``u_chain0`` north-west and ``u_chain1`` north-east as
drawn (R0), and ``u_chain2`` south-west and ``u_chain3`` south-east
mirrored about the x axis (MX), so that every partition's pin edge faces
the spine. The block uses every metal layer up to M9 over its whole
outline, signals up to M7 and its supply mesh on M8 and M9, so chip wires
go around it.

Pins of ``csm_top`` by edge (coordinates from the die's lower left corner,
top-16's final database):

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
     - y = 125.7 to 285.8
     - ``fe0`` at the top (246.4 to 285.8), then ``fe1``, ``fe2``, and
       ``fe3`` at the bottom (125.7 to 165.0)
   * - east
     - detector, 283
     - M4 and M6, alternating
     - y = 125.7 to 285.8
     - ``det_valid``, ``det_ready``, ``det_last``, ``det_chain``,
       ``det_tag``, ``det_noise`` from the bottom, then ``det_data[255:0]``
       from y = 141.0
   * - south
     - 157
     - M5 and M7
     - x = 178.8 to 198.9
     - ``hclk``, ``hresetn``, AHB-Lite, ``clk`` (x = 188.8), TAP,
       ``rst_n`` (x = 190.9), ``test_mode``, ``scan_en``, ``scan_in``,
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
     - 188.8, M7
     - 422.5 / 333.9 / 285.1
     - top-16 sign-off
   * - ``hclk``
     - 178.8, M7
     - 432.2 / 335.9 / 281.6
     - top-16 sign-off
   * - ``tck``
     - 190.2, M5
     - 407.3 / 310.5 / 255.2
     - top-16 sign-off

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
     - 206.2 to 226.9 ps (``u_chain0`` over)
     - top-16, flow's final report after the ECO
   * - partition clock pin to its latest register, SS
     - 280 ps
     - 271.6 ps (mean 243.4 ps)
     - chain-06 after its ECO (mean: chain-08 sign-off)
   * - ``clk`` pin to any flop or macro, flat, SS
     - 595 ps
     - 548.4 ps in func, 521.1 ps in shift
     - top-16, ``make measure``
   * - skew over every flop and macro, flat
     - 100 ps
     - 117.3 ps in func, capture and bist (open), 85.1 ps in shift
     - top-16, ``make measure``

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
capture, a shift period away from any clock edge. Outside test mode the
resets may be asserted at any time, and each is released through a
synchronizer (see below).

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``, with its pins on the
M9 straps. Its grid runs M8 east-west and M9 north-south, 1.5 um straps
every 5 um on each rail, over the whole die. M7 straps every 5.4 um take
the supply down to the spine's M5 and M6 straps and to the partitions' M6
straps, which are the partitions' own supply pins.

The block is fed from bumps on a 50 um pitch for each rail: 64 of ``VDD``
and 64 of ``VSS``, on an 8 x 8 lattice from (13.58, 13.58) um for ``VDD``.
Sign-off takes each bump as its 20 um pad's footprint on the M9 straps, 920
points a rail (signoff/csm_top.bumps.toml, from ``make top-bumps``).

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
     - 0.455% on VDD (3.18 mV), 0.429% on VSS
     - 0.568%
     - chain-08 sign-off
   * - ``csm_top``, from the bumps to the partition pins and the spine
     - 1.8%
     - 1.711% on VDD (12.0 mV, at ``u_chain0``), 1.709% on VSS
     - 2.139%
     - top-16 sign-off
   * - both
     - 2.3%
     - 2.166%
     - 2.707%, against 3%
     -

Power on the workload (all four partitions transforming, ``clk`` at 909 ps,
TT) is 266.4 mW for the block, which counts each partition at its own
sign-off's 56.6 mW (top-16 and chain-08 sign-off). The SRAMs count at
1.5 mW a 256x32 and 5 mW a 256x256, estimates given by the specification,
so the power and the drops above are estimates too.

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

The block has 30 scan chains, ``scan_in[29:0]`` to ``scan_out[29:0]``:
chains 0 to 5 are the top's own, and chain ``6 + 6p + k`` runs through
chain ``k`` of partition ``u_chain<p>``. March C- BIST of all 36 SRAMs is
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

Each row of signoff/pending, as it stands for top-16 and chain-08:

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - run
   * - ``csm_top:slack``
     - setup -80.0 ps at SS in func and capture (``fe2_valid`` to
       ``u_ingress/taken_count[21]``, a hold buffer of the ECO's shift
       round), hold -3.7 ps at SS and -10.6 ps at FF
     - top-16 sign-off
   * - ``csm_top:clocks``
     - port skew 45.8 ps against 45.45 ps at SS in func, capture and bist,
       4 of 1,452 port registers
     - top-16 sign-off
   * - ``csm_top:electrical``
     - 19 pins over the 320 ps slew at SS (worst 422 ps) and 1 at TT;
       ``scan_in[4]`` meets logic without a buffer
     - top-16 sign-off
   * - ``csm_top_routed_slack``
     - setup -113.9 ps and hold -10.6 ps in the flow's final report after
       the ECO
     - top-16
   * - ``flat_timing``
     - func, capture and bist: setup -66.2 ps, hold -14.9 ps at SS and
       -22.1 ps at FF, skew 117.3 ps against 100 ps; shift met
     - top-16, ``make measure``
   * - ``csm_chain_cells``
     - 66,144 cells as placed, 2.5 times the planned 26,000
     - chain-08
   * - ``csm_top_cells``
     - 42,771 cells as placed, 2.9 times the planned 15,000
     - top-16
   * - ``all_cells``
     - 307,347 cells as placed, 2.6 times the planned 119,000
     - top-16

drc is sampled: sign-off's deck ran on 320 of the top's 1,596 windows
(top-16) and on 50 of the partition's 247 windows (chain-08), and found no
violation on them. The other windows were not checked.

Sign-off's IR check is fed at a bump lattice that the package cannot
build. ``VSS``'s lattice was meant to sit half a pitch from ``VDD``'s, but
no ``VSS`` strap lies there, so it starts at (11.08, 11.08) um, 2.5 um from
``VDD``'s in each direction, and the two rails' 20 um pads overlap. The
chip's bump map will differ, so the top's drop has to be read again on it
(a ``VSS`` lattice 22.5 um from ``VDD``'s lies on ``VSS`` straps).
