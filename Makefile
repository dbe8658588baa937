# Rondavel-CSM implementation

FLOW_HOME ?= /opt/orfs/flow
WORK_ROOT ?= $(CURDIR)/build/flow
# Threads, pinned so that a stage repeats exactly: the partition's flow at
# NUM_CORES, the top's at TOP_CORES
NUM_CORES ?= 8
TOP_CORES ?= 12
export TMPDIR ?= /tmp

# The platform sets DONT_USE_CELLS with '=', so only the command line can
# extend it. DFFHQx4 and DFFLQx4 have no scan twin.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_*

# The flow redoes a stage when an input is newer than its output; the
# ledger gives an input whose content it has seen before that content's
# date back, so that stages follow content, not dates
# (scripts/content_dates.py).
CONTENT_INPUTS = rtl designs constraints flow
content_dates = python3 $(CURDIR)/scripts/content_dates.py --ledger $(WORK_ROOT)/content-dates.json \
	$(addprefix $(CURDIR)/,$(CONTENT_INPUTS)) $(wildcard $(WORK_ROOT)/csm_chain/views)

orfs = $(content_dates) && $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
	WORK_HOME=$(WORK_ROOT)/$(1) \
	NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS='$(DONT_USE)'

results = $(WORK_ROOT)/$(1)/results/asap7/$(1)/base

# The partition's final database is that of its ECO variant
CHAIN_ECO_VARIANT ?= eco
CHAIN_FINAL = $(WORK_ROOT)/csm_chain/results/asap7/csm_chain/$(CHAIN_ECO_VARIANT)

# Partition
.PHONY: chain-synth chain-floorplan chain-place chain-cts chain-route chain-final chain-timing
chain-synth:
	$(call orfs,csm_chain) synth

chain-floorplan:
	$(call orfs,csm_chain) floorplan

chain-place:
	$(call orfs,csm_chain) place

chain-cts:
	$(call orfs,csm_chain) cts

chain-route:
	$(call orfs,csm_chain) route

chain-final:
	$(call orfs,csm_chain) finish

chain-timing:
	$(call orfs,csm_chain) REPORT_ODB=3_place.odb RUN_LOG_NAME_STEM=3_timing \
		run RUN_SCRIPT=$(CURDIR)/flow/scripts/report_place.tcl

# Partition views for the top, one corner a session: with both corners
# loaded the fast view takes the slow clock-to-output.
CHAIN_VIEWS = $(WORK_ROOT)/csm_chain/views
CHAIN_VIEW_SOURCE ?= 3_place

.PHONY: chain-views
chain-views: $(CHAIN_VIEWS)/csm_chain.lef

$(call results,csm_chain)/$(CHAIN_VIEW_SOURCE).odb:
	$(call orfs,csm_chain) place

$(CHAIN_VIEWS)/csm_chain.lef: $(call results,csm_chain)/$(CHAIN_VIEW_SOURCE).odb
	$(call orfs,csm_chain) CORNER=WC ABSTRACT_SOURCE=$(CHAIN_VIEW_SOURCE) \
		ABSTRACT_DIR=$(CHAIN_VIEWS) RUN_LOG_NAME_STEM=views_slow \
		run RUN_SCRIPT=$(CURDIR)/flow/scripts/chain_abstract.tcl
	$(call orfs,csm_chain) CORNER=BC ABSTRACT_SOURCE=$(CHAIN_VIEW_SOURCE) \
		ABSTRACT_DIR=$(CHAIN_VIEWS) RUN_LOG_NAME_STEM=views_fast \
		run RUN_SCRIPT=$(CURDIR)/flow/scripts/chain_abstract.tcl
	$(call orfs,csm_chain) CORNER=TC ABSTRACT_SOURCE=$(CHAIN_VIEW_SOURCE) \
		ABSTRACT_DIR=$(CHAIN_VIEWS) RUN_LOG_NAME_STEM=views_typical \
		run RUN_SCRIPT=$(CURDIR)/flow/scripts/chain_abstract.tcl

# Top, on the partition's views
orfs_top = $(call orfs,csm_top) NUM_CORES=$(TOP_CORES) CHAIN_VIEWS=$(CHAIN_VIEWS) CHAIN_RUN=$(WORK_ROOT)/csm_chain \
	CHAIN_ECO_VARIANT=$(CHAIN_ECO_VARIANT)

