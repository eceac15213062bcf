# Lane partition

include $(dir $(DESIGN_CONFIG))../common.mk
include $(dir $(DESIGN_CONFIG))../outline.mk

export DESIGN_NAME = kuusamo_lane
export DESIGN_NICKNAME = kuusamo_lane
LANE_DESIGN ?= $(PROJECT_DIR)/designs/kuusamo_lane.json
export VERILOG_FILES := $(call design_files,$(LANE_DESIGN))
export SDC_FILE = $(PROJECT_DIR)/constraints/kuusamo_lane_flow.sdc

export ADDITIONAL_LEFS = $(MACRO_LEFS)
export ADDITIONAL_LIBS = $(MACRO_LIBS)

# Floorplan with the spine edge at y = 0. The rows start one row up, because the supply
# rail on the die edge would lose its vias.
export DIE_AREA = 0 0 $(LANE_WIDTH) $(LANE_HEIGHT)
export CORE_AREA = 0 0.27 $(LANE_WIDTH) $(LANE_HEIGHT)
export FOOTPRINT_TCL = $(FLOW_SCRIPTS)/lane_floorplan.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_replace.tcl

# Macros keep a 2 um halo on the sides without pins
export MACRO_HALO = 2.0
export MACRO_CHANNEL = 5.0
export PDN_TCL = $(FLOW_SCRIPTS)/lane_pdn.tcl

# Routing stays on M1 to M5
export MAX_ROUTING_LAYER = M5
