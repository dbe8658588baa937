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
	measure-scan measure-reset measure-reset-netlist measure-bist measure-bist-rtl measure-capture

measure: measure-cells measure-vt measure-hold measure-chains measure-flat \
	measure-scan measure-reset measure-reset-netlist measure-bist measure-capture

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

# Chains of both levels
measure-chains:
	@$(call measure_run,chains,10m,python3 scripts/measure/chains.py \
		--partition $(CHAIN_RESULTS)/6_final.odb --top $(TOP_RESULTS)/6_final.odb)

# Flat timing, one sta session a mode
FLAT_MODES = func shift capture bist
flat_settings = FLAT_DESIGN=csm_top FLAT_TOP_NETLIST=$(TOP_RESULTS)/6_final.v \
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

# Test descriptions for the test group, from the final databases: each
# level's chains in shift order, STIL of its scan procedures with a chain
# test, and STIL of the BIST run through the TAP. The scan and BIST
# simulations below replay these files.
TEST_HANDOFF ?= $(CURDIR)/build/handoff/test
TEST_SCRIPTS = scripts/test_description
SHIFT_PERIOD = 10000
SHIFT_TIMING = --shift-period $(SHIFT_PERIOD) --shift-rise 6500 --shift-fall 9500 --shift-strobe 5000
CAPTURE_PERIODS = --capture-period clk=909 --capture-period hclk=2500 --capture-period tck=20000
TCK_TIMING = --tck-period 20000 --tck-rise 12500 --tck-fall 19500 --tck-strobe 10000
FREE_CLOCKS = --free-running clk=909 --free-running hclk=2500
TAP_RTL = rtl/csm_pkg.sv rtl/csm_tap.sv

.PHONY: test-descriptions
test-descriptions:
	@mkdir -p $(TEST_HANDOFF)
	@$(call measure_run,descriptions,10m,sh -c '\
		python3 $(TEST_SCRIPTS)/scan_chains.py $(CHAIN_RESULTS)/6_final.odb \
			--output $(TEST_HANDOFF)/csm_chain_chains.txt && \
		python3 $(TEST_SCRIPTS)/scan_chains.py $(TOP_RESULTS)/6_final.odb \
			--partition-chains $(TEST_HANDOFF)/csm_chain_chains.txt --output $(TEST_HANDOFF)/csm_top_chains.txt && \
		python3 $(TEST_SCRIPTS)/scan_stil.py $(CHAIN_RESULTS)/6_final.odb --chains $(TEST_HANDOFF)/csm_chain_chains.txt \
			$(SHIFT_TIMING) $(CAPTURE_PERIODS) --output $(TEST_HANDOFF)/csm_chain_scan.stil && \
		python3 $(TEST_SCRIPTS)/scan_stil.py $(TOP_RESULTS)/6_final.odb --chains $(TEST_HANDOFF)/csm_top_chains.txt \
			$(SHIFT_TIMING) $(CAPTURE_PERIODS) --output $(TEST_HANDOFF)/csm_top_scan.stil && \
		python3 $(TEST_SCRIPTS)/bist_stil.py $(TOP_RESULTS)/6_final.odb --partition $(CHAIN_RESULTS)/6_final.odb \
			--rtl $(TAP_RTL) $(TCK_TIMING) $(FREE_CLOCKS) --output $(TEST_HANDOFF)/csm_top_bist.stil')
	@ls -l $(TEST_HANDOFF)

# Scan through every chain of each level's final netlist: the chain test
# of the level's STIL replayed at its ports, and every cell and lockup of
# its chain description checked after each load
REPLAY_TB = sim/scan/stil_replay_tb.sv
replay_build = verilator --binary --timing -j $(MEASURE_THREADS) -Wno-fatal -Wno-lint -Wno-style \
	--timescale 1ps/1ps --top-module stil_replay_tb -Mdir $(1) +incdir+$(2)
scan_design_chain = csm_chain
scan_design_top = csm_top
scan_netlists_chain = $(CHAIN_RESULTS)/6_final.v
scan_netlists_top = $(CHAIN_RESULTS)/6_final.v $(TOP_RESULTS)/6_final.v
scan_vectors = python3 $(TEST_SCRIPTS)/stil_replay.py $(TEST_HANDOFF)/$(scan_design_$(1))_scan.stil \
	--design $(scan_design_$(1)) --chains $(TEST_HANDOFF)/$(scan_design_$(1))_chains.txt --output $(2)
