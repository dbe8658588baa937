# Rondavel-CSM

Rondavel-CSM is the channel smoother of a 4x4 Wi-Fi 7 access-point receiver, built in ASAP7 for 1.1 GHz (909 ps) at SS, 0.63 V, 100 C. Four identical hardened partitions (`csm_chain`), one per receive chain, extend each LTF channel estimate across its guard and DC tones, transform it to the delay domain, window it with Wiener weights from a power-delay profile that the top combines across the chains, and transform it back. The top (`csm_top`) keeps the profiles in four 256x256 SRAMs, merges the four outputs for the MIMO detector and holds the AHB-Lite registers, the TAP and the memory BIST controller, with full scan on every flop.

<img src="runs/top-26-final.png" width="360" alt="csm_top, run of record top-26 (final database after the ECO): the four partitions at the corners, the spine between them, the profile SRAMs and the ports by edge">

## State of main

Release 1.0 (commit e4d36c3) was signed off at both levels, but simulation of `csm_top` from its ports after it found five faults in its RTL, and its static-drop sign-off rested on twice the bumps that the package's 50 um pitch can hold (doc/design_review.rst, "Simulation from the ports after Release 1.0", E1 to E7). Simulation of the repaired design from its ports then found two more faults in the estimate numbering (E8, E9), after their repair three more (E10 to E12), and after those one more (E13), in how the block judged a write made at rest. main carries all their repairs, on top of the flow and hand-off changes prepared for Release 1.1 (H1 to H5, below).

**Signed off.** The design with every repair has a run of record: the partition chain-16 and the top top-26 (runs/chain-16.rst, runs/top-26.rst), built on a new machine with an empty build folder. E13 changes only the top's RTL (`csm_cdc`, `csm_ingress`, `csm_top`), so chain-16 is a rebuild of chain-15 from the same inputs (`make signoff-build-chain`), which repeated it exactly; it was signed off at commit b49e1d5, whose bench is the top's with the cases of E13. The top was built from synthesis at commit 119f72f with `make signoff-build-top`, and the ECO ran its rounds as committed (func, shift, resets, pins, slew, hold) without a stop. The routed base missed capture-mode setup in `u_profile` (-10.3 ps), which the func round repaired, as in top-25 (runs/closure.rst, "The layout of the repair E13"). No metal-only change of an earlier layout was made, so no such script is kept. On the final databases both levels read **SIGNOFF PASS** in all four modes (partition 28 checks at b49e1d5, top 29 checks at 5c8a0fc, both with `--record`), every check of `make measure` passes, and `make views` with `make views-check` passes at both levels. The targets table below comes from that run. signoff/pending is empty.

**Open.** No sign-off item is open, and no release was made of the repaired design (no `signoff run --release`, no release records). These remain:

- Flat hold at FF is met by 2.0 ps, on paths from the partitions' pins into the top (`u_chain3/u_exchange/g_xp_part[3].part_data[8]` to `u_profile/g_command[3].data[200]`), where the top's own sign-off reads no hold path below +8.1 ps. The partition's fast timing model reads the clock-to-output about 19 ps slower than flat timing does (top-24; cause not isolated), and the ECO holds the top alone to 8 ps, and to 22 ps only on paths into `u_cdc`.
- The flat clock skew is 96.4 ps against its limit of 100 ps (top-25: 90.8 ps), across the partitions' trees and the top's.
- drc is sampled: each run of the deck checks a fifth of the die's windows, and several top seeds have not been counted together (H5).
- The top's static drop on `VSS` is 1.76% against its 1.8% share; the two levels add to 2.18% against 2.4%.
- The ports cannot tell a front end that skipped an estimate from one that is late with it. The block takes a late chain's next estimate as in step with the others if one of them starts its next estimate within 1,024 cycles of its first beat. So a front end back from a skip that offers each estimate more than 1,024 cycles ahead of the others stays alone, one estimate behind, and each of its estimates costs the others' barrier a timeout. One that is late with an estimate by nearly a whole round has that estimate combined with the others' next, and each later estimate that it sends without a gap combined with the others' estimate of the round after; its last waits at a barrier that the others never join, until they are timed out of it (specification, Configuration).
- A write made at rest is told from one made in traffic by a flag that crosses from `hclk` through a synchronizer, so a first beat taken less than three `clk` cycles before the write's data phase ends may count as offered before or after it (specification, Configuration).
- Timing and power through the SRAMs rest on the kit's typical-only views, so those figures are estimates, and the weaknesses listed in doc/integration.rst stand.

