Rondavel-CSM verification
=========================

The top-level testbench drives ``csm_top`` at its ports only, with the core
clock at the period given by ``+period_ns``, ``hclk`` at 2.5 ns and ``tck``
at 20 ns, all three asynchronous. It was written from the Rondavel-CSM
specification and the Rondavel-CSM interface, not from the RTL. Each run
plays one scenario: the reference model writes the input beats, the
expected output beats and the expected registers into ``tests/cases/``, and
the bench compares every output beat with them bit for bit. A run ends with
``BENCH PASS`` or ``BENCH FAIL``, and a watchdog ends a run that hangs.

Checks in every run
-------------------

Every ``det`` beat is compared with the next expected beat of its chain
(data, tag, noise floor and ``det_last``), and every expected estimate must
arrive. The merge must send whole estimates, and a beat of a chain with
nothing due fails the run, as does any beat after the last one. While
``det_valid`` waits for ``det_ready``, every ``det_*`` port must hold. After
the run, the order of the estimates is held to round robin: while a chain
surely has an estimate ready, the merge may not pass it over at two
decisions in a row, nor serve another chain twice. An estimate counts as
surely ready 4,000 cycles after its inputs are in and every chain of its
estimate number has sent the one before, which covers the specification's
2,910 cycles of work (and one barrier timeout more in the silent run).

While ``rst_n`` is low, and for the first four cycles after it rises,
``fe<c>_ready`` and ``det_valid`` must be low. The sources keep offering a
beat through a core reset, so a port that takes a transfer in reset fails.
Idle inputs carry random data that the design must ignore.

The AHB-Lite checker watches the slave's outputs in every ``hclk`` cycle:
``ahb_hreadyout`` high and ``ahb_hresp`` low with no transfer in the data
phase and during ``hresetn``, the two-cycle ERROR response, at most 64 wait
states, and the response and read data that each transfer expects. The
bench has a second slave of its own, which answers transfers without
``ahb_hsel`` after up to three wait states, and ``ahb_hready`` follows the
slave of the data phase. ``tap_tdo`` may change only while ``tck`` is low,
and every IR scan must capture 0001.

While traffic runs, the bench reads ``CORE_STATUS`` every 200 ``hclk``
cycles. BIST busy and inputs closed must be clear, and the busy bit of each
chain must match what the ports show (an estimate in hand from its first
input beat to its last output beat) wherever that has been steady for 500
cycles, longer than a snapshot can be old. A chain whose estimate is on
``det`` is not judged, because its partition finishes before the merge
does.

The bench reads ``CHAIN_STATUS`` as the status of the chain's last
estimate out, and 0 before the first. In every run with traffic except
config, resets and testmode it reads one chain's register every 12
``hclk`` cycles, in turn, and compares all 32 bits with the model's status
of that estimate (``status<c>.mem``). A read is judged only where its
snapshot surely comes after the chain's last output and before its next
one can begin. That is from 300 cycles after the last ``det`` beat (or the
core reset) until 2,200 cycles after both that beat and the last input
beat of the next estimate, because the next estimate needs its ten passes
of 256 butterflies, 2,560 cycles, once it is in and the estimate before
has left. The window includes the time in which the next estimate is in
its window iterations, so a status that follows the window logic instead
of the output is seen. The workload run judges about 360 reads.

