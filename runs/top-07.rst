top-07: a seven-cycle exchange, met but with scan chains too long
=================================================================

The top ran again from synthesis through detailed placement with the RTL
of top-06 and a pipeline stage more in the engine's averaging (working
tree, not committed). Scripts and partition views are those of top-05.

What changed
------------

The sum of the chains that took part was registered in carry-save form at
stage 2, so that the cycle that carries the command data across the band
holds no carry-propagate adder. Stage 3 formed the difference of mean and
stored word, stage 4 the averaged word. The exchange took 7 cycles
instead of 6, and the copies of ``stage1_chains`` were dropped, since the
carry-save stage has room for the fan-out. The bench passed with 4,132
cycles an estimate (4,116 at 6 cycles), and the profile unit test with all
384 timed answers at 7 cycles.

Results
-------

::

   Scan swap: 6497 flops swapped, 0 sequential cells left unscanned
   Scan stitch: chains of 911 to 1083 flops, 2 lockup latches
   [WARNING FLW-0933] Scan stitch: a chain of 1083 flops exceeds 1,000.
   [WARNING FLW-0934] Scan stitch: chains of 911 to 1083 flops are not within 5%.
   Cells: 43012 placed, 5884.5 um2, 6521 scan flops
   worst slack max -14.8
   tns max -75.0
   Failing endpoints by unit, start -> end: count, worst slack (ps)
     u_mbist_ctrl -> u_profile                               2    -14.8
     u_mbist_ctrl -> u_ingress                               1     -7.3
     u_ingress -> u_ingress                                  2     -4.8
     u_profile -> u_profile                                 14     -4.3
     u_profile -> u_status                                   1     -3.4

Timing met the -45 ps goal with room, but the design was set aside. The
new stages added 806 flops, and the top has six chains of its own beside
the partitions' chains of 911 flops at its ports. Within 5% of those the
top's chains hold at most 956 flops each, 5,736 in all, and top-05 used
5,691 of them. An averaging over three stages carries the stored word
along with the sum or the difference, about two words a tap more than the
two-stage one, so no variant of it fits in the 45 flops left. top-08 keeps
the six-cycle exchange.

The last cycle of the exchange could also have been saved by driving
``xc_data`` from ``sram_wdata``, but the partition's exchange sends a third
command on the understanding that no answer comes sooner than six cycles,
so the exchange must not get shorter.
