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

# Scan chains, stitched by location once the cells have a place
export SCAN_CHAINS = clk 0 4
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl

# Repair with margins for what routing adds. The routed wires of high-fanout nets in the
# packer and the tile buffer were longer than placement's estimates: 146 pins over the
# slew limit and a setup miss of 78 ps at the SRAMs' write data (run R9). The flow's
# constraints also cap the fanout.
export SLEW_MARGIN = 20
export CAP_MARGIN = 20
export SETUP_SLACK_MARGIN = 20

# Clock tree from the centre pin, with timing repair in the hook once the tree is built.
# The SRAMs leave the tree builder and join the register tree afterwards.
export CTS_BUF_LIST = BUFx12f_ASAP7_75t_SL
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/lane_cts_prepare.tcl
export POST_CTS_TCL = $(FLOW_SCRIPTS)/lane_cts.tcl
export LANE_FLOW_SDC = $(PROJECT_DIR)/constraints/kuusamo_lane_flow.sdc

# Global routing spares M2 and M3 for pin access. Antennas are repaired with margin in
# the hook after global routing.
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/lane_pre_global_route.tcl
export SKIP_ANTENNA_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/lane_global_route.tcl

# Views for the top. The top must drive every lane input but the ring's with an edge of at
# most this many ps at SS, and the slow and typical views are timed at that edge.
export LANE_INPUT_SLEW = 80