At the end of each run the bench reads ``TIMEOUTS``, ``ERRORS``,
``CORE_STATUS`` (idle), ``CONFIG_STATUS``, ``ID`` and every
``CHAIN_STATUS`` and compares them with the model's values.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 20 56 24

   * - run
     - what it covers
     - design review
   * - ``+test=workload``
     - Eight estimates on every chain at full rate, tags repeating from
       estimate 4 so that averaging acts. Prints ``estimate_cycles``
       (the mean spacing of the last beats of chain 0's last five
       estimates)
       and ``fft_lanes``, and fails above 4,400 cycles at four lanes.
     - M
   * - ``+test=fullscale``
     - Two estimates with one path at full scale and noise-only taps,
       against the model's saturation.
     - R1
   * - ``+test=stalls``
     - The workload's vectors with ``det_ready`` held low seven times for
       300 to 2,500 cycles, inside and at the start of estimates, random
       bubbles on every input. ``TIMEOUTS`` must stay 0.
     - S1
   * - ``+test=config +offset=48``, ``+test=config +offset=176``
     - New ``CONTROL`` and ``THRESHOLD`` written while every chain is at
       the given beat of estimate 1, right behind a first set that they
       replace. Estimates 2 to 4 use the new set.
     - R5
   * - ``+test=mask``
     - Chain 3 masked for estimates 0 and 1, enabled while the others are
       inside estimate 1, and numbered 2 for its first estimate. It starts
       at once, so its first ACCUMULATE waits while the others finish
       estimate 1. Each mask is written behind one that it replaces.
     - R6, S4
   * - ``+test=mismatch``
     - Chain 2 sends the wrong tag in estimate 1 and is answered alone,
       and chain 0 raises ``fe0_last`` a beat early in estimate 2.
       ``ERRORS`` reads 0x14, clears bit by bit by writing one, and a core
       reset clears every core register.
     - R6, S2
   * - ``+test=silent``
     - Chain 3 sends nothing. Every estimate waits out the timeout once.
       ``TIMEOUT`` goes from 1,024 to 3,071 while estimate 1 streams in,
       and with the detector always ready estimate 2 must take exactly
       2,047 cycles longer than estimate 1 (within 12). ``TIMEOUTS`` reads
       3 and clears by a write, and a core reset clears every core
       register.
     - R6, S2
   * - ``+test=bist``
     - TAP instructions (IDCODE after reset and after Test-Logic-Reset,
       BYPASS, an unused code, scans through Pause-IR and Pause-DR), BIST
       at idle with a clean fail map, lasting at least the 2,560 cycles of
       March C-, and no second run when the high level is written again.
       Then BIST started through the TAP at about beat 120 of chain 1's
       estimate 2, with chains 0 and 3 held at the end of estimate 1 until
       after the request, so that the drain must let them take estimate 2,
       the newest begun, before their inputs close. Chain 0 is offered
       estimate 2 first and must take a beat of it within 200 cycles,
       while chain 3 is still held.
       The sources stop after estimate 2 and offer estimate 3 once
       ``CORE_STATUS`` shows BIST busy with the inputs closed. At that
       read every chain must have taken estimates 0 to 2 whole, and none
       may take estimate 3 before the last read that shows the run.
       Estimate 3 reuses tag 0, so its output matches the model only if
       the run cleared the valid bit that estimate 0 set.
     - R2, R4, S4
   * - ``+test=resets``
     - A BIST at idle leaves the start level high. Then ``hresetn`` alone
       while estimate 0 streams in, with a write in the first ``hclk``
       cycle after it, and ``rst_n`` alone while estimate 2 is in hand and
       estimate 3 streams in, with the next input beat offered in the first
       cycle after it. MBIST_STATUS must report ``not_run``. Then
       ``trst_n`` alone while the traffic after the core reset streams in,
       with TAP activity from the first ``tck`` cycle after it; IDCODE must
       be selected and the start level clear. No BIST may start after any
       of them. Estimates 0 and 1 and the two estimates after the core
       reset are checked; the rest are dropped by the reset.
     - R2, R3, R7, S3, S5, S6
   * - ``+test=ahb``
     - Register defaults, then ERROR on core registers during a core
       reset that cuts a configuration write short. Writes and reads back
       to back, unused bits, writes to read-only registers, ERROR for byte,
       halfword and doubleword size, unaligned and unmapped addresses, SEQ,
       BUSY and IDLE transfers, transfers to the bench's own slave with
       wait states. A fabric reset, with a read in the first cycle after
       it, must bring the defaults back to the core, since one estimate
       per chain then runs on them. Chains 1 to 3 send ``fe<c>_last`` on
       the wrong beat, which must set their framing errors and change
       nothing else.
     - R7, N5
   * - ``+test=testmode``
     - ``test_mode`` high and ``scan_en`` low, as in capture. The TAP must
       take TMS in the first ``tck`` edge after ``trst_n`` rises (IDCODE
       shifted out with Run-Test/Idle entered on that edge), a fabric reset
       of one ``hclk`` edge must restore the defaults and take a write in
       the next cycle, and a core reset of one ``clk`` edge must clear
       every core register. BIST through the TAP must report all 36 SRAMs
       failing, because every collar is in bypass with its chip enable
       low, and last at least 2,560 cycles. One estimate per chain (the
       ahb vectors, chain 1 with a framing error) must come out whole with
       its tag, while data and noise are not compared.
     - none

