export DESIGN_NAME = bse_lane
export DESIGN_NICKNAME = bse_lane
export PLATFORM = ihp-sg13g2

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
LANE_FILES := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PROJECT_ROOT)/designs/bse_lane.json)
export VERILOG_FILES ?= $(addprefix $(PROJECT_ROOT)/,$(LANE_FILES))
export SDC_FILE = $(PROJECT_ROOT)/constraints/bse_lane.func.sdc

# sram macros
SRAM_LEF_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
SRAM_LIB_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
LANE_SRAMS = RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach sram,$(LANE_SRAMS),$(SRAM_LEF_DIR)/$(sram).lef)
export ADDITIONAL_TYP_LIBS = $(foreach sram,$(LANE_SRAMS),$(SRAM_LIB_DIR)/$(sram)_typ_1p20V_25C.lib)
export ADDITIONAL_SLOW_LIBS = $(foreach sram,$(LANE_SRAMS),$(SRAM_LIB_DIR)/$(sram)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach sram,$(LANE_SRAMS),$(SRAM_LIB_DIR)/$(sram)_fast_1p32V_m55C.lib)
export ADDITIONAL_LIBS = $(ADDITIONAL_TYP_LIBS)

# synthesis
export SYNTH_HDL_FRONTEND = slang
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1
export NUM_CORES = 4

# sg13g2_slgcp_1 stays in DONT_USE_CELLS so that synthesis infers no gate of its own.
# The gates that bse_clock_gate instantiates are kept as they are.

export CORNERS = slow fast

# floorplan
export LANE_UTILIZATION = 0.52
export LANE_ASPECT = 1.2
export MAX_ROUTING_LAYER = Metal5

# placement
export LANE_PLACE_DENSITY = 0.60
