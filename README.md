# Rondavel-CSM

Rondavel-CSM is the channel smoother of a 4x4 Wi-Fi 7 access-point receiver, built in ASAP7 for 1.1 GHz (909 ps) at SS, 0.63 V, 100 C. Four identical hardened partitions (`csm_chain`), one per receive chain, extend each LTF channel estimate across its guard and DC tones, transform it to the delay domain, window it with Wiener weights from a power-delay profile that the top combines across the chains, and transform it back. The top (`csm_top`) keeps the profiles in four 256x256 SRAMs, merges the four outputs for the MIMO detector and holds the AHB-Lite registers, the TAP and the memory BIST controller, with full scan on every flop.

<img src="runs/top-20-final.png" width="360" alt="csm_top, release 1.0 (top-20 final database): the four partitions at the corners, the spine between them, the profile SRAMs and the ports by edge">

## State of main

Release 1.0 (commit e4d36c3) is signed off at both levels, but simulation of `csm_top` from its ports after it found five faults in its RTL, and its static-drop sign-off rested on twice the bumps that the package's 50 um pitch can hold (doc/design_review.rst, "Simulation from the ports after Release 1.0", E1 to E7). main carries their repairs, on top of the flow and hand-off changes prepared for Release 1.1 (H1 to H5, below), and both levels were laid out again with all of them: the partition chain-14 and the top top-22, at commits 7705e97 to b671a62 (runs/chain-14.rst, runs/top-22.rst). **Both levels read SIGNOFF PASS** on the repaired RTL (partition 28 checks, top 29, with their record figures renewed by `--record`, since the drain repair moved the bench's drain figure). **Open:** the project's flat timing across both levels (`make measure`) misses hold by 2.1 ps at SS on four input bits of chain 1's east skid, where sign-off's top alone reads +9.8 ps (the input delay's reference register differs between the two, runs/top-22.rst), and the top's scan capture simulation finds 28 captures different in `u_mbist_ctrl`; these are development runs, not a run of record from one clean `make signoff`, so the targets table below is still Release 1.0's, and no release was made.

| item | state | tests and runs |
|---|---|---|
| E1, chains that miss one estimate stay out of step | repaired: a chain that the engine leaves out of beat 0 of an estimate is numbered past it, and a change's `E` counts the chains enabled in the old or the new set (`csm_ingress`, `csm_profile`) | bench `+test=silent` (rejoin) and ingress case `enable` fail before the repair and pass after |
| E2, a framing error reported once per chain | repaired: `sts_framing` pulses for each bad beat (`csm_ingest`) and every pulse sets `ERRORS` (`csm_status`) | bench `+test=mismatch` fails at the design before (0x14 against 0x34) and passes after |
| E3, a change held behind a pending one numbered too late, and a hang with `TIMEOUT` 0 | repaired: an estimate is numbered when its partition starts it | ingress cases `pending_5000` and `pending_0` fail before and pass after |
| E4, one estimate under two configurations | repaired: each estimate takes the set of its own number, and the new set becomes active only once every chain of either set has reached `E` | bench `+test=ahb` (stagger) fails before and passes after |
| E5, BIST with a silent enabled front end never starts | repaired: a chain that has not started the newest number closes once no partition has an estimate in hand and the engine is idle | bench `+test=bist` (drain) fails before and passes after |
| E6, the bump array | one array at 50 um pitch shared by `VDD` and `VSS` on alternate sites, 28 bumps a rail (signoff/csm_top.bumps.toml, `make top-bumps`); the grid is unchanged | top-22's sign-off ir check: 1.62% on `VDD` and 1.76% on `VSS` against the top's 1.8% (the grid probe at the floorplan read 1.62% and 1.69%) |
| E7, the hold-buffer share left out the top ECO's delay cells | repaired: every cell inserted to repair hold counts, spares leave the cell area | `make measure-selftest` (an `eco_hold` case that the old count passed at 0%) |
| layout of both levels with the repairs | both signed off; flat hold and the top's capture simulation open | chain-14: SIGNOFF PASS (28 checks), setup +15.2 ps, hold +5.3 ps at FF, static drop 0.466% (VDD) and 0.423% (VSS), 54.5% utilization. top-22: SIGNOFF PASS (29 checks), setup +20.7 ps at SS, hold +7.6 ps at FF (+9.8 at SS), static drop 1.62% (VDD) and 1.76% (VSS) on the shared bump array, so 2.09% and 2.18% with the partition against 2.4% (2.73% at 1.25 times, scaled, against 3%); 69.0% utilization; `make measure`: scan shift through all 30 top chains (75,957 checks) and 6 partition chains (14,700), BIST through the TAP from three power-up states, the four-state reset simulation, cells, chains, SLVT (11.66%, 1.25%) and hold-repair shares (3.23%, 6.24%) pass; flat timing: setup +15.2 ps, insertion 508.0 ps, skew 92.2 ps, but hold -2.1 ps at SS on four bits of `u_ingress`'s east skid of chain 1; the capture simulation passes in the partition and finds 28 of 302,058 captures different in the top's `u_mbist_ctrl` (open, as H4 in top-21) (runs/chain-14.rst, runs/top-22.rst, runs/top-22-final.png) |