Findings R8 to R12 are covered by sign-off checks and scripts, not by the
bench. N4 (framing by count) is covered by the ahb and mismatch runs. N1 and N3 are covered by the
unit test tests/ingress rather than by this bench, whose runs keep every
chain in step and stay far from the wrap of the estimate number. N6 (data
registers of the input skid buffers that load with no beat) is covered by
the random data on idle inputs in every run and by that unit test. N2 is not
covered, because the model treats that case as timing-dependent.

Mutants
-------

``signoff`` draws 30 mutants over every module and 20 more in control
logic, and the runs above must catch 26 and 14 of them. Every survivor
gets a better test or, where no test at the ports can see it, the reason
below. The last runs (``--only mutants`` and ``--only coverage``, at
commit 82cf1d4) gave the figures below, with the mutants numbered as they
were printed. The twelve runs took about 3 s of simulation together.

.. list-table::
   :header-rows: 1

   * - check
     - result
     - bar
   * - mutants over all modules
     - 27 of 30 caught, 1 more proved equivalent
     - 26
   * - mutants in control logic
     - 19 of 20 caught, 2 more proved equivalent
     - 14
   * - line coverage
     - 99.6%
     - 90%
   * - branch coverage
     - 98.8%
     - 90%

Five mutants of the draw over all modules survived the bench before
these runs were added. They are answered as follows.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - survivor
     - answer
   * - 2: the drain's check for chain 0 stuck at 0 after the term of
       chain 2, so that chain 0 may finish the newest estimate only once
       chain 3 has begun it
     - Caught by the bist run, in which chains 0 and 3 lag behind
       estimate 2 at the request and chain 0 must take a beat of it
       within 200 cycles while chain 3 is still held.
   * - 11: ``sts_window_last`` of ``u_chain0`` taken in every cycle
       instead of at the start of an output
     - Caught by the ``CHAIN_STATUS`` reads in seven of the eight runs
       that have them. The register shows the window of the chain's first
       estimate while that estimate is still in its iterations and nothing
       is out yet. In the silent run the barrier timeout delays the
       iterations past the window that the bench judges.
   * - 13: the start condition inverted in the write-enable logic of the
       partitions' March sequencers
     - Not visible at the ports. Where it turns a read cycle of the
       March into a write, the project's SRAM models still return the old
       word, and in elements 2 to 5 the element's own write of the same
       word follows, so a fault-free SRAM passes. What the mutant changes
       is which faults March C- finds and what the SRAMs hold after it.
       The bench runs the project's own macro models and cannot make an
       SRAM faulty, and no output depends on a partition SRAM's contents
       from before an estimate, since ingest writes all 1,024 positions of
       a set before the first pass reads it. The bist run's two BISTs, the
       resets run's and the testmode run's all pass on it, with traffic
       after each.
   * - 22: address bit 4 of profile SRAM 2 inverted on the functional leg
       of its BIST multiplexer
     - Not visible at the ports. It permutes the words of one SRAM the
       same way for every functional write and read, so ACCUMULATE and
       READ agree with each other. The BIST leg is untouched and leaves
       every word 0 (March C- ends on r0). A word that the functional leg
       has not written therefore holds 0 at every address alike after a
       BIST, and is undefined after power-up, so a READ of it cannot show
       the permutation either. In test mode the collar's compression of
       the address does reach the datapath, but the specification does
       not define the compression bit for bit.
   * - 25: the ``test_mode`` term of the reset of the partitions and input
       ports stuck at 0, so that in test mode they leave reset three
       ``clk`` edges after ``rst_n`` rises
     - Not visible at the ports. After a core reset every
       ``fe<c>_ready`` stays low until the configuration has come back
       from ``hclk``, which takes a synchronizer in each direction and
       longer than three edges. A BIST request that rises just after the
       reset ends reaches ``bist_start`` through its own synchronizer and
       the drain, which also takes longer. In a one-off run that the
       bench does not keep, we swept the release of ``rst_n`` in test
       mode across the boundary between ``not_run`` and a run, in 250 ps
       steps from 16 to 20.5 ns after the ``tck`` edge that enters
       Update-DR, and the design and the mutant gave the same outcome at
       every step. The testmode run keeps what the
       specification fixes exactly: the TAP reset and one-edge fabric and
       core resets.

One survivor of the control draw is not answered yet: 103, where
``answer_pass != 0`` is stuck at 1 in the READ permission of
``csm_exchange``. Survivor 105, ``!out_valid`` stuck at 0 in the load
condition of an input skid buffer, only cost throughput while the clock
gate took the same condition. Since the gates are enabled from registers
(design review N6), that mutant leaves a beat in the skid flag without its
data, and the stalls run catches it.

