# csm_top, four csm_chain partitions around the spine, ASAP7, 909 ps at SS

export DESIGN_NAME = csm_top
export DESIGN_NICKNAME = csm_top
export PLATFORM = asap7

PROJECT_DIR := $(abspath $(dir $(DESIGN_CONFIG))/../..)
export FLOW_SCRIPTS = $(PROJECT_DIR)/flow/scripts

# Partition views and scan order from the partition's own run
export CHAIN_RUN ?= $(abspath $(WORK_HOME)/../csm_chain)
export CHAIN_VIEWS ?= $(CHAIN_RUN)/views

# Sources, as signoff reads them, less the partition's own: the partition
# is a hard block known from its Liberty view. Read as source and
# blackboxed, it came out with a stray parameter that stops elaboration.
json_files = $(addprefix $(PROJECT_DIR)/,$(shell python3 -c \
  'import json, sys; print(" ".join(f for a in sys.argv[1:] for f in json.load(open(a))["files"]))' $(1)))
export SYNTH_HDL_FRONTEND = slang
ifeq ($(origin VERILOG_FILES), undefined)
CHAIN_ONLY := $(filter-out %/csm_pkg.sv %/csm_clock_gate.sv, \
  $(call json_files,$(PROJECT_DIR)/designs/csm_chain.json))
export VERILOG_FILES := $(filter-out $(CHAIN_ONLY), \
  $(call json_files,$(PROJECT_DIR)/designs/csm_top.json))
endif
export SDC_FILE ?= $(PROJECT_DIR)/constraints/csm_top.sdc
export SYNTH_BLACKBOXES = csm_chain

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x256.lef $(CHAIN_VIEWS)/csm_chain.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x256.lib \
  $(CHAIN_VIEWS)/csm_chain_slow.lib

# Synthesis
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =

# Scan: the top's own six chains, then six through each partition
export SCAN_CHAINS = 6
export SCAN_SYNC_PATTERN = *sync*
export SCAN_END_LOCKUP = 0
export SCAN_ORDER_FILE = $(WORK_HOME)/scan_chains.txt
export SCAN_PARTITION_MASTER = csm_chain
export SCAN_PARTITION_CHAINS = 6
export SCAN_PARTITION_ORDER = $(CHAIN_RUN)/scan_chains.txt
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_swap.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl

# Floorplan
export TOP_EDGE_CHANNEL = 2.16
export TOP_MIDDLE_CHANNEL = 10.8
# The profile SRAMs stand upright in a row across the middle of the
# spine, with the engine between the inner pair and a channel on the pin
# side of each outer one (runs/top-11.rst). The corridors above and below
# the row carry the through traffic.
export TOP_SPINE = 164
export TOP_SRAM_CHANNEL = 14
export TOP_ENGINE_WIDTH = 110
export PRE_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/top_outline.tcl
export IO_CONSTRAINTS = $(FLOW_SCRIPTS)/top_pins.tcl
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/top_macros.tcl
export PDN_TCL = $(FLOW_SCRIPTS)/top_pdn.tcl

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Placement
# Output drivers go to their pins and spare groups onto a grid over the
# spine before the placement's repair (floorplan document, Spare cells)
export PRE_RESIZE_TCL = $(FLOW_SCRIPTS)/pre_resize.tcl
export SPARE_AREA = spine
export SPARE_COLUMNS = 12
export SPARE_ROWS = 5
export SPARE_PARTITION_MASTER = csm_chain
export PLACE_DENSITY = 0.55
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export VT_RECOVER_MARGIN = 30
# improve_placement left 4,744 cells off the site grid, many against the
# edge that a turned SRAM would have upright, so it appears to take the SRAM
# for an upright one. detailed_placement alone is legal.
export ENABLE_DPO = 0
# Cells that repair left over a partition or SRAM go to its nearest edge
# before legalising (top_pre_detail_place.tcl)
export PRE_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/top_pre_detail_place.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/top_post_detail_place.tcl

# Clock tree, routing and finishing

# From the tree on, repair sees the slow and the fast corner, with the
# profile SRAMs and the partitions' views at both. Placement keeps the
# slow corner alone.
ifneq ($(filter cts grt route finish do-cts do-grt do-route do-finish do-4% do-5% do-6%,$(MAKECMDGOALS)),)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x256.lib \
  $(CHAIN_VIEWS)/csm_chain_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x256.lib \
  $(CHAIN_VIEWS)/csm_chain_fast.lib

# Repair margins as the partition's: detailed routing took 10 to 22 ps of
# setup and 6 to 8 ps of hold there, and flat timing reads hold a few ps
# worse than either level alone.
export SETUP_SLACK_MARGIN = 20
export HOLD_SLACK_MARGIN = 12
endif

