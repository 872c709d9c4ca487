# Ambriza-RAW settings for OpenROAD-flow-scripts

export DESIGN_NAME = ambriza_raw
export PLATFORM = ihp-sg13g2

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

export NUM_CORES ?= 8
export OR_SEED = 7

# Tools on PATH
export OPENROAD_EXE ?= $(shell command -v openroad)
export OPENSTA_EXE ?= $(shell command -v sta)
export YOSYS_EXE ?= $(shell command -v yosys)

# Macros, taken from the PDK
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
BUFFER_MACRO = RM_IHPSG13_2P_256x32_c2_bm_bist
LOG_MACRO = RM_IHPSG13_1P_256x64_c2_bm_bist
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(BUFFER_MACRO).lef $(SRAM_DIR)/lef/$(LOG_MACRO).lef
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(BUFFER_MACRO).gds $(SRAM_DIR)/gds/$(LOG_MACRO).gds
export ADDITIONAL_SLOW_LIBS = $(SRAM_DIR)/lib/$(BUFFER_MACRO)_slow_1p08V_125C.lib \
                              $(SRAM_DIR)/lib/$(LOG_MACRO)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_DIR)/lib/$(BUFFER_MACRO)_fast_1p32V_m55C.lib \
                              $(SRAM_DIR)/lib/$(LOG_MACRO)_fast_1p32V_m55C.lib
export ADDITIONAL_TYP_LIBS = $(SRAM_DIR)/lib/$(BUFFER_MACRO)_typ_1p20V_25C.lib \
                             $(SRAM_DIR)/lib/$(LOG_MACRO)_typ_1p20V_25C.lib

# Corners
# Setup is closed at slow and hold at fast, so both are repaired in one session.
export CORNERS = slow fast
export LIB_FILES = $(SLOW_LIB_FILES)

# Constraints
export SDC_FILE = $(PROJECT_DIR)/constraints/ambriza_raw.sdc
export CONSTRAINTS_FILE = $(SDC_FILE)
export SIGNOFF_MODE = flow
export ABC_CLOCK_PERIOD_IN_PS = 6944

# Synthesis
# The file list is read once, because the flow expands its variables for every command.
ifeq ($(origin VERILOG_FILES), undefined)
    VERILOG_FILES := $(addprefix $(PROJECT_DIR)/, \
        $(shell python3 -c "import json; print(' '.join(json.load(open('$(PROJECT_DIR)/design.json'))['files']))"))
endif
export VERILOG_FILES
# slang takes the cells and macros as black boxes only when ADDITIONAL_LIBS is set.
export SYNTH_HDL_FRONTEND = slang
export ADDITIONAL_LIBS = $(ADDITIONAL_SLOW_LIBS)
export SYNTH_HIERARCHICAL = 1
# The area script maps for delay here.
export ABC_AREA = 1

# Floorplan
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan_size.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/floorplan.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/pins.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export MAKE_TRACKS = $(FLOW_DIR)/tracks.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/fastroute.tcl
export REMOVE_ABC_BUFFERS = 1
export HOLD_SLACK_MARGIN = 0.05
# Setup keeps 0.10 ns in every repair from the clock tree on, the margin that a later change in
# metal alone needs at sign-off (specification, "Margins for a metal-only change")
export SETUP_SLACK_MARGIN = 0.10

# Placement
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/global_place.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/detail_place.tcl

# Routing layers (pins and placement read them too)
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# Clock tree, routing and finishing settings are in their own file, so that a change
# there reruns only the stages from the clock tree on.
include $(FLOW_DIR)/late.mk