.PHONY: top-synth top-floorplan top-place top-cts top-grt top-route top-final
top-synth: chain-views
	$(orfs_top) synth

top-floorplan: chain-views
	$(orfs_top) floorplan

top-place: chain-views
	$(orfs_top) place

top-cts: chain-views
	$(orfs_top) cts

# Global route alone, to judge congestion and timing before detailed
# routing
top-grt: chain-views
	$(orfs_top) grt

top-route: chain-views
	$(orfs_top) route

top-final: chain-views
	$(orfs_top) finish
	$(MAKE) --no-print-directory top-eco-libs
	$(call top_eco_check,final,base,$(TOP_BASE))

# Top placed timing and global route outside the flow, to judge the
# floorplan before the clock tree
.PHONY: top-timing top-global-route
top-timing:
	$(orfs_top) REPORT_ODB=3_place.odb RUN_LOG_NAME_STEM=top_timing \
		run RUN_SCRIPT=$(CURDIR)/flow/scripts/report_place.tcl

top-global-route:
	$(orfs_top) RUN_LOG_NAME_STEM=top_global_route \
		run RUN_SCRIPT=$(CURDIR)/flow/scripts/top_global_route.tcl

# Continuous integration: the partition through global placement, held to
# the floorplan and scan targets
.PHONY: ci-place
ci-place:
	$(call orfs,csm_chain) 3_3_place_gp
	python3 scripts/check_floorplan.py --stage gp \
		--config flow/csm_chain/config.mk \
		--odb $(call results,csm_chain)/3_3_place_gp.odb \
		--chains $(WORK_ROOT)/csm_chain/scan_chains.txt

# The floorplan check must see a bad floorplan fail
.PHONY: test-check-floorplan
test-check-floorplan:
	python3 scripts/check_floorplan.py --config flow/csm_chain/config.mk \
		--def tests/cases/floorplan/bad.def \
		--chains tests/cases/floorplan/bad_chains.txt \
		--expect-fail tests/cases/floorplan/expected.txt

# Bump feed points of the top for sign-off's IR check, from the grid of
# the top's floorplan (signoff/csm_top.bumps.toml is generated and
# committed; run this again whenever top_pdn.tcl changes)
.PHONY: top-bumps
top-bumps:
	BUMP_ODB=$(call results,csm_top)/2_floorplan.odb openroad -exit -no_init scripts/bump_sources.tcl

# Static drop of the top's grid at the floorplan, the partitions and SRAMs
# drawing alone: an estimate to compare grids, not the sign-off figure
.PHONY: top-grid-probe
top-grid-probe:
	for net in VDD VSS; do \
		GRID_ODB=$(call results,csm_top)/2_floorplan.odb GRID_NET=$$net CHAIN_VIEWS=$(CHAIN_VIEWS) \
		openroad -exit -no_init scripts/grid_probe.tcl | grep -E 'grid_probe|drop' || exit 1; \
	done

# Measurements and simulations
include mk/measure.mk
include mk/power.mk

# Partition back end: global route alone, to judge congestion and timing
# before detailed routing, and the views for the top from the routed
# database, one corner a session. The views take 6_final as it stands:
# the flow's finish target streams the GDS again on every call.
# The views are a file target of their own, so that a make on the same
# final database and script finds them up to date.
.PHONY: chain-grt chain-views-final
chain-grt:
	$(call orfs,csm_chain) grt

chain-views-final: $(CHAIN_VIEWS)/csm_chain_typical.lib

$(CHAIN_VIEWS)/csm_chain_typical.lib: $(CHAIN_FINAL)/6_final.gds $(CURDIR)/flow/scripts/chain_views.tcl \
		$(CURDIR)/flow/scripts/views_clock_arcs.tcl
	$(call orfs,csm_chain) FLOW_VARIANT=$(CHAIN_ECO_VARIANT) CORNER=WC ABSTRACT_DIR=$(CHAIN_VIEWS) RUN_LOG_NAME_STEM=views_final_slow \
		run RUN_SCRIPT=$(CURDIR)/flow/scripts/chain_views.tcl
	$(call orfs,csm_chain) FLOW_VARIANT=$(CHAIN_ECO_VARIANT) CORNER=BC ABSTRACT_DIR=$(CHAIN_VIEWS) RUN_LOG_NAME_STEM=views_final_fast \
		run RUN_SCRIPT=$(CURDIR)/flow/scripts/chain_views.tcl
	$(call orfs,csm_chain) FLOW_VARIANT=$(CHAIN_ECO_VARIANT) CORNER=TC ABSTRACT_DIR=$(CHAIN_VIEWS) RUN_LOG_NAME_STEM=views_final_typical \
		run RUN_SCRIPT=$(CURDIR)/flow/scripts/chain_views.tcl

