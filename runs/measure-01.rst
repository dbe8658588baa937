measure-01: the final-netlist checks on the routed partition and the placed top
===============================================================================

The project's own checks had run only on a placed partition. This run
took them to netlists of the full block size before the top is routed:
the final database, netlist and SPEF of chain-05 for the partition, and
for the top the placed database of top-04, whose netlist we wrote with
``write_verilog`` (fill, decap and tap cells left out) and put in place
of ``6_final.v`` in a result folder of our own. The top has no clock
tree and no routing yet, so for this trial only we gave it a SPEF of
placement parasitics (``estimate_parasitics -placement -spef_file``).
Nothing of that stand-in is in the repository, and ``measure-flat``
still fails on a missing SPEF. The figures below come from the scripts
as fixed in commit ca64751, on 4 threads.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 24 56 20

   * - check
     - result
     - run time
   * - ``measure-chains``
     - PASS. Partition 6 chains of 910 to 911 flops with 6 lockups. Top
       30 chains: six of its own of 921 flops, 24 through the partitions
       of 911 and 912, spread 1.1%, 2 lockups.
     - 7 s
   * - ``measure-scan``
     - PASS, 30 of 30 chains, each pattern out after exactly the
       table's flop count.
     - 402 s to build, under 1 s to run
   * - ``measure-bist``
     - PASS from all three random starts: IDCODE read, busy at the first
       poll, done with an empty fail map at the second.
     - 396 s to build, 1 s a run
   * - ``measure-reset-netlist``
     - FAIL: ``det_last`` unknown in every sample, see below.
     - 101 s
   * - ``measure-vt``
     - PASS. SLVT 12.03% of the partition, 9.84% of the placed top.
     - 4 s
   * - ``measure-hold``
     - PASS. Partition 3,141 hold buffers, 2.64% of the cell area. The
       placed top has none yet.
     - 4 s
   * - ``measure-cells``
     - FAIL, as pending lists: 65,695 cells in chain-05's placed
       partition, 44,076 in the top, 306,856 in all. The partition's
       utilization on its final database is 50.07% against 54%, which
       is new in the pending list.
     - 5 s
   * - ``measure-flat-<mode>``
     - Runs in every mode. Its figures mean nothing yet, since the
       top's ``clk`` drives the top's flops, four SRAMs and four
       partition pins without a tree (insertion 12.5 ns in func).
     - 164 to 192 s a mode, 7.1 GB

The Verilator figures are its own (``cvt`` 346 s and ``bld`` 37 s for the
shift, 170 s and 206 s for the BIST). The shift build keeps little of the
design, since with ``scan_en`` tied high only the chains and the clocks
remain.

Faults found and fixed
----------------------

The BIST and the four-state netlist runs wrote into build/measure/gates,
which only ``measure-reset`` created, so each stopped at once in a clean
folder::

   %Error: Can't write file: .../build/measure/gates/bist_netlist/Vcsm_gates_tb__Syms__Slow.cpp

Each now makes the folder first.

The flat insertion counted the port's driving cell partly twice. OpenSTA
already puts on the port what the port's load adds to the driving cell,
its delay less its delay unloaded. The script then added the cell's whole
delay on the net's load once more. We timed a BUFx4 alone to see it: at
100.6 fF the port carries 166.5 ps, the cell alone takes 192.4 ps and
25.9 ps unloaded. The script now adds only the unloaded delay, on the
edge that reaches the latest sink. Here that took 2,097 ps off the
stand-in figure (14,598 to 12,501 ps in func). On a built tree it is
what the port's load adds, 16.9 ps at the partition's pin in chain-05.

The four-state run judged ``scan_out`` as a control output. In a netlist
each ``scan_out`` carries the last flop of its chain, often a datapath
flop that no reset reaches, so 28 of the 30 were unknown::

   160.893 ns: scan_out is xxxxxxxxxxxxxxxxxxxxxxxx1xxxx1

It is no longer judged there. ``det_last`` is a real miss of this
netlist: top-04 took the top RTL of commit 3ef5d2c, from before
``det_last`` moved into the reset register of ``csm_merge``, and its
netlist still has ``u_merge/det_last$_DFF_P_`` on the gated detector
clock. To see the fix at gate level we synthesized the top from the
current RTL (``make top-synth``, 74 s) and ran its netlist with the
partition of chain-05. The four-state run then passed, and so did the
BIST run from all three starts::

   RESET STATE PASS
   MBIST_STATUS busy 0, done 1, not_run 0, fail map 000000000 after 2 polls

The BIST run accepted done with an empty fail map without any sign that
a March had run. It now also requires a poll that shows the run busy. A
stand-in ``csm_top`` with the real TAP and a controller that reports
done as soon as it is started (tests/cases/measure/gates) fails it.

The chain check judged the balance of the top over its own six chains
only. It now takes all 30 chains at the top's ports, since the longest
of them sets the shift time.

Hand-off views
--------------

``make views-chain`` wrote the partition's views from the final database
of chain-05 in 154 s on 3 threads, seven OpenROAD sessions of 15 to 30 s
and the copies. Its Liberty and LEF match those that ``make
chain-views-final`` wrote for the top, line for line but the date.

.. list-table::
   :header-rows: 1

   * - view
     - files
     - size each
   * - GDS, netlist
     - csm_chain.gds, csm_chain.v
     - 97.0 MB, 14.5 MB
   * - LEF abstract
     - csm_chain.lef
     - 161 kB
   * - Liberty
     - csm_chain_slow.lib, _typical.lib, _fast.lib
     - 929 to 933 kB
   * - SPEF
     - csm_chain_slow.spef, _typical.spef, _fast.spef
     - 101 MB
   * - SDC
     - csm_chain_func.sdc, _shift.sdc, _capture.sdc, _bist.sdc
     - 431 kB

The partition's func and bist SDC are the same file, since its BIST mode
differs from the functional one only at the top. The top's half of the
target ran on the stand-in with an empty GDS in its place: the sessions
wrote every view (Liberty of 748 kB at each corner on the partition's
Liberty of the same corner, SDC of 390 to 459 kB), and the target then
failed on the empty GDS, as it must.

Not run
-------

Flat timing, insertion and skew on a routed top, every check of the
top's final database and its hand-off views: the top has no clock tree,
routing or SPEF yet. The scan shift on a top netlist from the current
RTL, which needs the top's chains stitched in placement. ``make signoff``
was only checked with ``make -n``.
