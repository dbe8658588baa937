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

Each ``det`` beat is compared with the next expected beat of its chain
(data, tag, noise floor and ``det_last``), and all expected estimates must
arrive. The merge must send whole estimates, and a beat of a chain with
nothing due fails the run, as does any beat after the last one. While
``det_valid`` waits for ``det_ready``, all ``det_*`` ports must hold.

After the run, the order of the estimates is held to round robin. While a
chain surely has an estimate ready, the merge may not pass it over at two
decisions in a row, nor serve another chain twice. An estimate counts as
surely ready ``READY_BOUND`` cycles after its inputs are in and every chain
of its estimate number has sent the one before (see Bounds), and one barrier
timeout more in the silent run. Within each estimate number that all four
chains send in step, the merge must send them as a rotation of 0, 1, 2, 3,
since they finish one cycle apart in the order of the engine's READ round
robin. Which chain comes last moves after an answer given alone, so the
bench does not fix it, except that chain 3 is last in the first round after
power-on (workload run). The workload, fullscale, stalls, config and
mismatch runs judge the order, the mismatch run without its estimate 1, in
which chain 2 is answered alone, and every run prints it.

While ``rst_n`` is low, and for the first five cycles after it rises
(the synchronizer's two and the reset pipeline's three),
``fe<c>_ready`` and ``det_valid`` must be low. The sources keep offering a
beat through a core reset, so a port that takes a transfer in reset fails.
Idle inputs carry random data that the design must ignore.

The AHB-Lite checker watches the outputs of the slave in every ``hclk``
cycle. It checks:

* ``ahb_hreadyout`` high and ``ahb_hresp`` low with no transfer in the data
  phase and during ``hresetn``
* the two-cycle ERROR response
* at most 64 wait states
* the response and read data that each transfer expects

The bench has a second slave of its own, which answers transfers without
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
core reset) until ``STATUS_QUIET`` cycles after both that beat and the
last input beat of the next estimate (see Bounds). The window includes
the time in which the next estimate is in its window iterations, so a
status that follows the window logic instead of the output is seen.

At the end of each run the bench reads ``TIMEOUTS``, ``ERRORS``,
``CORE_STATUS`` (idle), ``CONFIG_STATUS``, ``ID`` and every
``CHAIN_STATUS`` and compares them with the model's values.

Bounds
------

The bench takes the width from ``csm_pkg::LANES``, which the define
``CSM_LANES`` sets (``+define+CSM_LANES=4`` for the width that is not the
default). Every bound that rests on the schedule is derived from the
specification's cycle table at both widths:

.. list-table::
   :header-rows: 1
   :widths: 18 11 11 60

   * - bound
     - four lanes
     - two lanes
     - derivation
   * - ``THROUGHPUT_LIMIT``
     - 4,400
     - 8,800
     - the requirement, scaling with the lanes
   * - ``READY_BOUND``
     - 4,000
     - 7,650
     - work of an estimate once it is in and the chain's previous output
       has left: IFFT, power pass, exchange with its iterations and the
       windowed pass, FFT passes 2 to 5, 3,070 and 5,867 cycles, with
       30% margin
   * - ``STATUS_QUIET``
     - 2,200
     - 4,400
     - no output can begin sooner than the ten passes of an estimate,
       2,560 and 5,120 cycles, after it is in and the one before has
       left, less 14% for the snapshot's age and the read
   * - ``DRAIN_BOUND``
     - 5,500
     - 10,600
     - the longest BIST drain, one estimate period and a round of
       outputs, about 5,150 and 10,000 cycles, with 6% margin. Request
       to done may take that, the March's 2,560 cycles, a snapshot's age
       and a read.
   * - ``IDLE_LIMIT``
     - 12,000
     - 12,000
     - the longest time with no beat on any port is an estimate's work
       plus the silent run's timeout of 3,071 cycles, 6,141 and 8,938
       cycles
   * - watchdog
     - 250 us
     - 500 us
     - 1.7 times the longest run at four lanes (mask, 157,735 cycles)
       and 1.9 times at two (mask, 287,641 cycles)

