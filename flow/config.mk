# Flow settings of pce

PCE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
PCE_SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

export PLATFORM = ihp-sg13g2
export DESIGN_NAME = pce
export DESIGN_NICKNAME = pce

# Design sources
PCE_RTL ?= $(shell cd $(PCE_ROOT) && python3 -c "import json; print(' '.join('$(PCE_ROOT)/' + f for f in json.load(open('design.json'))['files']))")
export VERILOG_FILES = $(PCE_RTL)
export SDC_FILE = $(PCE_ROOT)/constraints/pce_func.sdc
export PCE_SDC_FILE = $(SDC_FILE)

# SRAM views, used where the kit keeps them
PCE_MACROS = RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach m,$(PCE_MACROS),$(PCE_SRAM)/lef/$(m).lef)
export ADDITIONAL_GDS = $(foreach m,$(PCE_MACROS),$(PCE_SRAM)/gds/$(m).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(PCE_MACROS),$(PCE_SRAM)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach m,$(PCE_MACROS),$(PCE_SRAM)/lib/$(m)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach m,$(PCE_MACROS),$(PCE_SRAM)/lib/$(m)_typ_1p20V_25C.lib)
export CORNERS = slow fast

# Synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 0
export SYNTH_SCRIPT = $(PCE_ROOT)/flow/synth.tcl
export SYNTH_WRAPPED_ADDERS = BRENT_KUNG
export REMOVE_ABC_BUFFERS = 1
export DONT_USE_CELLS += sg13g2_dfrbp_1 sg13g2_sdfbbp_1

# Floorplan
-include $(PCE_OUTLINE_MK)
export PCE_GEOMETRY_TCL ?= $(PCE_BUILD_DIR)/floorplan/geometry.tcl
export LOAD_ADDITIONAL_FILES = 0
export FOOTPRINT_TCL = $(PCE_ROOT)/floorplan/pins.tcl
export MACRO_PLACEMENT_TCL = $(PCE_ROOT)/floorplan/macros.tcl
export PDN_TCL = $(PCE_ROOT)/floorplan/pdn.tcl
export MAKE_TRACKS = $(PCE_ROOT)/flow/tracks.tcl
export FASTROUTE_TCL = $(PCE_ROOT)/flow/fastroute.tcl
export POST_FLOORPLAN_TCL = $(PCE_ROOT)/flow/scan_replace.tcl

# Placement
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(PCE_ROOT)/flow/scan_stitch.tcl
export PCE_SCAN_CORE_CHAINS = 8
export TNS_END_PERCENT = 100
export POST_RESIZE_TCL = $(PCE_ROOT)/flow/place_repair.tcl
export PCE_PLACE_SETUP_MARGIN ?= 0.1
export PCE_PLACE_REPAIR_TNS ?= 10

# Clock tree
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(PCE_ROOT)/flow/cts_pre.tcl
export POST_CTS_TCL = $(PCE_ROOT)/flow/cts_post.tcl
export HOLD_SLACK_MARGIN = 0.05

# Routing and finishing
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