# Sign-off: every level from synthesis to GDS, then the sign-off command on
# each level and the project's own measurements. Each stage is a make of
# its own, in order, because the partition's corners and margins follow
# the stage named on the command line. The top is built on the views of
# the partition's final database.
SIGNOFF_OUT ?= $(CURDIR)/build/signoff
# SIGNOFF_FLAGS=--record writes the run's figures to runs/signoff.csv
SIGNOFF_FLAGS ?=
relative = $(patsubst $(CURDIR)/%,%,$(1))

.PHONY: signoff signoff-build signoff-chain signoff-top
# The partition's sign-off runs beside the top's build, and the top's
# sign-off beside the measurements, with as many jobs as the other leaves
# cores free
SIGNOFF_CHAIN_JOBS ?= 3
SIGNOFF_TOP_JOBS ?= 10
.PHONY: signoff-build-chain signoff-build-top
signoff:
	$(content_dates)
	$(MAKE) signoff-build-chain
	$(MAKE) -j2 signoff-chain signoff-build-top
	$(MAKE) -j2 -k signoff-top measure

signoff-build:
	$(MAKE) signoff-build-chain
	$(MAKE) signoff-build-top

signoff-build-chain:
	$(MAKE) -j1 chain-synth
	$(MAKE) -j1 chain-floorplan
	$(MAKE) -j1 chain-place
	$(MAKE) -j1 chain-cts
	$(MAKE) -j1 chain-route
	$(MAKE) -j1 chain-final
	$(MAKE) -j1 chain-eco
	$(MAKE) -j1 chain-views-final

signoff-build-top:
	$(MAKE) -j1 top-synth
	$(MAKE) -j1 top-floorplan
	$(MAKE) -j1 top-place
	$(MAKE) -j1 top-cts
	$(MAKE) -j1 top-route
	$(MAKE) -j1 top-final
	$(MAKE) -j1 top-eco

signoff-chain:
	signoff run -j $(SIGNOFF_CHAIN_JOBS) $(SIGNOFF_FLAGS) -D results=$(call relative,$(CHAIN_FINAL)) \
		--out $(SIGNOFF_OUT)/csm_chain signoff/csm_chain.toml

signoff-top:
	signoff run -j $(SIGNOFF_TOP_JOBS) $(SIGNOFF_FLAGS) -D results=$(call relative,$(TOP_ECO)) \
		-D chain=$(call relative,$(CHAIN_FINAL)) -D views=$(call relative,$(CHAIN_VIEWS)) \
		--out $(SIGNOFF_OUT)/csm_top signoff/csm_top.toml

# Top ECO on the routed database, as a flow variant of its own (eco), in
# rounds: func repairs setup and hold with the flow's constraints, shift
# repairs hold between the clocks with the shift mode's, pins puts delay
# cells on the pins that hold repair left and buffers the inputs, and slew
# sizes up the drivers of nets with a load over 290 ps (320 ps at sign-off)
# on the extracted parasitics, buffers such partition pins, ports and scan
# flops, and sizes for setup, and hold puts delay cells on the pins that
# the func sign-off mode finds under the hold margin. resets, after shift,
# puts them on the pins that rst_n and trst_n reach under the margin in
# the shift mode, which alone times their hold. After each round the
# final report extracts
# the new parasitics, every sign-off mode is timed at both corners, and
# make stops on a round that leaves a mode's worst setup or hold below its
# figure before the round, or adds a slew or capacitance pin (top_eco.tcl
# compare). The margins stand for the few picoseconds by which flat timing
# reads worse than the top alone; paths from input ports take 14 ps more in
# the pins and hold rounds, for the earlier reference register that flat
# timing finds among the partitions' registers (11.9 ps in top-22), and
# paths from the partitions' outputs into u_cdc take as much in the hold
# round, for the partition model's slower clock-to-output at FF (10.9 ps
# in top-24).
TOP_BASE = $(call results,csm_top)
TOP_ECO = $(WORK_ROOT)/csm_top/results/asap7/csm_top/eco
TOP_ECO_MODES ?= func shift resets pins slew hold
TOP_ECO_CHECKS = func shift capture bist
TOP_ECO_SCRIPT = $(CURDIR)/flow/scripts/top_eco.tcl
TOP_ECO_MARGINS = TOP_ECO_SETUP_MARGIN=10 TOP_ECO_HOLD_MARGIN=8 TOP_ECO_PORT_HOLD_MARGIN=14 TOP_ECO_TOLERANCE=1