scan_sources = $(MEASURE_WORK)/cells.v $(SRAM_MODELS) $(scan_netlists_$(1)) $(REPLAY_TB)

measure-scan: measure-scan-chain measure-scan-top

measure-scan-%: $(MEASURE_WORK)/cells.v test-descriptions
	@$(call measure_run,scan_$*_vectors,10m,$(call scan_vectors,$*,$(MEASURE_WORK)/scan_$*))
	@$(call measure_run,scan_$*_build,60m,$(call replay_build,$(MEASURE_WORK)/scan_$*/obj,$(MEASURE_WORK)/scan_$*) \
		$(call scan_sources,$*))
	@$(call measure_run,scan_$*,10m,$(MEASURE_WORK)/scan_$*/obj/Vstil_replay_tb \
		+events=$(MEASURE_WORK)/scan_$*/events.memh +cells=$(MEASURE_WORK)/scan_$*/probe_expect.memh)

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

# BIST started and read through the TAP by the vectors of the BIST STIL, on
# the final netlists of all levels, from three random power-up states as
# in silicon
BIST_SEEDS = 1 2 3
BIST_VECTORS = $(MEASURE_WORK)/bist_vectors
bist_vectors = python3 $(TEST_SCRIPTS)/stil_replay.py $(TEST_HANDOFF)/csm_top_bist.stil --design csm_top \
	--output $(BIST_VECTORS)
bist_runs = for seed in $(BIST_SEEDS); do $(1) +events=$(BIST_VECTORS)/events.memh \
	+verilator+rand+reset+2 +verilator+seed+$$seed || { echo "FAIL bist from random start $$seed"; exit 1; }; done

measure-bist: $(MEASURE_WORK)/cells.v test-descriptions
	@mkdir -p $(GATES_BUILD)
	@$(call measure_run,bist_vectors,10m,$(bist_vectors))
	@$(call measure_run,bist_build,30m,$(call replay_build,$(GATES_BUILD)/bist_netlist,$(BIST_VECTORS)) \
		--x-assign unique --x-initial unique \
		$(MEASURE_WORK)/cells.v $(SRAM_MODELS) $(CHAIN_RESULTS)/6_final.v $(TOP_RESULTS)/6_final.v $(REPLAY_TB))
	@$(call measure_run,bist,60m,sh -c '$(call bist_runs,$(GATES_BUILD)/bist_netlist/Vstil_replay_tb)')

# The same vectors on the RTL, which also counts the core cycles of the run
measure-bist-rtl: test-descriptions
	@mkdir -p $(GATES_BUILD)
	@$(call measure_run,bist_vectors,10m,$(bist_vectors))
	@$(call measure_run,bist_rtl_build,20m,$(call replay_build,$(GATES_BUILD)/bist_rtl,$(BIST_VECTORS)) \
		--x-assign unique --x-initial unique -DBUSY_SIGNAL=u_design.u_mbist_ctrl.mbist_busy -DBUSY_CLOCK=u_design.clk \
		$(RTL_FILES) sim/csm_kit_cells.sv $(SRAM_MODELS) $(REPLAY_TB))
	@$(call measure_run,bist_rtl,10m,sh -c '$(call bist_runs,$(GATES_BUILD)/bist_rtl/Vstil_replay_tb)')

