# Partition unit test, lint and generic synthesis of csm_chain.
# Run from the repository root: make -f tests/chain/Makefile <target>

# CSM_LANES=2 or 4 builds that width, empty the package's default
CSM_LANES ?=
BUILD := build/chain/lanes-$(or $(CSM_LANES),default)
THREADS := 4
export TMPDIR ?= /tmp
DEFINES := $(if $(CSM_LANES),+define+CSM_LANES=$(CSM_LANES))
SLANG_DEFINES := $(if $(CSM_LANES),-D CSM_LANES=$(CSM_LANES))

RTL := rtl/csm_pkg.sv rtl/csm_clock_gate.sv rtl/csm_sram_256x32.sv rtl/csm_agu.sv \
	rtl/csm_bank_xbar.sv rtl/csm_twiddle_rom.sv rtl/csm_multiplier.sv rtl/csm_fft.sv \
	rtl/csm_extend.sv rtl/csm_ingest.sv rtl/csm_noise.sv rtl/csm_divider.sv \
	rtl/csm_window.sv rtl/csm_exchange.sv rtl/csm_egress.sv rtl/csm_chain_ctrl.sv \
	rtl/csm_chain_mbist.sv rtl/csm_chain.sv
SIM := sim/fakeram7_256x32.sv sim/csm_kit_cells.sv

# Kit cells stay black boxes in synthesis
FLOW_HOME ?= /opt/orfs/flow
FAKERAM_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_256x32.lib
SEQ_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib
BLACKBOXES := --blackboxed-module fakeram7_256x32 --blackboxed-module ICGx1_ASAP7_75t_R

.PHONY: all vectors check-vectors twiddle-check lint run stress margin xbar random divider synth
all: check-vectors twiddle-check lint run stress margin xbar random divider synth

vectors:
	python3 tests/chain/make_vectors.py

check-vectors:
	python3 tests/chain/make_vectors.py --check

twiddle-check:
	python3 scripts/csm_twiddle_rom.py --check

lint:
	verilator --lint-only -Wall $(DEFINES) --top-module csm_chain tests/chain/lint.vlt $(RTL) $(SIM)

$(BUILD)/unit/Vtb_chain: $(RTL) $(SIM) tests/chain/tb_chain.sv
	mkdir -p $(BUILD)
	verilator --binary --timing --assert -j $(THREADS) --threads 1 -Wno-fatal $(DEFINES) \
		--top-module tb_chain -Mdir $(BUILD)/unit tests/chain/tb_chain.sv $(RTL) $(SIM) \
		> $(BUILD)/unit.build.log 2>&1 || (tail -40 $(BUILD)/unit.build.log; exit 1)

run: $(BUILD)/unit/Vtb_chain
	$(BUILD)/unit/Vtb_chain | tee $(BUILD)/unit.log
	grep -q "CHAIN UNIT PASS" $(BUILD)/unit.log

stress: $(BUILD)/unit/Vtb_chain
	$(BUILD)/unit/Vtb_chain +stress +verilator+seed+7 | tee $(BUILD)/stress.log
	grep -q "CHAIN UNIT PASS" $(BUILD)/stress.log

# READ answers one cycle sooner than the engine gives them must overflow the
# answer register: the credit rule at two lanes has no cycle to spare
margin: $(BUILD)/unit/Vtb_chain
	$(BUILD)/unit/Vtb_chain +read_cycles=6 > $(BUILD)/margin.log 2>&1; \
	if grep -q "^lanes: 4" $(BUILD)/margin.log; then \
		echo "margin: four lanes leave four cycles of margin, not run"; exit 0; \
	fi; \
	if grep -q "CHAIN UNIT PASS" $(BUILD)/margin.log; then \
		echo "margin: READ answers after 6 cycles passed"; exit 1; \
	fi; \
	grep -m1 -i "answer_room" $(BUILD)/margin.log || { echo "margin: no answer_room failure"; tail -5 $(BUILD)/margin.log; exit 1; }; \
	echo "margin: READ answers after 6 cycles overflow the answer register, after 7 they pass (run)"