# Run-time copies of the kit's sequential Liberty without the 'when' on
# the clock gates' CLK to GCLK arcs, as sign-off reads them: with scan_en
# held at 1 in shift, OpenSTA passes no clock edge through a gate that
# keeps it, and the registers behind it go untimed.
TOP_ECO_LIBS = $(WORK_ROOT)/csm_top/eco_libs
TOP_ECO_SEQ = $(foreach corner,SS FF,$(foreach vt,LVT RVT SLVT,$(TOP_ECO_LIBS)/asap7sc7p5t_SEQ_$(vt)_$(corner)_nldm_220123.lib))
.PHONY: top-eco-libs
top-eco-libs: $(TOP_ECO_SEQ)

$(TOP_ECO_LIBS)/%.lib: $(FLOW_HOME)/platforms/asap7/lib/NLDM/%.lib
	mkdir -p $(@D)
	sed 's/when : "(ENA) + (!ENA \* SE)";//' $< > $@.tmp
	test $$(grep -c 'when : "(ENA) + (!ENA \* SE)";' $<) -gt 0
	! grep -q 'when : "(ENA) + (!ENA \* SE)";' $@.tmp
	mv $@.tmp $@

top_eco_run = $(orfs_top) FLOW_VARIANT=eco $(TOP_ECO_MARGINS) TOP_ECO_REPAIR_SETUP_MARGIN=20 TOP_ECO_HOLD_PASSES=40 TOP_ECO_HOLD_BUFFER_PERCENT=1 \
	TOP_ECO_SLEW_TARGET=290 TOP_ECO_SLEW_BUFFER=BUFx8_ASAP7_75t_R \
	TOP_SHIFT_SDC=$(CURDIR)/constraints/csm_top_shift.sdc TOP_PORT_BUFFER=BUFx2_ASAP7_75t_L CORNERS="slow fast" \
	TOP_ECO_DELAY_CELLS="BUFx2_ASAP7_75t_R HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R" \
	SLOW_LIB_FILES='$$(foreach lib,$$(WC_NLDM_LIB_FILES),$$(if $$(findstring _SEQ_,$$(lib)),,$$(lib))) $(filter %_SS_nldm_220123.lib,$(TOP_ECO_SEQ)) $$(PLATFORM_DIR)/lib/NLDM/fakeram7_256x256.lib $(CHAIN_VIEWS)/csm_chain_slow.lib' \
	FAST_LIB_FILES='$$(foreach lib,$$(BC_NLDM_LIB_FILES),$$(if $$(findstring _SEQ_,$$(lib)),,$$(lib))) $(filter %_FF_nldm_220123.lib,$(TOP_ECO_SEQ)) $$(PLATFORM_DIR)/lib/NLDM/fakeram7_256x256.lib $(CHAIN_VIEWS)/csm_chain_fast.lib'

# Every sign-off mode on a variant's final database (eco unless the
# second argument names another), a session each, into check_NAME.txt in
# the ECO's folder or the third argument's
top_eco_check = pids=; for mode in $(TOP_ECO_CHECKS); do \
	  $(top_eco_run) $(if $(2),FLOW_VARIANT=$(2)) NUM_CORES=1 TOP_ECO_MODE=check TOP_ECO_CHECK_MODE=$${mode} \
	    TOP_ECO_FIGURES=$(or $(3),$(TOP_ECO))/check_$(1)_$${mode}.txt \
	    RUN_LOG_NAME_STEM=6_0_eco_check_$(1)_$${mode} run RUN_SCRIPT=$(TOP_ECO_SCRIPT) > /dev/null & pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || exit 1; done; \
	cat $(foreach mode,$(TOP_ECO_CHECKS),$(or $(3),$(TOP_ECO))/check_$(1)_$(mode).txt) > $(or $(3),$(TOP_ECO))/check_$(1).txt; \
	cat $(or $(3),$(TOP_ECO))/check_$(1).txt

