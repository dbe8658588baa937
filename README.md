# Rondavel-CSM

Rondavel-CSM is the channel smoother of a 4x4 Wi-Fi 7 access-point receiver, built in ASAP7 for 1.1 GHz (909 ps) at SS, 0.63 V, 100 C. Four identical hardened partitions (`csm_chain`), one per receive chain, extend each LTF channel estimate across its guard and DC tones, transform it to the delay domain, window it with Wiener weights from a power-delay profile that the top combines across the chains, and transform it back. The top (`csm_top`) keeps the profiles in four 256x256 SRAMs, merges the four outputs for the MIMO detector and holds the AHB-Lite registers, the TAP and the memory BIST controller, with full scan on every flop.

<p>
<img src="runs/top-16-floorplan.png" width="49%" alt="Floorplan of csm_top (top-16): the four partitions with their cells, SRAMs and pin edges, the spine's cells by unit between them, the profile SRAMs and the ports by edge">
<img src="runs/top-16-route.png" width="49%" alt="Routed csm_top (top-16 after its ECO), M2 to M6">
</p>

The top `csm_top` from top-16's final database. Left, its floorplan (`flow/scripts/layout_image.py`): the four partitions at the corners, the south pair mirrored so that every pin edge (red) faces the spine, the spine's cells by unit, the 36 SRAMs, and the front-end, detector and south ports. Right, its routing on M2 to M6 (`flow/scripts/layout_png.py`).

