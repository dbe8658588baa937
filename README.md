# Rondavel-CSM

Rondavel-CSM is the channel smoother of a 4x4 Wi-Fi 7 access-point receiver, built in ASAP7 for 1.1 GHz (909 ps) at SS, 0.63 V, 100 C. Four identical hardened partitions (`csm_chain`), one per receive chain, extend each LTF channel estimate across its guard and DC tones, transform it to the delay domain, window it with Wiener weights from a power-delay profile that the top combines across the chains, and transform it back. The top (`csm_top`) keeps the profiles in four 256x256 SRAMs, merges the four outputs for the MIMO detector and holds the AHB-Lite registers, the TAP and the memory BIST controller, with full scan on every flop.

<p>
<img src="runs/top-17-floorplan.png" width="49%" alt="Floorplan of csm_top (top-17): the four partitions with their cells, SRAMs and pin edges, the spine's cells by unit between them, the profile SRAMs and the ports by edge">
<img src="runs/top-17-route.png" width="49%" alt="Routed csm_top (top-17 after its ECO), M2 to M6">
</p>

The top `csm_top` at two FFT lanes, from top-17's final database. Left, its floorplan (`flow/scripts/layout_image.py`): the four partitions at the corners, the south pair mirrored so that every pin edge (red) faces the spine, the spine's cells by unit, the 36 SRAMs, and the front-end, detector and south ports. Right, its routing on M2 to M6 (`flow/scripts/layout_png.py`).