# The crossbar's assertions pass on legal requests and fire on a read and a
# write of one set, and on a request while BIST holds the collars
$(BUILD)/xbar/Vtb_xbar: rtl/csm_pkg.sv rtl/csm_clock_gate.sv rtl/csm_agu.sv rtl/csm_bank_xbar.sv \
		sim/csm_kit_cells.sv tests/chain/tb_xbar.sv
	mkdir -p $(BUILD)
	verilator --binary --timing --assert -j $(THREADS) --threads 1 -Wno-fatal $(DEFINES) \
		--top-module tb_xbar -Mdir $(BUILD)/xbar $^ > $(BUILD)/xbar.build.log 2>&1 \
		|| (tail -40 $(BUILD)/xbar.build.log; exit 1)

xbar: $(BUILD)/xbar/Vtb_xbar
	$(BUILD)/xbar/Vtb_xbar > $(BUILD)/xbar.log 2>&1; grep -q "XBAR PASS" $(BUILD)/xbar.log \
		|| { tail -5 $(BUILD)/xbar.log; exit 1; }
	for case in same_set:one_set_each bist_access:bist_alone; do \
		$(BUILD)/xbar/Vtb_xbar +$${case%%:*} > $(BUILD)/xbar_$${case%%:*}.log 2>&1; \
		grep -q "Assertion failed.*$${case##*:}" $(BUILD)/xbar_$${case%%:*}.log \
			|| { echo "xbar: +$${case%%:*} did not fail $${case##*:}"; exit 1; }; \
	done
	@echo "xbar: legal requests pass, a read and a write of one set and an access beside BIST fail"

# Every flop and SRAM word starts from a random value, as in silicon
$(BUILD)/random/Vtb_chain: $(RTL) $(SIM) tests/chain/tb_chain.sv
	mkdir -p $(BUILD)
	verilator --binary --timing --assert -j $(THREADS) --threads 1 -Wno-fatal $(DEFINES) --x-assign unique \
		--x-initial unique --top-module tb_chain -Mdir $(BUILD)/random tests/chain/tb_chain.sv $(RTL) $(SIM) \
		> $(BUILD)/random.build.log 2>&1 || (tail -40 $(BUILD)/random.build.log; exit 1)

random: $(BUILD)/random/Vtb_chain
	for seed in 1 2 3 4 5; do \
		$(BUILD)/random/Vtb_chain +verilator+rand+reset+2 +verilator+seed+$$seed +stress > $(BUILD)/random.log; \
		grep -q "CHAIN UNIT PASS" $(BUILD)/random.log || { tail -5 $(BUILD)/random.log; exit 1; }; \
	done
	@echo "random initial values: 5 seeds pass"

$(BUILD)/divider/Vtb_divider: rtl/csm_divider.sv tests/chain/tb_divider.sv
	mkdir -p $(BUILD)
	verilator --binary --timing --assert -j $(THREADS) --threads 1 -Wno-fatal \
		--top-module tb_divider -Mdir $(BUILD)/divider tests/chain/tb_divider.sv rtl/csm_divider.sv \
		> $(BUILD)/divider.build.log 2>&1 || (tail -40 $(BUILD)/divider.build.log; exit 1)

divider: $(BUILD)/divider/Vtb_divider
	$(BUILD)/divider/Vtb_divider | tee $(BUILD)/divider.log
	grep -q "DIVIDER PASS" $(BUILD)/divider.log

synth:
	mkdir -p $(BUILD)/synth
	yosys -q -l $(BUILD)/synth/yosys.log -p "read_liberty -lib $(FAKERAM_LIB); read_liberty -lib $(SEQ_LIB); \
		read_slang $(SLANG_DEFINES) $(RTL) --top csm_chain --ignore-assertions $(BLACKBOXES); \
		hierarchy -top csm_chain; synth -top csm_chain -flatten; stat" > /dev/null
	grep -A60 "=== csm_chain ===" $(BUILD)/synth/yosys.log | grep -E "cells|DFF|fakeram|ICG" | head -20
