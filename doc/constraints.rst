Constraints
===========

Each level has one SDC that the flow reads, ``constraints/csm_top.sdc`` and
``constraints/csm_chain.sdc``, and one small file per sign-off mode that sets
``test_mode`` and ``scan_en`` by case analysis and then sources it. Times are
in ps and loads in fF, as the ASAP7 Liberty gives them.

.. list-table::
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_en``
     - clocks
     - files
   * - func
     - 0
     - 0
     - ``clk`` 909 ps, ``hclk`` 2.5 ns, ``tck`` 20 ns, asynchronous
     - ``csm_top_func.sdc``, ``csm_chain_func.sdc``
   * - shift
     - 1
     - 1
     - all three 10 ns, in phase, timed together
     - ``csm_top_shift.sdc``, ``csm_chain_shift.sdc``
   * - capture
     - 1
     - 0
     - as func
     - ``csm_top_capture.sdc``, ``csm_chain_capture.sdc``
   * - bist
     - 0
     - 0
     - as func
     - ``csm_top_bist.sdc``, ``csm_chain_bist.sdc``

The bist mode also holds the select of each SRAM collar at 1 by case
analysis on the register that drives it (``u_mbist_ctrl/g_sram*.select`` at
the top, ``u_mbist/select`` in the partition). The controller sets the
select at the first March element and clears it after the flush. While the
March runs, the collars pass only the BIST inputs, and bist times those
paths as they run. Func leaves the select free and times both legs of each
collar and the edges of the select itself, which makes bist the part of
func that BIST uses.

The capture file also holds ``rst_n`` and ``trst_n`` at 1, as the tester
does between the last shift and the capture pulses (see Exceptions).

The flow leaves both test controls free. The scan paths (flop to ``SI``)
are therefore timed and get hold repair along with the functional ones.
The variable ``csm_mode`` selects the mode. ``csm_mode views`` is the flow
setting without port drivers. It is used to write the timing views of a
partition, because ``write_timing_model`` would otherwise count the
driving cell of the clock port into each arc.

Clocks
------

Each clock is created on its port. Setup uncertainty is 3% of the period,
rounded up to 0.1 ps (27.3 ps on ``clk``, 75 ps on ``hclk``, 600 ps on
``tck``, 300 ps in shift), and hold uncertainty is 8 ps. Cells and nets are
derated by 5% early and late. The SRAM Liberty files have a typical view only,
so ``fakeram7_256x32`` and ``fakeram7_256x256`` take 10% each way on their
cell delays.

In shift the three clocks come from one tester clock and are timed together,
with no exception between them. The scan chains cross domains through lockup
latches, which give half a period of hold margin. The functional crossings
(for example a ``tck`` flop into a ``csm_sync`` in ``clk``) are also
hold-checked in shift, on the ``D`` pin that the scan mux does not select.
The ``hclk`` and ``tck`` trees must therefore be balanced to the insertion
of the ``clk`` tree, or the flow must also repair hold under the shift SDC.
The top's ECO does the latter in its shift round, for the checks between
the three clocks alone. Within one clock, a check has the same hold
requirement in shift as in the flow's SDC, functional inputs included,
because both use ``-min 0`` against the mean arrival and the specification
allows no larger minimum in shift. These checks are repaired with the
flow's SDC, which also keeps the setup of func, capture and bist. The reset
inputs ``rst_n`` and ``trst_n`` are the exception: the flow's SDC and the
other modes bound them by a ``set_max_delay`` with hold excepted, so only
shift times their hold, and the ECO's resets round, right after its shift
round, puts delay cells on the pins that they reach under the margin in
the shift mode. The capture mode times paths that no other mode has: the
profile SRAMs' bypass, from the write data registers through the wrappers
to the read side, with ``test_mode`` at 1. They share their first cells
with the func mode's paths into the SRAMs, which the ECO's func round
sizes: top-25's routed base read capture setup at -32.1 ps on
``u_profile/sram_wdata[206]`` through that bypass, and the func round took
it to +20.9 ps.

Top ports
---------

Port budgets count from the mean clock arrival at the registers
(``at_mean_arrival`` of the sign-off package), which names the register
nearest that mean as the reference pin of each input and output delay.
Each input is driven by ``BUFx4_ASAP7_75t_R`` and each output has a 10 fF
load. Minimum delays are 0 on both sides.

