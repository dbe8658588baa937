top-17-eco: the top's ECO in checked rounds
===========================================

The ECO ran on top-16's routed base database (6_1_fill.odb and its
extraction, copied from the run of record) in
/var/cache/rondavel/pd2/flow, with the partition views of chain-08, four
threads for the flow and one for scratch sessions. It replaces top-16's
two rounds, whose shift round put a 143 ps hold buffer (``hold22962``) on
``fe2_valid`` and took func setup to -113.9 ps in the flow's report and
-80.0 ps in sign-off.

Cause
-----

Port budgets count from the mean clock arrival (``at_mean_arrival``),
which picks a register near the mean as the ``-reference_pin`` of every
port delay when the SDC is read. Top-16's func round and its final report
read 6_1_fill.sdc, written after the clock tree, whose register
(``u_profile/g_command[1].data[62]``) arrives 486.0 ps late on the routed
tree. Sign-off reads the extracted parasitics first and picks
``u_profile/sram_wdata[137]`` at 452.1 ps. On the ``fe2_valid`` path the
two settle the whole gap of 33.9 ps. With the same database, timed with
the flow's RCX parasitics and then with sign-off's, the path read -80.0 ps
both times, with the same derates (the written SDC keeps them), the same
``BUFx4`` driver with a zero input slew and no source latency::

   flow report   486.0 ^ u_profile/g_command[1].data[62]$_DFF_P_/CLK   410.0  896.0 ^ input external delay   -113.9 slack
   sign-off      452.1 ^ u_profile/sram_wdata[137]$_DFF_P_/CLK          410.0  862.1 ^ input external delay    -80.0 slack

Top-16's shift round sourced the shift SDC before it read any parasitics,
and its register (``u_ingress/taken_count[0]``) came early: 259.1 ps at
FF, so ``fe2_valid`` to ``u_ingress/fe_final[2]`` read -7.6 ps of hold
there, and the repair, which sees only the shift mode's setup (4 ns of
input budget on a 10 ns clock), bought the 8 ps margin with the 143 ps
cell. The shift SDC's input timing of the functional ports is not the
cause: its ``-min 0`` against the mean arrival is the func mode's, and the
specification's shift limits ask for a minimum of at most 0 on every port,
since the tester may move any input at its strobe. Read as sign-off reads
it, on top-16's base database at FF, that path has -1.6 ps of hold in
func and -1.7 ps in shift. It is a func hold miss that top-16's func round
did not see, because its late register made every input 30 ps later.

Fix
---

Every round of ``make top-eco`` (flow/scripts/top_eco.tcl) now reads the
database, then each corner's parasitics, then the SDC of its mode with
the tree built, as sign-off does, and the flow's rounds write 6_1_fill.sdc
from that session for the final report. After each round the final report
extracts the parasitics again, each sign-off mode (func, shift, capture,
bist) is timed at both corners in a session of its own (TOP_ECO_MODE
check, the kit's sequential Liberty copied at run time without the clock
gates' ``when``, as sign-off reads it), and ``TOP_ECO_MODE=compare`` fails
the make when any worst setup or hold falls below its figure before the
round by more than 1 ps. Slack above the ECO's margins (setup 10 ps, hold
8 ps) counts as the margin. A round that loses is not kept: the variant's
files go back to those from before it.

The rounds are func (setup, then hold, flow SDC), shift (hold between
``clk``, ``hclk`` and ``tck``, shift SDC) and pins (a delay cell on each
pin that hold repair left, within the pin's own setup slack, and a buffer
on every input that meets logic directly, flow SDC). A slew round
(``repair_design`` on the extracted parasitics) is kept in the script but
not among the default rounds, for the reason below.

Runs
----

Base, top-16's routed database, read by the round check (ps):

.. list-table::
   :header-rows: 1

   * - mode
     - setup SS
     - hold SS
     - setup FF
     - hold FF
   * - func, bist
     - 8.6
     - -16.0
     - 233.6
     - -26.4
   * - capture
     - -23.6
     - -16.0
     - 233.6
     - -26.4
   * - shift
     - 294.2
     - -16.0
     - 493.9
     - -29.1

First func round, hold repair with a setup margin of 0 as in top-16: func
setup went from 8.6 to 3.7 ps at SS. A naming fault in the rounds loop
stopped the make before its compare, which was then run by hand::

   ECO check func slow      setup      8.6 ->      3.7  hold  -16.0 ->    4.9  lost setup

Hold repair had put 118 ps delay cells (HB4xp67) on paths that setup
repair had just brought to 10 ps, such as ``current_participants[0]`` to
``g_lane[4].chains[1]``. Hold repair now keeps the setup margin.
The checks of this first round and of the base before it read the kit's
sequential Liberty as it stands (a filter in the make had not taken
effect). The base was checked again with the run-time copies, which gave
shift at SS -16.0 ps of hold where the stock files gave -10.7 ps, and every
later figure reads the copies.

