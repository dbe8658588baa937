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
export CHAIN_GROWTH = 1.15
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
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export VT_RECOVER_MARGIN = 30
export POST_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/post_detail_place.tcl
