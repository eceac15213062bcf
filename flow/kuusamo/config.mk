# Top level

include $(dir $(DESIGN_CONFIG))../common.mk
include $(dir $(DESIGN_CONFIG))../outline.mk

export DESIGN_NAME = kuusamo
export DESIGN_NICKNAME = kuusamo
TOP_DESIGN ?= $(PROJECT_DIR)/design.json
export VERILOG_FILES := $(call design_files,$(TOP_DESIGN))
export SDC_FILE = $(PROJECT_DIR)/constraints/kuusamo_flow.sdc

# The lane as a hardened block, from its placed database, one timing view a corner.
# Synthesis also reads the SRAMs' Liberty, since it parses the lane's RTL.
LANE_ABSTRACT_DIR ?= $(PROJECT_DIR)/build/orfs/results/asap7/kuusamo_lane/base
export ADDITIONAL_LEFS = $(LANE_ABSTRACT_DIR)/kuusamo_lane.lef
export ADDITIONAL_LIBS = $(LANE_ABSTRACT_DIR)/kuusamo_lane_slow.lib $(MACRO_LIBS)
export SLOW_MACRO_LIBS = $(LANE_ABSTRACT_DIR)/kuusamo_lane_slow.lib
export FAST_MACRO_LIBS = $(LANE_ABSTRACT_DIR)/kuusamo_lane_fast.lib
export TYPICAL_MACRO_LIBS = $(LANE_ABSTRACT_DIR)/kuusamo_lane_typical.lib

# Floorplan: lanes in two rows beside the spine, top cells in the spine and west strip
export DIE_AREA = 0 0 $(TOP_WIDTH) $(TOP_HEIGHT)
export CORE_AREA = 0 0 $(TOP_WIDTH) $(TOP_HEIGHT)
export FOOTPRINT_TCL = $(FLOW_SCRIPTS)/top_floorplan.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_replace.tcl
export PDN_TCL = $(FLOW_SCRIPTS)/top_pdn.tcl

# Supply mesh on M8 and M9 over the die
export MESH_PITCH = 10
export MESH_WIDTH = 1.6

# Routing to M7, with M8 and M9 for the supplies
export MAX_ROUTING_LAYER = M7
