top-21: the top with output transition limits and spare cells
=============================================================

top-21 is the first top built with the changes for Release 1.1, on
chain-13's views (written before the clock arcs were set from the sinks).
It ran on a new machine in an empty build folder, one make a stage as
``make signoff`` runs them, at twelve threads.

Placement and clock tree
------------------------

The placement's hook moved all 351 output drivers to the row site nearest
their pin and placed 42 spare groups over the spine. Of the 60 grid points,
18 fall on the profile SRAMs or next to them::

   Scan stitch: 2 chains turned to end nearer their scan_out pin
   Scan stitch: chains of 843 to 844 flops, 2 lockup latches
   Port drivers: 351 moved to their pins, the farthest by 258.9 um
   Spare cells: 42 groups of 12 cells, 504 in all, 18 grid points on a macro left out

The farthest move is a ``scan_out`` buffer, from the spine down to its pin
on the south edge. The placement's repair then buffered the wire ahead of
it. The placed design took 93,022 um2 at 68% of the core, as top-20. At
placement, on an earlier trial of the same flow on views of the placed
partition, the sampled outputs read 66 to 73 ps at SS (``scan_out[4]``
71.2 ps, ``fe1_ready`` 66.2 ps, ``fe3_ready`` 72.1 ps) against 273 to
943 ps at global route in top-19. The tree closed with setup +20.1 ps and
hold +11.9 ps in the flow's report.

Global route
------------

Global route ended with no overflow (M7 at 3.13%, top-20 2.98%), and the
setup repair at +20.0 ps. Hold repair then stopped on one scan input. It
inserted 1,202 buffers in 1,122 seconds and left
``u_cdc/snapshot_chain3[24]$_DFFE_PP_/SI`` at -8.1 ps::

   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 1202 hold buffers.

The flop is in the top's tail of chain 28, behind
``u_profile/g_command[2].data[27]``. On the tree's database with placement
parasitics the path reads +4.0 ps (under the 12 ps margin) with one hold
buffer already on it. The launching flop is clocked behind the clock gate
of ``g_command[2]`` at 426.5 ps and the capturing one on the free branch
at 545.5 ps, 119 ps later, since the tail takes top flops by place along
the line to the port and not by branch. We take that skew to be the cause:
the margin then needs over 100 ps of delay on one scan input, built from
``BUFx2`` stages since the platform bars the HB delay cells. This was read
from the one path, not tested.
The ECO's pins round puts a delay cell on such a pin, but the run did not
get there: the stage then aborted in the project's own hold report,
whose ``get_property`` on a path end read the slack in ps where seconds
were expected and whose next call stopped OpenROAD (signal 6 in
``sta::Properties::getProperty``). The report now uses ``report_checks``
alone (commit 0a61008), and the global route stage was run again
from the tree.

Global route again and detailed route
-------------------------------------

The stage ran again from the tree with the report fixed, repeated the
first run's figures and ended. Hold repair stopped as before after 1,202
buffers (1,097 s) and left three scan inputs under 0 ps::

   u_cdc/snapshot_chain3[24]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_L)  327.58  319.50   -8.08 (VIOLATED)
   u_profile/bist_group_mismatch[34]$_SDFF_PN0_/SI (SDFHx1_ASAP7_75t_L)  327.90  321.97   -5.93 (VIOLATED)
   u_cdc/snapshot_timeouts[18]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_L)  331.07  329.28   -1.78 (VIOLATED)

Detailed routing took 35.1 minutes against top-20's 19.8 and started from
15,086 violations after its first pass, and ended with none. The ports'
drivers now stand in the rows along the pin edges, which is the likely
reason for both, as in chain-13, but it was not isolated.

Routed base
-----------

``make top-final`` timed every sign-off mode at both corners on the flow's
extraction (``check_final.txt``):