On the repaired RTL, sign-off's source checks pass at the top: design, bench (12 runs, 17 of 17 items; `bench_estimate_cycles` 7,903, the longest BIST drain 12,543 cycles from request to done), mutants (26 of 30, and 18 of 20 in control) and coverage (99.6% of lines, 98.8% of branches), and the bench's 12 runs pass at four lanes too (4,116 cycles an estimate, drain 7,750). The ingress unit test with its four directed cases, the control unit test and the profile unit test pass, and CI now runs all three. CI (`bash .ci/run`) passed at commit 41741e2 in a fresh clone with an empty HOME: 14 passed, 0 failed, in about 20 minutes at `CI_FLOW_CORES=2 CI_SIGNOFF_CORES=2` beside the top's ECO. The control unit test had failed with 150 errors since the configuration's accept moved into the ingress before Release 1.0 (it expected the crossing to raise valid only with ready) and was in no CI step; it now checks the valid and ready handshake.

### Release 1.1 (prepared, not released)

Release 1.1 was to take Release 1.0 as chip integration and the test group will take it, with the RTL unchanged. Its flow and scripts are on main and are part of the layout above, but it was not released: the repairs above come first. The figures in this table come from the development runs chain-13 (signed off) and top-21 (routed, with no ECO), built from commits 376ffbd to 0a61008 on the Release 1.0 RTL (runs/chain-13.rst, runs/top-21.rst).

| item | state | figures and runs |
|---|---|---|
| H1, clock arcs of the timing models | fixed in the flow, checked on the partition; the top's fixed views not yet written | `views_clock_arcs.tcl` writes each model's arcs from the sinks; the partition at SS 188.6 to 249.1 ps around sign-off's mean of 234.2 ps (runs/views-clock-arcs.rst) |
| H2, transitions at the output ports | limits in every mode's SDC; partition signed off with them; the top's electrical check passed on top-21's routed base | 100 ps on the functional outputs of `clk`, 200 ps on AHB outputs, 320 ps on `tap_tdo` and `scan_out` (doc/constraints.rst). At SS: chain-13's worst output 71.4 ps in sign-off; top-21's routed base 74.6 ps at `scan_out[27]`, where top-19 read 273 to 943 ps at global route |
| H3, spare cells | in both levels' flow; partition signed off with them | groups of 12 cells, 16 in the partition (192 cells), 42 at the top (504 cells) (doc/floorplan.rst, doc/integration.rst) |
| H4, simulation of the scan capture procedure | `make measure-capture` in `make measure`; partition passes; top open | chain-13: 19,289 scan-cell captures compared in each of two runs, none different. top-21 after global placement: 66 of 301,491 different in `u_tap` and `u_mbist_ctrl` behind their one-hot state machines, not settled |
| H5, drc windows counted at the top | the count is fixed and has a self-test in CI; several seeds not yet counted | all 288 window files of top-21's default draw placed on the top's 1,440 windows (runs/top-21.rst) |

The static-drop requirement, as the specification states it, is under 3% per rail at 1.25 times the workload's power, with the two levels' drops added. Release 1.0 measured 1.959% on VDD and 2.129% on VSS together at the workload's power, which scale to 2.45% and 2.66% at 1.25 times; that top figure rested on the two-lattice bump plan that E6 replaces.

## Targets and results (Release 1.0)

Figures come from Release 1.0's run of record, one `make signoff` from a clean checkout at commit e4d36c3: the partition chain-12 and the top top-20 (runs/top-20.rst), with `make measure` on both levels' final databases and the release checks of runs/release-1.0.rst. Timing and power through an SRAM rest on the kit's typical-only SRAM views and are estimates. drc is sampled: each run of the deck checks a fifth of the die's windows.