# Capture procedures of each level's STIL on its final netlist: seeded
# loads through the chains, the procedure's launch and capture pulses of one
# clock, and the unload, with every scan cell compared with the RTL loaded
# with the same state through the chain description and given the same
# inputs and pulses. The RTL is the Yosys elaboration of measure-reset,
# flattened so that every register is set and read by name, and runs
# four-state in Icarus, one run a pattern from an unknown state. The
# netlist runs in Verilator from two random power-up states.
CAPTURE_PATTERNS = 4
CAPTURE_SEED = 1
CAPTURE_SEEDS = 1 2
CAPTURE_WORK = $(MEASURE_WORK)/capture
# $(1) folder, $(2) RTL files, $(3) top module. Every flop is kept, since
# synthesis keeps a flop that drives a port of its module, where the flat
# RTL sees no load. The state encoding that synthesis's fsm pass chooses is
# written from a copy that goes through synthesis's steps up to that pass,
# so that a state machine encoded again is loaded in one of its states.
# The synthesis that finds flops which the netlist lacks leaves out the
# SRAM models' arrays, which reach only their read registers and would
# take a quarter of a million flops at the top.
capture_elaborate = python3 sim/gates/strip_assertions.py $(1)/rtl $(2) && \
	yosys -q -p "read_slang --top $(3) $(addprefix $(1)/rtl/,$(notdir $(2))) sim/csm_kit_cells.sv $(SRAM_MODELS); \
		hierarchy -top $(3); proc; chformal -remove; fsm_detect; flatten; bwmuxmap; demuxmap; \
		design -save elaborated; opt_expr; opt_clean; opt -nodffe -nosdff; \
		fsm -nomap -encfile $(1)/rtl_state_encoding.txt; design -load elaborated; \
		setattr -set keep 1 t:\$$dff; opt_clean; write_verilog -noattr $(1)/rtl.v; write_json $(1)/rtl.json; \
		setattr -unset keep; memory_collect; delete t:\$$mem_v2 n:*u_macro.mem %i; \
		synth -run coarse:; opt -full; write_json $(1)/rtl_optimized.json"
# $(1) STIL, $(2) chain description, $(3) folder with the elaborated RTL, $(4) design
capture_rtl = python3 $(TEST_SCRIPTS)/capture_patterns.py prepare $(1) --chains $(2) --rtl $(3)/rtl.v \
		--rtl-json $(3)/rtl.json --rtl-optimized $(3)/rtl_optimized.json \
		--state-encoding $(3)/rtl_state_encoding.txt --design $(4) \
		--patterns $(CAPTURE_PATTERNS) --seed $(CAPTURE_SEED) --output $(3) && \
	iverilog -g2012 -I$(3) -o $(3)/rtl.vvp -s capture_rtl_tb $(3)/rtl.v tb/capture_rtl_tb.sv && \
	for pattern in $$(seq 0 $$(($$(cat $(3)/pattern_count) - 1))); do \
		vvp -n $(3)/rtl.vvp +data=$(3) +pattern=$$pattern > /dev/null || exit 1; done && \
	python3 $(TEST_SCRIPTS)/capture_patterns.py stil --prepared $(3) --output $(3)/capture.stil && \
	python3 $(TEST_SCRIPTS)/stil_replay.py $(3)/capture.stil --design $(4) --chains $(2) --output $(3)/replay
capture_handoff = $(TEST_HANDOFF)/$(scan_design_$(1))
capture_build = verilator --binary --timing -j $(MEASURE_THREADS) -Wno-fatal -Wno-lint -Wno-style \
	--timescale 1ps/1ps --top-module capture_replay_tb -Mdir $(1)/obj +incdir+$(1)/replay \
	--x-assign unique --x-initial unique $(MEASURE_WORK)/cells.v $(SRAM_MODELS) $(2) tb/capture_replay_tb.sv
capture_netlist = for seed in $(CAPTURE_SEEDS); do $(1)/obj/Vcapture_replay_tb +events=$(1)/replay/events.memh \
	+cells=$(1)/replay/probe_expect.memh +results=$(1)/netlist_$$seed.txt \
	+verilator+rand+reset+2 +verilator+seed+$$seed || exit 1; done
capture_compare = python3 $(TEST_SCRIPTS)/capture_patterns.py compare --prepared $(1) \
	$(foreach seed,$(CAPTURE_SEEDS),$(1)/netlist_$(seed).txt)

.PHONY: measure-capture capture-selftest
measure-capture: measure-capture-chain measure-capture-top

# The elaboration takes about 15 minutes at the top, so its results are
# kept until the RTL changes. Make would delete them after the run as
# intermediate files of the pattern rules.
.PRECIOUS: $(CAPTURE_WORK)/%/rtl_optimized.json $(CAPTURE_WORK)/%/rtl_state_encoding.txt
$(CAPTURE_WORK)/%/rtl_optimized.json $(CAPTURE_WORK)/%/rtl_state_encoding.txt: $(RTL_FILES) sim/csm_kit_cells.sv $(SRAM_MODELS)
	@mkdir -p $(@D)
	@$(call measure_run,capture_$*_elaborate,60m,sh -c '$(call capture_elaborate,$(@D),$(RTL_FILES),$(scan_design_$*))')