| item | state | tests and runs |
|---|---|---|
| E1, chains that miss one estimate stay out of step | repaired: the engine reports each beat 0 with the chains that took part, and the ingress numbers a chain left out by it (as E8 states), and a change's `E` counts the chains enabled in the old or the new set (`csm_ingress`, `csm_profile`) | bench `+test=silent` (rejoin) and ingress case `enable` fail before the repair and pass after |
| E2, a framing error reported once per chain | repaired: `sts_framing` pulses for each bad beat (`csm_ingest`) and every pulse sets `ERRORS` (`csm_status`) | bench `+test=mismatch` fails at the design before (0x14 against 0x34) and passes after |
| E3, a change held behind a pending one numbered too late, and a hang with `TIMEOUT` 0 | repaired: an estimate is numbered when its partition starts it | ingress cases `pending_5000` and `pending_0` fail before and pass after |
| E4, one estimate under two configurations | repaired: each estimate takes the set of its own number, and the new set becomes active only once every chain of either set has reached `E` | bench `+test=ahb` (stagger) fails before and passes after |
| E5, BIST with a silent enabled front end never starts | repaired: a chain that has not started the newest number closes once no partition has an estimate in hand and the engine is idle | bench `+test=bist` (drain) fails before and passes after |
| E6, the bump array | one array at 50 um pitch shared by `VDD` and `VSS` on alternate sites, 28 bumps a rail (signoff/csm_top.bumps.toml, `make top-bumps`); the grid is unchanged | top-26's sign-off ir check: 1.62% on `VDD` and 1.76% on `VSS` against the top's 1.8% |
| E7, the hold-buffer share left out the top ECO's delay cells | repaired: every cell inserted to repair hold counts, spares leave the cell area | `make measure-selftest` (an `eco_hold` case that the old count passed at 0%) |
| E8, a late chain numbered past the estimate it missed | repaired: a chain left out of beat 0 of `n` is late for it; its next estimate is `n`, answered alone, unless an enabled chain starts `n + 1` while its first beat waits (E12), which renumbers it to `n + 1` (`csm_ingress`) | bench `+test=silent` (case late) fails before the repair (`det_noise` 0x00b6 against 0x005e, `TIMEOUTS` 4 against 1) and passes after; ingress case `late_promoted` |
| E9, a chain that a change enables moved past its next estimate | repaired: such a chain keeps its own next number when it reached it by its own start, and takes the active set's newest next number only when its number stands from reset or a renumbering (`csm_ingress`) | bench `+test=mask` (case enable, at `TIMEOUT` 1,024 and 0) fails before (`det_noise` 0x00e3 against 0x00e2; no output at `TIMEOUT` 0) and passes after; ingress case `enable_replaced_busy` |
| E10, a chain outside both sets renumbered when a change became active | repaired: a change renumbers no chain when it becomes active; a chain enabled in neither set keeps its number and takes the new set once it is active (`csm_ingress`) | bench `+test=mask` (case outside) fails before (`det_noise` 0x005a against 0x010e; the last estimate held at `TIMEOUT` 0) and passes after; ingress case `outside_kept` |
| E11, a chain that skipped estimates under mask 0 left behind by an enabling write | repaired: a change taken at rest puts every chain enabled in the old or the new set at `E`; an enabling write after such a spell is made at rest (interface, Where requests meet); a chain further behind than a missed estimate is moved to it (`csm_ingress`) | bench `+test=mask` (case unmasked) fails before (`det_noise` 0x016d against 0x015c; the others' last estimate held) and passes after; ingress cases `rest_in_step`, `enable_replaced` |
| E12, a front end back from a skip, a little ahead of the others, never combined again | repaired: a late chain's first beat waits up to 1,024 cycles for an enabled chain to start the next number, and is renumbered with it if one does (`csm_ingress`) | bench `+test=silent` (case early) fails before (`det_noise` 0x0096 against 0x013b) and passes after, with one barrier of four in every round after the skip; ingress case `early_after_skip` |
| E13, a write made at rest with the next round offered at once taken as one made in traffic | repaired: `csm_cdc` flags a register write from its data phase until its set is in; first beats taken at rest wait five cycles, and while a write flagged meanwhile is in flight, which is then taken as made at rest (`csm_cdc`, `csm_ingress`) | bench `+test=mask` (cases prompt and lone) fails before (`det_noise` 0x0226 against 0x0162; `TIMEOUTS` 3 against 0) and passes after, at two and four lanes; ingress case `rest_write_after_beats` |
| layout of both levels with the repairs | signed off in the run of record | chain-16 and top-26 (below); before them chain-14 and top-22 met two router faults and a flat hold miss on input-port paths, and top-24's ECO a stop in setup repair, an unrepaired hold path from `rst_n` in shift and a flat hold miss into `u_cdc`, each fixed in the flow; the routed bases of top-25 and top-26 missed capture setup in `u_profile`, which the func round repaired (runs/closure.rst) |

On the RTL with E13, sign-off's source checks pass at the top in its run of record (commit 5c8a0fc): design, bench (12 runs, 17 of 17 items; `bench_estimate_cycles` 7,903, the longest BIST drain 12,523 cycles from request to done), mutants (26 of 30, and 17 of 20 in control, against bars of 26 and 14) and coverage (99.5% of lines, 98.8% of branches); the partition's sign-off at b49e1d5 runs the same bench. The bench's 12 runs pass at four lanes too (4,116 cycles an estimate, drain 7,747; a Verilator build of commit 119f72f outside sign-off). The ingress unit test with its eleven directed cases, the control unit test and the profile unit test pass, and CI runs all three. CI (`bash .ci/run`) passed at commit bcd84bd in a fresh clone with an empty HOME: 14 passed, 0 failed, in about 15 minutes at its default threads on an otherwise idle machine (and at b49e1d5 in about 20 minutes at `CI_FLOW_CORES=3 CI_SIGNOFF_CORES=3` beside the top's layout run).

