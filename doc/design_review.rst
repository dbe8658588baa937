Rondavel-CSM design review
==========================

The plan was reviewed before design work by reviewers who had no part in it
and had only the requirements and the plan. The review of the plan found R1
to R12 and the wait at the merge (M). A second review of the fixed plan
found S1 to S6, each fixed in the Rondavel-CSM specification as it now
stands. N1 to N5
were found later by working cases through the specification and the
Rondavel-CSM interface. Each of those is now fixed in the specification
and the RTL. N6 was found by the top's timing after its first clock tree
(top-12) and is fixed in the RTL, which every top run from top-13 on has
taken.

Sections named in the fix column are those of the specification unless
another document is named. The cover column names the bench run (a run of
the top-level testbench, with its inputs and expected outputs in
tests/cases/), the sign-off check or the script that holds the case. Results
are kept in runs/, and a case whose cover has not passed there is open.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 32 18

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - Every chain reports 20,000 on the main tap and 500 on noise taps,
       with floors of 500. The profile held the 18-bit sum, so the main tap
       settled at 80,000 and wrapped, and each noise tap read 2,000 against
       a floor of 500 and stayed in the window.
     - critical
     - Taps and floors are both summed, shifted right by 2 and saturated to
       16 bits (Profile exchange).
     - Bench run fullscale, against the model.
   * - R2
     - With the stored value taken as zero, the first update at
       ``avg_shift`` 3 wrote an eighth of the mean, 9 dB low, and about 18
       estimates passed before it came within 10%. A valid bit set at beat
       0 would let beats 1 to 15 average random SRAM contents.
     - major
     - While the tag's valid bit is clear, the mean is written as it is.
       The bit is set when beat 15 is written (Profile exchange).
     - Bench runs resets and bist, first estimates after reset and after
       BIST against the model. ``signoff`` gatesim starts the SRAMs random.
   * - R3
     - The BIST start crossed from ``tck`` to ``clk`` as a toggle whose
       sides reset apart. After a BIST at power-up, ``rst_n`` or
       ``trst_n`` alone made the ``clk`` side see a new toggle and start a
       second March, refusing traffic for about 2,600 cycles.
     - critical
     - A start level in ``tck``, cleared by ``trst_n``, crossed by a
       four-phase handshake that rests at zero. The ``clk`` side acts only
       on a rising request seen low since its own reset (Memory BIST,
       Resets of one domain).
     - Bench run resets, which resets each domain alone after a BIST and
       checks that no run starts.
   * - R4
     - BIST requested while a chain has taken 40 of 256 beats. Holding
       every input not ready and waiting for an estimate boundary never
       finished, and stopping each input at its own boundary left the other
       chains waiting at the exchange.
     - major
     - Every enabled input finishes the newest estimate number that an
       enabled chain has started and then closes, and one that has not
       started it closes once no chain holds an estimate. BIST starts once
       no chain holds an estimate and the engine is idle (Memory BIST).
     - Bench run bist, which starts BIST through the TAP in mid-traffic
       and then resumes traffic.
   * - R5
     - A change written at cycle 300 reached each chain at its own
       estimate boundary, up to 1,024 cycles apart. Chain 0 ran two window
       iterations and chains 1 to 3 ran three, so their command sequences
       differed and the engine waited for a command that never came.
     - major
     - Configuration is a numbered change that every chain and the engine
       apply at one estimate number that no chain has started
       (Configuration).
     - Bench run config, with writes in mid-traffic at several offsets.
   * - R6
     - The mask goes from 0111 to 1111 while chains 0 to 2 are at beat 4,
       and the engine waits for chain 3 forever. Or chain 2 presents tag 10
       while the others present tag 9, and the barrier never closes.
     - critical
     - The mask changes only as a numbered change. Powers of different
       tags are never added. A barrier closes after a timeout, leaves the
       absent chain out and counts it. A chain with another tag is excluded
       and sets a sticky error (Profile exchange).
     - Bench runs mask, mismatch and silent.
   * - R7
     - A core reset alone left an AHB write half done, so HREADYOUT
       stalled, or the core kept its defaults while the register read back
       the new value. The input skid buffers left reset before the
       partitions and raised ``fe<c>_ready`` too early.
     - major
     - Core-register accesses get ERROR while a core-in-reset flag is set
       in ``hclk``. The core asks for its whole configuration after its
       reset. The input ports take their reset from the last stage of the
       reset pipeline (Resets of one domain, Configuration).
     - Bench runs resets (each reset alone in mid-traffic, with an access
       in the first cycle after it ends) and ahb.
   * - R8
     - The lockup latch at a partition chain's end opens at the falling
       edge, so in shift at 10 ns a bit left the partition at about 5.6 ns
       and could not cross 140 to 280 um of top wire by the 5.7 ns that the
       4 ns output budget leaves.
     - major
     - Each partition chain's latch feeds a rising-edge flop at the top
       that drives ``scan_out`` and counts in the chain's length (Scan).
     - ``signoff`` timing in shift at both levels. Slack passes in every
       mode in the sign-off of record of chain-11 and top-19 (top-19:
       shift setup +388.8 ps at SS, hold +7.8 ps at FF). The scan shift
       simulation of the final netlists is ``make measure-scan``
       (sim/scan), which replays each level's hand-off STIL through every
       chain. In top-19 it passed 30 of 30 chains at the top and 6 of 6 in
       chain-11's partition, with no wrong compare.
   * - R9
     - Two 93 um partitions in a 285 um die left a 99 um spine. M7 is
       vertical, so every east-west top wire runs in the spine, and a cut
       through one 84 um profile SRAM offered about 1,690 tracks after
       derating against about 1,860 wires (800 through, 1,060 engine
       buses).
     - critical
     - Spine about 112 um tall, with corridors above and below the SRAM
       row, and a die of about 304 x 311 um. That spine overflowed at the
       first top floorplan and was derived again. It is now 164 um, with
       the SRAMs upright in one row between two 40 um corridors, in a die
       of 351.216 x 394.200 um (Rondavel-CSM floorplan, Top floorplan).
     - top-01, the first top floorplan, overflowed by 122,722 in a global
       route outside the flow, half of it in the spine around the SRAMs and
       the engine (runs/top-01.rst). The spine was derived again from
       top-03 to top-11, which left an overflow of 43 after three rounds.
       Every top run that reached the flow's global route from top-12 on
       had no overflow. top-19: overflow 0, 2.98% of the M7 tracks used.
   * - R10
     - 250 ps from the port to a partition pin and 300 ps inside, counted
       at SS without derate, came to about 603 ps with the 5% late derate
       and the 25 ps of the port's driving cell, over the 595 ps cap.
     - major
     - Budgets are counted derated from the port with its driver: 225 ps
       to the partition pin, 280 ps inside, 505 ps in all, and 90 ps left
       for the gap between a partition's abstract and its routed tree
       (Rondavel-CSM floorplan, Clock).
     - ``make measure-flat-<mode>`` (scripts/measure/clock_tree.tcl, part
       of ``make measure``) times the flat block on the final netlists and
       SPEF and holds insertion to 595 ps and skew to 100 ps at SS. On
       top-19's database of record it passed in all four modes, with an
       insertion of 487.2 ps and a skew of 86.7 ps in func, capture and
       bist. top-19's tree reached the partition pins at 178.5 to 185.2 ps
       against 225 ps. ``signoff`` clocks judges each level alone and
       passed at both (chain-11, top-19).
   * - R11
     - Sized on its placed area, the partition's 54% lands at 57 to 62% on
       the final database after 8 to 24% growth from scan, repair and the
       clock tree.
     - minor
     - The core is sized for 15% growth, 145.6 x 97.2 um, and derived
       again from the first placed run (Rondavel-CSM floorplan, Partition
       outline).
     - ``make ci-place`` takes the partition through global placement and
       holds it to the floorplan and scan targets with
       scripts/check_floorplan.py (outline, utilization within the band of
       growth, macros and their orientation, keep-outs, pin side and order,
       routing layers, chains). CI runs it in its chain_place step, and the
       README records CI passing at commit e83267b.
       ``make test-check-floorplan`` runs the check on a bad floorplan
       (tests/cases/floorplan) and passes only when it fails there. It is
       not a CI step, and no run of it is recorded. On the final partition
       ``make measure-cells`` read 53.86% on chain-11's final database, in
       top-19's ``make measure``. The outline script prints its derivation
       on every run.
   * - R12
     - 0.7% to a partition and 1.7% to the top gave 2.4% at the workload's
       power, which is exactly 3.0% at 1.25 times, where the requirement is
       under 3%.
     - minor
     - 0.5% to a partition and 1.8% to the top, 2.3% at the workload and
       2.9% at 1.25 times. Each bump goes to sign-off as its pad's
       footprint on M9 (Rondavel-CSM floorplan, Power).
     - ``signoff`` ir at both levels, with 0.5% and 1.8% in the limits.
   * - M
     - The first schedule left out the wait at the merge, which sends
       whole estimates one after another. The last chain of a round waits
       768 cycles for the port, so an estimate takes about 3,940 cycles at
       four lanes, not 3,200.
     - minor
     - The schedule now includes the wait. 3,940 cycles still meets the
       4,400 of the requirement (Schedule).
     - Bench run workload, figure ``estimate_cycles`` against the 4,400
       goal.
   * - S1
     - A detector that holds ``det_ready`` low for a while is legal. Chain
       3, last of the merge's round, then reached the next barrier more
       than 1,024 cycles late, the timeout closed the barrier without it,
       and its powers were lost from that estimate.
     - major
     - The timeout runs only in cycles in which every missing participant
       has no estimate in hand (``sts_busy`` low), so a chain that is
       computing or waiting for the merge does not stop a barrier (Profile
       exchange, timeout).
     - Bench run stalls.
   * - S2
     - A chain that missed one barrier had no way back. It stayed out of
       step with the barriers, and when it came back it could add its
       powers of one estimate to the others' powers of the next.
     - critical
     - Barriers match commands by estimate number. A chain excluded from
       an estimate is answered alone with READs for the rest of it, and its
       next estimate takes part again (Profile exchange, participants and
       timeout).
     - Bench runs silent and mismatch. N1 is the case of a whole missed
       estimate.
   * - S3
     - After a core reset the first estimate ran on the reset
       configuration, because the inputs opened before the configuration
       came back from ``hclk``.
     - major
     - Every ``fe<c>_ready`` stays low until the configuration has come
       back from ``hclk`` and been applied (Configuration, Resets of one
       domain).
     - Bench run resets.
   * - S4
     - A chain disabled in the mask stopped counting estimates. A BIST
       request then waited for it to finish an estimate number that it
       would never start.
     - major
     - The estimate count of every chain is kept at the top, and a chain
       that a change enables takes the change's number for its next
       estimate. The BIST drain waits for the enabled chains only, and a
       disabled chain's input closes after its current estimate
       (Configuration, Memory BIST).
     - Bench runs mask and bist.
   * - S5
     - An AHB access in the first ``hclk`` cycle after ``hresetn`` rose
       met a slave still held in reset by its synchronizer, and was lost
       with an OKAY response.
     - major
     - The address-phase capture takes ``hresetn`` directly. An access in
       that cycle is captured and held with ``ahb_hreadyout`` low until the
       slave is out of reset, and then performed (Resets of one domain).
     - Bench run resets.
   * - S6
     - MBIST_CTRL set while ``rst_n`` is low. The request is already high
       when the core leaves reset, the core does not see it low and does
       not acknowledge, and the handshake is stuck.
     - major
     - A request already high when the core leaves reset is acknowledged
       at once without a run and reported as ``not_run`` (Memory BIST, and
       the interface's TAP and Where requests meet).
     - Bench run resets, which leaves the start level high across a core
       reset and checks ``not_run``.
   * - N1
     - Chain 3's front end never sends estimate 10, while chains 0 to 2 do.
       The timeout excludes chain 3 from 10, but its own count stays at 10,
       so it numbers the next estimate (the others' 11) as 10 and is
       answered alone. It is still a participant of 11, so chains 0 to 2
       wait at beat 0 until chain 3 has finished its estimate and the
       timeout has run again, about 6,000 cycles an estimate against 4,400.
       If chain 3 takes its following estimate first, it joins 11 with it
       and adds powers of two estimates when the tags agree. Nothing brings
       the count back.
     - major
     - The engine reports the chains that took part in each beat 0, and
       ``csm_ingress`` numbers the next estimate of every other chain at
       least one after that estimate (Configuration).
     - Unit test tests/ingress (skips, a double skip, a skip across the
       wrap, a chain in step never renumbered). It is not in the top-level
       bench, whose runs keep every chain in step.
   * - N2
     - Mask 0111, with chain 3 on the same tags as the others. Its commands
       are answered alone with READs of its tag while chains 0 to 2
       accumulate that tag, so each beat returns the word from before or
       after that beat's write, depending on a few cycles. The same holds
       for an excluded chain.
     - minor
     - The order is free, and such a chain's result for that estimate is
       one of the two (Profile exchange, timeout; interface, where requests
       meet).
     - Not covered yet, because the model stops on such a case as
       timing-dependent, so the mask and mismatch runs avoid a shared tag.
   * - N3
     - Estimate numbers are 8 bits (``xp_estimate``, ``cfg_estimate``),
       and the specification calls them older and newer without saying how
       they wrap. Compared as plain unsigned numbers, estimate 0 after 255
       is older than the current one, so every command is answered alone
       and no profile is updated after about 256 estimates (0.9 ms), and a
       change numbered just after the wrap applies to estimates already
       started, as in R5.
     - major
     - Numbers are compared modulo 256, ``a`` being at or after ``b`` when
       ``(a - b) mod 256`` is below 128 (Configuration).
     - Unit test tests/ingress runs 300 estimates a chain through the
       wrap, with a change numbered 255. The engine's comparison is not
       tested across the wrap, which is beyond the top-level bench's time.
   * - N4
     - ``fe2_last`` arrives on beat 39. ``sts_framing`` is set, but the
       specification does not say whether the estimate ends there or at
       beat 255. If the partition counts beats and ``csm_ingress`` counts
       ``in_last``, or the reverse, every later estimate of chain 2 starts
       40 beats off and its numbers drift from the others'.
     - minor
     - An estimate is 256 beats by count in the ingress and the partition,
       and ``fe<c>_last`` only sets the framing error (Configuration).
     - Bench runs ahb and mismatch (early ``fe<c>_last``), unit test
       tests/ingress (early, missing and extra last flags).
   * - N5
     - ``rst_n`` falls while a configuration request from ``hclk`` is high.
       The request is still high when the core leaves reset. A core side
       that, as for BIST, acts only on a request seen low since its reset
       never acknowledges, the fabric side never lowers the request, the
       core's request for its configuration is never served, and every
       ``fe<c>_ready`` stays low.
     - major
     - The ``hclk`` side completes the cut cycle once the core side is back
       at zero and answers the core's reload request with the whole set
       (Configuration).
     - Unit test tests/control (core reset in the middle of a transfer)
       and bench run ahb.
   * - N6
     - A front-end port drives the enable of a clock gate in the ingress
       (``csm_skid``'s ``u_main_gate`` and ``u_skid_gate``) through two
       gates. The gate sits at the head of its clock branch, about 300 ps
       before the registers whose mean arrival the port budget counts
       from, so the enable misses the gating check by up to 138 ps after
       the tree (top-12).
     - major
     - Both gates are enabled from registers only. The main register's
       opens in every cycle in which it could take a beat, from the skid
       register when that is full and otherwise from the port while
       ``in_ready`` is high. The skid register's opens while ``in_ready``
       is high and the main register's is closed. A register can then load
       ``in_data`` with no beat behind it, and its valid flag stays low.
       Valid, ready, latency and throughput are unchanged (Clocks, resets
       and modes). A one-off trace of the enable cones in the flattened
       RTL of the top and partitions, not kept as a script, finds no path
       from a top input port to any of the 87 gates' enables.
     - Unit test tests/ingress, whose front ends drive marked junk while
       valid is low and whose stand-in partitions check every beat whole.
       It passes (seeds 1 to 4) and fails on a skid whose skid register
       ignores ``in_ready``. Three assertions in ``csm_skid`` check that
       every beat stored is loaded.
       At commit 82cf1d4 ``signoff`` passed bench (12 of 12 runs), mutants
       (27 of 30 and 19 of 20) and coverage (99.6% of lines, 98.8% of
       branches). top-13, the first top run on the fixed RTL, read setup
       +19.5 ps on placement parasitics after the tree's repair, with the
       ingress's gating checks gone (top-12: -77.0 ps after the repair,
       the ingress gates at -137.8 ps before it). In top-19's sign-off of
       record the slack check, which includes the clock-gating checks in
       every mode at every corner, passed 72 of 72 items.

Two lanes
---------

The rebuild at two FFT lanes changed the architecture, so its datapath and
schedule were reviewed in the same way. L3 to L6 were known when the
two-lane work began, W1 to W8 are the faults found by working cases
through the two-lane specification, and W9 was found by the bench's run
at the longest BIST drain. Each is fixed in the specification, and in the
RTL where it applies. Results are from the unit tests and the bench at
commit 685ca06 at both widths, and from ``signoff run
signoff/csm_chain.toml --only design,bench,coverage,mutants`` at that
commit (build/signoff-func).

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 27 23

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by, result
   * - L3
     - Operands read in pairs (0, 2) and (1, 3): butterflies 0 to 2 and
       254 to 255 of the first inverse stage need two extended values in
       one cycle (bins 1 and 513, 511 and 1023).
     - major
     - Pairs (0, 1) then (2, 3), so one extension unit serves both cycles
       (Datapath at two lanes).
     - Unit test, pairing monitor on the SRAM pins: 33 passes of 3
       estimates at each width, pass. Fails at the first IFFT pass on a
       copy with pairs (0, 2) and (1, 3). Model test of the null bins per
       pair.
   * - L4
     - One tap per two-cycle butterfly: the tap of ``c >= 64`` comes with
       the first read and that of ``c < 64`` with the second, so one weight
       delay for both applies a neighbouring tap's weight in one half.
     - major
     - ``csm_window`` holds operand 0 of the first read one cycle for
       ``c >= 64`` and takes operand 3 straight for ``c < 64`` (Window and
       weights).
     - Unit test, bit-exact, pass. Its vectors are checked to change in
       1,017 to 1,024 of 1,024 bins when either half's weights move one
       tap. Fails on copies with the hold removed or doubled for
       ``c >= 64`` and a cycle added for ``c < 64``.
   * - L5
     - "Empty within eight cycles" holds only because a READ answer takes
       7 cycles. An answer one cycle sooner meets a full answer register.
     - major
     - The specification states the dependence (Profile exchange,
       partition side), and ``answer_room`` in ``csm_exchange`` checks it.
     - Unit test with READs at exactly 7 cycles, clean and stress, pass at
       both widths. ``margin``: READs at 6 cycles fail ``answer_room`` at
       cycle 3,474. tests/profile times solo READs at 7, pass.
   * - L6
     - The bench's bounds were derived for four lanes. With
       ``READY_BOUND`` 4,000 against 5,867 cycles of work at two lanes, an
       estimate counts as surely ready about 1,900 cycles before it can be,
       and the round-robin check would blame the merge.
     - minor
     - Every bound derived again from the two-lane schedule
       (Rondavel-CSM verification, Bounds).
     - Bench, 12 of 12 runs at each width, ``estimate_cycles`` 7,903 at
       two lanes (8,800 allowed) and 4,116 at four.
   * - W1
     - BIST requested as a chain takes beat 0 of estimate ``N``: the drain
       also waits for the rest of the round of ``N - 1``. At four lanes
       it took 5,149 cycles against 4,360 stated.
     - major
     - The drain is given as at least a period and a round of outputs,
       and W9 gives the rest (Schedule, Memory BIST drain).
     - Bench run bist, BIST at the longest drain (W9).
   * - W2
     - A solo READ is prepared from the engine's command register and
       takes 7 cycles, not 6, so the credit paragraph's margins were one
       cycle off.
     - major
     - READ timing restated, and the 8-cycle rule kept with no cycle to
       spare (Profile exchange, partition side).
     - tests/profile and ``margin``, as L5.
   * - W3
     - Chain 3 was said to be last in every round. After chain 2 is
       answered alone the rounds go 3, 0, 1, 2 at four lanes.
     - minor
     - The last chain is the one that the engine's READ round robin
       serves last, chain 3 after reset (Schedule).
     - Bench: every round in step must be a rotation of 0 to 3, chain 3
       last after power-on, pass. Mismatch prints 0123 3012 3012 at four
       lanes and 0123 0123 0123 at two.
   * - W4
     - The partitions were said to leave reset three cycles after
       ``rst_n``. They leave it after five (two synchronizer edges and
       three pipeline stages).
     - minor
     - Five edges (Schedule, start-up).
     - tests/control (core released after 2 edges, partitions after 5),
       pass. Bench: ports closed for 5 edges after ``rst_n`` rises, pass.
   * - W5
     - The twiddle register held through both multiplier cycles, while
       output 3 needs its own twiddle: IFFT stage 0, butterfly 1 gets W(1)
       instead of W(3).
     - minor
     - Twiddles of outputs 1 and 2 registered at 6, of output 3 at 7
       (Datapath at two lanes).
     - Unit test, bit-exact at two lanes, pass.
   * - W6
     - The first pair's hold register loading the raw read word: butterfly
       0 of the first IFFT stage uses the SRAM word of bin 0 instead of
       the DC value.
     - minor
     - The hold register loads after the operand selection (Datapath at
       two lanes).
     - Unit test, bit-exact, with junk in every null bin (checked by
       ``make_vectors.py``), pass.
   * - W7
     - A bank-level assertion misses a read of banks 0 and 1 of set A
       beside a write of banks 2 and 3, which the per-set write selection
       drops.
     - minor
     - The assertion checks one set per cycle (``one_set_each``) and no
       access beside BIST (``bist_alone``).
     - ``xbar``: legal requests pass, a same-set request and an access
       beside BIST each fail their assertion, at both widths.
   * - W8
     - The two-lane IFFT was given as 2,630 cycles, while the stated
       depths give 5 x 523 + 2 = 2,617.
     - minor
     - The table is taken from the unit test's phases (Schedule).
     - Unit test ``+phases``: 2,617 cycles.
   * - W9
     - An estimate counts as begun with its first beat into the ingress,
       and the input skid takes beat 0 of ``N + 1`` as the last beat of
       ``N`` goes in. A request just after it waits for ``N`` and ``N + 1``:
       11,617 cycles from request to done at four lanes against about
       7,700 after W1.
     - major
     - An estimate counts as started when its partition takes its first
       beat. The longest drain is about one period and a round of outputs,
       10,000 cycles at two lanes and 5,150 at four (Schedule, Memory BIST
       drain).
     - Bench run bist at the longest drain: 12,543 cycles from request to
       done at two lanes, within ``DRAIN_BOUND`` and the March, pass. Four
       lanes not measured.


Physical design at two lanes
----------------------------

The two-lane pass (chain-09 and top-17) also took the findings of the
four-lane run records. Each row names the run that shows its result.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 27 23

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by, result
   * - L1
     - At two lanes a partition chain holds 816 flops while the top's own
       six chains would hold 950: a spread of 14% against 5%, and five
       partition chains would pass 1,000.
     - major
     - The top stitches flops of ``clk`` behind each partition chain, the
       nearest to the partition's ``scan_out`` pin first, so that every
       chain of the level comes within one flop of the mean
       (flow/scripts/scan_stitch.tcl).
     - top-17's placement: 30 chains of 843 to 844 flops, 632 top flops
       behind partition chains, and the partition's six of 815 to 816
       (chain-09). The chains check of ``make measure`` on the final
       netlists: runs/top-17.rst.
   * - L2
     - The partition outline and the die were held at their four-lane
       sizes: a 52,000-cell partition at about 46% and a 36 um gap
       between a pair of partitions.
     - major
     - The lanes were decided from the counted synthesis first
       (runs/chain-size.rst), then the outline was derived again at 54%
       and held (``CHAIN_CORE_SIZE`` 165.888 x 110.700 um), and the die
       follows from it (Rondavel-CSM floorplan, Outline at RTL freeze).
     - chain-09: 53.9% on the final database. top-17: die 351.216 x
       394.200 um, channels 2.16 um at the edges and 10.8 um between
       partitions.
   * - P1
     - The top's tree was built on an M5 wire model while its nets routed
       on M4 to M7 among the signals. Its registers spread from 42.4 ps
       placed to 117.3 ps routed (top-16).
     - major
     - Clock nets above the leaves route on M6 and M7 alone, which the
       wire model takes. Branches are balanced on both ends of their
       arrival window, and tree cells are FIRM after the tree (Rondavel-CSM
       floorplan, Clock tree and routing). top-17 ran with the balancing
       again on global-route parasitics off, since the setup repair after
       it stopped on EST-0104. The balancing now edits through the
       resizer's own commands and is on (``TOP_GRT_BALANCE``), and top-18
       and top-19 ran with it.
     - top-17: ``clk`` registers within 19.9 ps after the tree, 30.7 ps
       at global route and 46.9 ps extracted after routing, and the latest
       partition pin at 197.6 ps against 225 ps. top-19: the worst branch
       47.2 ps off its middle before the balancing at global route and
       7.7 ps after, clock skew 58.3 ps in sign-off and 86.7 ps flat
       (``make measure``).
   * - P2
     - No split of the 100 ps flat skew between the levels, while the
       partition alone reports 91.7 ps.
     - minor
     - The split is written in the Rondavel-CSM floorplan (Clock): 72 ps
       inside a partition, 8 ps between its pins, 20 ps for the top's own
       sinks outside the partition's window.
     - Flat skew of top-17 in ``make measure``: runs/top-17.rst.
   * - P3
     - Global route's hold repair excluded ``u_profile/xc_data[89]`` under
       a false path and aimed at 0 ps instead of 12 ps.
     - minor
     - The exclusion is gone. In top-17 the repair at 12 ps was stopped by
       hand on ``u_cdc/snapshot_chain3[4]`` (SI) at +2.8 ps after 210
       iterations, a buffer an iteration without gain, and top-17 was
       routed with it aimed at 0 ps. On top-16's databases with the tree
       balanced again at global route (runs/top-17-clock.rst) the repair at
       12 ps ended on its 40-pass bound after 630 s, one endpoint
       (``u_profile/stage2_old[59]``, SI) at +9.4 ps, whose capture clock
       reaches it 52.6 ps after the launch at FF. The flow now repairs at
       12 ps with that pass bound and a 3% buffer bound, which top-18 and
       top-19 used (C3).
     - top-17's global route: 26 endpoints, 16 s at 0 ps.
       runs/top-17-clock.rst. top-19's global route: hold from -22.7 ps
       to +11.9 ps with 945 buffers (runs/top-19.rst).
   * - P4
     - ``hresetn`` feeds the address-phase capture of the AHB slave as
       data but had a 2.5 ns bound without clock latency and no hold check.
       In capture ``rst_n`` reached the synchronous resets of the flops
       with no hold check.
     - major
     - ``hresetn`` has the 1,250 ps budget of the AHB inputs with a hold
       check in func, capture and bist. Capture holds ``rst_n`` and
       ``trst_n`` at 1 by case analysis, since the tester holds every input
       through the capture pulses, and shift times them at 4 ns with hold.
       The partition's ``rst_n`` was already timed with hold
       (Rondavel-CSM constraints).
     - Sign-off slack and sdc of top-17 (runs/top-17.rst).
       runs/top-17-eco.rst on top-16's database: slack passes in every
       mode.
   * - P5
     - The flow read -113.9 ps and sign-off -80.0 ps on the same
       ``fe2_valid`` path (top-16).
     - major
     - The 33.9 ps came from the register that the port budgets count
       from. The flow read the SDC written after the tree (486.0 ps),
       while sign-off picks its register on the extracted parasitics
       (452.1 ps). The ECO reads each mode's SDC after the parasitics, as
       sign-off does, and writes the final report's SDC from that session.
     - runs/top-17-eco.rst: flow and sign-off both read +7.1 ps setup and
       +1.3 ps hold on top-16's ECO database.
   * - P6
     - The bist mode's SDC was the func SDC under another name.
     - minor
     - bist holds each collar-select register at 1 by case analysis, at the
       top and in the partition, so it times the BIST paths of the collars
       as they run. Func leaves the select free and times both legs.
     - Sign-off slack and exceptions pass in bist at both levels
       (runs/top-17.rst, the partition's sign-off run again on the changed
       SDC).
   * - E1
     - top-16's ECO shift round put a 143 ps hold buffer on ``fe2_valid``
       and took func setup to -80.0 ps in sign-off.
     - critical
     - Every round reads its mode's SDC as sign-off does, is timed again in
       every mode at both corners, and is refused when any worst setup or
       hold falls by more than 1 ps. A refused round puts the variant back
       and stops ``make top-eco``. Hold repair keeps the setup margin, and
       the shift round repairs only the hold checks between clocks.
     - top-17: func and shift rounds kept (setup +10.1 ps, hold +7.2 ps in
       every mode), the slew round refused after losing 55.7 ps. On top-16's
       database three losing rounds were refused (runs/top-17-eco.rst).
   * - P7
     - drc was reported as passing where its deck ran on 320 of 1,596
       windows.
     - minor
     - Every report of drc names the windows that were sampled.
     - README and doc/integration.rst.
   * - B1
     - The bump plan put each VSS pad 2.5 um from a VDD pad, so that the
       20 um pads overlapped, and IR sign-off read that plan.
     - major
     - VSS takes the strap crossing nearest half a pitch from VDD's, and
       the generator stops if a VSS pad would overlap a VDD pad
       (scripts/bump_sources.tcl, seen to stop with 30 um pads).
     - top-16 with the corrected plan: VDD 1.711%, VSS 1.207%
       (runs/top-16.rst). top-17: runs/top-17.rst.

Closure of the top
------------------

The top's closure took six findings from reading top-17's records (C1 to
C6). Each was tried in the closure build (chain-10 and top-18, built in a
clean checkout), and each row names the run that shows its result.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 27 23

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by, result
   * - C1
     - Routed spine nets came out slower than global route's estimate, so
       the slew repair before routing missed the extracted slew (top-17:
       18 pins over 320 ps at SS).
     - major
     - The cause is the wire RC, not the layers or the buffers' spacing.
       Routed and guided wires agree in length and layer to within a
       micron, but the extracted capacitance of the spine's long wires is
       20% to 38% above the platform's per-layer figures, so global
       route's repair judged them at 188 to 255 ps where extraction reads
       321 to 380 ps. Global route's ``repair_design`` now reads the wire
       capacitance of M2 to M7 at 1.35 times the platform's
       (``TOP_GRT_SLEW_C_SCALE``, flow/scripts/top_grt_pre.tcl), while
       setup and hold repair and the clock balancing keep the platform's
       model. The ECO's slew round stays as the repair on the extraction.
     - runs/top-18-slew.rst: the 21 pins of top-18's base, each with its
       net, driver, length by layer and both slews. runs/top-19.rst: the
       repair put 2,392 buffers in 1,161 nets, and the routed base reads
       no pin over a slew or capacitance limit in any mode at either
       corner on the extraction.
   * - C2
     - The top flops behind each partition chain were stitched nearest
       the partition's pin first, so a tail ended far from its
       ``scan_out`` port and the wire to the port set the placed WNS
       (-78.0 ps on ``scan_out[7]``).
     - major
     - Each tail is taken along the line from the partition's
       ``scan_out`` pin to the chain's port, the flop nearest each step
       first (flow/scripts/scan_stitch.tcl). A sizing pass after the
       Vt recovery then takes the weak drivers that synthesis leaves
       (flow/scripts/top_post_detail_place.tcl).
     - top-18's placement: chains of 843 to 844 flops as before, no
       ``scan_out`` path among the failing ones, placed WNS -1.1 ps
       (``u_profile/g_lane[4].shift[0]`` to ``u_profile/sram_wdata[77]``,
       four endpoints) against the -45 ps target (runs/top-18.rst).
   * - C3
     - Global route's hold repair at the 12 ps margin stalled on
       ``u_cdc/snapshot_chain3[4]`` (SI) in top-17, a buffer an iteration
       with no gain.
     - minor
     - Not diagnosed: top-17's databases were lost with its machine, and
       the stall did not recur. In top-18's global route the repair took
       hold from -22.7 ps (1,024 endpoints) to +12.0 ps with 941 buffers
       and named no endpoint twice without gain. The same SI pin now
       reads +20.3 ps at FF, driven by the previous scan flop on the same
       clock leaf. What top-17 read there is unknown. The pass bound (40)
       and the buffer bound (3%) stop a stall, and a reached buffer bound
       ends the repair instead of the stage (the first attempt of top-18
       stopped on RSZ-0060 at the 1% bound).
     - runs/top-18.rst, global route.
   * - C4
     - ``make top-eco`` had never run its rounds as one command from the
       base database, and top-17's refused round was restored by hand.
     - major
     - ``make top-eco`` is a file target: it copies the base database,
       times every mode, runs each round, checks it in every mode at
       both corners, restores the variant and fails on a refused round,
       and writes the GDS last. The round check is seen to refuse a lost
       setup, added slew pins and an unreadable line (``make
       test-eco-compare``, in CI).
     - top-18's ECO (runs/top-18.rst). top-19 (runs/top-19.rst): the
       first ``make top-eco`` stopped in its func round on ``GRT-0116``
       in the incremental global route (now routed with
       ``-allow_congestion``, detailed routing clearing it), the second
       was refused by the check for 1.8 ps of func setup lost on a path
       that the round had repaired to 10 ps (setup is now repaired to
       20 ps), and the third kept all four rounds in one command
       (69 minutes). A fifth round, hold, on the func sign-off mode then
       closed the last hold endpoint that sign-off read (-0.3 ps to
       +7.8 ps), after a unit fault in the pins search was fixed.
   * - C5
     - Only the ECO variant's final report timed the sign-off modes, so
       the base database's report did not predict sign-off.
     - minor
     - ``make top-final`` times each sign-off mode's SDC at both corners
       on the extracted parasitics after the flow's report, as the ECO's
       check does, into ``check_final.txt`` of the base variant.
     - top-18's base: func setup +11.2 ps and capture -10.8 ps at SS, hold
       -5.5 ps (func, FF) and -13.5 ps (shift, FF), 21 slew pins, where
       the flow's single report read -10.8 ps and -1.4 ps. The first call
       stopped on a Makefile variable defined after its use and on an
       OpenSTA fault in the fanout count, both fixed (runs/top-18.rst).
       top-19: the round check read setup +20.8 ps in every mode, as
       sign-off did, and hold +0.5 ps at FF where sign-off's own
       extraction reads -0.3 ps on one input-port endpoint.
   * - C6
     - top-17's floorplan picture shows a diagonal line of ``u_merge``
       cells from the detector pins toward the north pair.
     - minor
     - None needed. The line is the merge's 4:1 select of each
       detector bit (OA21 and OR2 cells), not a buffer chain. Each bit's
       select sits where the wires from the east pair's pins of that bit
       (x from 307 um for bit 0 to 347 um for bit 255, on both spine
       edges) meet the row of its port (y from 132 um to 277 um), which
       is the shortest place for it, and the west pair's outputs reach it
       along the spine. As the bit index grows both move, so the selects
       form a diagonal.
     - top-18's placement (runs/top-18.rst): bit 0's select at (308,
       132) um, bit 128's at (328, 204) um, bit 255's at (347, 275) um.

After Release 1.0
-----------------

Reading Release 1.0 as the chip's integration and test teams will take it
gave H1 to H5. Each is fixed in the flow or the project's scripts, with the
RTL unchanged.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 32 18

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - H1
     - The top's slow timing model gave ``clk`` a ``min_clock_tree_path``
       of 336.5 ps and a ``max_clock_tree_path`` of 185.8 ps, so the chip
       could not balance its front end and detector to the block, and the
       top's flow read the partition's insertion from arcs of the same
       kind. ``write_timing_model`` chooses the partitions' registers as
       the latest sinks, with the partition model's own arcs added, but
       writes only the arrival at the partition pins. It also counts the
       lockup latches and times the port on an ideal edge.
     - major
     - ``flow/scripts/views_clock_arcs.tcl`` measures each clock's
       insertion again over the flops and macros, each macro with its own
       arcs, from the port driven by BUFx4 less that cell's delay, and
       writes it over both arcs of every model at every corner, called by
       ``chain_views.tcl`` and ``handoff_views.tcl`` (integration notes,
       Views). ``scripts/check_views.py`` fails a model whose minimum is
       above its maximum, arcs out of corner order, and arcs more than
       10 ps away from sign-off's mean arrival or the flat insertion.
     - ``make views-case`` (tests/cases/views_clock_arcs): the small
       top's arcs as written, 67.2 ps and 20.9 ps, fail the check and pass
       at 71.9 ps and 170.2 ps once set. ``make views-selftest`` sees the
       release's swapped arcs fail. runs/views-clock-arcs.rst: the
       rebuild's partition passes at every corner against its sign-off
       (SS 188.6 to 249.1 ps around a mean of 234.2 ps). ``make views``
       and ``make views-check`` on the run of record (chain-15, top-25):
       both levels pass, the top's slow model ``clk`` 321.6 to 461.6 ps
       with the derates around sign-off's mean of 390.3 ps, its latest
       arc 5.4 ps above the flat insertion (runs/top-25.rst).
   * - H2
     - No mode's SDC limited the transition at an output port. At global
       route in top-19, 30 ``scan_out`` ports and ``fe1_ready`` and
       ``fe3_ready`` read 273 to 943 ps at the pin, since each port's
       buffer stood where global placement left it (``scan_out[4]``: the
       buffer at (341, 139) um, the pin at (182, 0) um).
     - major
     - Every mode's SDC of both levels sets a transition limit on every
       output (100 ps on the functional outputs of ``clk``, 200 ps on the
       AHB outputs, 320 ps on ``tap_tdo`` and ``scan_out``; constraints
       document, Output transitions). Each output's own driver is moved to
       the row site nearest its pin after global placement
       (``port_drivers.tcl``), and each of the top's single-domain chains
       ends at whichever of its two ends is nearer its pin.
     - Sign-off's electrical check: chain-13 passes with 71.4 ps at
       worst against 100 ps (runs/chain-13.rst), and top-21's routed base
       passes with no output over its limit, 74.6 ps at worst on
       ``scan_out`` and 67.2 ps on ``fe3_ready`` at SS (runs/top-21.rst).
       The top's full sign-off after its ECO passes in top-22, top-23,
       top-24 and the run of record, top-25 (runs/top-25.rst).
   * - H3
     - The block carried no spare cells, so no fix after tape-out could be
       made in metal alone.
     - major
     - Groups of 12 spare cells (floorplan document, Spare cells) on a grid
       of 6 by 4 over the partition's core and 12 by 5 over the top's
       spine, inputs tied low, outputs open, gates dont_touch
       (``spare_cells.tcl``). The chain checks pass over unused spare
       flops, and cell figures count spares apart.
     - chain-13's full sign-off (PASS, runs/chain-13.rst), and
       equivalence and LVS on top-21's routed base with 504 spares
       (runs/top-21.rst). The top's full sign-off with its 504 spares
       passes in top-22, top-23, top-24 and top-25 (runs/top-25.rst).
   * - H4
     - The capture procedures of both levels' scan STIL went to the test
       group with no simulation having run them. Replayed as written,
       their first two vectors compare every scan output with the
       expected value of the last shift, which the chain has already
       moved past.
     - major
     - ``make measure-capture`` loads seeded random states through the
       chains, applies each capture procedure at its clock's period,
       unloads, and compares every scan cell with the four-state RTL
       loaded with the same state through the chain description, with
       the same inputs and pulses. Cells that the RTL leaves unknown are
       counted and not compared. Each capture procedure now masks the
       outputs in its first vector (doc/test.rst, Capture simulation).
     - ``make capture-selftest``: the two-chain case passes with the
       procedures as written (18 wrong strobes before the mask), and fails
       with ``h3`` out of place in chain 1. ``make
       measure-capture-chain`` on chain-13's final netlist: 4 patterns,
       19,289 cell captures compared in each of two runs, 287 unknown in
       the RTL, none different. Top-21 after global placement: 301,491
       compared in each run, 66 different in ``u_tap`` and
       ``u_mbist_ctrl``, and top-22's final netlist 28, all behind the
       two state machines that synthesis encodes one-hot. The check had
       loaded their flops with random bits, mostly several states at
       once, and left the RTL's state unknown. It now loads each such
       machine in one of its states through the encoding of Yosys's
       ``fsm`` pass and compares through it; ``make capture-selftest``
       adds a one-hot case that passes and fails with two states
       swapped or without the encoding. On top-22's netlists, step by
       step outside make: 302,858 compared in each run, none different.
   * - H5
     - scripts/drc_windows.py stopped on window 242 of the top's default
       drc draw, whose file holds no M2 or no M3 and M5 wire to place it
       by, so the different top windows of the three draws could not be
       counted (runs/release-1.0.rst).
     - minor
     - Each window file is placed on the die's grid of windows, from the
       outline layer, as the one window that all of its shapes reach
       within 1 um, with only the nearest tap's shapes allowed elsewhere.
       Any layer can be empty. A file that cannot be read or placed, a
       folder without window files and a file count that differs from
       sign-off's sampling rule all fail (doc/verification.rst, Sampled
       drc windows).
     - ``make drc-windows-selftest``: two draws of 36 on a die of 7 x 6
       windows are placed, windows over a black-box SRAM among them, and
       give 41 different windows. A window file cut short, an empty
       folder and a short draw fail. runs/drc-windows-01.rst: a
       partition draw's 41 files placed on sign-off's 204 windows, also
       with M2, M3 and M5 or all of M1 to M4 taken out. top-21's default
       draw: all 288 files placed, window 242 among them (runs/top-21.rst).
       Several top seeds have not been counted together.

Simulation from the ports after Release 1.0
-------------------------------------------

Simulating ``csm_top`` from its ports, at two and at four lanes, gave E1 to
E5 in the RTL, and reading the static-drop sign-off against the package
gave E6. Simulating the repaired design from its ports gave E8 and E9 in
the numbering that E1 had changed, simulating it again after their
repair gave E10 to E12, and once more after those, E13. Each fault is
mended at its cause, and
the specification's rule that allowed it is changed where it did.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 32 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - A front end that skips one estimate: chains 0 to 2 stay idle in
       estimate ``n``, are timed out of it, and then offer their next
       estimate in the same cycle as chain 3. They were numbered ``n``
       again, one behind chain 3, and were timed out of every later
       estimate (``TIMEOUTS`` 6, 9, 12 and on). A chain put back in the
       mask just after it had begun estimate ``m`` was set back to ``m``
       and used it twice.
     - major
     - The engine reports each beat 0 that closes, with the chains that
       took part, and a chain left out of it is numbered past it for its
       next estimate as E8 states. ``E`` is the newest next number of the
       chains enabled in the old or the new set, so no chain that a change
       enables moves back (specification, Configuration).
     - bench ``+test=silent`` (case rejoin after a core reset: five
       rounds after the silence, ``TIMEOUTS`` stays 3 and every output
       matches the model); ingress case ``enable`` (the write swept over
       24 offsets).
   * - E2
     - A chain's framing error set ``ERRORS`` once: after a write-one
       clear, a second bad estimate of the same chain left it at 0.
     - minor
     - The partition pulses ``sts_framing`` for each beat whose
       ``in_last`` disagrees with the count, and every pulse sets the
       bit.
     - bench ``+test=mismatch`` (framing in estimates 0 and 2 of chain
       1 with a clear between).
   * - E3
     - A change held behind a pending one was numbered when the first
       beat of an estimate entered the register toward the partition,
       which can be thousands of cycles before the partition starts it.
       A mask change written while chain 1 held back took ``E = n + 2``,
       so ``n + 1`` ran under the old mask; with ``TIMEOUT`` 0 the
       block hung.
     - major
     - An estimate is numbered, and takes its configuration, when its
       first beat enters the register toward a partition that has shown
       ``in_ready``, so that the partition starts it in the next cycle;
       ``E`` and the drain count started estimates.
     - ingress cases ``pending_5000`` and ``pending_0``.
   * - E4
     - ``CONTROL`` written with mask 0 as the chains started estimate
       ``n`` a few cycles apart: chains 3 and 1 ran ``n`` under the old
       set and chains 2 and 0 under the new, and chain 0's output mixed
       the old barrier with the new iterations.
     - major
     - Each estimate takes the set of its own number against ``E``. The
       new set becomes the active one only once every chain enabled in
       either set will start ``E`` or later, and any other chain still
       before ``E`` is moved to ``E``, so every chain of one number
       carries one set.
     - bench ``+test=ahb`` (case stagger after a core reset: all four
       chains of estimate 0 under the defaults); ingress case
       ``stagger``.
   * - E5
     - BIST requested while an enabled chain sends nothing: the drain
       waited for that chain to finish the newest estimate begun, which
       it never began. BIST stayed busy, the inputs closed, and only
       ``rst_n`` recovered the block.
     - major
     - A chain that has not started the newest number closes once no
       partition has an estimate in hand and the engine is idle, so a
       silent chain does not hold the drain (specification, Memory
       BIST).
     - bench ``+test=bist`` (case drain after a core reset: chain 0
       silent, BIST through the TAP 3,000 cycles into the traffic must
       pass and the traffic resume).
   * - E6
     - The top's static-drop sign-off placed a 50 um lattice for each
       rail, the two 28.5 um apart: 112 bumps where a 50 um array holds
       56 sites for both rails.
     - major
     - One array at 50 um pitch carries both rails on alternate sites,
       28 bumps each (floorplan document, Top grid;
       ``make top-bumps``).
     - top-22's sign-off ir check on the array: 1.62% on ``VDD`` and
       1.76% on ``VSS`` against the top's 1.8%, with chain-14's 0.466%
       and 0.423% 2.09% and 2.18% in all (runs/top-22.rst).
   * - E7
     - The hold-buffer share counted only ``hold<N>`` instances, so the
       top ECO's delay cells (``eco_hold<N>``) were left out.
     - minor
     - Every cell inserted to repair hold is counted, and spare cells
       leave the cell area.
     - ``make measure-selftest`` (case of ``eco_hold`` cells alone,
       which the old count passed at 0%).
   * - E8
     - A late front end: chains 0 to 2 begin estimate ``n`` in one cycle,
       the timeout closes its beat 0 without chain 3, and chain 3 offers
       its estimate of that round 7,100 cycles after them. E1's repair had
       already numbered chain 3's next estimate ``n + 1``, so it met
       ``n + 1``'s barrier alone: the other chains were timed out of it
       (``TIMEOUTS`` 4, not 1), chain 3's powers went alone into the
       profile, and its ``det_noise`` differed from the others'.
     - major
     - A chain left out of beat 0 of ``n`` that has not started ``n`` is
       late for it. Its next estimate is numbered ``n`` (excluded,
       answered alone) if it starts before any chain enabled for its next
       estimate starts ``n + 1`` or later; from the cycle in which one
       does (at once if one already has), it is renumbered to ``n + 1``,
       so a front end that skipped ``n`` and offers its next estimate with
       the others still rejoins them; E12 makes the first beat wait up to
       1,024 cycles for that start (specification, Configuration;
       interface, Where requests meet).
     - bench ``+test=silent`` (case late after a core reset: chain 3
       answered alone with the others' floor, ``TIMEOUTS`` 1, the next
       round one barrier; the case rejoin of E1 passes as before);
       ingress case ``late_promoted`` (late chains enabled in neither set
       rejoin when an enabled chain starts the next number).
   * - E9
     - A change that enables a chain while a chain out of the old mask
       runs ahead: with mask 0x5, chain 1 begins estimate ``n`` before
       the others and ``CONTROL`` = 0x330f arrives before chain 3 has
       begun it. ``E`` was ``n + 1`` and chain 3 was moved to it, so from
       then on its estimate of each round met the others' estimate of the
       next; its last one waited for estimates that no front end sends
       (``TIMEOUTS`` 3 at ``TIMEOUT`` 1,024, no output at all at 0).
     - major
     - A chain that a change enables keeps its own next number when it
       reached it by its own start. A chain whose number stands from reset
       or a renumbering (an idle spell out of the mask) takes the newest
       next number of the active set's chains when it is behind it, so
       the mask run's chain, idle until the change, still joins ``E``
       (specification, Configuration).
     - bench ``+test=mask`` (case enable after a core reset, at
       ``TIMEOUT`` 1,024 and again at 0: chain 3's estimate ``n`` answered
       alone, then one barrier of all four chains each round, ``TIMEOUTS``
       0, every estimate out); ingress case ``enable_replaced_busy`` (a
       chain moved by a change made while traffic runs is moved again by
       the change that replaces it).
   * - E10
     - A chain outside both sets when a change becomes active: under mask
       0x3, chains 0 to 2 begin estimate ``n`` in one cycle and chain 3
       300 to 1,000 cycles later, and ``CONTROL`` = 0x3203 becomes active
       in between. The promotion renumbered chain 3 to ``E`` = ``n + 1``,
       so its estimate of that round was ``n + 1``; once ``CONTROL`` =
       0x330f enabled it, it kept ``n + 2``, reached by its own start, and
       each of its estimates met the others' estimate of the next round
       (``TIMEOUTS`` 3 at ``TIMEOUT`` 1,024, its last estimate held at 0).
     - major
     - A change renumbers no chain when it becomes active. A chain enabled
       in neither set keeps its own number, and an estimate that it starts
       once the new set is active takes that set (specification,
       Configuration).
     - bench ``+test=mask`` (case outside, after a core reset:
       ``TIMEOUT`` 0, chain 3's estimate ``n`` alone under the new set,
       then one barrier of all four chains each round and every estimate
       out); ingress case ``outside_kept`` (at ``TIMEOUT``
       0 and 1,024, chain 3 300 and 1,000 cycles behind, rounds one at a
       time and back to back).
   * - E11
     - Chains that skipped estimates while no estimate had a participant:
       under mask 0, chains 0 to 2 send one round and chain 3 none. No
       beat 0 closed, so nothing moved chain 3, and ``CONTROL`` = 0x330f,
       written at rest, left it one number behind: each of its estimates
       met the others' estimate of the round before, and their last one
       did not come out. Chain 3 silent for two rounds, or alone in mask
       0x8 while chains 0 to 2 send outside it, failed the same way.
     - major
     - A change taken at rest (no estimate in hand or in the ingress, the
       engine idle) takes the front ends as in step and moves every chain
       enabled in the old or the new set to ``E``, the newest next number
       of those chains; the interface asks that a write that enables a
       chain after such a spell be made at rest. A chain further behind
       than ``n`` when beat 0 of ``n`` closes without it is moved to ``n``,
       so no chain is left more than one number behind (specification,
       Configuration; interface, Where requests meet).
     - bench ``+test=mask`` (case unmasked, after a core reset: mask 0
       with chain 3 silent, then mask 0xf at rest, one barrier of all
       four chains each round and every estimate out); ingress cases
       ``rest_in_step`` (mask 0 and
       0x8, one and two silent rounds, ``TIMEOUT`` 0 and 1,024) and
       ``enable_replaced`` (two changes at rest after the chains drifted
       apart under mask 0x1).
   * - E12
     - A front end back from a skipped estimate that offers each round a
       little ahead of the others: after beat 0 of ``n`` timed out without
       chain 3, chain 3 offered each of five rounds 1 to 300 cycles before
       chains 0 to 2. Its estimate was taken as the missed one and
       answered alone, the others' barrier then closed without it and
       marked it late again, and it was alone in all five rounds
       (``TIMEOUTS`` 1 to 6).
     - major
     - The first beat of a late chain's next estimate waits in the
       ingress until a chain enabled for it starts the next number, for
       at most 1,024 cycles, and the chain is renumbered with them if one
       does. A front end that offers its estimates up to 1,024 cycles
       ahead of the others after a skip takes part from the first round,
       whether the rounds come one at a time or back to back, and a late
       front end is still answered alone in each round in which it is
       late (specification, Configuration).
     - bench ``+test=silent`` (case early, after a core reset: chain 3
       one cycle ahead in five rounds, one barrier of all four in each,
       ``TIMEOUTS`` 1 at the end); ingress case ``early_after_skip`` (chain 3 1, 2,
       40 and 300 cycles ahead).
   * - E13
     - A write made at rest with the next round offered at once: after a
       round under mask 0 with chain 2 silent, ``CONTROL`` = 0x330f was
       written at rest and all four front ends offered beat 0 in the
       ``clk`` cycle after its data phase. The first beats entered the
       ingress three cycles before the write reached the core, so that
       round ran under mask 0, each chain alone, and the write was taken
       as one made while traffic ran. Chain 2 stayed one number behind:
       at ``TIMEOUT`` 0 the others' last round did not come out, and at
       1,024 ``TIMEOUTS`` read 1 or 2 with outputs on another round's
       floor.
     - major
     - ``csm_cdc`` flags a register write from the end of its data phase
       until the set that carries it is in, and the core sees the flag
       within three ``clk`` cycles. The first beats taken at rest wait
       five cycles, and while a write flagged at rest or within them is
       in flight, and that write is taken as made at rest (specification,
       Configuration; interface, Where requests meet).
     - bench ``+test=mask`` (case prompt, after a core reset: ``TIMEOUT``
       0, chain 2 silent under mask 0, then 0x330f with every beat 0 in
       the next ``clk`` cycle and three rounds one at a time; again with
       0x3304 for the spell, two writes back to back and the rounds back
       to back; case lone at ``TIMEOUT`` 1,024), which fails before the
       repair and passes after at two and four lanes; ingress case
       ``rest_write_after_beats``. Case stagger of ``+test=ahb`` offered
       chain 3's beat as its write completed, which now counts as a write
       made at rest; it offers the beat 20 cycles before the write.
