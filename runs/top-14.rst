top-14: the averaging step rewritten for depth
==============================================

The top ran through placement in build/flow-p9 at commit 8db4022: top-13's
flow with the profile engine's per-lane copies of the stage 1 participants
(commit 1386593) and ``csm_profile_average`` rewritten as one carry-save
level and a written-out prefix adder. Alone, mapped like the flow and
timed at SS, the new module took 392.5 ps against 498.8 ps, and a formal
proof showed it equal to the old one.

::

   Cells: 43985 placed, 5831.8 um2, 5719 scan flops
   worst slack max -64.0
   tns max -1862.8

All 70 failing endpoints run from a lane's ``shift`` register through the
new module to ``sram_wdata``, 21 cells deep. The flow maps each kept module
with ABC against the whole 909 ps period, so it mapped the module for area;
its shift select, one-hot over eight steps, gave the shift register a
fan-out of 25. The rewrite was reverted (commit f1639bf) and the run was
stopped at the clock tree; the proof, which compared the rewrite with the
old module, went with it.
