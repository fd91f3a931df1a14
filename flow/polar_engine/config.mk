export PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
BLOCK_DIR    := $(PROJECT_ROOT)/flow/polar_engine
ASAP7_DIR    := $(FLOW_HOME)/platforms/asap7

# DESIGN
export PLATFORM        = asap7
export DESIGN_NAME     = polar_engine
export DESIGN_NICKNAME = polar_engine

POLAR_ENGINE_RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("$(PROJECT_ROOT)/designs/polar_engine.json"))["files"]))')
export VERILOG_FILES = $(addprefix $(PROJECT_ROOT)/,$(POLAR_ENGINE_RTL))
export SDC_FILE      = $(PROJECT_ROOT)/constraints/polar_engine.sdc
export BLOCK_SDC     = $(SDC_FILE)

export ADDITIONAL_LEFS = $(ASAP7_DIR)/lef/fakeregfile_64x64.lef \
                         $(ASAP7_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(ASAP7_DIR)/lib/NLDM/fakeregfile_64x64.lib \
                         $(ASAP7_DIR)/lib/NLDM/fakeregfile_128x64.lib
export GDS_ALLOW_EMPTY = fakeregfile.*

export LAYER_PARASITICS_FILE = $(BLOCK_DIR)/setup.tcl
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# SYNTHESIS
# DONT_USE_CELLS comes from the project Makefile, because the platform overwrites it here
export CORNER             = WC
export ASAP7_USE_VT       = RVT LVT SLVT
export ADDER_MAP_FILE     =
export SYNTH_ARGS         = -noabc
export SYNTH_HIERARCHICAL = 0
export SYNTH_HDL_FRONTEND = slang

# The decoder tables are ROMs, mapped to logic
export SYNTH_MEMORY_MAX_BITS = 8192
export SYNTH_CANONICALIZE_TCL = $(PROJECT_ROOT)/flow/lib/synth_canonicalize.tcl

# FLOORPLAN
# Outline derived in the flow notes from the synthesized area
export DIE_AREA  = 0 0 143.112 112.800
export CORE_AREA = 1.080 1.080 142.020 111.510
export FOOTPRINT_TCL      = $(BLOCK_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/lib/post_floorplan.tcl
export TAPCELL_TCL        = $(PROJECT_ROOT)/flow/lib/tapcell.tcl
export PDN_TCL            = $(BLOCK_DIR)/pdn.tcl
export POST_PDN_TCL       = $(BLOCK_DIR)/tracks.tcl
export MIN_ROUTING_LAYER  = M2
export MAX_ROUTING_LAYER  = M6
export MACRO_ROWS_HALO_X  = 1.0
export MACRO_ROWS_HALO_Y  = 1.0

# PLACEMENT
export PLACE_DENSITY         = 0.62
export POST_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/lib/post_global_place.tcl
export POST_DETAIL_PLACE_TCL = $(PROJECT_ROOT)/flow/lib/post_detail_place.tcl
export SCAN_CHAINS           = 2
export SKIP_REPORT_METRICS   = 0

# CLOCK TREE
# LVT buffers keep the engine's insertion within its share of the clock plan. Timing is repaired on the
# built tree, once the register files are tapped.
export CTS_BUF_LIST           = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export PRE_CTS_TCL            = $(BLOCK_DIR)/pre_cts.tcl
export POST_CTS_TCL           = $(BLOCK_DIR)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN      = 10
export SETUP_SLACK_MARGIN     = 20

# ROUTING
# Sign-off's extraction read 11 ps less setup slack than the flow at global route, and up to 20% more slew
# on long nets, so the flow repairs with that much to spare
export SLEW_MARGIN = 20
export CAP_MARGIN  = 20
