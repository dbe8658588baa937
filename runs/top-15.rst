top-15: participant copies, placed inside the target
====================================================

The top ran in build/flow-p10 at commit 2deff76 with the RTL of commit
f1639bf: top-13's flow and RTL with the profile engine's per-lane copies
of the stage 1 participants (commit 1386593), the previous averaging step,
cells moved off the macros before legalising, and slew repaired to 270 ps
from the tree on (commit 770b333). Eight threads.

Placement
---------

::

   worst slack max -39.3
   tns max -485.9

Inside the -45 ps target. All 35 failing endpoints lie in ``u_profile``,
``stage2_old`` and ``stage2_mean`` to ``sram_wdata``; the path from
``stage1_chains`` to the sums (-38.8 ps in top-13) no longer misses.

Clock tree
----------

::

   Clock repaired slow: partition pins 219.6 to 225.1 ps
   Clock repaired slow: clk 430.6 to 473.0 ps late (skew 42.4), from 373.7 early, mean 421.5
   worst slack max 20.1
   worst slack min 11.8

Two partition pins read 225.0 and 225.1 ps against the 225 ps budget on
placement parasitics (top-13's routed database read 190.6 to 199.9 ps).

Global route
------------

No overflow (21.3% of the tracks). With the 270 ps slew target, repair
found 682 slew misses and added 1,345 buffers in 692 s (top-13: 118 and 93
against the kit's limits); setup then reached its margin (168 buffers,
618 cells resized). Hold repair started at 922 endpoints and -35.9 ps and
came down to one endpoint, ``u_profile/xc_data[89]`` (D), at -4.5 ps, where
it kept adding and removing buffers for about 50 minutes (560 buffers at
its 420th round). The run was stopped there, not routed, to leave time for
top-13's ECO and sign-off in this session.

What the next run needs: hold repair at global route bounded (a round
limit, or hold left to the routed ECO, which reached -3.3 ps on top-13 in
minutes) and the slew target checked against the buffers it costs.