measure-capture-%: $(MEASURE_WORK)/cells.v test-descriptions $(CAPTURE_WORK)/%/rtl_optimized.json \
		$(CAPTURE_WORK)/%/rtl_state_encoding.txt
	@$(call measure_run,capture_$*_rtl,30m,sh -c '$(call capture_rtl,$(call capture_handoff,$*)_scan.stil,$(call capture_handoff,$*)_chains.txt,$(CAPTURE_WORK)/$*,$(scan_design_$*))')
	@$(call measure_run,capture_$*_build,60m,$(call capture_build,$(CAPTURE_WORK)/$*,$(scan_netlists_$*)))
	@$(call measure_run,capture_$*_netlist,30m,sh -c '$(call capture_netlist,$(CAPTURE_WORK)/$*)')
	@$(call measure_run,capture_$*,10m,$(call capture_compare,$(CAPTURE_WORK)/$*))

# The capture check on the two-chain case of the description generators,
# with an RTL of its own: it must pass with the chain description traced
# from the case and fail with one in which a cell is out of place
CAPTURE_CASES = tests/cases/capture
CAPTURE_SELFTEST = $(MEASURE_WORK)/capture_selftest
capture_case_stil = python3 $(TEST_SCRIPTS)/scan_stil.py $(CAPTURE_SELFTEST)/small.odb --chains $(1) \
	$(SHIFT_TIMING) $(CAPTURE_PERIODS) --output $(CAPTURE_SELFTEST)/$(2).stil
capture_case = $(call capture_elaborate,$(CAPTURE_SELFTEST)/$(1),$(CAPTURE_CASES)/scan_case.sv,scan_case) && \
	$(call capture_rtl,$(CAPTURE_SELFTEST)/$(1).stil,$(2),$(CAPTURE_SELFTEST)/$(1),scan_case) && \
	$(call capture_build,$(CAPTURE_SELFTEST)/$(1),tests/cases/test_description/small.v) > /dev/null && \
	$(call capture_netlist,$(CAPTURE_SELFTEST)/$(1)) && $(call capture_compare,$(CAPTURE_SELFTEST)/$(1))

# The state machine case, from a netlist of its own in $(CAPTURE_CASES)
# named $(1), whose state synthesis encoded one-hot
state_case = FLOW_HOME=$(FLOW_HOME) CASE_NETLIST=$(CAPTURE_CASES)/$(1).v CASE_TOP=state_case \
		CASE_DATABASE=$(CAPTURE_SELFTEST)/$(1).odb openroad -no_init -no_splash -exit $(TEST_SCRIPTS)/netlist_database.tcl && \
	python3 $(TEST_SCRIPTS)/scan_chains.py $(CAPTURE_SELFTEST)/$(1).odb --output $(CAPTURE_SELFTEST)/$(1)_chains.txt && \
	python3 $(TEST_SCRIPTS)/scan_stil.py $(CAPTURE_SELFTEST)/$(1).odb --chains $(CAPTURE_SELFTEST)/$(1)_chains.txt \
		$(SHIFT_TIMING) $(CAPTURE_PERIODS) --output $(CAPTURE_SELFTEST)/$(1).stil && \
	$(call capture_elaborate,$(CAPTURE_SELFTEST)/$(1),$(CAPTURE_CASES)/state_case.sv,state_case) && \
	$(call capture_rtl,$(CAPTURE_SELFTEST)/$(1).stil,$(CAPTURE_SELFTEST)/$(1)_chains.txt,$(CAPTURE_SELFTEST)/$(1),state_case) && \
	$(call capture_build,$(CAPTURE_SELFTEST)/$(1),$(CAPTURE_CASES)/$(1).v) > /dev/null && \
	$(call capture_netlist,$(CAPTURE_SELFTEST)/$(1)) && $(call capture_compare,$(CAPTURE_SELFTEST)/$(1))