.. list-table::
   :header-rows: 1

   * - interface
     - ports
     - clock
     - input, output (ps)
     - shift (ps)
   * - front end, west
     - ``fe<c>_*``
     - ``clk``
     - 410, 410
     - 4,000, 4,000
   * - detector, east
     - ``det_*``
     - ``clk``
     - 455, 455
     - 4,000, 4,000
   * - AHB-Lite, south
     - ``ahb_*``
     - ``hclk``
     - 1,250, 1,100
     - 4,000, 4,000
   * - TAP, south
     - ``tap_tms``, ``tap_tdi``, ``tap_tdo``
     - ``tck``
     - 8,000, 8,000
     - 4,000, 4,000
   * - scan, south
     - ``scan_in``, ``scan_out``
     - ``clk``
     - 250, 250
     - 4,000, 4,000
   * - AHB reset
     - ``hresetn``
     - ``hclk``
     - 1,250 in
     - 4,000 in
   * - core and TAP resets
     - ``rst_n``, ``trst_n``
     - own domain
     - bound, see below
     - 4,000 in

``hresetn`` is an AHB input like the others. The fabric releases it after
a rising edge of ``hclk``, as AHB-Lite resets are, and the address phase of
the slave captures it as data. It therefore has the 1,250 ps budget and a
hold check in func, capture and bist.

``tap_tdo`` leaves on the falling edge of ``tck`` (a falling-edge flop in the
TAP) and is strobed on the rising edge. Its output delay is therefore taken
against the rising edge, and the path has half a period.

The scan ports carry no data outside shift. Rather than cut them, we give
them a budget in ``signoff/csm_top.toml`` of 250 ps each way against
``clk``. That leaves the top 632 ps for the route from the last flop of a
chain in the spine to the south edge, which is up to about 350 um. All
paths to and from the scan ports therefore stay timed in every mode.

The register that a port budget counts from is chosen when the SDC is
read, on whatever parasitics the session holds, and a written SDC keeps
it. The flow therefore sources the SDC again once the tree is built.
Sign-off reads the extracted parasitics first and then the SDC. The top's
ECO does the same in each round and in its checks, and its flow rounds
write ``6_1_fill.sdc`` for the final report from that session. In top-16
the final report read the SDC written after the tree, whose register came
33.9 ps after the routed mean. It read -113.9 ps on the ``fe2_valid`` path
where sign-off read -80.0 ps with the same parasitics, derates and driver.

The top alone chooses that register among its own registers, since the
partitions' timing models hide theirs. Timed flat, the partitions'
registers join the mean and another register can be nearest it: in top-22
it came 11.9 ps earlier at SS, and hold from ``fe1_data`` to chain 1's east
skid read +9.8 ps at sign-off and -2.1 ps flat. The ECO's pins and hold
rounds therefore hold paths from input ports to 14 ps above their hold
margin of 8 ps. The skid registers that these paths reach have about 200 ps
of setup to spare at SS.

Output transitions
------------------

The cell that receives an output sees the edge that arrives at the pin, and
its delay grows with that edge. Each output port therefore has a transition
limit in every mode's SDC, which sign-off's electrical check holds at the
slow corner like any Liberty limit. We derive it from the receiving side's
delay, taking ``BUFx4_ASAP7_75t_R`` at SS as the receiving cell, since the
SDC gives the same cell to the chip's drivers. With a 5.76 fF load its
delay is 52.5 ps for a 40 ps edge, 65.9 ps for 80 ps, 84.9 ps for 160 ps
and 111.0 ps for 320 ps. We let a slow edge add at most about 5% of the
tightest budget on the port's interface to the receiving path.

.. list-table::
   :header-rows: 1

   * - outputs
     - budget (ps)
     - limit (ps)
     - added receiving delay at the limit (ps)
   * - front end and detector (``fe<c>_ready``, ``det_*``); every
       functional output of the partition (``spine_out`` 450 ps)
     - 410, 455
     - 100
     - 18 (4.4% of 410)
   * - AHB-Lite (``ahb_hreadyout``, ``ahb_hrdata``, ``ahb_hresp``)
     - 1,100
     - 200
     - 39 (3.5%)
   * - ``tap_tdo``, ``scan_out`` at both levels
     - 8,000 and 4,000 in shift
     - 320
     - 59

For the test outputs the 5% rule allows more than the Liberty's own 320 ps,
beyond which the receiving cell's tables do not reach, so they take 320 ps.
The flow's SDC aims 10% under each limit, as it does for the 270 ps that it
repairs internal nets to.

A limit at the port is only met if the port's driver stands near its pin.
Global placement leaves a port buffer where its fanin pulls it. In top-19 at
global route, 30 ``scan_out`` ports and ``fe1_ready`` and ``fe3_ready`` read
273 to 943 ps at the pin (``scan_out[4]`` had its buffer at (341, 139) um and
its pin at (182, 0) um). After global placement each output's own driver is
therefore moved to the row site nearest its pin (``port_drivers.tcl``), and
the placement's repair buffers the wire ahead of it. The scan ports stand on
the south edge under the channel between the south partitions, at least
116 um from any flop of the top, so each of the top's own chains is also
turned to end at whichever of its two ends is nearer its ``scan_out`` pin
(``scan_stitch.tcl``).

