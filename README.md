# Rondavel-CSM

Rondavel-CSM is the channel smoother of a 4x4 Wi-Fi 7 access-point receiver, built in ASAP7 for 1.1 GHz (909 ps) at SS, 0.63 V, 100 C. Four identical hardened partitions (`csm_chain`), one per receive chain, extend each LTF channel estimate across its guard and DC tones, transform it to the delay domain, window it with Wiener weights from a power-delay profile that the top combines across the chains, and transform it back. The top (`csm_top`) keeps the profiles in four 256x256 SRAMs, merges the four outputs for the MIMO detector and holds the AHB-Lite registers, the TAP and the memory BIST controller, with full scan on every flop.

<img src="runs/top-19-final.png" width="420" alt="csm_top (top-19, final database): the four partitions at the corners with their cells, SRAMs and pin edges, the spine's cells by unit between them, the profile SRAMs and the ports by edge">

The top at two FFT lanes from top-19's final database (`flow/scripts/layout_image.py`): the four partitions at the corners, the south pair mirrored so that every pin edge (red) faces the spine, the spine's cells by unit, the 36 SRAMs, and the front-end, detector and south ports.

**RTL freeze** is declared at commit 1dbfdc3, the RTL of both levels at two lanes, unchanged since. doc/floorplan.rst states the outlines on the final databases: partition 168.048 x 112.860 um (18,965.9 um2), top 351.216 x 394.200 um (138,449.3 um2).

## Targets and results

Figures come from the build behind `make signoff` in a clean checkout: the partition chain-11 (runs/chain-11.rst) and the top top-19 (runs/top-19.rst), with `make measure` on both levels' final databases. Timing and power through an SRAM rest on the kit's typical-only SRAM views and are estimates. drc is sampled: each run of the deck checks a fifth of the die's windows.