Bounds that do not depend on the width: ``MARCH_CYCLES`` (2,560, March
C- on 256 words), ``SNAPSHOT_AGE`` (250 cycles, a status snapshot reaches
``hclk`` at least every 64 ``hclk`` cycles), ``RESET_GRACE`` and
``RELEASE_CLOSED`` (10 and 5 edges), and the silent run's 12 cycles of
slack on the timeout's growth.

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
       estimates) and ``fft_lanes``, and fails above 4,400 cycles at four
       lanes and 8,800 at two.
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
       After a core reset (case enable) ``CONTROL`` = 0x3305 is written
       at rest and four estimates of one tag are queued on every chain,
       chains 2 and 3 800 cycles behind chains 0 and 1. Chain 1, answered
       alone, then begins estimate 1 about 800 cycles before the others,
       and ``CONTROL`` = 0x330f reaches the core about 16 cycles after
       that (no other chain may have begun estimate 1 within 40 ``hclk``
       cycles of the write). Chain 3 keeps its own number, so estimate 1
       is still answered alone and estimates 2 and 3 are one barrier of
       all four chains: every output must match the model and
       ``TIMEOUTS`` stay 0. The case runs at ``TIMEOUT`` 1,024 and again
       after a core reset at 0, where every estimate must leave the
       block. In estimates 0 and 1 chains 1 and 3 read the tag alone
       while chains 0 and 2 accumulate it, so only the tag and framing
       of those four outputs are compared. After another core reset
       (case outside) ``TIMEOUT`` is 0 and ``CONTROL`` = 0x3303 is written
       at rest. Chains 0 to 2 begin estimate 0 in one cycle, and
       ``CONTROL`` = 0x3203 is written once chains 0 and 1 have taken a
       third beat and is in before chain 3 begins its estimate 600 cycles
       after them. Chain 3, outside both masks, must keep number 0 and run
       it alone with two iterations on the profile that chains 0 and 1
       wrote. ``CONTROL`` = 0x330f is then written at rest, and three
       estimates back to back must each be one barrier of all four chains
       and leave the block. Chain 2 reads the tag alone while chains 0
       and 1 accumulate it, so only its framing is compared in estimate
       0. After another core reset (case unmasked) all four chains send
       one estimate under the defaults, ``TIMEOUT`` 0 and ``CONTROL`` =
       0x3300 are written at rest, chains 0 to 2 send one estimate alone
       while chain 3 sends nothing, and ``CONTROL`` = 0x330f is written at
       rest. The three estimates of all four chains that follow, back to
       back, must each be one barrier and leave the block. Case prompt,
       after another core reset, takes the same steps with chain 2 silent
       instead of chain 3, but all four chains offer beat 0 of their next
       estimate in the ``clk`` cycle after the data phase of the write of
       0x330f, with no wait for ``CONFIG_STATUS``, and the three rounds
       follow one at a time. It runs again after a core reset with
       ``CONTROL`` = 0x3304 for the spell (chain 2 alone in the mask),
       ``TIMEOUT`` 0 and ``CONTROL`` = 0x330f written back to back, and
       the rounds back to back. In the last case (lone), at ``TIMEOUT``
       1,024, ``CONTROL`` = 0x3304 is written at rest with chain 2
       offering an estimate in the cycle after the data phase, which must
       be a barrier of chain 2 alone, and ``CONTROL`` = 0x330f is written
       at rest with all four chains offering a round in the same way,
       which must be one barrier of all four. Every write at rest follows
       a ``CORE_STATUS`` read that shows no chain busy and the engine
       idle, the ports must show rest when the beats follow the write at
       once (every estimate taken whole, no beat offered, every output
       out), and ``TIMEOUTS`` must stay 0 from case outside on.
     - R6, S4
   * - ``+test=mismatch``
     - Chain 2 sends the wrong tag in estimate 1 and is answered alone,
       and chain 0 raises ``fe0_last`` a beat early in estimate 2.
       ``ERRORS`` reads 0x14, clears bit by bit by writing one, and a core
       reset clears every core register. Chain 1 then raises ``fe1_last``
       early in two estimates with a write-one clear between, and its
       framing bit must be set again by the second.
     - R6, S2, E2
   * - ``+test=silent``
     - Chain 3 sends nothing. Every estimate waits out the timeout once.
       ``TIMEOUT`` goes from 1,024 to 3,071 while estimate 1 streams in,
       and with the detector always ready estimate 2 must take 2,047
       cycles longer than estimate 1, within 12. ``TIMEOUTS`` reads
       3 and clears by a write, and a core reset clears every core
       register. After the reset (case rejoin) chains 0 to 2 skip
       estimate 1 and are timed out of it, and then all four are offered
       their next estimate in the same cycle, five rounds over:
       ``TIMEOUTS`` must stay 3 and every output match the model, which
       holds all four chains in one barrier from the first round. After
       another core reset (case late) ``TIMEOUT`` is 948, chains 0 to 2
       begin estimate 0 in one cycle, and chain 3 begins it 7,100 cycles
       later, after the timeout has closed its beat 0 and the others have
       written the profile. Chain 3 must be answered alone, from that
       profile and with the others' floor, as the model does it,
       ``TIMEOUTS`` must read 1, and estimate 1, offered to all four in
       one cycle, must be one barrier. After a last core reset (case
       early) chain 3 skips estimate 0, which the timeout closes without
       it, and then offers beat 0 of each of five rounds one cycle before
       the others, each round once the one before is out. In the first
       round it is still late for 0 and is answered alone from the profile
       that the others wrote, with their floor, and their estimate 1 times
       it out. The other four rounds must each be one barrier of all four
       chains, and ``TIMEOUTS`` must read 2 after every round.
     - R6, S2, E1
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
       the run cleared the valid bit that estimate 0 set. Then BIST at the
       longest drain: with the detector always ready, the request goes
       out as soon as the first partition starts estimate 5, seen as its
       port taking a third beat of it (the ingress holds at most two beats
       of an estimate not started), and at least one chain must not have
       begun to send estimate 4 then, as the last chain of a round in
       steady traffic. Every
       chain must take estimate 5 whole and none estimate 6, which the
       sources offer all along, before the run. The run prints
       ``bist_request_to_done`` and fails above ``DRAIN_BOUND`` plus the
       March. Estimate 6 reuses tag 0 as well. After a core reset (case
       drain) chain 0 sends nothing, ``TIMEOUT`` is 600, and BIST is
       started through the TAP 3,000 cycles into the traffic of chains 1
       to 3: the run must start once the chains that send have drained,
       report a pass, and the queued estimates must come out after it.
     - R2, R4, S4, W1, W9, E5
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
       nothing else. After a core reset (case stagger) chain 3 offers its
       first beat 20 cycles before ``CONTROL`` = 0x4200 is written, and
       chains 1, 2 and 0 offer theirs two, eleven and thirteen cycles
       after the write completes. The write is made while chain 3 is in
       its estimate, so all four must run estimate 0 under the defaults.
     - R7, N5, E4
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
bench. N4 (framing by count) is covered by the ahb and mismatch runs. N1
and N3 are covered by the unit test tests/ingress rather than by this
bench, whose runs keep all chains in step and stay far from the wrap of
the estimate number. N6 (data registers of the input skid buffers that
load with no beat) is covered by the random data on idle inputs in every
run and by that unit test. N2 is not covered, because the model treats
that case as timing-dependent.

