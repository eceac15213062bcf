# Lane views for the top

source $::env(SCRIPTS_DIR)/load.tcl

# Read the constraints without the port drivers, since write_timing_model would count
# the driver into every arc. set_drive 0 does not override a driving cell.
proc set_driving_cell {args} {}
load_design $::env(ABSTRACT_ODB) $::env(ABSTRACT_SDC)
estimate_parasitics -placement
set_clock_latency -source 0 [all_clocks]
file mkdir $::env(ABSTRACT_DIR)

# Write the timing view of the one corner loaded, and the abstract with it
set corner $::env(CORNERS)
write_timing_model -library_name kuusamo_lane_$corner -cell_name kuusamo_lane \
  $::env(ABSTRACT_DIR)/kuusamo_lane_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_DIR)/kuusamo_lane.lef
}