Exceptions
----------

There is no multicycle path and no false path inside one clock. Each line
below has its reason written right above it in the SDC.

.. list-table::
   :header-rows: 1

   * - exception
     - modes
     - reason
   * - ``set_case_analysis`` on ``test_mode`` and ``scan_en``
     - all four
     - They are static in each mode and set it.
   * - ``set_max_delay -ignore_clock_latency`` of one period and
       ``set_false_path -hold`` from ``rst_n`` (909 ps) and ``trst_n``
       (20 ns)
     - func, bist
     - Each reset is asserted asynchronously and released through a
       ``csm_sync`` of its domain. When the port rises, the released reset
       holds the registers for two more cycles, and a fall lasts many
       cycles. The port needs a bound but no hold check.
   * - the same between ``hclk`` and ``clk``, both ways, 909 ps
     - func, capture, bist
     - Configuration and status cross through the four-phase handshakes of
       ``csm_cdc``, which hold the data for two synchronizer delays. The
       bound keeps the skew of each bus under one core cycle.
   * - the same between ``tck`` and ``clk``, both ways, 909 ps
     - func, capture, bist
     - The BIST request, its acknowledge and the status cross through
       ``csm_sync`` and a four-phase handshake.
   * - ``set_case_analysis 1`` on ``rst_n`` and ``trst_n``
     - capture
     - The tester holds all inputs but the clocks from the last shift to
       the capture pulses, and in test mode these two would reach the
       synchronous resets of the flops directly. Capture times the logic
       out of reset, and shift times the resets at 4 ns with a hold check.
   * - ``set_case_analysis 0`` on the collar select registers' ``QN``
     - bist
     - The select holds 1 for the whole March (see the mode table).
   * - ``set_max_delay`` of 10 ns and ``set_false_path -hold`` from
       ``test_mode`` and ``scan_en``
     - flow only
     - The tester changes them only between shift and capture, a shift
       period from any clock edge. Sign-off holds them by case analysis.

Top-16's sign-off (build/signoff-rerun) timed 58,476 endpoints over the
four modes at SS, and 9,552 of them were under an exception. Each path
exception covered the same endpoints in func, capture and bist, and none
applied in shift. ``python3 constraints/exception_counts.py FOLDER`` counts
them from the audit of each mode in a sign-off folder and fails unless its
rows add up to the run's figures. It also fails on a missing folder, file
or SDC line and on a line of the audit that it cannot read. The endpoints
were listed by group in an OpenSTA session on that run's layout and
parasitics with top-16's func SDC.

.. list-table::
   :header-rows: 1

   * - exception (max delay, and the same hold false path)
     - endpoints a mode
     - what they are
   * - from ``rst_n``
     - 861
     - 827 ``clk`` registers with a synchronous reset (566 with an enable),
       8 ``csm_sync`` stages, 12 skid-buffer registers and 10 plain
       registers whose next state decodes the reset, and the four
       partitions' ``rst_n`` pins
   * - from ``hresetn``
     - 341
     - 331 ``hclk`` registers of ``csm_ahb`` and ``csm_cdc`` with a
       synchronous reset or reset decode and 10 ``csm_sync`` stages
   * - from ``trst_n``
     - 73
     - 65 TAP registers and 8 ``csm_sync`` stages
   * - ``hclk`` to ``clk``
     - 46
     - ``csm_cdc``'s core-side configuration registers (44) and the
       first stages of two synchronizers
   * - ``clk`` to ``hclk``
     - 230
     - ``csm_cdc``'s status copies in ``hclk`` (224), the first stages of
       five synchronizers, and one scan input behind a lockup latch
   * - ``tck`` to ``clk``
     - 2
     - the BIST request synchronizer and ``scan_out`` of the chain that
       ends on a TAP register
   * - ``clk`` to ``tck``
     - 39
     - the TAP's data shift register (36, capturing busy, done and the
       fail map) and three synchronizers

Each endpoint is a register of the domain that the reason names, the
first stage of a synchronizer, or a port or pin that the reason names. The
sum over the seven exceptions, their hold false paths and the three modes
is 2 x 1,592 x 3 = 9,552.

The counts above are top-16's. From top-17 on, ``hresetn`` has no
exception and capture holds ``rst_n`` and ``trst_n``, so their bounds
apply in func and bist alone. Top-17's sign-off of the top's ECO database
timed 58,465 endpoints and excepted 5,638. These are the same 861 and 73
for ``rst_n`` and ``trst_n`` in two modes and the 46, 230, 2 and 39 of the
crossings in three, each twice (bound and hold false path).

The partition has no path exception. Its eight exceptions are the case
analysis of ``test_mode`` and ``scan_en`` in its four mode files, and its
sign-off (build/signoff) excepted 0 of 47,612 endpoints. Its bist file now
also holds the collar select, which makes nine. A sign-off of chain-08's
database with the present files (slack, sdc, constrained and exceptions
only) timed 47,608 endpoints and excepted none.