The mask run does not judge the merge's order, so the estimate numbers
that its cases record for the order check and the ready bound are not
checked there: a probe that left them out of case unmasked still passed.

The ingress's directed cases (tests/ingress/tb_ingress_cases.sv, run by
``python3 tests/ingress/run.py`` after its unit test) drive ``csm_ingress``
with stand-in partitions and a stand-in engine that reports each beat 0
as it closes. ``enable`` sweeps a ``CONTROL`` write that puts chain 1 back
in the mask over 24 offsets after chain 1 has begun an estimate: no chain
may use a number twice, and all four must share one count after the
change (E1). ``pending_5000`` and ``pending_0`` write ``TIMEOUT`` so that
it is pending, hold chain 1 back, and write mask 0x3 halfway through the
others' estimate ``n``: the mask change must take ``n + 1`` and nothing may
hang (E3). ``stagger`` writes mask 0 as the chains start estimate ``n`` a
few cycles apart: every chain of ``n`` must carry one set (E4). The bench
catches E4 at the top; this case passes on the design before the repair
too. ``enable_replaced`` lets chains 0 and 3 drift apart under mask 0x1
and writes mask 0xb at rest twice, the second time after chain 0 has been
timed out of an estimate alone: each write must put chains 0, 1 and 3 at
one number, and their next estimates must share it under the second set.
``enable_replaced_busy`` makes the same two writes while chain 2, outside
every mask, has an estimate of its own in hand, so neither is taken at
rest. The first moves chain 1 up to chain 0's next number, chain 0 then
sends an estimate alone, and the second replaces the pending change: chain
1 must move again and share number 2 with chains 0 and 3 under the second
set.
``late_promoted`` writes mask 0x5 at rest, leaves chains 1 to 3 late for
an estimate whose beat 0 times out without chain 2, and lets chain 2 send
it late: once chain 0 starts the next number, chains 1 and 3, enabled in
neither set, must take it with chain 0. ``outside_kept`` changes the iteration
count under mask 0x3 after chains 0 to 2 have begun estimate ``n`` and
before chain 3, outside the mask, begins its own: chain 3 must keep ``n``
and take the new set, and once mask 0xf is written at rest all four chains
must share every number and every beat 0. ``rest_in_step`` keeps chain 3
silent for one or two rounds under mask 0 or 0x8 and then writes mask 0xf
at rest: all four chains must then take the number after the others' last.
``early_after_skip`` has chain 3 skip an estimate whose beat 0 times out,
and then offer each of five rounds 1 to 300 cycles ahead of the others: it
may be answered alone in the first round only. ``rest_write_after_beats``
keeps chain 2 silent for a round under mask 0, offers beat 0 of all four
chains, and raises ``config_writing`` one to three cycles after beat 0,
as the crossing does for a write made just before it. ``CONTROL`` =
0x330f then reaches ``config_valid`` 3 to 8, 30 or 60 cycles after beat
0. The write counts as made at rest, so all four chains must take the
number after the others' last, and beat 0 of it and of the next round
must close with all four. With ``config_writing`` tied to
``config_valid``, as the other cases drive it, every trial whose set comes
more than five cycles after beat 0 fails. The engine stand-in models the barrier
timeout in these four cases, ``enable_replaced``,
``enable_replaced_busy`` and ``late_promoted``, and in every case it
answers alone, with no report, a chain that presents an estimate whose
beat 0 has closed. No case runs a BIST drain, so the busy and idle inputs
are driven but not stressed here.

