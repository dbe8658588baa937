# Rondavel-CSM

Rondavel-CSM is the channel smoother of a 4x4 Wi-Fi 7 access-point receiver, built in ASAP7 for 1.1 GHz (909 ps) at SS, 0.63 V, 100 C. Four identical hardened partitions (`csm_chain`), one per receive chain, extend each LTF channel estimate across its guard and DC tones, transform it to the delay domain, window it with Wiener weights from a power-delay profile that the top combines across the chains, and transform it back. The top (`csm_top`) keeps the profiles in four 256x256 SRAMs, merges the four outputs for the MIMO detector and holds the AHB-Lite registers, the TAP and the memory BIST controller, with full scan on every flop.

![Placed partition csm_chain: the eight SRAMs along the north edge, the butterfly in the middle, the stream and exchange logic along the pin edge](runs/chain-03-place.png)

**The design is not signed off.** The partition's latest complete `signoff` run reads SIGNOFF OPEN: 23 checks pass, and rtl, structure, ir, electrical and record stay open in signoff/pending (runs/chain-05.rst). The top is placed but has no clock tree, routing or sign-off run yet. The bench and mutant figures come from the CI run of commit 3be1b73, the coverage figures from commit 2949815. The figures of the flow come from the runs named in each row, whose records give the commit they ran on.

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| throughput at four FFT lanes | at most 4,400 cycles an estimate | 4,116 cycles (`bench_estimate_cycles`, `fft_lanes` 4) | bench run workload |
| profile exchange without contention | at most 8 cycles | 6 cycles, held by an assertion in `csm_profile` | bench, unit test tests/profile |
| testbench on the RTL | every run passes | 12 of 12 runs, 5 s | `signoff --only bench` |
| mutants | 85% of 30, 70% of 20 in control | 27 of 30, 18 of 20; the survivors and why no port-level test sees them are in doc/verification.rst | `signoff --only mutants` |
| coverage | 90% of lines and branches | 99.6% lines, 98.8% branches | `signoff --only coverage` |
| `clk` setup at SS with 5% OCV, partition | slack at least 0 (placement target -45 ps) | -39.1 ps after placement (estimate: placement parasitics) | runs/chain-03.rst |
| `clk` setup at SS with 5% OCV, top | slack at least 0 (placement target -45 ps) | -29.7 ps after placement (estimate: routed partition views, no timing repair yet) | runs/top-09.rst |
| setup and hold, every mode, SS and FF, extracted, partition | slack at least 0 | setup +13.7 ps, hold +3.2 ps (sign-off) | runs/chain-05.rst |
| setup and hold, every mode, SS and FF, extracted, top | slack at least 0 | not measured: the top is not routed | |
| port budgets (front end 410 ps, detector 455 ps, AHB 1.25/1.1 ns, TAP 8 ns, 4 ns in shift) | as the specification | in the SDC of every mode; `signoff --early` passes both levels | CI |
| clock insertion to any flop or macro, flat | at most 595 ps | partition alone 277.9 ps from its pin (budget 280 ps), 294.9 ps with the port's driving cell; flat not measured, no top tree yet | runs/chain-05.rst |
| clock skew, flat | at most 100 ps | partition alone 47.4 ps (sign-off's figure); flat not measured | runs/chain-05.rst |
| hold buffers, each level | under 10% of cell area | partition 2.64% (229 um2); top not measured | runs/chain-05.rst |
| SLVT cells, each level | at most 28% | 11.4% partition, 0.0% top, after placement | runs/chain-03.rst, runs/top-09.rst |
| scan chains | at most 1,000 flops, within 5% at each level | partition 6 of 910 to 911; top 30 of 911 to 939 | runs/chain-03.rst, runs/top-09.rst |
| partition outline | 1:1.5 at 54% on the final database, M1 to M6, pins on the long edge | 186.6 x 124.4 um core, 49.1% after placement, pins on the south edge | runs/chain-03.rst |
| top channels and layers | at most 12 um, M1 to M7 for signals | 2.2 um at the die edges, 10.8 um between partitions; global-route overflow 6,168 (3 rounds), not routed | runs/top-04.rst |
| cells as placed | about 26,000 a partition, 15,000 top, 119,000 in all | 68,118 a partition, 43,940 top, 316,412 in all | runs/chain-size.rst, runs/top-09.rst |
| static IR drop at 1.25 times the workload's power | under 3% (0.5% partition, 1.8% top at the workload) | partition 0.63% VDD, 0.68% VSS at the workload, against its 0.5% share; top not measured | runs/chain-05.rst |
| scan shift simulation through every chain, final netlist | passes | 30 of 30 chains on the routed partition with the placed top; routed top not yet | runs/measure-01.rst |
| BIST of all 36 SRAMs through the TAP, final netlist | passes | passes on the routed partition with the placed top, from three random starts; routed top not yet | runs/measure-01.rst |
| sign-off, every level, all four modes | SIGNOFF PASS | partition SIGNOFF OPEN, 23 checks pass (slack, clocks, DRC, LVS, equivalence with synthesis, gate-level bench, crossings, power among them), 5 open; top not run | runs/chain-05.rst |

## Status

Closed:

- Specification, interface, floorplan plan and design review (doc/), with every finding of the plan's review (R1 to R12), the six cases of the second review (S1 to S6) and five found later (N1 to N5) fixed and covered.
- Bit-exact Python reference model and the twelve-run self-checking testbench, which pass on the full RTL with mutants and coverage above their bars.
- Full-size RTL of both levels, at four FFT lanes (runs/chain-size.rst gives the count behind that choice).
- Synthesis, scan swap and placement-ordered stitching with lockup latches, floorplans written by query, power grids to M6 (partition) and M9 (top), and placement of both levels.
- The partition through its own clock tree, routing and GDS, with setup, hold, clocks, DRC and LVS passing in sign-off (runs/chain-04.rst, runs/chain-05.rst).
- CI (`bash .ci/run`): model tests, `signoff run --only lock,design,bench,mutants`, the partition through placement with its placed-database and floorplan checks, the top's synthesis, and `signoff run --early` on both levels.

Open (signoff/pending lists each miss with its figure):

- Partition sign-off (runs/chain-05.rst): static drop 0.63% and 0.68% against the partition's 0.5% share, at the north pin channel of SRAM bank 2; slew 322.4 ps against 320 ps at FF on one 67-load net in the crossbar; 4 unread `xc_beat` inputs; the comparison with the RTL on 68 registers of the butterfly, not yet diagnosed; and no runs/signoff.csv row yet.
- The top: placed WNS -29.7 ps in the profile engine's two datapath stages (runs/top-09.rst), global-route overflow 6,168 at the north pin edge over two profile SRAMs (top-04, not routed since), then clock tree, routing and sign-off.
- Cell counts are 2.6 times the plan for a partition and 2.9 times for the top (runs/chain-size.rst, runs/top-09.rst). The sign-off size check (1.5 times the specification's 52,000 and 30,000 synthesized cells) is met at both levels.
- Flat timing, the final-netlist scan shift and BIST simulations, `make signoff` and the hand-off views. The scan shift simulation passes on the placed partition and the four-state reset simulation on the RTL.

## Tools

| tool | used for |
|---|---|
| `signoff` | sign-off of each level; only SIGNOFF PASS is signed off |
| OpenROAD-flow-scripts with OpenROAD and OpenSTA, and its ASAP7 platform | floorplan to GDS, timing |
| Yosys with read_slang | synthesis |
| Verilator 5 | testbench, unit tests, scan shift simulation |
| Icarus Verilog 13 | four-state reset simulation |
| KLayout | GDS and layout pictures |
| Python 3 with numpy and pytest | reference model, test cases, the project's own scripts |

## Build and test

| command | what it does |
|---|---|
| `bash .ci/run` | the CI test (about 30 minutes); ends on a `N passed, N failed` line |
| `make chain-synth`, `chain-floorplan`, `chain-place`, `chain-cts`, `chain-route`, `chain-final` | the partition through one stage each, under build/flow/ |
| `make chain-views` | the partition's LEF and Liberty (slow, typical and fast, one corner a session) for the top |
| `make top-synth`, `top-floorplan`, `top-place` | the top on the partition's views |
| `make ci-place` | the partition through global placement, held to the floorplan and scan targets |
| `make measure`, `make measure-selftest` | the project's own measurements, and each seen to fail on its bad input |
| `make signoff` | every level from synthesis to GDS, the partition's views from its final database, then `signoff` on each level (build/signoff/LEVEL) and `make measure`; hours, outside CI |
| `make views` | hand-off views of each level from its final database, under build/handoff/LEVEL: GDS, LEF, Liberty (slow, typical, fast), netlist, SPEF of each corner, SDC of each mode |
| `make test-check-floorplan` | the floorplan check, seen to fail on a bad floorplan |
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
