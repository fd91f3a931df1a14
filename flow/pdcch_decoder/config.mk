export PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
BLOCK_DIR    := $(PROJECT_ROOT)/flow/pdcch_decoder
export ENGINE_VIEWS := $(PROJECT_ROOT)/build/polar_engine/views

# DESIGN
export PLATFORM        = asap7
export DESIGN_NAME     = pdcch_decoder
export DESIGN_NICKNAME = pdcch_decoder

DESIGN_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(PROJECT_ROOT)/design.json"))["files"]))')
ENGINE_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(PROJECT_ROOT)/designs/polar_engine.json"))["files"]))')
# The engines' modules are left out, but for the clock gate wrapper, which the top uses as well
SHARED_RTL := rtl/clock_gate.v
export VERILOG_FILES = $(addprefix $(PROJECT_ROOT)/,$(filter-out $(filter-out $(SHARED_RTL),$(ENGINE_RTL)),$(DESIGN_RTL)))
export SDC_FILE      = $(PROJECT_ROOT)/constraints/pdcch_decoder.sdc
export BLOCK_SDC     = $(SDC_FILE)

# The engines are hardened: the top reads their abstract and one Liberty view per corner
export ADDITIONAL_LEFS = $(ENGINE_VIEWS)/polar_engine.lef
export ADDITIONAL_LIBS = $(ENGINE_VIEWS)/polar_engine_SS.lib
export ADDITIONAL_GDS  = $(PROJECT_ROOT)/build/polar_engine/results/asap7/polar_engine/final/6_final.gds
export GDS_ALLOW_EMPTY = fakeregfile.*

export LAYER_PARASITICS_FILE = $(BLOCK_DIR)/setup.tcl
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ENGINE_VIEWS)/polar_engine_SS.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ENGINE_VIEWS)/polar_engine_FF.lib

# SYNTHESIS
export CORNER                = WC
export ASAP7_USE_VT          = RVT LVT SLVT
export ADDER_MAP_FILE        =
export SYNTH_ARGS            = -noabc
export SYNTH_HIERARCHICAL    = 0
export SYNTH_HDL_FRONTEND    = slang
export SYNTH_MEMORY_MAX_BITS = 8192
export SYNTH_CANONICALIZE_TCL = $(PROJECT_ROOT)/flow/lib/synth_canonicalize.tcl

# FLOORPLAN
# Outline derived in the flow notes from the engine outline, the spine and the two bands
export DIE_AREA  = 0 0 328.760 535.448
export CORE_AREA = 1.080 1.080 327.680 534.368
export FOOTPRINT_TCL      = $(BLOCK_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/lib/post_floorplan.tcl
export TAPCELL_TCL        = $(PROJECT_ROOT)/flow/lib/tapcell.tcl
export TAPCELL_ROW_MIN_WIDTH = 14
export PDN_TCL            = $(BLOCK_DIR)/pdn.tcl
export MIN_ROUTING_LAYER  = M2
export MAX_ROUTING_LAYER  = M7
export MACRO_ROWS_HALO_X  = 1.0
export MACRO_ROWS_HALO_Y  = 1.0

# PLACEMENT
export PLACE_DENSITY         = 0.55
export POST_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/lib/post_global_place.tcl
export POST_RESIZE_TCL       = $(BLOCK_DIR)/place_repair.tcl
export POST_DETAIL_PLACE_TCL = $(PROJECT_ROOT)/flow/lib/post_detail_place.tcl

# CLOCK TREE
# The trunk is built by script before the tree builder, and timing is repaired on the built tree
export PRE_CTS_TCL            = $(BLOCK_DIR)/clock.tcl
export POST_CTS_TCL           = $(BLOCK_DIR)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN      = 10
export SETUP_SLACK_MARGIN     = 5

# ROUTING
# The trunk's guides are written again after global routing, so that its vertical runs stay on M7
export POST_GLOBAL_ROUTE_TCL = $(BLOCK_DIR)/global_route.tcl
export POST_DETAIL_ROUTE_TCL = $(BLOCK_DIR)/detail_route.tcl