Reading the results
-------------------

An error line gives the run, the ``clk`` cycle and time, the port and the
expected and actual values, for example the first bin that differs in a
``det`` beat. A run stops at its fifth error; ``+max_errors=N`` changes
that while debugging. The bench passes no parameter to the design, reaches
into no instance of it and writes no file.

The bench does not check ``scan_out``, which carries the last flop of each
chain in a scan-inserted netlist and so differs between RTL and netlist in
the functional mode. It reads the reserved bits of every register as 0.

Measurements on the layout
--------------------------

``signoff`` traces no scan chain, does not time the levels flat and does
not judge the cell limits, so the project's own scripts do, on the final
databases and netlists of both levels. ``make measure`` runs them all;
``CHAIN_RESULTS`` and ``TOP_RESULTS`` name other result folders. Each
prints ``FIGURE`` lines and ends with PASS or FAIL. A script that cannot
read its input, or runs past its time limit, fails. ``make
measure-selftest`` runs each on a bad input and requires it to fail for
the stated reason.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - target
     - what it checks
   * - ``measure-cells``
     - Placed cells of each level against the plan, within 25%, and the
       partition's utilization on its final database, 54% within one
       point.
   * - ``measure-vt``, ``measure-hold``
     - SLVT cells at most 28% of each level's cells, and the hold buffers
       that ``repair_timing`` inserts (``hold*``) under 10% of its cell
       area.
   * - ``measure-chains``
     - Each chain traced in the databases from ``scan_out`` back to
       ``scan_in``. Every flop is scanned and on a chain, no chain holds
       more than 1,000 flops, the chains at each level's ports are within
       5% of each other, and a lockup latch stands wherever the clock
       changes and at the end of every partition chain. It writes the
       chain table of the shift simulation.
   * - ``measure-scan``
     - Shift at 100 MHz through all 30 chains of the final netlists of
       both levels, in Verilator, with the kit's cells modelled from its
       Liberty. A random pattern must leave each chain after exactly its
       flop count, at the polarity in the table.
   * - ``measure-bist``
     - BIST through the TAP on the final netlists, from three random
       power-up states. IDCODE must read 0x1c5a0001, and MBIST_STATUS must
       show the run busy at a poll and then done with an empty fail map.
       The first poll comes about 1,400 core cycles after the start,
       inside the 2,560 of March C-.
   * - ``measure-reset``, ``measure-reset-netlist``
     - Four-state run in Icarus, on the RTL and on the final netlists. No
       control output (``fe<c>_ready``, ``det_valid``, ``det_last``,
       ``ahb_hreadyout``, ``ahb_hresp``, ``tap_tdo``) may be unknown once
       the three resets have acted. ``scan_out`` is not judged, because in
       a netlist it carries the last flop of each chain.
   * - ``measure-flat-<mode>``
     - Flat timing in ``sta`` of the top's netlist with the four partition
       copies, each copy on the partition's SPEF, in one mode at SS and
       FF: setup and hold slack, and the insertion delay and skew of
       ``clk`` over every flop and SRAM at SS with the late derate. The
       insertion counts the whole delay of the BUFx4 that drives ``clk``
       in the SDC, since OpenSTA puts on the port only what the port's
       load adds to it. A missing SPEF fails the run.

``make signoff`` builds every level from synthesis to GDS, one stage a
make, writes the partition's views for the top from its final database,
one corner a session, and builds the top on them. It then runs
``signoff`` on each level, with its output under build/signoff/LEVEL, and
``make measure``. A stage that fails stops the build. The sign-off runs
and the measurements go on past one another's failures, so that one run
lists every miss.

``make views`` writes the hand-off views of each level from its final
database under build/handoff/LEVEL. The Liberty of each corner is written
in a session of its own, from the SDC without port drivers (``csm_mode``
views), because ``write_timing_model`` would count the clock port's
driving cell into every arc. The top's Liberty takes the partition's of
the same corner. The SDC of each mode is written back by OpenSTA with the
port budgets resolved against the built tree, so that it needs neither
this repository nor the sign-off installation. ASAP7 has one set of
extraction rules, so the SPEF of every corner holds the same parasitics.
The SRAMs have a typical view only, so figures from these views are
estimates.
