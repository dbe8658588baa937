# Power of each level in scan shift, for the test group

SHIFT_POWER_WORK ?= $(MEASURE_WORK)/shift_power

# The second of the chain test's three loads, which shifts random data in
# and the first load's out
SHIFT_POWER_LOAD ?= 2

power_settings_chain = FLAT_DESIGN=csm_chain FLAT_TOP_NETLIST=$(CHAIN_RESULTS)/6_final.v \
	FLAT_TOP_SPEF=$(CHAIN_RESULTS)/6_final.spef
power_settings_top = $(flat_settings)

.PHONY: power-shift
power-shift: power-shift-chain power-shift-top

# The chain test of the level's scan STIL replayed on its final netlists,
# as in measure-scan, with the activity of the whole design recorded over
# the shift of one load, then OpenSTA's power on that activity with the
# final parasitics at the typical corner, which sign-off's power check
# also takes. The top's traced model takes well over an hour to compile
# on two threads, hence the build's long time limit.
power-shift-%: $(MEASURE_WORK)/cells.v test-descriptions
	@$(call measure_run,shift_power_$*_vectors,10m,$(call scan_vectors,$*,$(SHIFT_POWER_WORK)/$*))
	@$(call measure_run,shift_power_$*_build,180m,$(call replay_build,$(SHIFT_POWER_WORK)/$*/obj,$(SHIFT_POWER_WORK)/$*) \
		--trace -DACTIVITY $(call scan_sources,$*))
	@rm -f $(SHIFT_POWER_WORK)/$*/shift.vcd
	@$(call measure_run,shift_power_$*_activity,60m,$(SHIFT_POWER_WORK)/$*/obj/Vstil_replay_tb \
		+events=$(SHIFT_POWER_WORK)/$*/events.memh +cells=$(SHIFT_POWER_WORK)/$*/probe_expect.memh \
		+activity=$(SHIFT_POWER_WORK)/$*/shift.vcd +activity_load=$(SHIFT_POWER_LOAD))
	@$(call measure_run,shift_power_$*,60m,env $(power_settings_$*) \
		FLAT_SDC=constraints/$(scan_design_$*)_shift.sdc FLAT_TYPICAL_LIBS="$(call kit_libs,TT) $(SRAM_LIBS)" \
		POWER_ACTIVITY=$(SHIFT_POWER_WORK)/$*/shift.vcd POWER_SCOPE=stil_replay_tb/u_design POWER_SHIFT_PERIOD=$(SHIFT_PERIOD) \
		sta -no_splash -threads $(MEASURE_THREADS) -exit scripts/measure/shift_power.tcl)

# Sign-off's own power and ir checks in shift, on the runs of the shift
# benches, the partition first. The top adds each partition copy at the
# partition's figure, which its configuration states (power.macro_mw), so
# the top does not run while that differs from the partition run's
# power_mw. Neither run is part of make signoff.
SHIFT_SIGNOFF_OUT ?= build/signoff
SHIFT_SIGNOFF_JOBS ?= 3

.PHONY: power-shift-signoff
power-shift-signoff:
	signoff run -j $(SHIFT_SIGNOFF_JOBS) --only power,ir -D results=$(call relative,$(CHAIN_FINAL)) \
		--out $(SHIFT_SIGNOFF_OUT)/csm_chain-shift signoff/csm_chain_shift.toml
	@stated=$$(sed -n 's/^macro_mw = { csm_chain = \([0-9.]*\) }$$/\1/p' signoff/csm_top_shift.toml); \
	measured=$$(python3 -c "import json, sys; print('%.3f' % json.load(open(sys.argv[1]))['figures']['power_mw'])" \
		$(SHIFT_SIGNOFF_OUT)/csm_chain-shift/report.json); \
	if [ "$$stated" != "$$measured" ]; then \
		echo "signoff/csm_top_shift.toml adds csm_chain at $$stated mW, its shift run gives $$measured mW"; exit 1; \
	fi
	signoff run -j $(SHIFT_SIGNOFF_JOBS) --only power,ir -D results=$(call relative,$(TOP_ECO)) \
		-D chain=$(call relative,$(CHAIN_FINAL)) -D views=$(call relative,$(CHAIN_VIEWS)) \
		--out $(SHIFT_SIGNOFF_OUT)/csm_top-shift signoff/csm_top_shift.toml