.PHONY: top-eco top-eco-start top-eco-rounds top-eco-check
top-eco: $(TOP_ECO)/6_final.gds

# The GDS is written last, so a make on the same routed database and
# script finds it up to date and a refused round leaves it out of date
$(TOP_ECO)/6_final.gds: $(TOP_BASE)/6_final.odb $(TOP_ECO_SCRIPT) $(CURDIR)/flow/scripts/top_eco_slew.tcl \
		$(CURDIR)/flow/scripts/eco_route.tcl $(TOP_ECO_SEQ)
	rm -f $@
	$(MAKE) top-eco-start
	$(MAKE) top-eco-rounds
	$(MAKE) top-eco-gds

# The variant's GDS as it stands
.PHONY: top-eco-gds
top-eco-gds:
	$(orfs_top) FLOW_VARIANT=eco do-gds

top-eco-start: $(TOP_ECO_SEQ)
	mkdir -p $(TOP_ECO)
	cp $(TOP_BASE)/1_2_yosys.v $(addprefix $(TOP_BASE)/,$(TOP_ECO_KEPT)) $(TOP_ECO)/
	$(call top_eco_check,base)

# The rounds from the variant as it stands; TOP_ECO_PREVIOUS names the
# figures that the first of them is held to. A round that loses is not
# kept: the variant goes back to its files from before the round.
TOP_ECO_PREVIOUS ?= base
TOP_ECO_KEPT = 6_1_fill.odb 6_1_fill.sdc 6_final.odb 6_final.spef 6_final.v 6_final.def
top-eco-rounds: $(TOP_ECO_SEQ)
	previous=$(TOP_ECO_PREVIOUS); for round in $(TOP_ECO_MODES); do \
	  mkdir -p $(TOP_ECO)/before_$${round} && \
	  cp $(addprefix $(TOP_ECO)/,$(TOP_ECO_KEPT)) $(TOP_ECO)/before_$${round}/ && \
	  { $(call eco_again,$(TOP_ECO),$(top_eco_run) TOP_ECO_MODE=$${round} RUN_LOG_NAME_STEM=6_0_eco_$${round} run RUN_SCRIPT=$(TOP_ECO_SCRIPT)); } && \
	  $(orfs_top) FLOW_VARIANT=eco do-6_report && \
	  { $(call top_eco_check,$${round}); } || exit 1; \
	  if ! env $(TOP_ECO_MARGINS) TOP_ECO_MODE=compare TOP_ECO_BEFORE=$(TOP_ECO)/check_$${previous}.txt \
	      TOP_ECO_AFTER=$(TOP_ECO)/check_$${round}.txt openroad -no_splash -no_init -exit $(TOP_ECO_SCRIPT); then \
	    cp $(addprefix $(TOP_ECO)/before_$${round}/,$(TOP_ECO_KEPT)) $(TOP_ECO)/; \
	    echo "ECO: round $${round} is not kept; the variant is as it was before it"; \
	    exit 1; \
	  fi; \
	  previous=$${round}; \
	done

# The round check must keep a better round and refuse one that loses
# setup, one that adds slew pins and one whose figures it cannot read
eco_compare = env $(TOP_ECO_MARGINS) TOP_ECO_MODE=compare TOP_ECO_BEFORE=tests/cases/eco/before.txt \
	TOP_ECO_AFTER=tests/cases/eco/$(1).txt openroad -no_splash -no_init -exit $(TOP_ECO_SCRIPT) > /dev/null 2>&1
.PHONY: test-eco-compare
test-eco-compare:
	$(call eco_compare,kept)
	! $(call eco_compare,lost_setup)
	! $(call eco_compare,lost_slew)
	! $(call eco_compare,unread)
	@echo "ECO round check: kept and refused as expected"