| target | limit | measured | run |
|---|---|---|---|
| throughput | at most 8,800 cycles an estimate at two lanes (4,400 at four) | 7,903 cycles at two lanes (`bench_estimate_cycles`; 3,952 normalized to four lanes); 4,116 at four lanes | partition sign-off (chain-11) |
| profile exchange without contention | at most 8 cycles | 6 cycles, held by an assertion in `csm_profile` | bench, unit test tests/profile |
| testbench on the RTL | every run passes | 12 of 12 runs at two lanes, and 12 of 12 at four | partition sign-off (chain-11), bench |
| mutants | 85% of 30, 70% of 20 in control | 28 of 30, 18 of 20; the survivors are answered in doc/verification.rst | partition sign-off (chain-11) |
| coverage | 90% of lines and branches | 99.8% lines, 99.2% branches | partition sign-off (chain-11) |
| placed setup at SS with 5% OCV | WNS no worse than -45 ps | partition -22.7 ps (chain-09, which chain-11 repeats exactly); top -1.1 ps, `u_profile/g_lane[4].shift[0]` to `u_profile/sram_wdata[77]` | runs/chain-09.rst, runs/top-19.rst |
| setup and hold, every mode, SS and FF, extracted, partition | slack at least 0 | setup +26.0 ps, hold +5.0 ps | sign-off, chain-11 |
| setup and hold, every mode, SS and FF, extracted, top | slack at least 0 | setup +20.8 ps at SS (func, capture, bist), +388.8 ps in shift; hold +11.6 ps at SS, +7.8 ps at FF in every mode | sign-off, top-19 |
| slew and capacitance, top | within Liberty's limits | no pin over a limit in any mode or corner (21 pins at top-18's routed base, 18 at top-17's sign-off) | sign-off, top-19 |
| port budgets (front end 410 ps, detector 455 ps, AHB 1.25/1.1 ns, TAP 8 ns, 4 ns in shift) | as the specification | in the SDC of every mode; partition port skew 24.5 ps against 45.45 ps; the top's clocks check passes | sign-off, chain-11 and top-19 |
| clock insertion, port to partition pin and inside a partition | 225 ps and 280 ps, derated, with the port's driving cell | 191.3 to 205.2 ps to the four pins at SS (flow's report, extracted); partition 234.4 ps (sign-off) | runs/top-19.rst, runs/chain-11.rst |
| clock insertion to any flop or macro, flat | at most 595 ps | 487.2 ps in func, capture and bist, 481.5 ps in shift | `make measure`, top-19 |
| clock skew, flat | at most 100 ps | 86.7 ps in func, capture and bist, 81.0 ps in shift | `make measure`, top-19 |
| flat setup and hold, both levels' final netlists | slack at least 0 | setup +20.8 ps at SS, hold +4.3 ps at FF (func, capture, bist, on the flow's SPEF; +5.4 ps in shift); through the partitions' pins setup +71.2 ps, hold +7.4 ps | `make measure`, top-19 |
| hold buffers, each level | under 10% of cell area | partition 3.19% (3,092 cells); top 5.48% (5,202 cells) | `make measure` |
| SLVT cells, each level | at most 28% | partition 10.42%; top 1.29% | `make measure` |
| scan chains | at most 1,000 flops, within 5% at each level | partition 6 of 815 to 816; top 30 of 843 to 844 | `make measure` |
| partition outline | 1:1.5 at 54% on the final database, M1 to M6, pins on the long edge | 168.048 x 112.860 um, 53.86% on the final database, pins on the south edge | runs/chain-11.rst |
| top channels and layers | at most 12 um, M1 to M7 for signals | 2.16 um at the die edges, 10.8 um between partitions; global-route overflow 0 (M7 2.98%) | runs/top-19.rst |
| cells as placed | requirements' estimate about 26,000 a partition, 15,000 top, 119,000 in all; plan corrected from the count (specification, Size) to 52,000, 40,000 and 248,000 | 52,185 a partition, 42,618 top, 251,358 in all (2.0, 2.8 and 2.1 times the estimate; 1.00, 1.07 and 1.01 times the corrected plan) | runs/chain-size.rst, `make measure` |
| static IR drop | partition 0.5%, top 1.8% at the workload | partition 0.454%; top 1.70% (11.9 mV, 800 VDD and 840 VSS bump points, each partition at its own run's 52.5 mW) | sign-off, chain-11 and top-19 |
| scan shift simulation through every chain, final netlist | passes | 30 of 30 chains at the top (75,963 scan-cell checks) and 6 of 6 in the partition (14,700), replayed from the hand-off STIL | `make measure`, top-19 |
| BIST of all 36 SRAMs through the TAP, final netlist | passes | the hand-off BIST STIL (368 vectors) replayed on both levels' final netlists, three runs | `make measure`, top-19 |
| four-state reset simulation | no control output unknown after reset | passes on the RTL and on both levels' final netlists | `make measure`, top-19 |
| sign-off, every level, all four modes | SIGNOFF PASS | partition SIGNOFF PASS (chain-11); top SIGNOFF PASS (top-19) | runs/chain-11.rst, runs/top-19.rst |

## Status

Both levels are signed off on this build: chain-11's sign-off reads **SIGNOFF PASS** (28 checks) and top-19's **SIGNOFF PASS** (29 checks), with every check of `make measure` passing on the final databases (flat timing in all four modes, scan shift through all 30 chains and BIST replayed from the hand-off STIL, four-state reset, cells, chains, hold buffers, SLVT share). The top's figures come from commit 188551a (its sign-off, after the ECO's hold round at 8765f8d); the rest of its ECO ran at 72e0cc9 and every stage before the ECO at c030faf, in one clean checkout. `make signoff` as one uninterrupted command from a clean checkout has not yet run (runs/top-19.rst). CI passed at e83267b in a fresh clone with an empty HOME (12 passed, 0 failed, about 28 minutes on 4 flow and 3 sign-off threads beside an 8-thread partition build).

Closed:

- Specification, interface, floorplan and design review (doc/), with the plan's review (R1 to R12), the second review (S1 to S6), findings N1 to N6, the two-lane review (L3 to L6, W1 to W9), the two-lane pass (L1, L2, P1 to P7, E1, B1) and the top's closure (C1 to C6), each fixed and covered or open where the review says so.
- The RTL at two and four FFT lanes (`CSM_LANES`, two by default), with the bench, unit tests, mutants and coverage passing at two lanes and the partition unit test at four in CI. RTL freeze at commit 1dbfdc3.
- The partition from synthesis to GDS with its ECO, SIGNOFF PASS (chain-11), repeating chain-09 and chain-10 exactly at eight threads; drc drawn with two more seeds, 91 of 204 windows in all, no violation.
- The top's slew (C1): global route's slew repair reads the wire capacitance at 1.35 times the platform's model, calibrated on top-18's extraction, and top-19's routed base has no pin over a slew or capacitance limit in any mode or corner (21 in top-18). Sign-off's electrical check passes every pin.
- The top's placed WNS (-1.1 ps), its global route at two lanes with balancing and 12 ps hold repair (overflow 0), detailed route clean, and `make top-eco` as one command through four rounds, each checked in every mode at both corners.
- The top's hold: the ECO's rounds repair hold on the flow's constraints, which did not show the last sign-off endpoint (`fe3_data[108]`, -0.3 ps in the first sign-off); the ECO's last round, hold, repairs on the func sign-off mode and took hold at FF to +7.8 ps in sign-off.