The crossings keep a bound rather than a clock group or a full false path,
since either of those would leave a crossing with no limit at all.

The crossing check of sign-off holds the netlist to the scheme that
``signoff/csm_top.toml`` lists for each crossing. On the synthesized top it
finds these and no others:

.. list-table::
   :header-rows: 1

   * - from
     - scheme
     - modes
   * - ``rst_n``, ``hresetn``, ``trst_n``
     - asserted with the port, released through ``csm_sync`` (listed with its
       reason, since the port also reaches every released reset through an
       AND)
     - func and bist (capture has its own entry, with the synchronizers
       bypassed)
   * - request, acknowledge and toggle flops of ``csm_cdc``, the BIST request
       in ``csm_tap``, busy, done and ``not_run`` in ``csm_mbist_ctrl``
     - two-flop synchronizer
     - all
   * - ``csm_cdc``'s held configuration set and status snapshot
     - qualified by a synchronized handshake
     - all
   * - the BIST fail map
     - qualified by the synchronized done
     - all

The partition has one clock and no crossing.

Partition budgets
-----------------

A path across the pin edge of a partition runs from a flop, over a spine
wire, to a flop. The budgets of ``csm_chain`` follow from the top's
floorplan:

* The die is 351.216 x 394.200 um, with the four 168.048 x 112.860 um
  partitions in the corners and a spine 164 um tall through the middle
  (Rondavel-CSM floorplan, top-17).
* The pins of each partition lie on the long edge that faces the spine,
  with the clock pin in the middle of that edge.
* The top's boundary registers stand in the spine next to the interface they
  serve (ingress at the west end, merge at the east end, profile engine in
  the middle), and the ingress adds a register stage towards the east
  partitions.

A pin therefore reaches its top register within about 82 um vertically
(half the spine) and 84 um along it (half a partition's width), about
170 um in all, on M5 or M7 up and M4 or M6 along.

The budgets were first derived for a die of about 304 x 311 um, where that
distance was about 150 um, and the table below keeps those pieces. The 20 um
more of the floorplan as built cost about one more repeater stage, some
15 ps (an estimate from the same wire model), which the top's margins below
take.

We timed the pieces with OpenSTA on the SS Liberty (LVT flops and buffers,
5% derates), with each wire as an RC ladder at the platform's M5 figures
(19.3 ohm and 0.172 fF a micron, the slowest of the routing layers used) and
a ``BUFx4`` every 50 um.

.. list-table::
   :header-rows: 1

   * - piece
     - arrival or need (ps)
   * - top flop, 150 um with repeaters, at the partition pin
     - 213
   * - the same for ``xc_*``, broadcast to all four partitions
     - 223
   * - partition input buffer, setup and uncertainty after its pin
     - 100, plus about 100 where one pin enables a 256-bit register
   * - partition flop and output buffer, at its pin
     - 113
   * - 150 um with repeaters, setup and uncertainty at the top flop
     - 171
   * - chain-end latch (opens at the falling edge) and buffer, at the pin
     - 573

A path across the edge needs about 280 to 420 ps of the 909 ps, and we
split the rest about evenly between the levels.

.. list-table::
   :header-rows: 1

   * - pins
     - modes
     - input (ps)
     - output (ps)
     - top's margin
     - partition's margin
   * - every functional pin, ``rst_n``, ``scan_in``
     - func, capture, bist
     - 450
     - 450
     - 227 in, 278 out
     - 257 in (after a fanout), 319 out
   * - ``scan_out``
     - func, capture, bist
     -
     - 200
     - 173 for the wire and setup of a flop beside the pin
     - 109
   * - every pin
     - shift
     - 5,000
     - 2,000
     - 600 in, about 1.5 ns out
     - over 4 ns in, 2.58 ns out

The partition's ``rst_n`` comes from the last stage of the top's reset
pipeline, so it is timed as a spine input with a hold check in every mode,
capture included, and needs no case analysis there. In capture the top
holds its own ``rst_n`` at 1, which holds the pipeline's output too.

The input budget also covers the scan route of the top, because the 4 ns
of the ``scan_in`` port plus up to about 350 um from the south edge is
under 5 ns. Outside shift, ``scan_out`` leaves only 200 ps for the top,
since the chain-end latch opens at the falling edge. That is enough for
the ``scan_out`` flop that the top places beside the pin of each
partition.

Minimum delays are 0. Each partition therefore closes hold against an
input that changes at its mean clock arrival, and the top needs no hold
repair on the wires into a partition. The margins include the skew between
the trees of the two levels, which the flat timing holds within 100 ps.
The entries stand in ``signoff/csm_chain.toml`` as ``[[timing.port]]``.
