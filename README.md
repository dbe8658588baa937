# Rondavel-CSM

Rondavel-CSM is the channel smoother of a 4x4 Wi-Fi 7 access-point receiver, built in ASAP7 for 1.1 GHz (909 ps) at SS, 0.63 V, 100 C. Four identical hardened partitions (`csm_chain`), one per receive chain, extend each LTF channel estimate across its guard and DC tones, transform it to the delay domain, window it with Wiener weights from a power-delay profile that the top combines across the chains, and transform it back. The top (`csm_top`) keeps the profiles in four 256x256 SRAMs, merges the four outputs for the MIMO detector and holds the AHB-Lite registers, the TAP and the memory BIST controller, with full scan on every flop.

![Routed partition csm_chain: the eight SRAMs along the north edge, the M5 and M6 grid over the butterfly, the stream and exchange logic along the pin edge](runs/chain-06-route.png)

![Routed top csm_top (top-13 after its ECO): the four partitions at the corners, the south pair mirrored, and the spine across the middle under the M8 and M9 mesh](runs/top-13-route.png)

**The design is not signed off.** The partition `csm_chain` is: its complete `signoff` run on the ECO database of chain-06 reads **SIGNOFF PASS** (27 checks with `--record` at commit 8be444f's RTL; run again at the N6 fix's RTL, commit 029d42b, it read SIGNOFF PASS with 28 checks). The top is routed to GDS from `make` with an ECO stage on its routed database (runs/top-13.rst): setup -20.4 ps and hold -2.9 ps in the flow's final report, routed clean. Its sign-off run on that ECO database passed 21 checks and met the IR, clock and routing limits; slew (226 pins at SS) and slack (setup -20.4 ps, shift-mode hold -23.6 ps) are open, and the machine stopped before drc and the record ended, so that run has no verdict. The RTL at this commit adds the profile engine's participant copies (commit 1386593), which placed the top at -39.3 ps (top-15); top-15 was not routed, since hold repair at global route stalled. Figures of the partition come from runs/chain-06.rst and its sign-off, figures of the top from runs/top-13.rst and runs/top-15.rst, flat timing, scan shift and BIST of the final netlists from runs/top-12-signoff.rst (not run again on top-13), and the bench, mutant and coverage figures from the partition's sign-off runs. CI (`bash .ci/run`) passed at commit 3a397aa in a fresh clone with an empty HOME (8 passed, 0 failed); the commits after it change run records, the pending list, this README and the make targets that read the top's ECO variant. The design is not ready for RTL freeze: the top is not signed off.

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
| setup and hold, every mode, SS and FF, extracted, top | slack at least 0 | flow, func: setup -20.4 ps, hold -2.9 ps after the ECO; sign-off: setup -20.4 ps (func, capture, bist), hold -16.8 ps at SS and -23.6 ps at FF in shift only | runs/top-13.rst |
| port budgets (front end 410 ps, detector 455 ps, AHB 1.25/1.1 ns, TAP 8 ns, 4 ns in shift) | as the specification | in the SDC of every mode; partition port skew 28.1 ps against 45.45 ps | runs/chain-06.rst |
| clock insertion, port to partition pin and inside a partition | 225 ps and 280 ps, derated, with the port's driving cell | top 190.6 to 199.9 ps to the four pins (extracted, after the ECO); partition 271.6 ps from its pin to the latest register | runs/top-13.rst, runs/chain-06.rst |
| clock insertion to any flop or macro, flat | at most 595 ps | top-12: 527.4 ps in func, 508.4 ps in shift; top-13: 473.3 ps at the latest register of the top (flow report), flat not run | runs/top-12-signoff.rst, runs/top-13.rst |
| clock skew, flat | at most 100 ps | top-12: 120.6 ps in func (flat); top-13: 70.1 ps over the top's registers and 89.8 ps estimated over all from the partition's view (flow report), flat not run; partition alone 91.7 ps at SS | runs/top-12-signoff.rst, runs/top-13.rst, runs/chain-06.rst |
| hold buffers, each level | under 10% of cell area | partition 2.69% (3,217 cells); top 5.7% (4,947 cells) | own script |
| SLVT cells, each level | at most 28% | partition 14.2%; top 1.3% | own script |
| scan chains | at most 1,000 flops, within 5% at each level | partition 6 of 910 to 911; top 30 of 911 to 939 | own script, runs/top-12.rst |
| partition outline | 1:1.5 at 54% on the final database, M1 to M6, pins on the long edge | 181.008 x 121.500 um, 53.99% on the final database, pins on the south edge | runs/chain-06.rst |
| top channels and layers | at most 12 um, M1 to M7 for signals | 2.2 um at the die edges, 10.8 um between partitions; global-route overflow 0 (M7 2.9%) | runs/top-13.rst |
| cells as placed | about 26,000 a partition, 15,000 top, 119,000 in all | 66,144 a partition, 42,740 top, 307,316 in all | runs/chain-06.rst, runs/top-13.rst |
| static IR drop | partition 0.5%, top 1.8% at the workload | partition 0.455% (sign-off); top 1.71% on both rails (sign-off of top-13's ECO, bumps as sources) | runs/chain-06.rst, runs/top-13.rst |
| scan shift simulation through every chain, final netlist | passes | 30 of 30 chains through both levels' final netlists | runs/top-12-signoff.rst |
| BIST of all 36 SRAMs through the TAP, final netlist | passes | passes on both levels' final netlists from three random power-up states, fail map clean | runs/top-12-signoff.rst |
| four-state reset simulation | no control output unknown after reset | passes on the RTL and on both levels' final netlists | runs/top-12-signoff.rst |
| sign-off, every level, all four modes | SIGNOFF PASS | partition SIGNOFF PASS; top (top-13 ECO): 21 pass, ir, clocks and routing met their limits, electrical and slack open, drc and record not ended (no verdict) | runs/chain-06.rst, runs/top-13.rst |

## Status

Closed:

- Specification, interface, floorplan and design review (doc/), with every finding of the plan's review (R1 to R12), the six cases of the second review (S1 to S6) and six found later (N1 to N6) fixed and covered.
- Bit-exact Python reference model and the twelve-run self-checking testbench, which pass on the full RTL with mutants and coverage above their bars.
- Full-size RTL of both levels, at four FFT lanes (runs/chain-size.rst gives the count behind that choice). Placed timing of both levels within the -45 ps target (partition -28.6 ps, top -39.3 ps).
- The partition from synthesis to GDS with an ECO stage on the routed database (`make chain-eco`), signed off with SIGNOFF PASS, and its outline for RTL freeze (doc/floorplan.rst).
- The top's floorplan, clock trees, routing, GDS and ECO stage from `make` (runs/top-13.rst), routed clean; its grid and bumps (`make top-bumps`, `make top-grid-probe`) bring the static drop to 1.71% in sign-off; its pins lie along their layers, and the clock and routing checks meet their limits.

Open (signoff/pending lists each miss with its figure):

- Top slack: setup -20.4 ps on top-13 from the `stage1_chains` fan-out, which the RTL of this commit removes (top-15 placed at -39.3 ps); hold in shift mode up to -23.6 ps on the crossings that shift times, for which the ECO's shift round is written and not yet run.
- Top slew: 226 pins over 320 ps at SS on top-13, repaired against the kit's limits; the 270 ps target from the tree on is in the flow but has not reached a routed run. On top-15, hold repair at global route then stalled on one endpoint at -4.5 ps for 50 minutes; the next run needs that repair bounded (or hold left to the routed ECO, which reached -3.3 ps on top-13 in minutes).
- Top drc and the sign-off record: not ended on top-13's ECO database.
- Flat timing, scan shift and BIST on the final netlists were last run on top-12 (flat setup -57.1 ps, hold -40.1 ps, skew 120.6 ps; shift and BIST passed) and not yet on top-13. `make signoff` has not run from a clean checkout end to end; on a new machine the partition was rebuilt by its make targets from the committed files through its ECO and views in 2.5 hours on eight threads, to chain-06's figures, and its sign-off read SIGNOFF PASS with 28 checks (runs/chain-07.rst); the top was not rebuilt.
- Cell counts are 2.5 times the plan for a partition and 2.8 times for the top (runs/chain-size.rst). The sign-off size check (1.5 times the specification's 52,000 and 30,000 synthesized cells) is met at both levels.
- Not ready for RTL freeze: the top is not signed off.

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