capture-selftest: $(MEASURE_WORK)/cells.v
	@mkdir -p $(CAPTURE_SELFTEST)
	@FLOW_HOME=$(FLOW_HOME) CASE_NETLIST=tests/cases/test_description/small.v CASE_TOP=scan_case \
		CASE_DATABASE=$(CAPTURE_SELFTEST)/small.odb openroad -no_init -no_splash -exit $(TEST_SCRIPTS)/netlist_database.tcl \
		> $(CAPTURE_SELFTEST)/database.log 2>&1 && \
		python3 $(TEST_SCRIPTS)/scan_chains.py $(CAPTURE_SELFTEST)/small.odb --output $(CAPTURE_SELFTEST)/small_chains.txt \
		>> $(CAPTURE_SELFTEST)/database.log 2>&1 && \
		$(call capture_case_stil,$(CAPTURE_SELFTEST)/small_chains.txt,small) >> $(CAPTURE_SELFTEST)/database.log 2>&1 && \
		$(call capture_case_stil,$(CAPTURE_CASES)/moved_chains.txt,moved) >> $(CAPTURE_SELFTEST)/database.log 2>&1 || \
		{ echo "FAIL capture-selftest: no STIL of the case, see $(CAPTURE_SELFTEST)/database.log"; exit 1; }
	@sh -c '$(call capture_case,small,$(CAPTURE_SELFTEST)/small_chains.txt)' > $(CAPTURE_SELFTEST)/small.log 2>&1 && \
		grep -q "PASS capture of scan_case" $(CAPTURE_SELFTEST)/small.log || \
		{ echo "FAIL capture-selftest: the small case does not pass, see $(CAPTURE_SELFTEST)/small.log"; exit 1; }
	@echo "capture-selftest: the small case passes"
	@$(call expect_fail,capture_moved,20m,sh -c '$(call capture_case,moved,$(CAPTURE_CASES)/moved_chains.txt)',FAIL netlist_1.txt capture 0 (capture_clk): chain 1 position 1 h3 holds 0$(comma) RTL h3 gives 1)
	@sh -c '$(call state_case,state_case)' > $(CAPTURE_SELFTEST)/state_case.log 2>&1 && \
		grep -q "PASS capture of state_case" $(CAPTURE_SELFTEST)/state_case.log || \
		{ echo "FAIL capture-selftest: the state machine case does not pass, see $(CAPTURE_SELFTEST)/state_case.log"; exit 1; }
	@echo "capture-selftest: the state machine case passes"
	@$(call expect_fail,capture_state_swapped,20m,sh -c '$(call state_case,state_swapped)',FAIL netlist_1.txt capture 0 (capture_clk): chain 0 position 2 state[1]$$_DFF_P_ holds 1$(comma) RTL state through the encoding gives 0)
	@: > $(CAPTURE_SELFTEST)/no_encoding.txt
	@$(call expect_fail,capture_state_unencoded,5m,python3 $(TEST_SCRIPTS)/capture_patterns.py prepare \
		$(CAPTURE_SELFTEST)/state_case.stil --chains $(CAPTURE_SELFTEST)/state_case_chains.txt \
		--rtl $(CAPTURE_SELFTEST)/state_case/rtl.v --rtl-json $(CAPTURE_SELFTEST)/state_case/rtl.json \
		--rtl-optimized $(CAPTURE_SELFTEST)/state_case/rtl_optimized.json \
		--state-encoding $(CAPTURE_SELFTEST)/no_encoding.txt --design state_case \
		--output $(CAPTURE_SELFTEST)/state_unencoded,the netlist holds state bits [2]$(comma) past the end of the register)
	@echo "PASS capture-selftest"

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
measure-selftest: $(MEASURE_WORK)/cells.v capture-selftest
	@python3 $(CASES)/make_netlists.py $(SELFTEST)/cases
	@$(call expect_fail,cells,5m,python3 scripts/measure/cells.py \
		--partition $(CASES)/cells/bad.def --utilization $(CASES)/cells/bad.def,partition has 10 cells)
	@$(call expect_fail,cells_spares,5m,python3 scripts/measure/cells.py \
		--partition $(CASES)/cells/spares.def,partition has 10 cells (7 spare cells apart))
	@$(call expect_fail,utilization,5m,python3 scripts/measure/cells.py \
		--utilization $(CASES)/cells/bad.def,utilization 12.00% is not within)
	@$(call expect_fail,vt_share,5m,python3 scripts/measure/vt_share.py \
		$(CASES)/cells/bad.def,has 40.00% SLVT cells)
	@$(call expect_fail,hold_buffers,5m,python3 scripts/measure/hold_buffers.py \
		$(CASES)/cells/bad.def,hold buffers take 31.25% of the cell area)
	@$(call expect_fail,hold_buffers_eco,5m,python3 scripts/measure/hold_buffers.py \
		$(CASES)/cells/eco_hold.def,hold buffers take 29.79% of the cell area)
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
	@$(call expect_fail,reset,5m,sh -c 'iverilog -g2012 -o $(SELFTEST)/reset.vvp -s csm_gates_tb \
		$(CASES)/gates/csm_top_unreset.sv sim/gates/csm_gates_tb.sv && \
		vvp -n $(SELFTEST)/reset.vvp +run=reset',det_valid unknown in)
	@echo "PASS measure-selftest"

