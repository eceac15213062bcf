# Antennas after global routing

# Repair with a 30% margin on the ratio, since detailed routing lengthens some nets.
# The kit's technology LEF carries no antenna rules and no diode cell, so the check
# is expected to find nothing to repair.
set violations [check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log]
puts "Antennas after global routing: $violations nets over the limit"
if {$violations > 0} {
  repair_antennas -iterations 5 -ratio_margin 30
  check_placement -verbose
  set violations [check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log]
  puts "Antennas after repair: $violations nets over the limit"
}

# Report each corner on the global routes
source [file join [file dirname [info script]] lane_clock_report.tcl]
lane_clock_report "Global route"
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  puts [format "Global route: corner %s, setup WNS %.1f ps, TNS %.1f ps; hold WNS %.1f ps" $corner \
    [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
    [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
}
report_checks -path_delay max -scenes slow -digits 1