Partition unit test
-------------------

``make -f tests/chain/Makefile all`` tests one ``csm_chain`` against a
behavioural profile engine that serves it alone, with three estimates
from the reference model (tests/cases/chain), bit-exact at the output and
at every ACCUMULATE beat. ``CSM_LANES=2`` or ``4`` builds either width
under build/chain/lanes-N. The engine answers an ACCUMULATE 6 cycles and
a READ 7 cycles after the ``xp`` register, as the specification's
exchange does without contention; ``+stress`` adds up to four cycles and
random back-pressure. The unit test checks, beside the data:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - check
     - what it holds
   * - operand pairing
     - A monitor on the SRAM macro pins turns every read into its vector
       position (bank and address) and holds each run of 256 butterfly
       reads of one set to the pass's digit: all four operands in one
       cycle at four lanes, operands 0 and 1 and then 2 and 3 of the same
       butterfly at two. Each estimate must show ten passes and the
       egress (digits 4 3 2 1 0, 0 1 2 3 4, 0).
   * - window weight delay
     - ``make_vectors.py --check`` requires that the expected output of
       every estimate changes when the weights of taps ``c < 64`` or of
       ``c >= 64`` are moved one tap either way, so a weight delay one
       cycle off in either half fails the bit-exact compare.
   * - READ margin
     - ``margin``: with READs answered after 6 cycles instead of 7 the
       two-lane partition must fail ``answer_room``. The credit rule has
       no cycle to spare at two lanes; four lanes leave four, and the
       target is not run there.
   * - READ order
     - No READ leaves the partition before every ACCUMULATE answer of the
       estimate has come in. The top's engine cannot show a READ sent
       early, because it takes a chain's next command only once the
       barrier has taken the one before.
   * - crossbar
     - ``xbar``: ``csm_bank_xbar`` alone passes 2,000 cycles of random
       legal requests and must fail ``one_set_each`` on a read and a
       write of one set, and ``bist_alone`` on a request while the
       collars select the sequencer.
   * - BIST
     - Done between 2,560 and 4,000 cycles after ``bist_start``, a clean
       fail map, then bit 7 of SRAM 5 stuck at 0 found, and the collars'
       bypass words in test mode.
   * - null bins
     - Every null bin of the vectors holds junk, so an extended value
       taken from the SRAM word instead of the extension unit fails.

