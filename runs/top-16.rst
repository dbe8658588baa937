top-16: the top on the rebuilt partition, hold repair at global route bounded
=============================================================================

The top ran in build/flow on a new machine (15 cores), twelve threads,
from the committed files: the RTL and flow of top-15 (the profile engine's
per-lane copies of the stage 1 participants, commit 1386593; the 270 ps
slew target from the tree on), on the views that ``make
chain-views-final`` wrote from chain-08's ECO database. Each stage was
``make TARGET NUM_CORES=12``, in the order of ``make signoff``.

Placement and tree
------------------

Synthesis took 1.5 minutes, floorplan 1, placement 9 and the tree 4.
``make top-timing``::

   Cells: 42771 placed, 5714.3 um2, 5719 scan flops
   worst slack max -39.3
   tns max -485.9

and the tree::

   Clock cts slow: partition pins 219.6 to 225.1 ps (u_chain0 225.0, u_chain1 219.6, u_chain2 225.1, u_chain3 219.7)
   Clock repaired slow: clk 430.6 to 473.0 ps late (skew 42.4), from 373.7 early, mean 421.5; partition registers at 453.0
   Clock repaired fast: clk 277.2 to 329.6 ps late (skew 52.3), from 243.0 early, mean 281.5; partition registers at 311.2
   worst slack max 20.1
   worst slack min 11.8

top-15's figures to the tenth of a picosecond, on eight threads there, so
placement and the tree repeat across the thread count.

Global route: three attempts at the hold repair
-----------------------------------------------

Each attempt found no overflow, then repaired 682 slew misses with 1,345
buffers (11 minutes) and setup to its 20 ps margin at 175 endpoints (168
buffers, 618 cells resized, 4 minutes), as in top-15. Hold repair then
started at 922 endpoints and -35.9 ps:

1. Hold repair bounded to 40 passes (commit 2743bbb): by its 110th
   iteration the worst endpoint was ``u_profile/xc_data[89]`` (D) at
   -4.5 ps, by the 250th every other endpoint was met, and the repair then
   added buffers on that one path (530 by the 390th iteration), each
   iteration slower than the last. Stopped.
2. Also bounded to 350 iterations (commit 67fe0a7): the same, past the
   350th iteration, since both bounds are counted outside the repair of
   one endpoint. Stopped.
3. That pin under a hold false path for the repair alone, removed after it
   (commit 944c225, the hook top_grt_pre.tcl): 921 endpoints, every one
   met (+0.2 ps) by the 250th iteration with 387 buffers; the repair then
   stalled the same way on ``u_profile/g_command[1].data[143]`` (D), met
   at +1.7 ps but under the 12 ps margin (547 buffers by the 390th
   iteration). Stopped.

OpenSTA's ``reset_path`` is ``unset_path_exceptions`` in OpenROAD; a
scratch session on the tree database showed the false path taking the pin
out of the hold report and ``unset_path_exceptions`` putting it back, and
the pin lookup failing on a name that matches no pin.

4. Hold buffers also bounded at 1% of the instances (commit 26f9969): the
   same progression to the same stall, 547 buffers by the 390th
   iteration. Stopped. The stall came at the 390th iteration in every
   attempt.
5. Hold repair at global route aimed at a margin of 0 instead of the
   flow's 12 ps (commit 4df45d6), since every endpoint met 0 by
   the 250th iteration in the third and fourth attempts; the routed ECO
   repairs to its own margin on extracted parasitics.

The fifth attempt ended: hold repair at global route found 241 endpoints
under 0 and ended after 202 seconds with 256 buffers, at -2.9 ps on
``u_profile/stage2_old[95]`` (SI) and a total of -9.4 ps (RSZ-0066); the
pin left out read -13.2 ps after it, timed again. Global route then::

   M2 26.75%  M3 25.09%  M4 25.77%  M5 16.18%  M6 24.65%  M7 2.58%
   Total 21.28%, overflow 0 on every layer; 1,147,590 um over 52,420 nets
   Total cells: 50051
   worst slack max 19.86
   tns max 0.00

The congestion report at global route lists no overflow on any layer;
M7 carries 2.6% of its tracks. Its picture was not drawn in this run.
