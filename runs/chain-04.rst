chain-04: first clock tree, routing and sign-off of csm_chain
===========================================================

This is the partition's first pass from the placed database to GDS and a
complete sign-off run. Synthesis and placement ran in the flow's own
folder from the working tree at commit 6608bd0, the back end with the
scripts of commit f2c2079 less the fixes listed at the end. It took 6
minutes for the tree and its repair, 10 for global route, 26 for
detailed route and 7 for the final report, on 8 threads.

Clock tree
----------

The stock builder, with clock wires estimated on M5 and LVT buffers,
missed the partition's budget of 280 ps by a wide margin in every
variant we tried on this placement (latest sink at SS with the 5% late
derate, the SDC's driving cell included)::

   stock, BUFx4 to BUFx12f          281.9 to 391.0 ps, 109.1 skew
   clusters of 30 in 60 um, to x24  243.8 to 362.6 ps, 118.7 skew
   clusters of 40 in 80 um, ICGx4   248.1 to 326.1 ps,  78.0 skew

It puts the 17 clock gates on a macro tree of three buffer levels, builds
five more levels behind the largest gate (1,473 flops of the FFT), and
then delays every other branch to match. ``chain_clock_tree.tcl`` builds
the tree itself: each gated group and each region of about 600 free
flops gets leaves of 24 sinks, middle buffers over ten leaves and one
head, a trunk of three roots at the pin reaches the heads and the gates,
and each branch is then padded to the latest. The first try hung the
SRAMs on the feed of the nearest free leaf, four SRAM pins of 25 fF each
40 to 90 um away, which slowed that branch to 427 ps. The SRAMs now have
a branch of their own, padded to lead the registers by 25 ps::

   Clock final slow: register insertion 209.9 to 287.4 ps, 270.5 ps from the pin's arrival of 16.9 ps
   Clock final slow: sram insertion 184.5 to 225.4 ps, 208.5 ps from the pin's arrival of 16.9 ps
   Clock final slow: skew 102.8 ps over registers and SRAMs, 77.5 ps over registers
   Clock final slow: SRAM lead on registers nearby 34.7 to 45.7 ps
   Clock final fast: SRAM lead on registers nearby 17.9 to 29.6 ps

Those are the routed figures with extracted parasitics. The skew spans
the earliest arrival with the early derate to the latest with the late
one; sign-off's own figure is 62.9 ps. The SRAM lead is the mean arrival
of the registers within 50 um less the SRAM's, and at SS it exceeds the
floorplan's 40 ps by up to 6 ps.

Timing at each stage
--------------------

The port budgets count from the registers' mean arrival, so the tree's
hook reads the SDC again with the tree built and repairs at both corners
with a hold margin of 6 ps::

   Found 154 endpoints with setup violations.
   Inserted 18 buffers.
   Inserted 1656 hold buffers.
   worst slack max -0.7
   worst slack min 6.0

Global route found no overflow (20.7% of the derated tracks used, M2 the
fullest at 38.6%), so detailed routing followed. It ended clean after
four passes (17,781, 2,122, 1,376, 45, then 0 violations), and ASAP7 has
no antenna rules. After extraction, each corner on its own SPEF, the
flow and sign-off agree to the picosecond::

   fail setup/func/SS: -0.021955 ns (at least 0), u_fft/angle[3]$_DFF_P_/QN to u_fft/w_imaginary[13]$_DFF_P_/D; 8 of 11285 endpoints miss, by 0.08333 ns in all
   fail hold/func/FF: -0.000465 ns (at least 0), u_window/prefix_last[1]$_DFF_P_/QN to u_window/first[0]$_SDFFE_PN1P_/SI; 5 of 11285 endpoints miss, by 0.001235 ns in all

The setup miss is the twiddle ROM's address: ``u_fft/angle[3]`` drives
94 loads through one BUFx10, and a NOR2x1 behind it takes 149 ps on a
108 ps slew. Global route had timed it 22 ps better.

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - added
   * - detailed placement, ideal clock, before the Vt recovery
     - -18.0
     - -221
     - \-
     -
   * - tree built, before repair
     - -43.5
     - -2,048
     - -60.2
     - 369 clock cells
   * - tree repaired
     - -0.7
     - -1.1
     - 6.0
     - 18 buffers, 1,656 hold buffers
   * - global route, repaired
     - -0.2
     - -0.2
     - 6.0
     - 29 buffers, 109 hold buffers
   * - routed and extracted
     - -22.0
     - -88.9
     - -0.5
     - \-

The hold buffers take 129 um2, 1.5% of the cell area.

Sign-off
--------

``signoff run signoff/csm_chain.toml -D results=... --out
build/signoff-be/csm_chain`` ended in ``SIGNOFF FAIL``: 20 checks passed
(design, bench, coverage, mutants, gatesim, size, equiv, crossings,
placement, macros, routing, power, drc, lvs, corners, parasitics, sdc,
constrained, exceptions, lock), and these failed:

.. list-table::
   :header-rows: 1

   * - check
     - figure
     - cause
   * - slack
     - setup -22.0 ps at SS in func, capture and bist, hold -0.5 ps at FF in every mode
     - the ROM address above, and 6 ps of hold lost in detailed routing
   * - clocks
     - port skew 45.9 ps against 45.45
     - ``scan_lockup_3_end`` takes the falling edge, 26 ps after the rising one
   * - electrical
     - 6 ports with no buffer
     - the chains end on their lockup latches right at ``scan_out``
   * - grid
     - 710 supply pins on no net
     - the tree's cells were marked dont_touch before ``global_connect``
   * - ir
     - could not run
     - the same 355 cells without supplies
   * - structure
     - 4 unread inputs, ``xc_beat[3:0]``
     - the RTL reads no beat number of the returned profile
   * - rtl
     - 68 of 5,597 registers differ from the RTL, 13 RTL registers unpaired
     - ``u_fft.t_imaginary[34..]`` against ``u_fft.total[139..]``, between RTL and synthesis
   * - record
     - no row in runs/signoff.csv
     - no run has been recorded yet

Power on the workload was 56.1 mW, 36.8 mW of it the SRAMs' floor of
1.5 mW each and their Liberty. DRC ran on 50 of the 247 windows.

Fix that followed
-----------------

``global_connect`` now runs before the tree's cells are marked
dont_touch, a BUFx4 drives each ``scan_out`` pin, the chain-end latches
get a leading branch of their own (25 ps, like the SRAMs), and repair
keeps 25 ps of setup and 12 ps of hold margin at the tree and at global
route. chain-05 is that run. It was in detailed routing when this record was committed, so none of its figures are given here. The ROM address fanout, the unread
``xc_beat`` and the RTL comparison are left to the RTL.