``tests/profile`` times every uncontended barrier at 6 cycles and solo
READs at 7, and fails when a solo READ is expected one cycle sooner (a
one-off run with 6 gave 16 errors). CI runs the unit test at the default
width with ``margin``, and ``run`` at four lanes, so that the other width
stays built.

The unit test was seen to fail on copies of the two-lane RTL changed by
hand (build/tb/patch, not kept), as follows:

* operands paired (0, 2) and (1, 3), on the pairing monitor at the first
  IFFT pass
* the operand of ``c >= 64`` taken without its one-cycle hold, or held two
  cycles, and the operand of ``c < 64`` delayed a cycle, each on the
  output compare
* a March with the descending elements cut short, and a sequencer that
  reports done at once, each on the BIST duration
* READs allowed before the ACCUMULATE answers are in, on the READ order

A weight operand for ``c < 64`` one cycle early cannot be made in this
structure without an earlier copy of the read, and was not tried.

Mutants
-------

``signoff`` draws 30 mutants over every module and 20 more in control
logic, and the runs must catch 26 and 14 of them. Every survivor gets a
better test or, where no test at the ports can see it, the reason below.
The partition is tested where it stands in the top's bench, as
``dut.u_chain0``, with the eleven runs of its design description (all but
testmode).

At two lanes, ``signoff run signoff/csm_chain.toml --only
design,bench,coverage,mutants`` at commit 685ca06 (the RTL of 1dbfdc3,
``LANES`` 2 by default) passed all four checks, with the figures below
(output in build/signoff-func). Each run takes under a second of
simulation, about 5 s for the eleven.

.. list-table::
   :header-rows: 1

   * - check, partition at two lanes
     - result
     - bar
   * - bench
     - 11 of 11 runs pass, ``estimate_cycles`` 7,903,
       ``bist_request_to_done`` 19,942
     - every run
   * - mutants over all modules
     - 28 of 30 caught
     - 26
   * - mutants in control logic
     - 17 of 20 caught
     - 14
   * - line coverage
     - 99.6% (1,232 of 1,237)
     - 90%
   * - branch coverage
     - 98.4% (601 of 611)
     - 90%

