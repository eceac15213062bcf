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

# Global placement without routability inflation, which diverged in every try: the
# top's cells fill only a 30 um spine and a 16 um strip, where inflated cells do not fit
export GPL_ROUTABILITY_DRIVEN = 0

# The common placement density of 0.62 stays: spread at 0.30, the top's cells still left
# 2,538 of overflow at global route (R10: 2,581), all of it horizontal in the spine's west
# third, where the write bus meets the AXI ports, and setup after the tree fell from
# +0.1 to -119 ps (trials before run R12)

# Repair with margins for what routing adds, and the flow's constraints cap the fanout:
# 1,135 pins missed the slew limit on the routed top (run R10)
export SLEW_MARGIN = 20
export CAP_MARGIN = 20

# Placement: the top's own chains, four on clk from scan port 24 and one on hclk from
# port 28, stitched by location after the first global placement
export SCAN_CHAINS = clk 24 4 hclk 28 1
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SCRIPTS)/top_scan.tcl

# The lane chains' retiming registers stay out of the top's chains
export TOP_SCAN_RETIME = scan_retime_in* scan_retime_out*

# The read return's and the job path's column stages, placed under their columns after
# global placement (top_column_place.tcl): a band of the column's width less the inset at
# each side, of the height given, from the offset above the spine's middle
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/top_column_place.tcl
export TOP_COLUMN_BAND_INSET = 2
export TOP_COLUMN_BAND_HEIGHT = 10
export TOP_COLUMN_BAND_OFFSET = 2

# Clock tree: the scripted H-tree to the lane taps, and the tree builder below its branches
export HTREE_BUFFER = BUFx24_ASAP7_75t_L
export CTS_BUF_LIST = BUFx12f_ASAP7_75t_L
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/top_clock_tree.tcl

# Branches wait for the lanes' registers in steps of this buffer, to within the tolerance
# in ps
export HTREE_DELAY_BUFFER = BUFx4_ASAP7_75t_L

# Longest unbuffered run of the H-tree's branch to the west strip, in um. At 40 um the
# eight repeaters of the 314 um run took 265 ps at SS, and the strip's gated registers
# came 75 ps after the root's at global route, which no delay buffer can make up
# (run R13). On M6 an 80 um run adds about 7 ps to its repeater.
export HTREE_WEST_STEP = 80
export HTREE_BALANCE_TOLERANCE = 10

# Leaves of the registers that capture late input ports may be delayed until their
# latest register stands this much, in ps, after the mean arrival of the top's registers
# at SS. The registers on port paths stay within 5% of the period (44 ps) of the mean
# arrival, which 120 ps broke by 175 ps (run R10).
export HTREE_PORT_SKEW = 25

# Repair after the tree in the hook, which reads the constraints again. ORFS unsets
# SDC_FILE by then.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_SCRIPTS)/top_cts_repair.tcl
export TOP_FLOW_SDC := $(SDC_FILE)
export TOP_CTS_REPAIR_HOLD ?= 1

# Global routing keeps less in reserve on M6 and M7. Until the spine routes without
# overflow, it stops after ten rounds of rip-up and keeps what overflows, so that the
# first pass reaches detailed routing and sign-off.
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/top_pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/top_post_global_route.tcl
# Lane taps more than this many ps ahead of the latest at global route, at SS, get delay
# buffers ahead of their side buffer (top_post_global_route.tcl). A buffer there added 27
# to 28 ps in R25, and lane 0, 13.9 ps early, came out the latest, so a tap is left
# alone within about half that step.
export HTREE_TAP_TOLERANCE = 14
export GLOBAL_ROUTE_ARGS = -congestion_iterations 10 -congestion_report_iter_step 10 -verbose -allow_congestion

# Route the critical nets on the layers of least resistance. The job bus and the read
# return cross up to 450 um of spine in one cycle, and on M2 to M4 they took 630 ps of
# repeaters and wire to lane 3 at SS (run R13).
export ENABLE_RESISTANCE_AWARE = 1

# Repair at global route. Runs R10 to R12 skipped it, because each incremental route
# after a repair took longer than the first while the spine overflowed, and routed setup
# then fell from -60 ps after the tree to -432 ps (run R12).
export SKIP_INCREMENTAL_REPAIR = 0

# Routing. The kit has no antenna diode cell (GRT-0246), and a repair without one leaves
# the database without its global routes (EST-0005), so antennas are only checked.
export SKIP_ANTENNA_REPAIR = 1

# GDS with the lane's own layout
export ADDITIONAL_GDS = $(LANE_ABSTRACT_DIR)/6_final.gds