# Detailed routing stops after 25 passes. In top-12 it stalled from the
# 11th pass on at about 1,700 violations, nearly all 'Rect Only' on M4 and
# M6 at the front-end pins of the west edge, drawn across their layer;
# the pins now lie along it (top_pins.tcl), and the bound keeps a route
# that does not converge from running the stock 64 passes.
export DETAILED_ROUTE_END_ITERATION = 25

# Global route repairs slew, setup and hold as the stock flow does. In
# top-12 it repaired nothing (SKIP_INCREMENTAL_REPAIR), which left 455
# slew misses and hold at -40 ps after routing. Before setup and hold, the
# trees are balanced again on global-route parasitics (top_grt_pre.tcl).
# Hold repair there is bounded in passes and buffers, as in the ECO.
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/top_grt_pre.tcl
# Balancing again on global-route parasitics, and hold repair there at the
# flow's 12 ps. top-17 (two lanes, commit 915253a) ran with the balancing
# off, since its edits through odb stopped the setup repair after it on
# EST-0104, and hold at 0 ps, since at 12 ps the repair was stopped by hand
# on u_cdc/snapshot_chain3[4] (SI) at +2.8 ps after 210 iterations. The
# balancing now edits through the resizer's commands, and on top-16's
# databases (runs/top-17-clock.rst) both ran to their end, the hold repair
# on its 40-pass bound after 630 s. At two lanes with the tails stitched
# toward their ports, 1,024 endpoints started below the margin and the 1%
# buffer bound (577 buffers) stopped the stage at +9.0 ps; the bound is 3%.
export TOP_GRT_BALANCE = 1
export TOP_GRT_HOLD_MARGIN = 12
export TOP_GRT_HOLD_PASSES = 40
export TOP_GRT_HOLD_BUFFER_PERCENT = 3

# Slew repair at global route reads the wire capacitance of M2 to M7 at
# 1.35 times the platform's, the mean ratio of extracted to modelled wire
# capacitance on the four spine nets measured in runs/top-18-slew.rst
# (1.20 to 1.38); a wire with neighbours at minimum spacing on both sides
# reads 1.45 to 1.6 times by the extraction rules (top_grt_pre.tcl)
export TOP_GRT_SLEW_C_SCALE = 1.35

# Own trees, then the SDC again for budgets against the built tree
export TOP_SDC = $(PROJECT_DIR)/constraints/csm_top.sdc
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/top_cts_pre.tcl
export POST_CTS_TCL = $(FLOW_SCRIPTS)/top_cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export TOP_MAX_TRANSITION = 270

# The trunk and the H take SLVT repeaters 100 um apart: 390 um of LVT
# BUFx24 every 60 um reached the partition pins at 311 ps.
export TOP_CLOCK_REPEATER = BUFx12f_ASAP7_75t_SL
export TOP_CLOCK_STEP = 100

# Leaves of at most 24 sinks within 20 um, and units of at most 10
# leaves within 60 um, which the balancing pads one by one
export TOP_CLOCK_LEAF = 24
export TOP_CLOCK_LEAF_SPAN = 20
export TOP_CLOCK_FANOUT = 10
export TOP_CLOCK_UNIT_SPAN = 60
export TOP_CLOCK_TRUNK = 6

# Clock nets above the leaves route on M6 and M7, whose resistance is
# nearly the same, and the tree's wire model takes the two as horizontal
# and vertical
export TOP_CLOCK_LAYERS = M6 M7

# A BUFx4 pad moves a branch by about 30 ps at SS (top-16's tree). A
# threshold-voltage step on one pad trims a branch that stands more than
# TOP_CLOCK_TRIM_PS off its middle.
export TOP_CLOCK_PAD_PS = 30
export TOP_CLOCK_TRIM_PS = 4
export TOP_CLOCK_PAD_ROUNDS = 8

# The SDC's derate, early and late, for the partitions' insertion
export TOP_CLOCK_DERATE = 0.05

# SRAM clocks lead their registers, inside the floorplan's 40 ps, to take
# most of the 50 ps hold of the SRAM inputs. The lead is set on the middle
# of each SRAM leaf's window against the partitions' middle; on the mean
# arrivals of the registers nearby it read 30.5 to 46.8 ps routed
# (top-17-clock).
export TOP_SRAM_LEAD_PS = 40
export TOP_SRAM_NEIGHBOURHOOD = 50

# Final report: M8 and M9 get a resistance, then each corner reads its
# own parasitics. The GDS takes the partition's own.
export PRE_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/top_final_pre.tcl
export POST_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/top_final_report.tcl
export CHAIN_ECO_VARIANT ?= eco
export ADDITIONAL_GDS = $(CHAIN_RUN)/results/asap7/csm_chain/$(CHAIN_ECO_VARIANT)/6_final.gds