**The design is not signed off.** The partition `csm_chain` is built at two FFT lanes, the width whose counted synthesis comes nearest the planned size (runs/chain-size.rst: 51,899 cells at two lanes, 65,526 at four), and its complete `signoff` run reads **SIGNOFF PASS** (27 checks, chain-09). The top was built on that partition as top-17 (runs/top-17.rst), routed clean to GDS; its tree now keeps its skew after routing (top registers within 46.9 ps extracted, against 117.3 ps in top-16; partition pins at 184 to 198 ps against the 225 ps budget). A complete `signoff` run of its routed database before the ECO reads **SIGNOFF FAIL**: 22 checks pass, clocks among them; slack (hold -12.0 ps at SS, -10.8 ps at FF, setup -16.4 ps in capture) and electrical (18 slew pins) are open in signoff/pending; crossings, sdc and IR failed on three entries of the sign-off configuration that the changed constraints and the smaller die made wrong (each since corrected: the capture-mode reset crossing, hresetn's port budget, and a VSS bump row that the 394 um die left out, 1.849% against 1.8%). Its ECO (`make top-eco`) kept two rounds, each timed again in every mode at both corners as sign-off reads it, which left every mode's worst setup and hold positive (setup +10.1 ps, hold +7.2 ps); its slew round lost 55.7 ps of setup, was refused, and `make top-eco` stopped there, so the slew misses stay open (runs/top-17.rst). The sign-off of the ECO database was running when this was written. `make -k measure` on the base netlists: cells, Vt share, hold buffers and chains pass, flat skew 90.8 ps against 100 ps, flat timing misses on hold before the ECO. Figures of the partition come from runs/chain-09.rst, of the top from runs/top-17.rst (synthesis to placement on commit 9bab3b6, the tree on 714eabf, global route on 915253a and the ECO on 8df68f8, all on the RTL of commit 1dbfdc3, unchanged since). CI (`bash .ci/run`) passed at commit 1706130 in a fresh clone with an empty HOME (10 passed, 0 failed, 31 minutes). Not ready for RTL freeze: the top is not signed off. The outlines that RTL freeze will hold are stated in doc/floorplan.rst.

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
| setup and hold, every mode, SS and FF, extracted, top | slack at least 0 | top-17 before the ECO (sign-off): setup -16.4 ps in capture, hold -12.0 ps at SS and -10.8 ps at FF; after the ECO (its round check, SS and FF): setup +10.1 ps, hold +7.2 ps; sign-off running | runs/top-17.rst |
| port budgets (front end 410 ps, detector 455 ps, AHB 1.25/1.1 ns, TAP 8 ns, 4 ns in shift) | as the specification | in the SDC of every mode; partition port skew 24.5 ps against 45.45 ps; top's clocks check passes | runs/chain-09.rst, runs/top-17.rst |
| clock insertion, port to partition pin and inside a partition | 225 ps and 280 ps, derated, with the port's driving cell | top-17: 184.3 to 197.6 ps to the four pins (extracted, before the ECO) | runs/top-17.rst |
| clock insertion to any flop or macro, flat | at most 595 ps | top-17 base: 479.4 ps in func, 473.7 ps in shift | runs/top-17.rst |
| clock skew, flat | at most 100 ps | top-17 base: 90.8 ps in func, capture and bist, 85.1 ps in shift | runs/top-17.rst |
| hold buffers, each level | under 10% of cell area | partition 3.19% (3,092 cells); top 4.33% (3,911 cells), before the ECO | own script, runs/top-17.rst |
| SLVT cells, each level | at most 28% | partition 10.4%; top 1.2% | own script, runs/top-17.rst |
| scan chains | at most 1,000 flops, within 5% at each level | partition 6 of 815 to 816; top 30 of 843 to 844 | own script, runs/top-17.rst |
| partition outline | 1:1.5 at 54% on the final database, M1 to M6, pins on the long edge | 168.048 x 112.860 um, 53.86% on the final database, pins on the south edge | runs/chain-09.rst |
| top channels and layers | at most 12 um, M1 to M7 for signals | 2.16 um at the die edges, 10.8 um between partitions; global-route overflow 0 (M7 2.72%) | runs/top-17.rst |
| cells as placed | requirements' estimate about 26,000 a partition, 15,000 top, 119,000 in all; plan corrected from the count (specification, Size) to 52,000, 40,000 and 248,000 | 52,185 a partition, 42,640 top, 251,380 in all (2.0, 2.8 and 2.1 times the estimate; 1.00, 1.07 and 1.01 times the corrected plan) | runs/chain-size.rst, runs/top-17.rst |
| static IR drop | partition 0.5%, top 1.8% at the workload | partition 0.454% (sign-off, chain-09); top-17 base VDD within 1.8%, VSS 1.849% on 49 VSS bumps, run again on 56 (runs/top-17.rst) | runs/chain-09.rst, runs/top-17.rst |
| scan shift simulation through every chain, final netlist | passes | top-16 (four lanes): 30 of 30 chains replayed from the hand-off STIL; two lanes: runs/top-17.rst | runs/top-16.rst, runs/top-17.rst |
| BIST of all 36 SRAMs through the TAP, final netlist | passes | top-16 (four lanes) from three random power-up states, from the hand-off STIL; two lanes: runs/top-17.rst | runs/top-16.rst, runs/top-17.rst |
| four-state reset simulation | no control output unknown after reset | runs/top-17.rst | runs/top-17.rst |
| sign-off, every level, all four modes | SIGNOFF PASS | partition SIGNOFF PASS (chain-09); top SIGNOFF FAIL before the ECO (top-17 base) | runs/chain-09.rst, runs/top-17.rst |

## Status

Closed:

- Specification, interface, floorplan and design review (doc/), with the plan's review (R1 to R12), the second review (S1 to S6), findings N1 to N6, the two-lane review (L3 to L6, W1 to W9) and the physical findings of the two-lane pass (L1, L2, P1 to P3, P7, B1) fixed and covered, or open where the review says so.
- The RTL at two and four FFT lanes (`CSM_LANES`, two by default), with the bench, unit tests, mutants and coverage passing at two lanes and the partition unit test at four in CI.
- The partition at two lanes from synthesis to GDS with its ECO stage, signed off with SIGNOFF PASS (chain-09), its outline derived again and held for RTL freeze.
- The top's floorplan derived again from the two-lane partition, routed clean without overflow (top-17); its clock tree within its placed skew after routing; scan chains balanced across the levels.
- Hand-off: doc/integration.rst, doc/test.rst, the chain descriptions and STIL of scan and BIST that the project's own simulations replay, and `make views`.

Open (signoff/pending lists each miss with its figure):

- The top's slew: 18 pins over 320 ps at SS and `scan_in[2]`, `scan_in[4]` without a buffer; the ECO's slew round lost 55.7 ps of setup and was refused. The sign-off of the ECO database was running when this was written.
- Global route's balancing of the trees on its own parasitics is off, since the setup repair after it stopped on EST-0104 in top-17; its hold repair aims at 0 ps, not 12 ps, after a stall on `u_cdc/snapshot_chain3[4]` (runs/top-17.rst).
- The placed WNS of the top (-78.0 ps) is the tail of a scan chain that ends far from its port.
- `make signoff` as one command has not run from a clean checkout; its stages ran one by one.
- The design is not ready for RTL freeze.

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