# Every load pin over its slew limit on a variant's routed database (func,
# SS), read on the extraction and on global route's estimate, with its wire
# by layer as routed and as global route left it, into SLEW_DIR/slew.txt
SLEW_VARIANT ?= base
SLEW_DIR = $(WORK_ROOT)/csm_top/slew_$(SLEW_VARIANT)
SLEW_RESULTS = $(WORK_ROOT)/csm_top/results/asap7/csm_top/$(SLEW_VARIANT)
.PHONY: top-slew-report
top-slew-report:
	mkdir -p $(SLEW_DIR)
	for stage in routed grt; do \
	  $(orfs_top) NUM_CORES=1 FLOW_VARIANT=$(SLEW_VARIANT) SLEW_STAGE=$$stage SLEW_SDC=$(CURDIR)/constraints/csm_top_func.sdc \
	    SLEW_PINS=$(SLEW_DIR)/pins.txt SLEW_OUT=$(SLEW_DIR)/$$stage.txt RUN_LOG_NAME_STEM=slew_$$stage \
	    run RUN_SCRIPT=$(CURDIR)/flow/scripts/top_slew_report.tcl || exit 1; \
	done
	python3 scripts/slew_layers.py --def $(SLEW_RESULTS)/6_final.def --guide $(TOP_BASE)/route.guide \
	  --facts $(SLEW_DIR)/routed.txt $(SLEW_DIR)/grt.txt --out $(SLEW_DIR)/slew.txt
	cat $(SLEW_DIR)/slew.txt

# The check alone on a variant as it stands (TOP_ECO_ROUND names the
# figures)
TOP_ECO_ROUND ?= now
TOP_ECO_CHECK_VARIANT ?= eco
top-eco-check: $(TOP_ECO_SEQ)
	$(call top_eco_check,$(TOP_ECO_ROUND),$(TOP_ECO_CHECK_VARIANT))

# Partition ECO on the routed database, as a flow variant of its own: the
# script edits a copy of the filled database, and the flow's final report
# and GDS stream follow from it. The synthesized netlist comes along for
# sign-off.
CHAIN_BASE = $(call results,csm_chain)
CHAIN_ECO = $(CHAIN_FINAL)

.PHONY: chain-eco
chain-eco: $(CHAIN_ECO)/6_final.gds

# An ECO round that stops on a pin without access point keeps the pin in
# its results' eco_access_pins.txt and runs once more from its start,
# taking the wires around that pin off before it routes
# (flow/scripts/eco_route.tcl)
eco_again = pins=$$(cat $(1)/eco_access_pins.txt 2>/dev/null); { $(2); } || \
	{ test "$$(cat $(1)/eco_access_pins.txt 2>/dev/null)" != "$$pins" && { $(2); }; }

# The GDS is written last, as for the top's ECO
$(CHAIN_ECO)/6_final.gds: $(CHAIN_BASE)/6_1_fill.odb $(CURDIR)/flow/scripts/chain_eco.tcl $(CURDIR)/flow/scripts/chain_eco_hold.tcl \
		$(CURDIR)/flow/scripts/eco_route.tcl
	rm -f $@
	mkdir -p $(CHAIN_ECO) $(CHAIN_ECO)_clock
	rm -f $(CHAIN_ECO)_clock/eco_access_pins.txt
	cp $(CHAIN_BASE)/1_2_yosys.v $(CHAIN_BASE)/6_1_fill.sdc $(CHAIN_ECO)_clock/
	cp $(CHAIN_BASE)/1_2_yosys.v $(CHAIN_ECO)/
	$(call eco_again,$(CHAIN_ECO)_clock,$(call orfs,csm_chain) FLOW_VARIANT=$(CHAIN_ECO_VARIANT)_clock \
		CHAIN_ECO_SOURCE=$(CHAIN_BASE)/6_1_fill.odb CHAIN_ECO_LEAF_SPAN=60 RUN_LOG_NAME_STEM=6_0_eco \
		run RUN_SCRIPT=$(CURDIR)/flow/scripts/chain_eco.tcl)
	$(call orfs,csm_chain) FLOW_VARIANT=$(CHAIN_ECO_VARIANT)_clock do-6_report
	cp $(CHAIN_ECO)_clock/6_1_fill.odb $(CHAIN_ECO)_clock/6_1_fill.sdc $(CHAIN_ECO)_clock/6_final.spef $(CHAIN_ECO)/
	rm -f $(CHAIN_ECO)/eco_access_pins.txt
	if [ -f $(CHAIN_ECO)_clock/eco_access_pins.txt ]; then cp $(CHAIN_ECO)_clock/eco_access_pins.txt $(CHAIN_ECO)/; fi
	$(call eco_again,$(CHAIN_ECO),$(call orfs,csm_chain) FLOW_VARIANT=$(CHAIN_ECO_VARIANT) CORNERS="slow fast" \
		SLOW_LIB_FILES='$$(WC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)' FAST_LIB_FILES='$$(BC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)' \
		CHAIN_ECO_HOLD_MARGIN=4 RUN_LOG_NAME_STEM=6_0_eco_hold run RUN_SCRIPT=$(CURDIR)/flow/scripts/chain_eco_hold.tcl)
	$(call orfs,csm_chain) FLOW_VARIANT=$(CHAIN_ECO_VARIANT) do-6_report do-gds

