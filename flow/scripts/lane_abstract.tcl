# Lane views for the top

source $::env(SCRIPTS_DIR)/load.tcl

# Read the constraints without the port drivers, since write_timing_model would count
# the driver into every arc. set_drive 0 does not override a driving cell.
proc set_driving_cell {args} {}
load_design $::env(ABSTRACT_ODB) $::env(ABSTRACT_SDC)
set_propagated_clock [all_clocks]

# Time the routed lane on its extracted parasitics, an earlier stage on estimates
if {[info exists ::env(ABSTRACT_SPEF)] && $::env(ABSTRACT_SPEF) ne ""} {
  read_spef $::env(ABSTRACT_SPEF)
} else {
  estimate_parasitics -placement
}

# Report the corner before the views hide its paths
set corner $::env(CORNERS)
set scene [sta::find_scene $corner]
puts [format "Lane views: %s from %s, corner %s, setup WNS %.1f ps, TNS %.1f ps; hold WNS %.1f ps" \
  [file tail $::env(ABSTRACT_DIR)] $::env(ABSTRACT_ODB) $corner \
  [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
  [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
  [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
source [file join [file dirname [info script]] lane_clock_report.tcl]
lane_clock_report "Lane views, corner $corner"
report_checks -path_delay max -digits 1
report_checks -path_delay min -digits 1

# Write the timing view of the one corner loaded, and the abstract with it
set_clock_latency -source 0 [all_clocks]
file mkdir $::env(ABSTRACT_DIR)
write_timing_model -library_name kuusamo_lane_$corner -cell_name kuusamo_lane \
  $::env(ABSTRACT_DIR)/kuusamo_lane_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_DIR)/kuusamo_lane.lef
}
