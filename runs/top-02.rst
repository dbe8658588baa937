top-02: the top's chains end on a buffer
========================================

The top ran again through detailed placement with the committed scripts
of commit 6608bd0, on the same partition views as top-01, with the top RTL
of the working tree at that time (57 more flops). Its purpose was the new
end of the top's own chains: the last flop drives ``scan_out`` through a
buffer instead of a lockup latch, so that shift keeps the port's 4 ns
budget. The stitch reported::

   Scan stitch: 5534 flops, 14 synchronizers kept in order
   Scan stitch: chains of 911 to 923 flops, 2 lockup latches

Tracing the placed database from each ``scan_in`` found chains 0 to 5 of
922 and 923 flops, each ending on a top flop whose output reaches
``scan_out`` through ``scan_out_buffer_<k>``, the two lockups only where
chain 5 changes clock, and chains 6 to 29 through one partition chain
and one top flop (912). No chain ends on one of the 14 synchronizer first
stages. The spread of 911 to 923 is 1.3%.

Timing after the Vt swap (47,151 cells, 5,558 scan flops, 12.7% SLVT,
6,111 um2)::

   worst slack max -755.6
   tns max -136989.3

with the same worst path as top-01 (``u_profile/stage2_mean[20]`` to
``u_profile/sram_wdata[31]``), now 122 ps worse. Global routing was not
repeated.