# Hand-off views of each level from its final database, under
# build/handoff/LEVEL: GDS, LEF, Liberty at the slow, typical and fast
# corners, netlist, SPEF under each corner's name and the SDC of each mode.
# The final report extracts once, with the one model of the kit's
# extraction rules, and sign-off's own extraction gives the same
# parasitics at every corner, so each corner's SPEF is a copy of it.
HANDOFF ?= $(CURDIR)/build/handoff
VIEW_CORNERS = WC:slow TC:typical BC:fast
VIEW_MODES = func shift capture bist
VIEW_SCRIPT = $(CURDIR)/flow/scripts/handoff_views.tcl
SRAM_256_LIB = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_256x256.lib

# The views only read the final databases, so the flow is called without
# the ledger and keeps its logs beside the views
view_orfs = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
	WORK_HOME=$(WORK_ROOT)/$(1) \
	NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS='$(DONT_USE)' \
	LOG_DIR=$(HANDOFF)/logs/$(1)
view_chain = $(call view_orfs,csm_chain) FLOW_VARIANT=$(CHAIN_ECO_VARIANT)
view_top = $(call view_orfs,csm_top) FLOW_VARIANT=eco CHAIN_VIEWS=$(CHAIN_VIEWS) \
	CHAIN_RUN=$(WORK_ROOT)/csm_chain CHAIN_ECO_VARIANT=$(CHAIN_ECO_VARIANT)