| target | limit | measured |
|---|---|---|
| throughput | at most 8,800 cycles an estimate at two lanes (4,400 at four) | 7,903 cycles at two lanes (`bench_estimate_cycles`; 3,952 normalized to four lanes); 4,116 at four lanes (unit test) |
| profile exchange without contention | at most 8 cycles | 6 cycles, held by an assertion in `csm_profile` (bench, unit test tests/profile) |
| testbench on the RTL | every run passes | 12 of 12 runs at two lanes, and 12 of 12 at four |
| mutants | 85% of 30, 70% of 20 in control | partition 28 of 30 and 18 of 20; top 26 of 30 and 18 of 20; the survivors are answered in doc/verification.rst |
| coverage | 90% of lines and branches | partition 99.8% lines, 99.2% branches; top 99.6% lines, 98.9% branches |
| placed setup at SS with 5% OCV | WNS no worse than -45 ps | partition -22.7 ps; top -1.1 ps, `u_profile/g_lane[4].shift[0]` to `u_profile/sram_wdata[77]` (runs/chain-09.rst, runs/top-19.rst, repeated exactly) |
| setup and hold, every mode, SS, TT and FF, extracted, partition | slack at least 0 | setup +26.0 ps, hold +5.0 ps at FF |
| setup and hold, every mode, SS, TT and FF, extracted, top | slack at least 0 | setup +20.8 ps at SS (func, capture, bist), +388.8 ps in shift; hold +11.6 ps at SS, +7.8 ps at FF in every mode |
| slew and capacitance | within Liberty's limits | no pin over a limit in any mode or corner at either level |
| port budgets (front end 410 ps, detector 455 ps, AHB 1.25/1.1 ns, TAP 8 ns, 4 ns in shift) | as the specification | in the SDC of every mode; port skew partition 24.5 ps, top 16.0 ps for `clk`, against 45.45 ps |
| clock insertion, port to partition pin and inside a partition | 225 ps and 280 ps, derated, with the port's driving cell | 191.3 to 205.2 ps to the four pins at SS (flow's report, extracted); partition 234.4 ps (sign-off) |
| clock insertion to any flop or macro, flat | at most 595 ps | 487.2 ps in func, capture and bist, 481.5 ps in shift |
| clock skew, flat | at most 100 ps | 86.7 ps in func, capture and bist, 81.0 ps in shift |
| flat setup and hold, both levels' final netlists | slack at least 0 | setup +20.8 ps at SS, hold +4.3 ps at FF (func, capture, bist; +5.4 ps in shift); through the partitions' pins setup +71.2 ps, hold +7.4 ps |
| hold buffers, each level | under 10% of cell area | partition 3.19% (3,092 cells); top 5.48% (5,202 cells) |
| SLVT cells, each level | at most 28% | partition 10.42%; top 1.29% |
| scan chains | at most 1,000 flops, within 5% at each level | partition 6 of 815 to 816 flops; top 30 of 843 to 844 (0.12% apart at each level) |
| partition outline | 1:1.5 at 54% on the final database, M1 to M6, pins on the long edge | 168.048 x 112.860 um (18,965.9 um2), 53.86% on the final database, pins on the south edge |
| top outline, channels and layers | at most 138,450 um2, channels at most 12 um, M1 to M7 for signals | 351.216 x 394.200 um (138,449.3 um2); 2.16 um at the die edges, 10.8 um between partitions; global-route overflow 0 (M7 2.98%) |
| cells as placed | requirements' estimate about 26,000 a partition, 15,000 top, 119,000 in all; plan corrected from the count (specification, Size) to 52,000, 40,000 and 248,000 | 52,185 a partition, 42,618 top, 251,358 in all (2.0, 2.8 and 2.1 times the estimate; 1.00, 1.07 and 1.01 times the corrected plan) |
| static IR drop at the workload | partition 0.5%, top 1.8% | partition 0.454% (3.18 mV); top 1.70% (11.9 mV on VSS; 800 VDD and 840 VSS bump points, each partition at its own run's 52.5 mW) |
| power at the workload, TT (estimate) | recorded | partition 52.5 mW; top 249.4 mW with the four partitions |
| power and drop in scan shift at 100 MHz, TT (estimate) | given to the test group | partition 7.152 mW, drop 0.041%; top 35.9 mW with the partitions, drop 0.232%; from sign-off's own power and ir checks through signoff/csm_chain_shift.toml and signoff/csm_top_shift.toml (doc/test.rst) |
| scan shift through every chain, final netlist | passes | 30 of 30 chains at the top (75,963 scan-cell checks) and 6 of 6 in the partition (14,700), replayed from the hand-off STIL |
| BIST of all 36 SRAMs through the TAP, final netlist | passes | the hand-off BIST STIL (368 vectors) replayed on both levels' final netlists from three power-up states, no wrong compare |
| four-state reset simulation | no control output unknown after reset | passes on the RTL and on both levels' final netlists |
| drc, sampled | no violation | 0 on every window checked: 41 of the partition's 204 and 288 of the top's 1,440 in the run of record; with two further seeds, 91 of the partition's windows and three draws of 288 at the top, all clean (runs/release-1.0.rst) |
| sign-off, every level, all four modes | SIGNOFF PASS | partition SIGNOFF PASS (chain-12, 28 checks); top SIGNOFF PASS (top-20, 29 checks) |

## Release 1.0

Release 1.0 is the block at two FFT lanes as built by one `make signoff` from a clean checkout at commit e4d36c3 (chain-12 and top-20, runs/top-20.rst). The release sign-off, views and test descriptions were made on that run's databases at commit c35b46b, which adds only documents, records and the shift-power configurations to e4d36c3 (runs/release-1.0.rst). The figures above and in doc/ come from these runs.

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
| `bash .ci/run` | the CI test (16 minutes with `CI_FLOW_CORES=4 CI_SIGNOFF_CORES=3` beside an 8-thread flow run); ends on a `N passed, N failed` line |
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
| `make top-eco`, `make top-eco-gds` | the top's ECO on its routed database in rounds (func, shift, pins, slew, hold), each checked in every mode at both corners and refused on a loss; the variant's GDS as it stands |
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