# The description generators and the replay fail on their bad inputs, after
# a small two-chain case has passed the whole way. The BIST cases replay the
# BIST STIL of the final databases on the RTL with every partition SRAM
# stuck, with one partition SRAM and one profile SRAM stuck (each must fail
# at its own bit of the fail map and nowhere else), and on a top whose BIST
# reports done at once.
TEST_CASES = tests/cases/test_description
comma := ,
TEST_SELFTEST = $(MEASURE_WORK)/test_selftest
case_database = FLOW_HOME=$(FLOW_HOME) CASE_NETLIST=$(TEST_CASES)/$(1).v CASE_TOP=scan_case \
	CASE_DATABASE=$(TEST_SELFTEST)/$(1).odb openroad -no_init -no_splash -exit $(TEST_SCRIPTS)/netlist_database.tcl
case_stil = python3 $(TEST_SCRIPTS)/scan_stil.py $(TEST_SELFTEST)/small.odb --chains $(1) \
	$(SHIFT_TIMING) $(CAPTURE_PERIODS) --output $(2)
case_replay = python3 $(TEST_SCRIPTS)/stil_replay.py $(TEST_SELFTEST)/$(1).stil --design scan_case \
	--chains $(2) --output $(TEST_SELFTEST)/$(1) && \
	$(call replay_build,$(TEST_SELFTEST)/$(1)/obj,$(TEST_SELFTEST)/$(1)) $(MEASURE_WORK)/cells.v $(TEST_CASES)/small.v $(REPLAY_TB) && \
	$(TEST_SELFTEST)/$(1)/obj/Vstil_replay_tb +events=$(TEST_SELFTEST)/$(1)/events.memh \
		+cells=$(TEST_SELFTEST)/$(1)/probe_expect.memh