Func round again: 5 setup endpoints repaired to +10.1 ps (19 cells
resized), hold repair from 900 endpoints to -6.2 ps on
``u_profile/xc_data[182]`` (RSZ-0064), 859 cells added or resized, 1,738
nets routed again, clean. Kept::

   ECO check capture slow   setup    -23.6 ->      7.1  hold  -16.0 ->   -4.8  kept
   ECO check func slow      setup      8.6 ->     10.2  hold  -16.0 ->   -4.8  kept
   ECO check func fast      setup    233.6 ->    233.0  hold  -26.4 ->  -10.4  kept
   ECO check shift fast     setup    493.9 ->    493.9  hold  -29.1 ->  -29.7  kept

and the final report of the variant, on its own extraction, reads the
checks' worst figures (capture's setup, FF hold)::

   worst slack max 7.1
   worst slack min -10.4
   tns max 0.0

First shift round, repairing every hold check of the shift mode (124
endpoints, 121 cells): hold met everywhere (+6.9 ps at FF, +9.5 ps at SS),
but capture setup fell from 7.1 to -21.3 ps at
``u_profile/bist_group_mismatch[11]``, through delay cells on the profile
SRAMs' write data, which the capture bypass shares, and the check stopped
the make. The shift round now repairs only the hold checks between the
three clocks, which the other modes bound with a ``set_max_delay`` and
except from hold; every check within one clock is the func round's, which
keeps the setup of func, capture and bist.

