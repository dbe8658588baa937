# csm_chain partition, ASAP7, 909 ps at SS

export DESIGN_NAME = csm_chain
export DESIGN_NICKNAME = csm_chain
export PLATFORM = asap7

PROJECT_DIR := $(abspath $(dir $(DESIGN_CONFIG))/../..)
export FLOW_SCRIPTS = $(PROJECT_DIR)/flow/scripts

# Sources, as signoff reads them
export SYNTH_HDL_FRONTEND = slang
ifeq ($(origin VERILOG_FILES), undefined)
export VERILOG_FILES := $(addprefix $(PROJECT_DIR)/,$(shell python3 -c \
  'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
  $(PROJECT_DIR)/designs/csm_chain.json))
endif
export SDC_FILE ?= $(PROJECT_DIR)/constraints/csm_chain.sdc

# FFT lanes (csm_pkg's LANES) from the command line, as in
# make chain-synth CSM_LANES=2; the package's default otherwise
ifneq ($(CSM_LANES),)
export VERILOG_DEFINES += -D CSM_LANES=$(CSM_LANES)
endif

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib

# Synthesis
# LVT first gives the flops and the clock buffers.
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =

# The twiddle ROMs (7,424 bits each) are meant to become gates
export SYNTH_MEMORY_MAX_BITS = 8192

# Scan
export SCAN_CHAINS = 6
export SCAN_SYNC_PATTERN = *sync*
export SCAN_END_LOCKUP = 1
export SCAN_ORDER_FILE = $(WORK_HOME)/scan_chains.txt
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_swap.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl

# Floorplan
export CHAIN_UTILIZATION = 0.54
# Cells grew by 4.5% from the scan netlist to the final database in
# chain-05, which at 1.15 came out at 50.1% utilization
export CHAIN_GROWTH = 1.05

# Held at the core derived from the two-lane netlist in chain-09, since
# the top's floorplan depends on it (RTL freeze)
export CHAIN_CORE_SIZE = 165.888 110.700
export CHAIN_ASPECT = 1.5
export PRE_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/chain_outline.tcl
export IO_CONSTRAINTS = $(FLOW_SCRIPTS)/chain_pins.tcl

export CHAIN_SRAM_CHANNEL = 6
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/chain_macros.tcl

export PDN_TCL = $(FLOW_SCRIPTS)/chain_pdn.tcl

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# Placement
# Output drivers go to their pins and spare groups onto a grid over the
# core before the placement's repair (floorplan document, Spare cells)
export PRE_RESIZE_TCL = $(FLOW_SCRIPTS)/pre_resize.tcl
export SPARE_AREA = core
export SPARE_COLUMNS = 6
export SPARE_ROWS = 4
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export VT_RECOVER_MARGIN = 30
export POST_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/post_detail_place.tcl

# Clock tree, routing and finishing

# From the tree on, repair sees the slow and the fast corner. Placement
# above keeps the slow corner alone, and so do the views, one corner a
# session, so only the stages from the tree on take these settings.
ifneq ($(filter cts grt route finish do-cts do-grt do-route do-finish do-4% do-5% do-6%,$(MAKECMDGOALS)),)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Repair margins, also from the tree on, since the floorplan's repair reads
# them too. In the first routed run, detailed routing took 22 ps of setup
# and 6.5 ps of hold from global route's figures, and flat timing of the
# block reads hold 4 to 6 ps worse than the partition alone.
export SETUP_SLACK_MARGIN = 25
export HOLD_SLACK_MARGIN = 12
endif

# Own tree, then the SDC again for budgets against the built tree
export CHAIN_SDC = $(PROJECT_DIR)/constraints/csm_chain.sdc
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/chain_cts_pre.tcl
export POST_CTS_TCL = $(FLOW_SCRIPTS)/chain_cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CHAIN_CLOCK_LEAF = 24
export CHAIN_CLOCK_FANOUT = 10
export CHAIN_CLOCK_REGION = 600
export CHAIN_CLOCK_MIDDLE = BUFx16f_ASAP7_75t_L
export CHAIN_CLOCK_TRUNK = 3
export CHAIN_CLOCK_ROOTS = 3
export CHAIN_CLOCK_PAD_PS = 22
export CHAIN_CLOCK_PAD_ROUNDS = 8
export CHAIN_SRAM_NEIGHBOURHOOD = 50

# SRAM clocks lead their registers, inside the floorplan's 40 ps, to take
# most of the 50 ps hold of the SRAM inputs
export CHAIN_SRAM_LEAD_PS = 25

# Chain-end lockup latches take the falling edge, about 25 ps after the
# rising one, and are port registers
export CHAIN_LATCH_LEAD_PS = 25

# Final report with each corner on its own parasitics
export POST_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/chain_final_report.tcl
