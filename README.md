# Rondavel-CSM

Rondavel-CSM is the channel smoother of a 4x4 Wi-Fi 7 access-point receiver, built in ASAP7 for 1.1 GHz at SS. Four identical partitions, one per receive chain, each extend an LTF channel estimate across its guard and DC tones, transform it to the delay domain, window it with Wiener weights from a power-delay profile that the top combines across the chains, and transform it back. The top also merges the four outputs for the MIMO detector and holds the AHB-Lite registers, the TAP, and the full scan and memory BIST that the test group needs.

*Layout picture: runs/csm_chain_placed.png, the placed partition (to come).*

## Targets

| target | limit | measured | run |
|---|---|---|---|
| core clock `clk` at SS, 0.63 V, 100 C, 5% OCV, in func, capture and bist | 909 ps (1.1 GHz) | not yet measured | none yet |
| fabric clock `hclk`, TAP clock `tck` | 2.5 ns, 20 ns | not yet measured | none yet |
| scan shift clock | 10 ns (100 MHz) | not yet measured | none yet |
| setup and hold slack, every mode, SS and FF | at least 0 | not yet measured | none yet |
| clock uncertainty | setup 3% of the period, hold 8 ps | not yet measured | none yet |
| front-end ports, west edge | 410 ps in and out | not yet measured | none yet |
| detector ports, east edge | 455 ps in and out | not yet measured | none yet |
| AHB-Lite ports, south edge | 1.25 ns in, 1.1 ns out | not yet measured | none yet |
| TAP ports, south edge | 8 ns in and out | not yet measured | none yet |
| every port in shift | 4 ns in and out | not yet measured | none yet |
| clock insertion to any flop or macro, flat | at most 595 ps | not yet measured | none yet |
| clock skew, flat | at most 100 ps | not yet measured | none yet |
| hold buffers, each level | under 10% of cell area | not yet measured | none yet |
| SLVT cells, each level | at most 28% of cells | not yet measured | none yet |
| scan chains | at most 1,000 flops, lengths within 5% at each level | not yet measured | none yet |
| partition outline | 1:1.5 at 54% utilization, M1 to M6, pins on the long edge facing the spine | not yet measured | none yet |
| top channels and layers | at most 12 um, signals on M1 to M7, M8 and M9 for power | not yet measured | none yet |
| static IR drop at 1.25 times the workload's power | under 3% per rail (0.5% partition and 1.8% top at the workload) | not yet measured | none yet |
| cells as placed | about 26,000 a partition, 15,000 at the top, 119,000 in all | not yet measured | none yet |
| throughput | at most 4,400 cycles an estimate at four FFT lanes | not yet measured | none yet |
| profile exchange without contention | at most 8 cycles | not yet measured | none yet |
| scan shift simulation through every chain, final netlist | passes | not yet measured | none yet |
| BIST pass of all 36 SRAMs read through the TAP, final netlist | passes | not yet measured | none yet |
| sign-off, every level, all four modes | SIGNOFF PASS | not yet measured | none yet |

## Status

The design is not signed off. Nothing is closed yet. Open:

- RTL, reference model and testbench
- synthesis, floorplan, power grid, placement, clock tree, routing and ECO scripts for both levels
- sign-off of the partition and the top, and the project's own scripts (scan shift simulation, four-state reset simulation, flat timing, floorplan and scan targets)
- hand-off views
- N1, N3, N4 and N5 of the design review, which need changes to the specification

## Tools

| tool | used for |
|---|---|
| `signoff` | sign-off of each level (only SIGNOFF PASS is signed off) |
| OpenROAD-flow-scripts, with OpenROAD and OpenSTA, and its ASAP7 kit | floorplan to GDS, timing |
| Yosys 0.69, with read_slang | synthesis |
| Verilator 5 | testbench on RTL and netlists |
| Icarus Verilog 13 | four-state reset simulation |
| KLayout 0.30 | GDS and the layout picture |
| Python 3 with numpy and pytest | reference model, test cases, own scripts |

## Build and test

| command | what it does |
|---|---|
| `make chain-synth`, `chain-floorplan`, `chain-place`, `chain-cts`, `chain-route`, `chain-final` | the partition through one stage of the flow each, under build/flow/ |
| `make chain-timing` | timing of the placed partition |
| `make ci-place` | the partition through global placement, held to the floorplan and scan targets |
| `make test-check-floorplan` | the floorplan check, seen to fail on a bad floorplan |
| `make signoff` | (to come) every level rebuilt from a clean checkout to GDS, ECOs included, then `signoff` and the project's own scripts (hours) |
| `make views` | (to come) the hand-off views: GDS, LEF, Liberty, netlist, SPEF and SDC |
| `bash .ci/run` | the CI test: `signoff run --only lock,design,bench`, the flow through global placement, `signoff run --early` on each level, and the check of the floorplan and scan targets |

## Layout of the repository

| path | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, and the wrappers of SRAMs, clock gates, synchronizers and lockup latches |
| `tb/` | the self-checking top-level testbench |
| `model/` | the reference model and the generator of the test cases |
| `tests/cases/` | test inputs and expected outputs that the project writes |
| `tests/fixtures/` | files taken from elsewhere |
| `sim/` | simulation models of the SRAM macros |
| `constraints/` | SDC by mode |
| `flow/` | ORFS configuration and the Tcl and Python hooks of each level |
| `designs/` | the design description of each level for `signoff` |
| `signoff/` | sign-off configuration and limits of each level, and pending items |
| `scripts/` | the project's own checks |
| `doc/` | specification, interface, floorplan and design review |
| `runs/` | the table of runs and a record of each run that decided something |