.. list-table::
   :header-rows: 1

   * - mode
     - setup, SS (ps)
     - hold, FF (ps)
     - top-20's base
   * - func, bist
     - -11.0
     - -18.1
     - +6.6, -6.6
   * - capture
     - -29.5
     - -18.1
     - -1.0, -6.6
   * - shift
     - +306.1
     - -22.3
     - +391.3, -16.5

No pin is over a slew or capacitance limit. The worst setup path runs from
``u_profile/sram_wdata[206]`` through the collar of
``u_profile/g_sram[0]`` to ``u_profile/stage2_old[206]``, with an
``INVx2`` driving 25.2 fF at 205 ps and two ``BUFx2`` repeaters at 126 and
113 ps. Spare groups stand 2 um from the profile SRAMs at some grid points,
inside the SRAMs' 14 um pin channels, which may lengthen such paths. That
was not tested. The ECO's rounds, which took top-20's base from +6.6 ps to
+20.8 ps, have not run on top-21.

``make port-slews`` on the routed base (flow's extraction, SS) reads the
worst output of each group:

.. list-table::
   :header-rows: 1

   * - outputs
     - worst (ps)
     - limit (ps)
   * - ``scan_out``
     - 74.6 (``scan_out[27]``)
     - 320
   * - ``fe<c>_ready``
     - 67.2 (``fe3_ready``)
     - 100
   * - ``det_*``
     - 67.2 (``det_last``)
     - 100
   * - ``ahb_*``
     - 70.3 (``ahb_hreadyout``)
     - 200
   * - ``tap_tdo``
     - 19.6
     - 320

In top-19 at global route the same ports read 273 to 943 ps.

runs/top-21-route.png shows the routed base, M2 to M6 (``klayout -b -r
flow/scripts/layout_png.py`` on its GDS, 720 pixels wide).

Sign-off on the routed base, in part
------------------------------------

Sign-off ran three groups on the routed base, since the ECO and a full
run did not fit::

   signoff run -j 10 -D results=build/flow/csm_top/results/asap7/csm_top/base \
     -D chain=build/flow/csm_chain/results/asap7/csm_chain/eco -D views=build/flow/csm_chain/views \
     --only electrical,lvs,equiv --out build/signoff-base/csm_top signoff/csm_top.toml

   PASS  equiv        6 of 6 items passed, 81 s
   PASS  electrical   25 of 25 items passed, 584 s
   PASS  lvs          7 of 7 items passed, 979 s
   SIGNOFF PARTIAL csm_top (not signed off): 3 passed; not run: lock, design, ...

No output is over its new limit in any mode or corner, and the worst pin
against its limit is an inner one (``u_merge/_3020_/B``, 301.1 ps of
320 ps at SS). The 504 spare cells pass equivalence and LVS with the rest.
drc, slack, clocks, ir and the other checks were not run on top-21, and its
setup and hold are not met before an ECO.

What this run left unchecked
----------------------------

- The ECO and a full sign-off of the top. The base misses setup by up to
  29.5 ps and hold by up to 22.3 ps on the flow's extraction.
- ``make measure`` on top-21, so flat timing, the flat insertion against
  the fixed clock arcs (``make views-check`` on the top), scan shift, BIST
  through the TAP and the capture simulation on the top's final netlist.
- The top's views with the clock arcs set from the sinks.
- The partition views that top-21 was built on are the ones written
  before that fix.

drc windows
-----------

Sign-off's drc was started on the routed base (``--only drc``, default
seed) and had checked 62 of its 288 windows when the records were written,
so its result is not known. The deck had written all 288 window files
first, and ``scripts/drc_windows.py`` placed every one of them on the
die's 36 by 40 grid of 1,440 windows, window 242 among them (column 23,
row 23, over the profile SRAM row), on which Release 1.0's version of the
script stopped::

   build/signoff-drc/csm_top/drc: 288 of the die's 1440 windows (36 columns of 9.756 um, 40 rows of 9.855 um)
   window242.gds column 23 row 23 centre (229.27, 231.59)

No other draw of the top was made with the new script, so the number of
different top windows over several seeds is still not counted.
