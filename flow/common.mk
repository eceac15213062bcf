# ASAP7 settings of both levels

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
FLOW_SCRIPTS = $(PROJECT_DIR)/flow/scripts

export PLATFORM = asap7

# Read the RTL file list of a level from its design description
design_files = $(if $(1),$(shell cd $(PROJECT_DIR) && python3 -c 'import json, os, sys; print(" ".join(os.path.abspath(f) for f in json.load(open(sys.argv[1]))["files"]))' $(1)))

# Synthesis
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export SYNTH_HDL_FRONTEND = slang

# Register arrays stay registers with their own names. Inferred memories with a clock gate
# on each entry are left unmapped by memory_map.
export SYNTH_SLANG_ARGS = --no-implicit-memories
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export ABC_CLOCK_PERIOD_IN_PS = 888.89

# Macros, with their typical view at both corners
export MACRO_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
export MACRO_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib

# Timing corners
export CORNERS = slow fast
SLOW_MACRO_LIBS ?= $(ADDITIONAL_LIBS)
FAST_MACRO_LIBS ?= $(ADDITIONAL_LIBS)
TYPICAL_MACRO_LIBS ?= $(ADDITIONAL_LIBS)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SLOW_MACRO_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(FAST_MACRO_LIBS)

# The typical corner serves only the lane's third timing view, which sign-off reads too
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(TYPICAL_MACRO_LIBS)
export LAYER_PARASITICS_FILE = $(FLOW_SCRIPTS)/parasitics.tcl

# Supply rails on M1 and M2 and straps on M5 at both levels. The lane's straps are its
# supply pins. The straps are 0.216 um wide, the next width of M5's table after 0.12:
# the top's drop at the lanes fell from 22.4 to 14.7 mV with M5's resistance halved,
# against 20.1 with M8 and M9's and 20.6 with the stacks' cuts' (run R10's static drop,
# each layer's resistance changed alone)
export STRAP_PITCH = 5.4
export STRAP_OFFSET = 2.7
export STRAP_WIDTH = 0.216

# Routing from M2, clocks from M4
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4

# Rows reach every macro edge. The floorplan scripts give each macro its own halo.
export MACRO_PLACE_HALO = 0 0
export MACRO_ROWS_HALO_X = 0
export MACRO_ROWS_HALO_Y = 0

# Placement and repair
export PLACE_DENSITY = 0.62
export GPL_ROUTABILITY_DRIVEN = 1
export GPL_TIMING_DRIVEN = 1
export HOLD_SLACK_MARGIN = 10
export TNS_END_PERCENT = 100
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(FLOW_SCRIPTS)/place_repair_dont_use.tcl
