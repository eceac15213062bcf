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

# Time the inputs that the top drives at the slew that the top must meet there, in the
# slow and typical views, and with ideal edges in the fast one, where a slow edge would
# hide hold. Without a driving cell every arc had ideal edges: R22's top gave lane 3's
# rret_data[70] an 813 ps edge, and flat timing read -117.6 ps where the view read -16.1.
# The ring's inputs take the neighbour's own output, with no cell of the top's between.
set corner $::env(CORNERS)
set budget_inputs {}
foreach port [all_inputs -no_clocks] {
  if {![string match ring_* [get_full_name $port]]} {
    lappend budget_inputs $port
  }
}
if {$corner ne "fast"} {
  set_input_transition $::env(LANE_INPUT_SLEW) $budget_inputs
}

# Report the corner before the views hide its paths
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
set view $::env(ABSTRACT_DIR)/kuusamo_lane_$corner.lib
write_timing_model -library_name kuusamo_lane_$corner -cell_name kuusamo_lane $view

# Give those inputs the slew as their limit, so that the top's repair and sign-off hold it
set names {}
foreach port $budget_inputs {
  dict set names [get_full_name $port] 1
}
set file [open $view]
set lines [split [read $file] "\n"]
close $file
set out {}
set limited 0
set pin ""
foreach line $lines {
  lappend out $line
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} continue
  if {[regexp {^\s*(bus|pg_pin|cell)\(} $line]} {
    set pin ""
    continue
  }
  if {[regexp {^(\s*)direction : input;} $line -> indent] && [dict exists $names $pin]} {
    lappend out "${indent}max_transition : $::env(LANE_INPUT_SLEW);"
    incr limited
  }
}
if {$limited != [dict size $names]} {
  error "Lane views: $limited of [dict size $names] inputs given a slew limit in $view"
}
set file [open $view w]
puts -nonewline $file [join $out "\n"]
close $file
puts "Lane views: $limited inputs limited to $::env(LANE_INPUT_SLEW) ps in $view"
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_DIR)/kuusamo_lane.lef
}
