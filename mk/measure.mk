# Measurements and simulations of the project's own, on the flow's results

FLOW_HOME ?= /opt/orfs/flow
WORK_ROOT ?= $(CURDIR)/build/flow
MEASURE_WORK ?= $(CURDIR)/build/measure
CHAIN_PLACED ?= $(WORK_ROOT)/csm_chain/results/asap7/csm_chain/base
CHAIN_RESULTS ?= $(WORK_ROOT)/csm_chain/results/asap7/csm_chain/$(or $(CHAIN_ECO_VARIANT),eco)
# The top's final database is that of its ECO variant (make top-eco)
TOP_PLACED ?= $(WORK_ROOT)/csm_top/results/asap7/csm_top/base
TOP_RESULTS ?= $(WORK_ROOT)/csm_top/results/asap7/csm_top/eco
MEASURE_THREADS ?= 4

# Kit libraries: slow and fast for timing, slow for the cell models
KIT_LIB = $(FLOW_HOME)/platforms/asap7/lib/NLDM
kit_libs = $(foreach vt,LVT RVT SLVT, \
	$(KIT_LIB)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
	$(KIT_LIB)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
	$(KIT_LIB)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
	$(KIT_LIB)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
	$(KIT_LIB)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)
SRAM_LIBS = $(KIT_LIB)/fakeram7_256x32.lib $(KIT_LIB)/fakeram7_256x256.lib
SRAM_MODELS = sim/fakeram7_256x32.sv sim/fakeram7_256x256.sv
RTL_FILES = rtl/csm_pkg.sv $(filter-out rtl/csm_pkg.sv,$(sort $(wildcard rtl/*.sv)))

# A run with a time limit: its log is kept, its figures and verdict shown,
# and a time-out is reported as one
measure_run = mkdir -p $(MEASURE_WORK) && \
	timeout $(2) $(3) > $(MEASURE_WORK)/$(1).log 2>&1; status=$$?; \
	grep -E 'FIGURE|FAIL|PASS' $(MEASURE_WORK)/$(1).log; \
	if [ $$status -eq 124 ]; then echo "FAIL $(1): no result within $(2)"; fi; \
	echo "log: $(MEASURE_WORK)/$(1).log"; exit $$status

.PHONY: measure measure-cells measure-vt measure-hold measure-chains measure-flat \
	measure-scan measure-reset measure-reset-netlist measure-bist measure-bist-rtl

measure: measure-cells measure-vt measure-hold measure-chains measure-flat \
	measure-scan measure-reset measure-reset-netlist measure-bist

# Cell counts as placed, utilization on the final partition
measure-cells:
	@$(call measure_run,cells,10m,python3 scripts/measure/cells.py \
		--partition $(CHAIN_PLACED)/3_place.odb --top $(TOP_PLACED)/3_place.odb \
		--utilization $(CHAIN_RESULTS)/6_final.odb)

measure-vt:
	@$(call measure_run,vt_share,10m,python3 scripts/measure/vt_share.py \
		$(CHAIN_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.odb)

measure-hold:
	@$(call measure_run,hold_buffers,10m,python3 scripts/measure/hold_buffers.py \
		$(CHAIN_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.odb)

# Chains of both levels; the table feeds the scan simulation
measure-chains:
	@$(call measure_run,chains,10m,python3 scripts/measure/chains.py \
		--partition $(CHAIN_RESULTS)/6_final.odb --top $(TOP_RESULTS)/6_final.odb \
		--memh $(MEASURE_WORK)/chains.memh)

# Flat timing, one sta session a mode
FLAT_MODES = func shift capture bist
flat_settings = FLAT_TOP_NETLIST=$(TOP_RESULTS)/6_final.v \
	FLAT_PARTITION_NETLIST=$(CHAIN_RESULTS)/6_final.v \
	FLAT_TOP_SPEF=$(TOP_RESULTS)/6_final.spef \
	FLAT_PARTITION_SPEF=$(CHAIN_RESULTS)/6_final.spef \
	FLAT_PARTITION_COPIES="u_chain0 u_chain1 u_chain2 u_chain3" \
	FLAT_SLOW_LIBS="$(call kit_libs,SS) $(SRAM_LIBS)" \
	FLAT_FAST_LIBS="$(call kit_libs,FF) $(SRAM_LIBS)"

measure-flat: $(addprefix measure-flat-,$(FLAT_MODES))

measure-flat-%:
	@$(call measure_run,flat_$*,60m,env $(flat_settings) FLAT_MODE=$* \
		FLAT_SDC=constraints/csm_top_$*.sdc \
		sta -no_splash -threads $(MEASURE_THREADS) -exit scripts/measure/clock_tree.tcl)

# Cell models from the kit's Liberty
$(MEASURE_WORK)/cells.v: sim/gates/cell_models.py
	mkdir -p $(MEASURE_WORK)
	python3 sim/gates/cell_models.py $@ $(call kit_libs,SS)

# Scan shift through the 30 chains of the final netlists
SCAN_BUILD = $(MEASURE_WORK)/scan
measure-scan: $(MEASURE_WORK)/cells.v measure-chains
	@$(call measure_run,scan_build,30m,verilator --binary --timing -j $(MEASURE_THREADS) \
		-Wno-fatal -Wno-lint -Wno-style --top-module scan_shift_tb -GCHAINS=30 -Mdir $(SCAN_BUILD) \
		$(MEASURE_WORK)/cells.v $(SRAM_MODELS) $(CHAIN_RESULTS)/6_final.v $(TOP_RESULTS)/6_final.v \
		sim/scan/scan_dut_top.sv sim/scan/scan_shift_tb.sv)
	@$(call measure_run,scan,10m,$(SCAN_BUILD)/Vscan_shift_tb +table=$(MEASURE_WORK)/chains.memh)

# Four-state reset run on the RTL. Icarus parses no concurrent assertion
# and not every variable index into a packed array that the RTL uses, so
# Yosys elaborates the RTL, without its assertions, into plain Verilog
# first. Its two-way muxes pass an unknown select on as unknown, where an
# if in the RTL takes the else branch.
GATES_BUILD = $(MEASURE_WORK)/gates
measure-reset:
	@$(call measure_run,reset_elaborate,10m,sh -c '\
		python3 sim/gates/strip_assertions.py $(GATES_BUILD)/rtl $(RTL_FILES) && \
		yosys -q -p "read_slang --top csm_top $(patsubst rtl/%,$(GATES_BUILD)/rtl/%,$(RTL_FILES)) \
			sim/csm_kit_cells.sv $(SRAM_MODELS); hierarchy -top csm_top; proc; chformal -remove; \
			bwmuxmap; demuxmap; opt_clean; write_verilog -noattr $(GATES_BUILD)/csm_top_rtl.v" && \
		iverilog -g2012 -o $(GATES_BUILD)/reset_rtl.vvp -s csm_gates_tb \
			$(GATES_BUILD)/csm_top_rtl.v sim/gates/csm_gates_tb.sv')
	@$(call measure_run,reset,20m,vvp -n $(GATES_BUILD)/reset_rtl.vvp +run=reset)

# The same run on the final netlists of all levels
measure-reset-netlist: $(MEASURE_WORK)/cells.v
	@mkdir -p $(GATES_BUILD)
	@$(call measure_run,reset_netlist_build,20m,iverilog -g2012 -o $(GATES_BUILD)/reset_netlist.vvp \
		-s csm_gates_tb $(MEASURE_WORK)/cells.v $(SRAM_MODELS) \
		$(CHAIN_RESULTS)/6_final.v $(TOP_RESULTS)/6_final.v sim/gates/csm_gates_tb.sv)
	@$(call measure_run,reset_netlist,120m,vvp -n $(GATES_BUILD)/reset_netlist.vvp +run=reset)

# BIST started and read through the TAP, on the final netlists of all
# levels, from three random power-up states as in silicon
BIST_SEEDS = 1 2 3
bist_runs = for seed in $(BIST_SEEDS); do $(1) +run=bist +verilator+rand+reset+2 +verilator+seed+$$seed || \
	{ echo "FAIL bist from random start $$seed"; exit 1; }; done

measure-bist: $(MEASURE_WORK)/cells.v
	@mkdir -p $(GATES_BUILD)
	@$(call measure_run,bist_build,30m,verilator --binary --timing -j $(MEASURE_THREADS) \
		-Wno-fatal -Wno-lint -Wno-style --x-assign unique --x-initial unique \
		--top-module csm_gates_tb -Mdir $(GATES_BUILD)/bist_netlist \
		$(MEASURE_WORK)/cells.v $(SRAM_MODELS) $(CHAIN_RESULTS)/6_final.v $(TOP_RESULTS)/6_final.v \
		sim/gates/csm_gates_tb.sv)
	@$(call measure_run,bist,60m,sh -c '$(call bist_runs,$(GATES_BUILD)/bist_netlist/Vcsm_gates_tb)')

# The same run on the RTL, while the netlists are not there
measure-bist-rtl:
	@mkdir -p $(GATES_BUILD)
	@$(call measure_run,bist_rtl_build,20m,verilator --binary --timing -j $(MEASURE_THREADS) \
		-Wno-fatal -Wno-lint -Wno-style --x-assign unique --x-initial unique \
		--top-module csm_gates_tb -Mdir $(GATES_BUILD)/bist_rtl \
		$(RTL_FILES) sim/csm_kit_cells.sv $(SRAM_MODELS) sim/gates/csm_gates_tb.sv)
	@$(call measure_run,bist_rtl,10m,sh -c '$(call bist_runs,$(GATES_BUILD)/bist_rtl/Vcsm_gates_tb)')

# Each script and simulation fails on its bad input, for the stated reason
SELFTEST = $(MEASURE_WORK)/selftest
CASES = tests/cases/measure
expect_fail = mkdir -p $(SELFTEST) && \
	if timeout $(2) $(3) > $(SELFTEST)/$(1).log 2>&1; then \
		echo "FAIL selftest $(1): passed on its bad input"; exit 1; \
	elif ! grep -qF -- '$(4)' $(SELFTEST)/$(1).log; then \
		echo "FAIL selftest $(1): failed without '$(4)', see $(SELFTEST)/$(1).log"; exit 1; \
	else echo "selftest $(1): fails as expected"; fi

.PHONY: measure-selftest
measure-selftest: $(MEASURE_WORK)/cells.v
	@python3 $(CASES)/make_netlists.py $(SELFTEST)/cases
	@$(call expect_fail,cells,5m,python3 scripts/measure/cells.py \
		--partition $(CASES)/cells/bad.def --utilization $(CASES)/cells/bad.def,partition has 10 cells)
	@$(call expect_fail,utilization,5m,python3 scripts/measure/cells.py \
		--utilization $(CASES)/cells/bad.def,utilization 12.00% is not within)
	@$(call expect_fail,vt_share,5m,python3 scripts/measure/vt_share.py \
		$(CASES)/cells/bad.def,has 40.00% SLVT cells)
	@$(call expect_fail,hold_buffers,5m,python3 scripts/measure/hold_buffers.py \
		$(CASES)/cells/bad.def,hold buffers take 31.25% of the cell area)
	@$(call expect_fail,chains_lockup,5m,python3 scripts/measure/chains.py \
		--partition $(CASES)/chains/bad.def,no lockup between g0 (clk) and g1 (hclk))
	@$(call expect_fail,chains_end,5m,python3 scripts/measure/chains.py \
		--partition $(CASES)/chains/bad.def,chain 1: the chain does not end on a lockup latch)
	@$(call expect_fail,chains_balance,5m,python3 scripts/measure/chains.py \
		--partition $(CASES)/chains/bad.def,chains of 2 to 3 flops are not within 5%)
	@$(call expect_fail,chains_loose,5m,python3 scripts/measure/chains.py \
		--partition $(CASES)/chains/bad.def,1 scan flops are on no chain)
	@$(call expect_fail,clock_tree,5m,env $(flat_settings) \
		FLAT_TOP_NETLIST=$(SELFTEST)/cases/clock_tree/top.v \
		FLAT_PARTITION_NETLIST=$(SELFTEST)/cases/clock_tree/partition.v \
		FLAT_TOP_SPEF=$(SELFTEST)/cases/clock_tree/top.spef \
		FLAT_PARTITION_SPEF=$(SELFTEST)/cases/clock_tree/partition.spef \
		FLAT_MODE=func FLAT_SDC=$(CASES)/clock_tree/constraints.sdc \
		sta -no_splash -exit scripts/measure/clock_tree.tcl,is over 595 ps)
	@$(call expect_fail,clock_tree_missing,5m,env $(flat_settings) \
		FLAT_TOP_NETLIST=$(CASES)/clock_tree/missing.v FLAT_MODE=func FLAT_SDC=$(CASES)/clock_tree/constraints.sdc \
		sta -no_splash -exit scripts/measure/clock_tree.tcl,cannot read $(CASES)/clock_tree/missing.v)
	@$(call expect_fail,clock_tree_no_spef,5m,env $(flat_settings) \
		FLAT_TOP_NETLIST=$(SELFTEST)/cases/clock_tree/top.v \
		FLAT_PARTITION_NETLIST=$(SELFTEST)/cases/clock_tree/partition.v \
		FLAT_TOP_SPEF=$(CASES)/clock_tree/missing.spef \
		FLAT_PARTITION_SPEF=$(SELFTEST)/cases/clock_tree/partition.spef \
		FLAT_MODE=func FLAT_SDC=$(CASES)/clock_tree/constraints.sdc \
		sta -no_splash -exit scripts/measure/clock_tree.tcl,cannot read $(CASES)/clock_tree/missing.spef)
	@$(call expect_fail,scan,10m,sh -c 'verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style \
		--top-module scan_shift_tb -GCHAINS=6 -Mdir $(SELFTEST)/scan $(MEASURE_WORK)/cells.v \
		$(SELFTEST)/cases/scan/csm_chain.v sim/scan/scan_dut_chain.sv sim/scan/scan_shift_tb.sv > /dev/null && \
		$(SELFTEST)/scan/Vscan_shift_tb +table=$(CASES)/scan/chains.memh',FAIL chain 2: the pattern comes out after 2 cycles with the wrong polarity)
	@$(call expect_fail,reset,5m,sh -c 'iverilog -g2012 -o $(SELFTEST)/reset.vvp -s csm_gates_tb \
		$(CASES)/gates/csm_top_unreset.sv sim/gates/csm_gates_tb.sv && \
		vvp -n $(SELFTEST)/reset.vvp +run=reset',det_valid unknown in)
	@$(call expect_fail,bist,20m,sh -c 'verilator --binary --timing -j $(MEASURE_THREADS) -Wno-fatal -Wno-lint \
		-Wno-style --top-module csm_gates_tb -Mdir $(SELFTEST)/bist $(RTL_FILES) sim/csm_kit_cells.sv \
		$(CASES)/gates/fakeram7_256x32_stuck.sv sim/fakeram7_256x256.sv sim/gates/csm_gates_tb.sv > /dev/null && \
		$(SELFTEST)/bist/Vcsm_gates_tb +run=bist',fail map 0ffffffff)
	@$(call expect_fail,bist_instant,10m,sh -c 'verilator --binary --timing -j $(MEASURE_THREADS) -Wno-fatal -Wno-lint \
		-Wno-style --top-module csm_gates_tb -Mdir $(SELFTEST)/bist_instant rtl/csm_pkg.sv rtl/csm_sync.sv rtl/csm_tap.sv \
		$(CASES)/gates/csm_top_instant_bist.sv sim/gates/csm_gates_tb.sv > /dev/null && \
		$(SELFTEST)/bist_instant/Vcsm_gates_tb +run=bist',done without a poll that saw it busy)
	@echo "PASS measure-selftest"
