# Rondavel-CSM implementation

FLOW_HOME ?= /opt/orfs/flow
WORK_ROOT ?= $(CURDIR)/build/flow
NUM_CORES ?= 8
export TMPDIR ?= /tmp

# The platform sets DONT_USE_CELLS with '=', so only the command line can
# extend it. DFFHQx4 and DFFLQx4 have no scan twin.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_*

orfs = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
	WORK_HOME=$(WORK_ROOT)/$(1) \
	NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS='$(DONT_USE)'

results = $(WORK_ROOT)/$(1)/results/asap7/$(1)/base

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
orfs_top = $(call orfs,csm_top) CHAIN_VIEWS=$(CHAIN_VIEWS) CHAIN_RUN=$(WORK_ROOT)/csm_chain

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

# Measurements and simulations
include mk/measure.mk

# Partition back end: global route alone, to judge congestion and timing
# before detailed routing, and the views for the top from the routed
# database, one corner a session. The views take 6_final as it stands:
# the flow's finish target streams the GDS again on every call.
.PHONY: chain-grt chain-views-final
chain-grt:
	$(call orfs,csm_chain) grt

chain-views-final:
	$(call orfs,csm_chain) CORNER=WC ABSTRACT_DIR=$(CHAIN_VIEWS) RUN_LOG_NAME_STEM=views_final_slow \
		run RUN_SCRIPT=$(CURDIR)/flow/scripts/chain_views.tcl
	$(call orfs,csm_chain) CORNER=BC ABSTRACT_DIR=$(CHAIN_VIEWS) RUN_LOG_NAME_STEM=views_final_fast \
		run RUN_SCRIPT=$(CURDIR)/flow/scripts/chain_views.tcl
	$(call orfs,csm_chain) CORNER=TC ABSTRACT_DIR=$(CHAIN_VIEWS) RUN_LOG_NAME_STEM=views_final_typical \
		run RUN_SCRIPT=$(CURDIR)/flow/scripts/chain_views.tcl