Open (signoff/pending is empty: no sign-off item is open):

- `make signoff` has not yet run as one command from start to end: this build's ECO stopped once on `GRT-0116` in an incremental global route and once on its round check (runs/top-19.rst), and was completed by `make top-eco` and the last phase of `make signoff`.
- The ECO's pins round never found a pin before 8765f8d: it gave `find_timing_paths` the hold margin in seconds, which the command converts from ps again (runs/top-19.rst).
- The hand-off views (`make views`) and the shift power (`make power-shift`) have not run on chain-11 and top-19. Sign-off's power and ir checks refuse a recorded shift activity as their workload (doc/test.rst), so the shift power comes from OpenSTA and no drop at shift power exists.
- The top's own scan chains end far from some of their `scan_out` ports, whose far-end slew reads up to 943 ps at global route (ports carry no slew limit in the sign-off modes; their 4 ns shift budgets are met).

## Hand-off

Chip integration takes, for the top and for the partition, the GDS, the abstract LEF, Liberty timing models at the slow, typical and fast corners, the final netlist, SPEF under each corner's name and the SDC of each mode. `make views` writes them from each level's final database (its ECO variant) under build/handoff/csm_top and build/handoff/csm_chain, building the databases first from a clean checkout, and checks that every view is there, is not empty and names its level (`make views-selftest` sees that check fail on a missing view). It last built every view from chain-09 and top-17; it has not run on chain-11 and top-19. doc/integration.rst gives the outline, pins, clocks, port budgets, power, resets and modes that three blocks on a chip need, with the run behind each figure; doc/test.rst describes scan and BIST for the test group, and how the power in shift is taken. The scan and BIST descriptions (chain descriptions and STIL) are written by `make test-descriptions` under build/handoff/test, and `make measure-scan` and `make measure-bist` replay those same files.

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
| `bash .ci/run` | the CI test (about 30 minutes); ends on a `N passed, N failed` line |
| `make chain-synth`, `chain-floorplan`, `chain-place`, `chain-cts`, `chain-route`, `chain-final` | the partition through one stage each, under build/flow/ |
| `make chain-eco` | the partition's ECO on its routed database, as the flow variant `eco` |
| `make chain-views-final` | the partition's LEF and Liberty (slow, typical and fast, one corner a session) from its ECO database, for the top |
| `make top-synth`, `top-floorplan`, `top-place`, `top-cts`, `top-grt`, `top-route`, `top-final` | the top on the partition's views |
| `make ci-place` | the partition through global placement, held to the floorplan and scan targets |
| `make top-bumps` | the bump feed points of sign-off's IR check (signoff/csm_top.bumps.toml, generated) from the grid of the top's floorplan |
| `make top-grid-probe` | a static-drop estimate of the top's grid at the floorplan with only the partitions and SRAMs drawing, to compare grids; not the sign-off figure |
| `make measure`, `make measure-selftest` | the project's own measurements, and each seen to fail on its bad input |
| `make test-descriptions`, `make test-selftest` | the chain descriptions and the scan and BIST STIL of both levels from their final databases, under build/handoff/test, and each generator and the replay seen to fail on its bad inputs |
| `make measure-scan`, `make measure-bist` | scan shift through every chain and BIST through the TAP on the final netlists, replayed from the hand-off STIL |
| `make views-check`, `make views-selftest` | the check that every hand-off view is there, is not empty and names its level, and that check seen to fail |
| `make top-eco`, `make top-eco-gds` | the top's ECO on its routed database in rounds (func, shift, pins, slew, hold), each checked in every mode at both corners and refused on a loss; the variant's GDS as it stands |
| `make power-shift` | the power of each level in scan shift, from OpenSTA on the activity of a replay of the scan STIL on the final netlists (doc/test.rst) |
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