Shift round again, on the func round's database: 99 endpoints between
the clocks (``u_cdc``'s crossings, ``clk`` to ``hclk`` and back, and the
TAP's), 99 hold buffers, 198 nets routed again, clean. Every figure of
func, capture and bist is as before to the tenth of a picosecond, and
shift's hold at FF comes up to func's::

   ECO check capture slow   setup      7.1 ->      7.1  hold   -4.8 ->   -4.8  kept
   ECO check shift fast     setup    493.9 ->    493.9  hold  -29.7 ->  -10.4  kept

The session stopped after it had written its database, on a line of
top_eco.tcl that had been edited while it ran (OpenROAD reads the script
as it goes), so its final report, check and compare were run by hand with
the same commands as the rounds' loop.

Slew round, ``repair_design`` on the extracted parasitics at the flow's
270 ps target: 121 nets, 120 buffers, 6 cells resized, and ``scan_in[4]``
buffered; 229 nets routed again, clean. Once extracted, the spine nets
into the partitions had slowed::

   u_chain3/scan_in[5] (csm_chain)      1150.49 1242.42  -91.94 (VIOLATED)
   u_chain2/xc_data[40] (csm_chain)     1185.62 1264.75  -79.12 (VIOLATED)
   ECO check capture slow   setup      7.1 ->   -140.9  hold   -4.8 ->   -2.2  lost setup
   ECO: round slew is not kept; the variant is as it was before it

The slew round is left out of the default rounds. The buffer on
``scan_in[4]`` went to the pins round.

Pins round, on the shift round's database: a delay cell on each of the
seven pins under the hold margin, each within the pin's own setup slack,
and a buffer on ``scan_in[4]``::

   ECO: u_profile/xc_data[109]$_DFF_P_/D HB2xp67_ASAP7_75t_R, hold -10.4 to 9.7 ps, setup 619.8 ps
   ECO: u_profile/xc_data[213]$_DFF_P_/SI HB2xp67_ASAP7_75t_R, hold -9.6 to 12.4 ps, setup 670.8 ps
   ECO: u_ingress/g_chain[1].g_east.u_skid/skid_data[128]$_DFF_P_/D HB2xp67_ASAP7_75t_R, hold -4.8 to 9.5 ps, setup 273.6 ps
   ECO: 7 delay cells on failing pins
   ECO: scan_in[4] meets 1 loads without a buffer; port_buffer_0 added

Eight cells, 16 nets routed again, clean. Kept, and the final report::

   worst slack max 7.1
   worst slack min 1.3
   tns max 0.0

.. list-table:: Worst slack in the round checks (ps), SS and FF
   :header-rows: 1

   * - database
     - func setup
     - capture setup
     - shift setup
     - hold SS (every mode)
     - hold FF (every mode)
   * - top-16 base
     - 8.6
     - -23.6
     - 294.2
     - -16.0
     - -26.4 (shift -29.1)
   * - after func
     - 10.2
     - 7.1
     - 294.2
     - -4.8
     - -10.4 (shift -29.7)
   * - after shift
     - 10.2
     - 7.1
     - 294.2
     - -4.8
     - -10.4
   * - after pins
     - 10.2
     - 7.1
     - 294.2
     - 2.1
     - 1.3

Bist reads as func in every round. Setup at FF stays above 233 ps.

Sign-off
--------

``signoff run -j 5 --only slack,clocks,electrical,sdc,constrained,exceptions,crossings``
on the variant (-D results, chain and views in this build folder, --out
/var/cache/rondavel/pd2/signoff/csm_top), 14 minutes::

   FAIL  slack        72 of 73 items passed
         fail pending/*: nothing fails under the pending row csm_top:slack: remove the row
   OPEN  clocks       41 of 44 items passed
         fail port_skew/func/SS/clk: 0.045803 ns (at most 0.04545), u_ingress/g_chain[0].g_west.u_skid/out_data[97]$_DFF_P_/CLK at 0.3767, mean 0.4225
   OPEN  electrical   17 of 25 items passed
         fail slew/func/SS: 19 pins over; worst u_merge/place14464/A 0.4223 ns (at most 0.32)
   PASS  constrained, exceptions
   FAIL  sdc          37 of 40 items passed
         fail input_delay/func: hresetn: no [[timing.port]] gives input_ns (the SDC has [0, 1.25] ns against the mean clock arrival at SS)
   FAIL  crossings    13 of 14 items passed
         fail other/rst_n#2: rst_n, trst_n: matches no crossing that an earlier entry has not taken
   figures: setup_slack_ns=0.007103 hold_slack_ns=0.001302 timed_endpoints=58465 exceptions=22 excepted_endpoints=5638

Every setup and hold check passes in every mode at every corner; the
slack check fails only on its pending row, which now has nothing under it.
Port buffers pass (``scan_in[4]``). The flow's figures predict sign-off's:

.. list-table:: Flow (round check and final report) against sign-off (ps)
   :header-rows: 1

   * - figure
     - top-16 flow
     - top-16 sign-off
     - top-17 flow
     - top-17 sign-off
   * - setup, worst (capture SS)
     - -113.9
     - -80.0
     - 7.1
     - 7.1
   * - setup, func SS
     - -113.9
     - -80.0
     - 10.2
     - 10.2
   * - hold SS
     - \-
     - -3.7
     - 2.1
     - 3.1
   * - hold FF
     - -10.6
     - -10.6
     - 1.3
     - 1.3
   * - shift setup SS
     - \-
     - 294.2
     - 294.2
     - 294.2

The sdc and crossings failures follow from the constraint changes and need
two entries of signoff/csm_top.toml: a ``[[timing.port]]`` that gives
``hresetn`` the AHB inputs' ``input_ns = [0.0, 1.25]`` in func, capture and
bist, and the capture entry of the reset crossings reduced to ``hresetn``,
since capture now holds ``rst_n`` and ``trst_n``. Clock skew at the ports
(45.8 ps against 45.45 ps) and the 19 slew pins are as in top-16.

``constraints/exception_counts.py`` was seen to fail on bad inputs: a
copy of this run's audits with one count changed (861 to 860) gave "the
rows do not add up to sign-off's figures", a covers line cut short gave
"unread covers line", a folder without report.json and a constraints
folder without the SDC each stopped it, all with exit status 1.

The exceptions now cover 5,638 of 58,465 timed endpoints:
``python3 constraints/exception_counts.py`` on this sign-off folder gives
861 and 73 endpoints for the ``rst_n`` and ``trst_n`` bounds in func and
bist, and the crossings' 46, 230, 2 and 39 in func, capture and bist, each
with its hold false path. ``hresetn`` has no exception.


Not checked
-----------

- The run went in parts: ``make top-eco-start`` and the func round as
  ``make top-eco-rounds``, then the later rounds with ``TOP_ECO_PREVIOUS``
  from the kept database. ``make top-eco`` as one command, with the pins
  round in place of the slew round, has not run from the base database.
- The first shift round's database was not restored by the make (the
  restore came later): it was put back by hand from the copy before it,
  and the final report run again.
- Slew: the 19 pins over 320 ps at SS stand. Why the buffered spine nets
  came out so much slower once routed was not analysed, and no slew
  repair that keeps setup (a timing repair in the same round, or slew
  repair at global route, which is the other engineer's stage) was tried.
- The base variant's own final report (``make top-final``) still reads
  the SDC written after the tree, so only the ECO variant's report
  predicts sign-off.
- OpenSTA's modes (``define_scene -mode``, ``read_sdc -mode``) would let
  one session repair hold in shift against func's setup. In this build the
  constraints of both SDCs landed in the last mode read, so it was not
  used.
- The pins round's delay cells were judged in the session on the nets'
  estimated parasitics; only the round check after extraction confirms
  them, as it did here.
- Not run on this database: drc, lvs, routing, antenna, ir, power, equiv,
  gatesim and the rest of sign-off, the flat timing and the other
  measurements of ``make measure``, and the hand-off views.
- The partition was not built again. With the present constraints
  (bist holds the collar select), ``signoff run --only
  slack,sdc,constrained,exceptions`` on chain-08's database passed all
  four (setup +7.8 ps, hold +4.2 ps, 9 exceptions, 0 of 47,608 endpoints
  excepted, --out /var/cache/rondavel/pd2/signoff/csm_chain). The
  exception count differs from runs/signoff.csv (8), so the partition's
  record check needs the figures recorded again.