### Release 1.1 (prepared, not released)

Release 1.1 was to take Release 1.0 as chip integration and the test group will take it, with the RTL unchanged. It was not released: the repairs above come first. Its flow and scripts are on main and are part of the run of record. The first figures came from the development runs chain-13 and top-21 on the Release 1.0 RTL (runs/chain-13.rst, runs/top-21.rst); the last column's are from the run of record.

| item | state | figures and runs |
|---|---|---|
| H1, clock arcs of the timing models | fixed in the flow; both levels' views written and checked | `views_clock_arcs.tcl` writes each model's arcs from the sinks; in the run of record the partition's slow model spans 178.3 to 263.9 ps with the derates around sign-off's mean of 234.8 ps, and the top's (top-26) 318.0 to 463.2 ps around 395.5 ps, 5.1 ps above the flat insertion (`make views-check`, runs/top-26.rst) |
| H2, transitions at the output ports | limits in every mode's SDC; both levels signed off with them | 100 ps on the functional outputs of `clk`, 200 ps on AHB outputs, 320 ps on `tap_tdo` and `scan_out` (doc/constraints.rst); sign-off's electrical check passes at both levels in the run of record |
| H3, spare cells | in both levels' flow; both signed off with them | groups of 12 cells, 16 in the partition (192 cells), 42 at the top (504 cells) (doc/floorplan.rst, doc/integration.rst) |
| H4, simulation of the scan capture procedure | `make measure-capture` in `make measure`; passes at both levels | the top's differences of top-21 and top-22 (66 and 28 a run, in `u_tap` and `u_mbist_ctrl`) were the check's own: it loaded their one-hot state machines with random bits. It now loads each in one of its states through the encoding of Yosys's `fsm` pass (doc/test.rst, Capture simulation). top-26: 12 patterns, 303,684 cell captures in each of two netlist runs, none different |
| H5, drc windows counted at the top | the count is fixed and has a self-test in CI; several seeds not yet counted | all 288 window files of top-21's default draw placed on the top's 1,440 windows (runs/top-21.rst) |