.PHONY: test-selftest
test-selftest: $(MEASURE_WORK)/cells.v test-descriptions
	@mkdir -p $(TEST_SELFTEST)
	@$(call case_database,small) > $(TEST_SELFTEST)/small_database.log 2>&1 || \
		{ echo "FAIL test-selftest: no database of $(TEST_CASES)/small.v, see $(TEST_SELFTEST)/small_database.log"; exit 1; }
	@$(call case_database,broken) > $(TEST_SELFTEST)/broken_database.log 2>&1 || \
		{ echo "FAIL test-selftest: no database of $(TEST_CASES)/broken.v, see $(TEST_SELFTEST)/broken_database.log"; exit 1; }
	@sh -c 'python3 $(TEST_SCRIPTS)/scan_chains.py $(TEST_SELFTEST)/small.odb --output $(TEST_SELFTEST)/small_chains.txt && \
		$(call case_stil,$(TEST_SELFTEST)/small_chains.txt,$(TEST_SELFTEST)/small.stil) && \
		$(call case_replay,small,$(TEST_SELFTEST)/small_chains.txt)' > $(TEST_SELFTEST)/small.log 2>&1 && \
		grep -q "STIL REPLAY PASS" $(TEST_SELFTEST)/small.log || \
		{ echo "FAIL test-selftest: the small case does not pass, see $(TEST_SELFTEST)/small.log"; exit 1; }
	@echo "test-selftest: the small case passes"
	@$(call expect_fail,chains_broken,5m,python3 $(TEST_SCRIPTS)/scan_chains.py $(TEST_SELFTEST)/broken.odb \
		--output $(TEST_SELFTEST)/broken_chains.txt,the chain meets u_gate/Y (NAND2xp33_ASAP7_75t_R))
	@$(call expect_fail,stil_length,5m,$(call case_stil,$(TEST_CASES)/bad_length_chains.txt,$(TEST_SELFTEST)/bad.stil),chain 1 has length 5 but lists 4 flops)
	@$(call expect_fail,bist_ports,5m,python3 $(TEST_SCRIPTS)/bist_stil.py $(TEST_SELFTEST)/small.odb \
		--partition $(TEST_SELFTEST)/small.odb --rtl $(TAP_RTL) $(TCK_TIMING) $(FREE_CLOCKS) \
		--output $(TEST_SELFTEST)/bad_bist.stil,scan_case has no port tck)
	@$(call expect_fail,replay_cells,5m,python3 $(TEST_SCRIPTS)/stil_replay.py $(TEST_SELFTEST)/small.stil \
		--design scan_case --chains $(TEST_CASES)/swapped_chains.txt \
		--output $(TEST_SELFTEST)/mismatch,chain 0 position 1: the STIL has f1 at polarity 0$(comma) the description f2 at 0)
	@$(call expect_fail,scan_order,10m,sh -c '$(call case_stil,$(TEST_CASES)/swapped_chains.txt,$(TEST_SELFTEST)/swapped.stil) && \
		$(call case_replay,swapped,$(TEST_CASES)/swapped_chains.txt)',FAIL after load 2: chain 0 position 1 f2 holds)
	@$(call measure_run,test_selftest_vectors,10m,$(bist_vectors))
	@$(call expect_fail,bist_stuck,20m,sh -c '$(call replay_build,$(TEST_SELFTEST)/bist_stuck,$(BIST_VECTORS)) \
		$(RTL_FILES) sim/csm_kit_cells.sv tests/cases/measure/gates/fakeram7_256x32_stuck.sv sim/fakeram7_256x256.sv \
		$(REPLAY_TB) > /dev/null && $(TEST_SELFTEST)/bist_stuck/Vstil_replay_tb +events=$(BIST_VECTORS)/events.memh',bit 3: fail of u_chain0/g_sram[0].u_sram/u_macro)
	@$(call expect_fail,bist_map,20m,sh -c '$(call replay_build,$(TEST_SELFTEST)/bist_map,$(BIST_VECTORS)) \
		$(RTL_FILES) sim/csm_kit_cells.sv $(TEST_CASES)/fakeram7_256x32_one_stuck.sv $(TEST_CASES)/fakeram7_256x256_one_stuck.sv \
		$(REPLAY_TB) > /dev/null && $(TEST_SELFTEST)/bist_map/Vstil_replay_tb +events=$(BIST_VECTORS)/events.memh',bit 24: fail of u_chain2/g_sram[5].u_sram/u_macro)
	@$(call expect_fail,bist_map_profile,5m,$(TEST_SELFTEST)/bist_map/Vstil_replay_tb +events=$(BIST_VECTORS)/events.memh,bit 37: fail of u_profile/g_sram[2].u_sram/u_macro)
	@$(call expect_fail,bist_map_only,5m,$(TEST_SELFTEST)/bist_map/Vstil_replay_tb +events=$(BIST_VECTORS)/events.memh,STIL REPLAY FAIL: 2 mismatches)
	@$(call expect_fail,bist_instant,10m,sh -c '$(call replay_build,$(TEST_SELFTEST)/bist_instant,$(BIST_VECTORS)) \
		rtl/csm_pkg.sv rtl/csm_sync.sv rtl/csm_tap.sv tests/cases/measure/gates/csm_top_instant_bist.sv \
		$(REPLAY_TB) > /dev/null && $(TEST_SELFTEST)/bist_instant/Vstil_replay_tb +events=$(BIST_VECTORS)/events.memh',MBIST_STATUS while the run is busy$(comma) bit 0: busy)
	@echo "PASS test-selftest"
