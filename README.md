# Rondavel-CSM

Rondavel-CSM is the channel smoother of a 4x4 Wi-Fi 7 access-point receiver, built in ASAP7 for 1.1 GHz (909 ps) at SS, 0.63 V, 100 C. Four identical hardened partitions (`csm_chain`), one per receive chain, extend each LTF channel estimate across its guard and DC tones, transform it to the delay domain, window it with Wiener weights from a power-delay profile that the top combines across the chains, and transform it back. The top (`csm_top`) keeps the profiles in four 256x256 SRAMs, merges the four outputs for the MIMO detector and holds the AHB-Lite registers, the TAP and the memory BIST controller, with full scan on every flop.

<p>
<img src="runs/top-17-floorplan.png" width="49%" alt="Floorplan of csm_top (top-17): the four partitions with their cells, SRAMs and pin edges, the spine's cells by unit between them, the profile SRAMs and the ports by edge">
<img src="runs/top-17-route.png" width="49%" alt="Routed csm_top (top-17 after its ECO), M2 to M6">
</p>

The top `csm_top` at two FFT lanes, from top-17's final database. Left, its floorplan (`flow/scripts/layout_image.py`): the four partitions at the corners, the south pair mirrored so that every pin edge (red) faces the spine, the spine's cells by unit, the 36 SRAMs, and the front-end, detector and south ports. Right, its routing on M2 to M6 (`flow/scripts/layout_png.py`).

**The design is not signed off.** The partition `csm_chain` is built at two FFT lanes, the width whose counted synthesis comes nearest the planned size (runs/chain-size.rst: 51,899 cells at two lanes, 65,526 at four), and its complete `signoff` run reads **SIGNOFF PASS** (27 checks, chain-09). The top was built on that partition as top-17 (runs/top-17.rst) from `make`, routed clean to GDS with its ECO, and its complete `signoff` run reads **SIGNOFF OPEN**: 28 checks pass, slack among them in every mode and corner, clocks (port skew), IR (VDD 1.51%, VSS 1.70% on 56 bumps a rail, in the second run) and drc, which found no violation on the 288 of the die's 1,440 windows that its deck sampled (the other windows were not checked); electrical is open in signoff/pending with 18 pins over the 320 ps slew at SS. That is the second complete run of the ECO database: the first failed levels, and counted the partitions at their Liberty power, because the partition's sign-off was run again into its own folder at the same time (on the changed bist constraints, again SIGNOFF PASS). The ECO kept its func and shift rounds and refused its slew round, which lost 55.7 ps of setup; `make top-eco` stopped there, as it must on a loss, and the variant's GDS was then written by its last step alone. `make -k measure` on both levels' final netlists passes every check: flat timing in all four modes (setup +10.1 ps, hold +0.1 ps at FF, skew 90.8 ps, insertion 479.4 ps), scan shift through all 30 chains and BIST through the TAP, both replayed from the hand-off STIL, the four-state reset, cells against the corrected plan, chains, hold buffers and SLVT share. Figures of the partition come from runs/chain-09.rst, of the top from runs/top-17.rst (synthesis to placement on commit 9bab3b6, the tree on 714eabf, global route on 915253a and the ECO on 8df68f8); the flow has moved on since in the top's global route (balancing on its parasitics and hold repair at 12 ps, runs/top-17-clock.rst) and its ECO rounds (runs/top-17-eco.rst), which no two-lane run has used yet. CI (`bash .ci/run`, which now runs the top's bench, mutants and coverage at the built width) passed at commit 9c7c740 in a fresh clone with an empty HOME (10 passed, 0 failed, 24 minutes); the commits after it change documents, run records and this README.