The static-drop requirement, as the specification states it, is under 3% per rail at 1.25 times the workload's power, with the two levels' drops added. The run of record measures 2.09% on VDD and 2.18% on VSS together at the workload's power, which scale to 2.61% and 2.73% at 1.25 times (a calculation, not a run).

## Targets and results (run of record of the repaired design)

Figures come from the run of record chain-16 and top-26 (runs/chain-16.rst, runs/top-26.rst; the partition signed off at commit b49e1d5, the top built at commit 119f72f and signed off at 5c8a0fc), with `make measure` and `make views-check` on both levels' final databases; source checks are sign-off's in the same run. Timing and power through an SRAM rest on the kit's typical-only SRAM views and are estimates. drc is sampled: each run of the deck checks a fifth of the die's windows.

| target | limit | measured |
|---|---|---|
| throughput | at most 8,800 cycles an estimate at two lanes (4,400 at four) | 7,903 cycles at two lanes (`bench_estimate_cycles`; 3,952 normalized to four lanes); 4,116 at four lanes (the bench at four lanes at commit 119f72f, outside sign-off) |
| profile exchange without contention | at most 8 cycles | 6 cycles, held by an assertion in `csm_profile` (bench, unit test tests/profile) |
| testbench on the RTL | every run passes | 12 of 12 runs at two lanes, and 12 of 12 at four |
| mutants | 85% of 30, 70% of 20 in control | partition 28 of 30 and 18 of 20; top 26 of 30 and 17 of 20; the survivors are answered in doc/verification.rst |
| coverage | 90% of lines and branches | partition 99.8% lines, 99.2% branches; top 99.5% lines, 98.8% branches |
| placed setup at SS with 5% OCV | WNS no worse than -45 ps | partition -30.0 ps (chain-15's placement, which chain-16 repeats, `make chain-timing`); top -2.1 ps (top-26, `make top-timing`) |
| setup and hold, every mode, SS, TT and FF, extracted, partition | slack at least 0 | setup +20.0 ps at SS; hold +4.7 ps at FF (+14.8 at SS, +7.7 at TT) |
| setup and hold, every mode, SS, TT and FF, extracted, top | slack at least 0 | setup +20.1 ps at SS (func, capture, bist), +275.0 ps in shift; hold +8.1 ps at FF in every mode, +13.8 ps at SS, +10.1 ps at TT (shift; +12.4 in the others) |
| slew and capacitance | within Liberty's limits and the SDC's output limits | no pin over a limit in any mode or corner at either level (sign-off's electrical check) |
| port budgets (front end 410 ps, detector 455 ps, AHB 1.25/1.1 ns, TAP 8 ns, 4 ns in shift) | as the specification | in the SDC of every mode; sign-off's port skew figure partition 23.9 ps, top 54.0 ps at `tap_tdo` against 1 ns (its clocks check passes) |
| clock insertion and skew, each level (sign-off) | recorded | partition mean 234.8 ps at SS, skew 43.2 ps; top mean 395.5 ps on `clk` at SS (410.9 ps on `tck`), skew 64.4 ps |
| clock insertion to any flop or macro, flat | at most 595 ps | 490.9 ps in func, capture and bist, 479.3 ps in shift |
| clock skew, flat | at most 100 ps | 96.4 ps in func, capture and bist, 84.8 ps in shift |
| flat setup and hold, both levels' final netlists | slack at least 0 | setup +20.0 ps at SS, +37.4 ps through the partitions' pins; hold +13.8 ps at SS and +2.0 ps at FF (func, capture, bist), the latter through the partitions' pins; shift setup +277.5 ps, hold +5.5 ps at FF |
| hold buffers, each level | under 10% of cell area | partition 3.23% (3,128 cells); top 5.33% (5,268 cells, the ECO's delay cells counted) |
| SLVT cells, each level | at most 28% | partition 11.66%; top 1.62% |
| scan chains | at most 1,000 flops, within 5% at each level | partition 6 of 815 to 816 flops; top 30 of 845 to 847 (0.12% and 0.24% apart) |
| partition outline | 1:1.5 at 54% on the final database, M1 to M6, pins on the long edge | 168.048 x 112.860 um (18,965.9 um2), 53.91% (`make measure`), sign-off's utilization 54.5%, pins on the south edge |
| top outline, channels and layers | at most 138,450 um2, channels at most 12 um, M1 to M7 for signals | 351.216 x 394.200 um (138,449.3 um2); 2.16 um at the die edges, 10.8 um between partitions; global-route overflow 0 (M7 2.87%); sign-off's utilization 69.1% |
| cells as placed | requirements' estimate about 26,000 a partition, 15,000 top, 119,000 in all; plan corrected from the count (specification, Size) to 52,000, 40,000 and 248,000 | 52,064 a partition, 43,826 top, 252,082 in all, spares apart (2.00, 2.92 and 2.12 times the estimate; 1.00, 1.10 and 1.02 times the corrected plan) |
| static IR drop at the workload | partition 0.5%, top 1.8% | partition 0.466% on VDD (3.26 mV), 0.423% on VSS; top 1.62% on VDD (11.4 mV), 1.76% on VSS (12.3 mV), one 50 um bump array, 28 bumps a rail |
| power at the workload, TT (estimate) | recorded | partition 52.5 mW; top 249.5 mW with the four partitions |
| power and drop in scan shift at 100 MHz, TT (estimate) | given to the test group | Release 1.0's figures (partition 7.152 mW, top 35.9 mW; doc/test.rst); not run again on the repaired design |
| scan shift through every chain, final netlist | passes | 30 of 30 chains at the top (76,278 scan-cell checks) and 6 of 6 in the partition (14,700 scan-cell checks), replayed from the hand-off STIL |
| BIST of all 36 SRAMs through the TAP, final netlist | passes | the hand-off BIST STIL (368 vectors) replayed from three power-up states, no wrong compare |
| four-state reset simulation | no control output unknown after reset | passes on the RTL and on both levels' final netlists |
| scan capture procedure against the RTL | every compared cell agrees | partition 4 patterns, every compared cell agrees in 2 netlist runs; top 12 patterns, 303,684 cell captures in each of two netlist runs (252 in the two state machines), none different, 1,116 unknown in the RTL |
| drc, sampled | no violation | 0 on every window of the default draw at both levels |
| sign-off, every level, all four modes | SIGNOFF PASS | partition SIGNOFF PASS (chain-16, 28 checks); top SIGNOFF PASS (top-26, 29 checks) |

## Release 1.0

Release 1.0 is the block at two FFT lanes as built by one `make signoff` from a clean checkout at commit e4d36c3 (chain-12 and top-20, runs/top-20.rst). The release sign-off, views and test descriptions were made on that run's databases at commit c35b46b, which adds only documents, records and the shift-power configurations to e4d36c3 (runs/release-1.0.rst). Release 1.0's figures are in those records; the table above is the repaired design's.

**Signed off.** Both levels read SIGNOFF PASS in the run of record (partition 28 checks, top 29) and in `signoff run --release` (partition 29 checks, top 30, runs/release-1.0.rst), and every check of `make measure` passes on the final databases. signoff/pending is empty. CI (`bash .ci/run`) passed at commit 911906a in a fresh clone with an empty HOME: 12 passed, 0 failed, in 894 seconds at its default threads on an otherwise idle machine. RTL freeze is at commit 1dbfdc3, and the outlines are the locked goals: partition 168.048 x 112.860 um, top 351.216 x 394.200 um.

**Open.** No sign-off item is open. These weaknesses are known and listed in doc/integration.rst:

- Some of the top's own scan chains end far from their `scan_out` ports. The worst port driver reads 297.6 ps of slew at SS in sign-off (limit 320 ps), and the far end of such a wire read up to 943 ps at global route in top-19. Ports carry no slew limit in the sign-off modes, and the 4 ns shift budgets are met.
- drc is sampled. Each run of the deck checks a fifth of the die's windows, and three seeds together checked 91 of the partition's 204 windows and at most 864 of the top's 1,440 (the number of different top windows could not be counted, runs/release-1.0.rst).
- Timing and power through the SRAMs rest on the kit's typical-only views, and SRAM power on the specification's figures, so those figures are estimates.
- In the top's shift-power run each partition copy is simulated as its final netlist and counted at the partition's own shift figure, which is typed into signoff/csm_top_shift.toml (doc/test.rst, "Shift power").

**Handed over.** For each level, `make views` writes the GDS, abstract LEF, Liberty at the slow, typical and fast corners, the final netlist, SPEF of each corner and the SDC of each mode under build/handoff/LEVEL, and `make views-check` checks them. runs/release-1.0.rst lists every view with its size and SHA-256. `make test-descriptions` writes the chain descriptions and the scan and BIST STIL under build/handoff/test, and `make measure-scan` and `make measure-bist` replay those same files. doc/integration.rst is written for chip integration, and doc/test.rst for the test group. No view is committed.

**How Release 1.0 is rebuilt.** Check out commit e4d36c3 in a fresh clone, make `build` a link to an empty folder outside the checkout, and run `make signoff`; the release records and views were made at commit c35b46b on that run's databases (runs/release-1.0.rst).

**How it is built.** On a machine with the tools below, in a fresh clone, make `build` a link to an empty folder outside the checkout (for example `ln -s /var/cache/NAME build`), so that a new run starts empty. `make signoff` rebuilds both levels from synthesis to GDS and signs them off (about five hours on 15 cores, with the thread counts pinned at eight for the partition and twelve for the top so that the run repeats exactly). `make views` and `make test-descriptions` then find the databases up to date. `bash .ci/run` is the CI test and needs no HOME of its own; `CI_FLOW_CORES` and `CI_SIGNOFF_CORES` (8 and 6 by default) set its threads when a flow run shares the machine.


## Tools

| tool | used for |
|---|---|
| `signoff` | sign-off of each level; only SIGNOFF PASS is signed off |
| OpenROAD-flow-scripts with OpenROAD and OpenSTA, and its ASAP7 platform | floorplan to GDS, timing, flat timing |
| Yosys with read_slang | synthesis |
| Verilator 5 | testbench, unit tests, scan shift and BIST simulations of the final netlists |
| Icarus Verilog 13 | four-state reset simulation |
| KLayout | GDS and layout pictures |
| Python 3 with numpy and pytest | reference model, test cases, the project's own scripts |

## Build and test

| command | what it does |
|---|---|
| `bash .ci/run` | the CI test (about 15 minutes with `CI_FLOW_CORES=3 CI_SIGNOFF_CORES=3` beside an 8-thread flow run); ends on a `N passed, N failed` line |
| `make chain-synth`, `chain-floorplan`, `chain-place`, `chain-cts`, `chain-route`, `chain-final` | the partition through one stage each, under build/flow/ |
| `make chain-eco` | the partition's ECO on its routed database, as the flow variant `eco` |
| `make chain-views-final` | the partition's LEF and Liberty (slow, typical and fast, one corner a session) from its ECO database, for the top |
| `make top-synth`, `top-floorplan`, `top-place`, `top-cts`, `top-grt`, `top-route`, `top-final` | the top on the partition's views |
| `make ci-place` | the partition through global placement, held to the floorplan and scan targets |
| `make top-bumps` | the bump feed points of sign-off's IR check (signoff/csm_top.bumps.toml, generated) from the grid of the top's floorplan |
| `make top-grid-probe` | a static-drop estimate of the top's grid at the floorplan with only the partitions and SRAMs drawing, to compare grids; not the sign-off figure |
| `make measure`, `make measure-selftest` | the project's own measurements, and each seen to fail on its bad input |
| `make test-descriptions`, `make test-selftest` | the chain descriptions and the scan and BIST STIL of both levels from their final databases, under build/handoff/test, and each generator and the replay seen to fail on its bad inputs |
| `make measure-capture`, `make capture-selftest` | the scan STIL's capture procedures on each level's final netlist with seeded loads, every scan cell compared with the RTL loaded through the chain description; and that check seen to fail with one cell out of place |
| `make port-slews` | the worst transition of each output port group at SS on each level's final parasitics |
| `make drc-windows-selftest` | the count of sampled drc windows, seen to place windows without M2 to M5 and to fail on bad window folders |
| `make measure-scan`, `make measure-bist` | scan shift through every chain and BIST through the TAP on the final netlists, replayed from the hand-off STIL |
| `make views-check`, `make views-selftest` | the check that every hand-off view is there, is not empty and names its level, and that each timing model's clock arcs are in order and agree with sign-off's and the flat insertion; and that check seen to fail, the swapped arcs of a small case (`make views-case`) among them |
| `make top-eco`, `make top-eco-gds` | the top's ECO on its routed database in rounds (func, shift, resets, pins, slew, hold), each checked in every mode at both corners and refused on a loss; the variant's GDS as it stands |
| `make power-shift-signoff` | the power and static drop of each level in scan shift at 100 MHz from sign-off's own power and ir checks (signoff/csm_chain_shift.toml, then signoff/csm_top_shift.toml, each `--only power,ir` into build/signoff/LEVEL-shift) |
| `make power-shift` | the power of each level in scan shift from OpenSTA on the activity of a replay of the scan STIL, a cross-check (doc/test.rst) |
| `make signoff` | every level from synthesis to GDS, the partition's ECO and views, then `signoff` on each level (build/signoff/LEVEL) and `make measure`; hours, outside CI |
| `make views` | hand-off views of each level from its final database, under build/handoff/LEVEL: GDS, LEF, Liberty (slow, typical, fast), netlist, SPEF of each corner, SDC of each mode |
| `make test-check-floorplan` | the floorplan check, seen to fail on a bad floorplan |
| `python3 scripts/content_dates.py --self-test` | the ledger behind every flow call, which gives an input whose content was seen before that content's date back, so that stages are redone when content changes, not dates |
| `python3 model/make_cases.py --check` | the committed test cases against the model |
| `make -f tests/chain/Makefile all`, `python3 tests/control/run.py`, `bash tests/profile/run.sh`, `python3 tests/ingress/run.py` | unit tests of the partition, the control units, the profile engine and the ingress |

## Layout of the repository

| path | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, with the wrappers of SRAMs, clock gates, synchronizers and lockup latches |
| `tb/` | the self-checking top-level testbench |
| `model/` | the reference model and the generator of the test cases |
| `tests/` | unit tests; `tests/cases/` holds the inputs and expected outputs that the project writes |
| `sim/` | simulation models of the SRAM macros and kit cells, scan and gate-level harnesses |
| `constraints/` | SDC of each level, for the flow and for each mode |
| `flow/` | ORFS configuration and the Tcl and Python hooks of each level |
| `designs/` | the design description of each level for `signoff` |
| `signoff/` | sign-off configuration and limits of each level, and the pending list |
| `scripts/` | the project's own checks and generators |
| `doc/` | specification, interface, floorplan, constraints, verification plan and design review |
| `runs/` | the table of runs and a record of each run that decided something |