# Liberty and LEF, one session a corner; the top takes the partition's
# Liberty of the same corner
view_corners = for corner in $(VIEW_CORNERS); do \
	name=$${corner\#*:}; \
	$(2) CORNER=$${corner%:*} CORNERS= $(3) HANDOFF_CORNER=$$name HANDOFF_DIR=$(HANDOFF)/$(1) \
		RUN_LOG_NAME_STEM=handoff_$$name run RUN_SCRIPT=$(VIEW_SCRIPT) || exit 1; \
	done

# SDC of each mode, resolved at the slow corner
view_modes = for mode in $(VIEW_MODES); do \
	$(2) CORNER=WC CORNERS= $(3) HANDOFF_MODE=$$mode HANDOFF_SDC=$(CURDIR)/constraints/$(1)_$$mode.sdc \
		HANDOFF_DIR=$(HANDOFF)/$(1) RUN_LOG_NAME_STEM=handoff_$$mode run RUN_SCRIPT=$(VIEW_SCRIPT) || exit 1; \
	done

# Layout, netlist and parasitics as the flow wrote them
final = $(if $(filter csm_chain,$(1)),$(CHAIN_FINAL),$(TOP_ECO))
view_files = cp $(call final,$(1))/6_final.gds $(HANDOFF)/$(1)/$(1).gds && \
	cp $(call final,$(1))/6_final.v $(HANDOFF)/$(1)/$(1).v && \
	for corner in $(VIEW_CORNERS); do \
		cp $(call final,$(1))/6_final.spef $(HANDOFF)/$(1)/$(1)_$${corner\#*:}.spef || exit 1; \
	done

# Every view there, not empty, and naming its level; the clock arcs of
# each timing model in order. views-check also holds the slow models'
# clock arcs to sign-off's clock latency and, at the top, to the flat
# insertion of make measure, so it needs both runs on the same databases.
view_check = python3 $(CURDIR)/scripts/check_views.py --folder $(HANDOFF)/$(1) --level $(1) \
	--corners $(foreach corner,$(VIEW_CORNERS),$(lastword $(subst :, ,$(corner)))) --modes $(VIEW_MODES)
VIEWS_SIGNOFF ?= $(SIGNOFF_OUT)
VIEWS_MEASURE ?= $(MEASURE_WORK)
view_agreement = --signoff $(VIEWS_SIGNOFF)/$(1)/report.json \
	$(if $(filter csm_top,$(1)),--measure $(VIEWS_MEASURE)/flat_func.log)

.PHONY: views views-chain views-top views-check views-selftest
views: views-chain views-top

views-chain: $(CHAIN_FINAL)/6_final.odb
	mkdir -p $(HANDOFF)/csm_chain
	$(call view_corners,csm_chain,$(view_chain))
	$(call view_modes,csm_chain,$(view_chain))
	$(call view_files,csm_chain)
	$(call view_check,csm_chain)

views-top: $(TOP_ECO)/6_final.odb
	mkdir -p $(HANDOFF)/csm_top
	$(call view_corners,csm_top,$(view_top),ADDITIONAL_LIBS="$(SRAM_256_LIB) $(CHAIN_VIEWS)/csm_chain_$$name.lib")
	$(call view_modes,csm_top,$(view_top),ADDITIONAL_LIBS="$(SRAM_256_LIB) $(CHAIN_VIEWS)/csm_chain_slow.lib")
	$(call view_files,csm_top)
	$(call view_check,csm_top)

views-check:
	status=0; \
	$(call view_check,csm_chain) $(call view_agreement,csm_chain) || status=1; \
	$(call view_check,csm_top) $(call view_agreement,csm_top) || status=1; \
	exit $$status

# The check must see a missing, an empty and a wrong view fail, and clock
# arcs swapped, out of corner order or away from the flat insertion.
# views-case writes the models of a small partition and top with
# write_timing_model (build/views-case): the top's arcs as written must
# fail the check, and pass once views_clock_arcs has set them.
VIEWS_CASE = $(CURDIR)/build/views-case
.PHONY: views-case
views-selftest: views-case
	python3 scripts/check_views.py --self-test

# The drc window count must place a window without M2 to M4 and refuse an
# unreadable window file
.PHONY: drc-windows-selftest
drc-windows-selftest:
	python3 scripts/drc_windows.py --self-test

views-case:
	rm -rf $(VIEWS_CASE) && mkdir -p $(VIEWS_CASE)
	for level in partition top; do \
		VIEWS_CASE_LEVEL=$$level VIEWS_CASE_OUT=$(VIEWS_CASE) FLOW_HOME=$(FLOW_HOME) \
			timeout 300 openroad -threads 2 -no_splash -exit tests/cases/views_clock_arcs/run.tcl \
			> $(VIEWS_CASE)/$$level.log 2>&1 || { tail -20 $(VIEWS_CASE)/$$level.log; exit 1; }; \
		grep '^Clock arcs' $(VIEWS_CASE)/$$level.log; \
	done
	if python3 scripts/check_views.py --model $(VIEWS_CASE)/top_raw.lib; then \
		echo "FAIL views-case: the check passed the top's arcs as write_timing_model wrote them"; exit 1; fi
	python3 scripts/check_views.py --model $(VIEWS_CASE)/partition.lib
	python3 scripts/check_views.py --model $(VIEWS_CASE)/top.lib
	grep -q '^Clock arcs clk max: rise [0-9.]* ps (u_part/clk)' $(VIEWS_CASE)/top.log || \
		{ echo "FAIL views-case: the top's latest sink is not inside the partition"; exit 1; }
	@echo "PASS views-case"

# From a clean checkout the final databases are built first, one stage a
# make as in signoff-build
$(CHAIN_FINAL)/6_final.odb:
	for stage in chain-synth chain-floorplan chain-place chain-cts chain-route chain-final chain-eco; do \
		$(MAKE) $$stage || exit 1; \
	done

$(TOP_ECO)/6_final.odb: | $(CHAIN_FINAL)/6_final.odb
	for stage in chain-views-final top-synth top-floorplan top-place top-cts top-route top-final top-eco; do \
		$(MAKE) $$stage || exit 1; \
	done

# Worst transition at the output ports of each level by port group, at SS
# on the final parasitics, to go beside sign-off's electrical check
.PHONY: port-slews
port-slews:
	$(view_chain) NUM_CORES=2 LOG_DIR=$(WORK_ROOT)/port_slews/csm_chain RUN_LOG_NAME_STEM=port_slews \
		run RUN_SCRIPT=$(CURDIR)/flow/scripts/port_slews.tcl | grep '^Port slew'
	$(view_top) NUM_CORES=2 LOG_DIR=$(WORK_ROOT)/port_slews/csm_top RUN_LOG_NAME_STEM=port_slews \
		run RUN_SCRIPT=$(CURDIR)/flow/scripts/port_slews.tcl | grep '^Port slew'
