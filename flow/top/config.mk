export DESIGN_NAME = bse_top
export DESIGN_NICKNAME = bse_top
export PLATFORM = ihp-sg13g2

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
TOP_FILES := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PROJECT_ROOT)/designs/bse_top.json)
# The lane's own module is left out, since slang keeps its parameters on a blackbox and the
# Liberty view has none. Its other units elaborate unused and are dropped by hierarchy.
export VERILOG_FILES ?= $(addprefix $(PROJECT_ROOT)/,$(filter-out rtl/bse_lane.sv,$(TOP_FILES)))
export SDC_FILE = $(PROJECT_ROOT)/constraints/bse_top.func.sdc

# lane views
# Slang blackboxes every cell of ADDITIONAL_LIBS, so the lane comes from its Liberty view.
# The kit SRAMs are read only so that their wrappers, left without a parent, still elaborate.
LANE_VIEWS ?= $(PROJECT_ROOT)/build/lane/views
SRAM_LIB_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
LANE_SRAMS = RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
export ADDITIONAL_LEFS = $(LANE_VIEWS)/bse_lane.lef
export ADDITIONAL_TYP_LIBS = $(LANE_VIEWS)/bse_lane_typ.lib
export ADDITIONAL_SLOW_LIBS = $(LANE_VIEWS)/bse_lane_slow.lib
export ADDITIONAL_FAST_LIBS = $(LANE_VIEWS)/bse_lane_fast.lib
export ADDITIONAL_LIBS = $(ADDITIONAL_SLOW_LIBS)

# synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
# each reset register stays a module of its own, so that equal ones are not merged
export SYNTH_CANONICALIZE_TCL = $(PROJECT_ROOT)/flow/top/keep_modules.tcl
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1
export ABC_CLOCK_PERIOD_IN_PS = 9775
export NUM_CORES = 3

# Synthesis maps at the slow corner, where the top is closed.
export LIB_FILES = $(SLOW_LIB_FILES) $(foreach sram,$(LANE_SRAMS),$(SRAM_LIB_DIR)/$(sram)_slow_1p08V_125C.lib)
export CORNERS = slow fast