**The design is not signed off.** The partition `csm_chain` is: rebuilt on a new machine by its make targets from the committed files (runs/chain-08.rst), its complete `signoff` run reads **SIGNOFF PASS** (28 checks), as on chain-06 and chain-07. The top was rebuilt from the committed files on those views as top-16 (runs/top-16.rst), routed clean to GDS with its ECO stage, and its complete `signoff` run reads **SIGNOFF OPEN**: 27 checks pass, among them IR (1.71%), record and drc, which found no violation on the 320 of the die's 1,596 windows that its deck sampled (the other windows were not checked); open in signoff/pending are clocks (port skew 45.8 ps against 45.45 ps, four registers), slack (setup -80.0 ps from a hold buffer that the ECO's shift round put on the input `fe2_valid`, hold -10.6 ps at FF) and slew (19 pins at SS). `make -k measure` on both levels' final netlists: scan shift through all 30 chains, BIST through the TAP from three random starts and the four-state reset pass; flat timing misses in func, capture and bist (setup -66.2 ps, hold -22.1 ps at FF, skew 117.3 ps against 100 ps) and meets in shift. Figures of the partition come from runs/chain-08.rst, of the top from runs/top-16.rst (flow, sign-off and measurements, commit 4df45d6's flow on the RTL of this commit), bench, mutant and coverage figures from the sign-off runs. CI (`bash .ci/run`) passed at commit 3a397aa in a fresh clone with an empty HOME (8 passed, 0 failed); the commits after it change run records, the pending list, this README, the make targets around the top's ECO and sign-off, and the top's global-route and ECO repair bounds. The design is not ready for RTL freeze: the top is not signed off.

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| throughput at four FFT lanes | at most 4,400 cycles an estimate | 4,116 cycles (`bench_estimate_cycles`, `fft_lanes` 4) | bench run workload |
| profile exchange without contention | at most 8 cycles | 6 cycles, held by an assertion in `csm_profile` | bench, unit test tests/profile |
| testbench on the RTL | every run passes | 12 of 12 runs | partition sign-off, bench |
| mutants | 85% of 30, 70% of 20 in control | 27 of 30, 18 of 20; the survivors are answered in doc/verification.rst | partition sign-off, mutants |
| coverage | 90% of lines and branches | 99.6% lines, 98.8% branches | partition sign-off, coverage |
| placed setup at SS with 5% OCV | WNS no worse than -45 ps | partition -28.6 ps (chain-06), top -39.3 ps (top-15, RTL of this commit), placement parasitics | runs/chain-06.rst, runs/top-15.rst |
| setup and hold, every mode, SS and FF, extracted, partition | slack at least 0 | setup +7.8 ps, hold +4.2 ps (sign-off) | runs/chain-06.rst |
| setup and hold, every mode, SS and FF, extracted, top | slack at least 0 | top-16 sign-off: setup -80.0 ps at SS in func and capture (the ECO shift round's buffer on `fe2_valid`; the flow read -9.9 ps before that round), hold -3.7 ps at SS and -10.6 ps at FF | runs/top-16.rst |
| port budgets (front end 410 ps, detector 455 ps, AHB 1.25/1.1 ns, TAP 8 ns, 4 ns in shift) | as the specification | in the SDC of every mode; partition port skew 28.1 ps against 45.45 ps | runs/chain-06.rst |
| clock insertion, port to partition pin and inside a partition | 225 ps and 280 ps, derated, with the port's driving cell | top-16: 206.2 to 226.9 ps to the four pins (extracted, after the ECO; `u_chain0` over by 1.9 ps); partition 271.6 ps from its pin to the latest register | runs/top-16.rst, runs/chain-06.rst |
| clock insertion to any flop or macro, flat | at most 595 ps | top-16: 548.4 ps in func, 521.1 ps in shift (flat) | runs/top-16.rst |
| clock skew, flat | at most 100 ps | top-16: 117.3 ps in func, capture and bist, 85.1 ps in shift (flat); partition alone 91.7 ps at SS | runs/top-16.rst, runs/chain-06.rst |
| hold buffers, each level | under 10% of cell area | partition 2.69% (3,217 cells); top 6.45% (5,642 cells) | own script, runs/top-16.rst |
| SLVT cells, each level | at most 28% | partition 14.2%; top 1.3% | own script, runs/top-16.rst |
| scan chains | at most 1,000 flops, within 5% at each level | partition 6 of 910 to 911; top 30 of 911 to 950 (4.28%) | own script, runs/top-16.rst |
| partition outline | 1:1.5 at 54% on the final database, M1 to M6, pins on the long edge | 181.008 x 121.500 um, 53.99% on the final database, pins on the south edge | runs/chain-06.rst |
| top channels and layers | at most 12 um, M1 to M7 for signals | 2.2 um at the die edges, 10.8 um between partitions; global-route overflow 0 (21.3% of the tracks, M7 2.6%) | runs/top-16.rst |
| cells as placed | about 26,000 a partition, 15,000 top, 119,000 in all | 66,144 a partition, 42,771 top, 307,347 in all | runs/chain-08.rst, runs/top-16.rst |
| static IR drop | partition 0.5%, top 1.8% at the workload | partition 0.455% (sign-off); top 1.711% on VDD and 1.709% on VSS (sign-off of top-16, bumps as sources) | runs/chain-06.rst, runs/top-16.rst |
| scan shift simulation through every chain, final netlist | passes | 30 of 30 chains through both levels' final netlists | runs/top-16.rst |
| BIST of all 36 SRAMs through the TAP, final netlist | passes | passes on both levels' final netlists from three random power-up states | runs/top-16.rst |
| four-state reset simulation | no control output unknown after reset | passes on the RTL and on both levels' final netlists | runs/top-16.rst |
| sign-off, every level, all four modes | SIGNOFF PASS | partition SIGNOFF PASS (chain-08); top SIGNOFF OPEN (top-16): 27 pass, clocks (port skew), slack and electrical open | runs/chain-08.rst, runs/top-16.rst |

## Status

Closed:

- Specification, interface, floorplan and design review (doc/), with every finding of the plan's review (R1 to R12), the six cases of the second review (S1 to S6) and six found later (N1 to N6) fixed and covered.
- Bit-exact Python reference model and the twelve-run self-checking testbench, which pass on the full RTL with mutants and coverage above their bars.
- Full-size RTL of both levels, at four FFT lanes (runs/chain-size.rst gives the count behind that choice). Placed timing of both levels within the -45 ps target (partition -28.6 ps, top -39.3 ps).
- The partition from synthesis to GDS with an ECO stage on the routed database (`make chain-eco`), signed off with SIGNOFF PASS, and its outline for RTL freeze (doc/floorplan.rst).
- The top's floorplan, clock trees, routing, GDS and ECO stage from `make`, rebuilt from the committed files on a new machine (runs/top-16.rst), routed clean without overflow; its grid and bumps (`make top-bumps`, `make top-grid-probe`) keep the static drop at 1.71% in top-16's sign-off; its drc check passes on the 320 of 1,596 windows that the deck sampled.

Open (signoff/pending lists each miss with its figure):

- Top slack: setup -80.0 ps in sign-off (-113.9 ps in the flow's report) from a 143 ps hold buffer that the ECO's shift round put on the input `fe2_valid` (the shift mode's input delay made it a hold miss there, while func gives it its 410 ps budget); setup was -9.9 ps after the func round. Hold -3.7 ps at SS and -10.6 ps at FF. The shift round has to keep to the func mode's setup (runs/top-16.rst).
- Top clock tree after routing: port skew 45.8 ps against 45.45 ps (four registers), flat skew 117.3 ps against 100 ps, and `u_chain0`'s pin at 226.9 ps against 225 ps in the flow's report; the top's registers came within 42.4 ps on placement parasitics and spread to 117.3 ps after routing, with long clock wires to the profile engine's gates.
- Top slew: 19 pins over 320 ps at SS (226 on top-13), and `scan_in[4]` meets logic without a buffer.
- Flat timing in func, capture and bist: setup -66.2 ps, hold -14.9 ps at SS and -22.1 ps at FF; shift meets.
- Global route's hold repair stalled on one endpoint in every attempt; it now leaves the first such pin out and repairs to a margin of 0, and the ECO repairs the rest (runs/top-16.rst).
- The stages of `make signoff` ran one by one on an empty build folder in this session (partition, its sign-off, the top through its ECO, its sign-off and `make -k measure`); the command as one has not run from a clean checkout.
- Cell counts are 2.5 times the plan for a partition and 2.9 times for the top (runs/chain-size.rst). The sign-off size check (1.5 times the specification's 52,000 and 30,000 synthesized cells) is met at both levels.
- Not ready for RTL freeze: the top is not signed off.

## Hand-off

Chip integration takes, for the top and for the partition, the GDS, the abstract LEF, Liberty timing models at the slow, typical and fast corners, the final netlist, SPEF under each corner's name and the SDC of each mode. `make views` writes them from each level's final database (its ECO variant) under build/handoff/csm_top and build/handoff/csm_chain, building the databases first from a clean checkout, and checks that every view is there, is not empty and names its level (`make views-selftest` sees that check fail on a missing view). It built every view from top-16 and chain-08 in 8 minutes on three threads. doc/integration.rst gives the outline, pins, clocks, port budgets, power, resets and modes that three blocks on a chip need, with the run behind each figure; doc/test.rst describes scan and BIST for the test group.

The partition reads **SIGNOFF PASS** (chain-08). The top reads **SIGNOFF OPEN** (top-16): slack, clocks (port skew) and electrical (slew) are open, and signoff/pending also lists the routed slack in the flow's report, flat timing and the cell counts. The views are therefore those of a block that is not signed off. drc is sampled at both levels: the deck ran on 320 of the top's 1,596 windows and on 50 of the partition's 247, with no violation on them. Timing and power that reach an SRAM rest on the kit's typical-only SRAM views and are estimates. The bump lattice behind the top's IR figure puts the VSS pads 2.5 um from the VDD pads, which a package cannot build, so the chip's bump map needs its own IR run (doc/integration.rst).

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