**RTL freeze** is declared at commit 1dbfdc3, the RTL of both levels at two lanes, unchanged since and built by chain-09 and top-17. Later RTL changes need a reason from a report, a review or a failing test. doc/floorplan.rst states the outlines on the final databases: partition 168.048 x 112.860 um (18,965.9 um2), top 351.216 x 394.200 um (138,449.3 um2).

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| throughput | at most 8,800 cycles an estimate at two lanes (4,400 at four) | 7,903 cycles at two lanes (`bench_estimate_cycles`, `fft_lanes` 2; 3,952 normalized to four lanes); 4,116 at four lanes | partition sign-off, bench run workload (chain-09) |
| profile exchange without contention | at most 8 cycles | 6 cycles, held by an assertion in `csm_profile` | bench, unit test tests/profile |
| testbench on the RTL | every run passes | 12 of 12 runs at two lanes, and 12 of 12 at four | partition sign-off (chain-09), bench |
| mutants | 85% of 30, 70% of 20 in control | 28 of 30, 18 of 20; the survivors are answered in doc/verification.rst | partition sign-off (chain-09) |
| coverage | 90% of lines and branches | 99.8% lines, 99.2% branches | partition sign-off (chain-09) |
| placed setup at SS with 5% OCV | WNS no worse than -45 ps | partition -22.7 ps (chain-09); top -78.0 ps (top-17), on a scan chain's tail to `scan_out[7]`, an unbuffered wire that global route's repair buffers | runs/chain-09.rst, runs/top-17.rst |
| setup and hold, every mode, SS and FF, extracted, partition | slack at least 0 | setup +26.0 ps, hold +5.0 ps (sign-off) | runs/chain-09.rst |
| setup and hold, every mode, SS and FF, extracted, top | slack at least 0 | top-17 sign-off after the ECO: setup +10.1 ps (capture, SS), hold +7.2 ps (FF) in every mode and corner | runs/top-17.rst |
| port budgets (front end 410 ps, detector 455 ps, AHB 1.25/1.1 ns, TAP 8 ns, 4 ns in shift) | as the specification | in the SDC of every mode; partition port skew 24.5 ps against 45.45 ps; top's clocks check passes | runs/chain-09.rst, runs/top-17.rst |
| clock insertion, port to partition pin and inside a partition | 225 ps and 280 ps, derated, with the port's driving cell | top-17: 184.3 to 197.6 ps to the four pins (flow's report, extracted); sign-off clocks passes | runs/top-17.rst |
| clock insertion to any flop or macro, flat | at most 595 ps | top-17: 479.4 ps in func, capture and bist, 473.7 ps in shift | runs/top-17.rst |
| clock skew, flat | at most 100 ps | top-17: 90.8 ps in func, capture and bist, 85.0 ps in shift | runs/top-17.rst |
| flat setup and hold, both levels' final netlists | slack at least 0 | top-17: setup +10.1 ps (capture, SS), hold +0.1 ps (FF); through the partitions' pins setup +62.6 ps, hold +1.7 ps | runs/top-17.rst |
| hold buffers, each level | under 10% of cell area | partition 3.19% (3,092 cells); top 4.81% (4,240 cells) | own script, runs/top-17.rst |
| SLVT cells, each level | at most 28% | partition 10.4%; top 1.2% | own script, runs/top-17.rst |
| scan chains | at most 1,000 flops, within 5% at each level | partition 6 of 815 to 816; top 30 of 843 to 844 | own script, runs/top-17.rst |
| partition outline | 1:1.5 at 54% on the final database, M1 to M6, pins on the long edge | 168.048 x 112.860 um, 53.86% on the final database, pins on the south edge | runs/chain-09.rst |
| top channels and layers | at most 12 um, M1 to M7 for signals | 2.16 um at the die edges, 10.8 um between partitions; global-route overflow 0 (M7 2.72%) | runs/top-17.rst |
| cells as placed | requirements' estimate about 26,000 a partition, 15,000 top, 119,000 in all; plan corrected from the count (specification, Size) to 52,000, 40,000 and 248,000 | 52,185 a partition, 42,640 top, 251,380 in all (2.0, 2.8 and 2.1 times the estimate; 1.00, 1.07 and 1.01 times the corrected plan) | runs/chain-size.rst, runs/top-17.rst |
| static IR drop | partition 0.5%, top 1.8% at the workload | partition 0.454% (sign-off, chain-09); top VDD 1.51%, VSS 1.70% (second sign-off of top-17's ECO database, 56 bumps a rail as sources, each partition at the 52.5 mW of its own run) | runs/chain-09.rst, runs/top-17.rst |
| scan shift simulation through every chain, final netlist | passes | 30 of 30 chains at the top and 6 of 6 in the partition, replayed from the hand-off STIL, every scan cell checked after each load | runs/top-17.rst |
| BIST of all 36 SRAMs through the TAP, final netlist | passes | the hand-off BIST STIL replayed on both levels' final netlists from three random power-up states | runs/top-17.rst |
| four-state reset simulation | no control output unknown after reset | passes on the RTL and on both levels' final netlists | runs/top-17.rst |
| sign-off, every level, all four modes | SIGNOFF PASS | partition SIGNOFF PASS (chain-09); top SIGNOFF OPEN (top-17): electrical (slew) open | runs/chain-09.rst, runs/top-17.rst |

## Status

Closed:

- Specification, interface, floorplan and design review (doc/), with the plan's review (R1 to R12), the second review (S1 to S6), findings N1 to N6, the two-lane review (L3 to L6, W1 to W9) and the findings of the two-lane pass (L1, L2, P1 to P7, E1, B1) fixed and covered, or open where the review says so.
- The RTL at two and four FFT lanes (`CSM_LANES`, two by default), with the bench, unit tests, mutants and coverage passing at two lanes and the partition unit test at four in CI. RTL freeze at commit 1dbfdc3.
- The partition at two lanes from synthesis to GDS with its ECO stage, signed off with SIGNOFF PASS (chain-09), its outline derived again and held.
- The top's floorplan derived again from the two-lane partition, routed clean without overflow (top-17); its clock tree within its placed skew after routing (46.9 ps against 117.3 ps in top-16); scan chains balanced across the levels (843 to 844 flops); slack met in every mode and corner in sign-off and in flat timing.
- Hand-off: doc/integration.rst, doc/test.rst, the chain descriptions and STIL of scan and BIST that the project's own simulations replay, and `make views`, which built and checked every view of both levels from the two-lane databases.

Open (signoff/pending lists each miss with its figure):

- The top's slew: 18 pins over 320 ps at SS and 4 at TT and FF. The ECO's slew round (`repair_design` on the extracted parasitics) lost 55.7 ps of setup and was refused; why was not read.
- `make top-eco` stopped on that refusal, so the top's GDS was written by the ECO's last step alone. The ECO's rounds have changed since (pins instead of slew by default), and no two-lane run has used them.
- Global route ran top-17 without balancing on its own parasitics and with hold repair at 0 ps; the flow now does both (balancing through the resizer, hold at 12 ps with a pass bound), tried on top-16's databases only.
- The placed WNS of the top (-78.0 ps against -45 ps) is the tail of a scan chain that ends far from its port; global route's repair buffers it.
- `make signoff` as one command has not run from a clean checkout. The closure build in a clean checkout made the partition again as chain-10 (runs/chain-10.rst: every figure as chain-09, SIGNOFF PASS, drc drawn with two more seeds, 91 of 204 windows in all) and the top as top-18 by its stage targets (runs/top-18.rst): placed WNS -1.1 ps with the scan tails stitched toward their ports, global route's balancing and 12 ps hold repair run to their end, routed clean. Its first ECO was refused by the round check (the slew repair ahead of the hold repair lost 32.1 ps of setup) and stopped `make top-eco`, as it must; the second, with slew as a last round of its own, kept its func and shift rounds (every mode at both corners within setup +10.2 ps and hold +2.8 ps on the flow's extraction, 21 slew pins left for the slew round) and had not finished its pins and slew rounds at this commit, so top-17 remains the top's sign-off of record.
- The top's slew: the cause is the wire RC of long spine wires, 20% to 37% more capacitance once extracted than global route's model, with the same lengths and layers (runs/top-18-slew.rst); the repair stages still use the platform's model.