The survivors of that draw, numbered as printed:

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - survivor
     - answer
   * - 6: bit 4 of the reset value of the egress's ``out_tag``
     - Not visible at the top's ports. The merge loads ``det_tag`` only
       with a beat that it takes, and by then the egress has loaded the
       estimate's tag, so the reset value never reaches ``det``. It shows
       on the partition's ``out_tag`` pin before the first estimate,
       where the specification defines no value.
   * - 20: ``in_ready`` stuck at 0 in the controller's ``ingest_accept``
     - Not visible at the ports. ``sts_busy`` rises one cycle later at an
       estimate's first beat, from the ingest's own started flag. The top
       counts the estimate as started as its first beat enters the register
       toward the partition, a cycle earlier still, so neither the timeout
       nor the BIST drain can see that cycle.
   * - 92: ``!issue_dc`` stuck at 1 in the crossbar's read request
     - Not visible at the ports. The DC tokens then also read the SRAMs,
       but the DC value comes from the captured edge tones and nothing
       takes those words. No write is in flight at that time, so the
       crossbar's one-set assertion cannot fire either.
   * - 95: the descending March elements ending at every address but 0
     - Not visible at the ports. Elements 3 and 4 then touch one address
       only, so the partitions' March is 1,544 cycles long and finds fewer
       faults, but a fault-free SRAM still passes and the top's run lasts
       as long as the profile SRAMs' March. The partition unit test fails
       on it (BIST done 1,544 cycles after the start, against 2,560), on a
       copy of the RTL with the change made by hand.
   * - 104: the sequencer's end count ``finish != 0`` stuck at 1
     - Caught by the testmode run, which expects all 36 SRAMs failing and
       reads a fail map of 0xf00000000, because the partitions report
       done with an empty map five cycles after the start. The partition's
       run list does not hold testmode, so the draw counts it as a
       survivor. The partition unit test fails on it too (done after 5
       cycles), on a hand-made copy.

The top's own draw at two lanes, ``signoff run signoff/csm_top.toml
--only lock,design,bench,mutants,coverage`` at commit fab35ca (the RTL of
6635203, output outside the build folder), passed as well: 12 of 12 runs,
mutants 26 of 30 and 17 of 20 (one more proved equivalent), 99.5% of
lines (2,213 of 2,224) and 98.8% of branches (1,022 of 1,034). Its
survivors:

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - survivor
     - answer
   * - 9: ``read_valid`` stuck at 1 into the crossbar's ``access_valid``
       in ``u_chain3``
     - Not visible at the ports. The read register's clock gate then
       opens in every cycle, and the register loads words that no token
       takes. It costs power only.
   * - 13, 22
     - As 13 and 22 of the four-lane draw below (a March read turned
       into a write, a permuted address bit of a profile SRAM).
   * - 26: ``test_mode`` stuck at 0 in the reset of the input ports
     - As 25 of the four-lane draw below.
   * - 94: the reset of ``u_chain0``'s butterfly tokens lost
     - Not visible at the ports. Tokens left in flight, or set at
       power-up, finish within the pipeline's 12 cycles and write words
       of a set that the next estimate's ingest writes whole before any
       pass reads it, long after the configuration has come back.
   * - 104: chain 1's ``stepped`` set instead of cleared when a change
       that enables it renumbers it
     - Caught by the ingress case ``enable_replaced_busy``, on a copy with
       the change: chain 1 numbers its estimate 1 under the old set where
       chains 0 and 3 take 2, and beat 0 of 2 closes without it. The flag
       is read only when a later change enables chain 1 again while it is
       still out of the active mask, which is a change that replaces the
       pending one, and both changes must be made while a partition has
       an estimate in hand, since a change taken at rest puts the chains
       in step and never reads the flag. None of the top's runs shows it.
   * - 106: ``answer_pass != 0`` stuck at 1 in ``u_chain0``'s READ
       permission
     - Caught by the partition unit test's READ order check (READ sent
       with 15 of 16 ACCUMULATE answers in, on a copy with the change).
       At the top the engine's single command register keeps a chain's
       READ behind its last ACCUMULATE, so no run can show it. This is
       survivor 103 of the four-lane draw.