## Hand-off

Chip integration takes, for the top and for the partition, the GDS, the abstract LEF, Liberty timing models at the slow, typical and fast corners, the final netlist, SPEF under each corner's name and the SDC of each mode. `make views` writes them from each level's final database (its ECO variant) under build/handoff/csm_top and build/handoff/csm_chain, building the databases first from a clean checkout, and checks that every view is there, is not empty and names its level (`make views-selftest` sees that check fail on a missing view). It built every view from chain-09 and top-17 (two lanes) in 8 minutes on two threads. doc/integration.rst gives the outline, pins, clocks, port budgets, power, resets and modes that three blocks on a chip need, with the run behind each figure; doc/test.rst describes scan and BIST for the test group.

The partition reads **SIGNOFF PASS** (chain-09). The top reads **SIGNOFF OPEN** (top-17): electrical (slew) is open. The views are therefore those of a block that is not signed off. drc is sampled at both levels: the deck ran on 288 of the top's 1,440 windows and on 41 of the partition's 204, with no violation on them. Timing and power that reach an SRAM rest on the kit's typical-only SRAM views and are estimates. `make views` built and checked every view of both levels from chain-09's and top-17's final databases. The scan and BIST descriptions for the test group (chain descriptions and STIL) are written by `make test-descriptions` under build/handoff/test, and `make measure-scan` and `make measure-bist` replay those same files.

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