At four lanes the figures of record are those below, from ``--only
mutants`` and ``--only coverage`` at commit 82cf1d4, with the mutants
numbered as they were printed. The twelve runs took about 3 s of
simulation together.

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

Five mutants of that four-lane draw survived the bench before these runs
were added. They are answered as follows.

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

Survivor 103 of the control draw, ``answer_pass != 0`` stuck at 1 in the
READ permission of ``csm_exchange``, is answered by the partition unit test
(105 of the two-lane draw above). Survivor 105, ``!out_valid`` stuck at 0 in
the load condition of an input skid buffer, only cost throughput while the
clock gate took the same condition. Since the gates are enabled from
registers (design review N6), that mutant leaves a beat in the skid flag
without its data, and the stalls run catches it.

Reading the results
-------------------

An error line gives the run, the ``clk`` cycle and time, the port and the
expected and actual values, for example the first bin that differs in a
``det`` beat. A run stops at its fifth error, and ``+max_errors=N`` changes
that while debugging. The bench passes no parameter to the design, reaches
into no instance of it and writes no file.

The bench does not check ``scan_out``, which carries the last flop of each
chain in a scan-inserted netlist and so differs between RTL and netlist in
the functional mode. It reads the reserved bits of every register as 0.

Measurements on the layout
--------------------------

``signoff`` traces no scan chain, does not time the levels flat and does
not judge the cell limits, so the project's own scripts do, on the final
databases and netlists of both levels. ``make measure`` runs them all, and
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
       point. Spare cells (instances whose name, or its last hierarchy
       level, begins with ``spare_``, their tie cells included) are
       listed apart by cell type and counted in no cell figure, and a
       level without spares is reported as having none. Their area
       counts in the utilization, since they fill rows.
   * - ``measure-vt``, ``measure-hold``
     - SLVT cells at most 28% of each level's cells, and every cell
       inserted to repair hold under 10% of its cell area: the buffers of
       ``repair_timing`` (``hold<N>``) and the delay cells of the top's
       ECO (``eco_hold<N>``). Both shares leave the spare cells out.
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

Sampled drc windows
-------------------

On ASAP7, sign-off runs the drc deck on windows of about 10 um. The die is
cut into equal columns and rows, as many of each as its size needs at
10 um, and a die of more than 36 windows is checked on 36 of them or a
fifth, whichever is more (``signoff help decks``). The run leaves one GDS
file a checked window in its drc folder (``window0.gds`` and on), holding
every shape near the window, whole, and the shapes of the tap cell nearest
to it. ``--seed N`` draws other windows. scripts/drc_windows.py
names the windows of one or more runs and counts how many different
windows they checked together::

    python3 scripts/drc_windows.py build/signoff/csm_top/drc \
        build/signoff-drc2/drc build/signoff-drc3/drc

The die comes from the outline layer (235/0) in the window files, or from
``--die X0,Y0,X1,Y1`` in um when they hold none. Each file is placed on
the one window that every shape reaches within 1 um, and only the shapes
of one tap (within 1 um square) may lie elsewhere. Any layer can be empty.
A window inside a black-box SRAM holds no M2 to M4, for example, and is
placed by the supply grid above it on M5 and up. The script fails on a window file
that it cannot read or place, on a folder without window files, on two
files of one run placed on the same window, and when the number of files
differs from the sampling rule for the die. The last check also holds the
script's grid to the one sign-off drew.

``make drc-windows-selftest`` (``python3 scripts/drc_windows.py
--self-test``) writes two draws of 36 windows on a die of 7 x 6 windows
with tests/cases/drc_windows/make_windows.py. The windows over its
black-box SRAM hold no M2 to M4, and the script's first version stopped
on the first of them as it did on window 242 of the top's default draw
(runs/release-1.0.rst). Every file must be placed on the window that it
was cut from, and the two draws must give 41 different windows. A window
file cut short, a folder without window files and a draw one file short
must each fail.
