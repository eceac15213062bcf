# Repair of the top once more at global route, after the flow's own repair

# The flow repairs slew and capacitance before setup and hold, and the setup repair then
# removes buffers: it took out 125 and left 26 pins over the slew limit at global route,
# and 33 on the routed top (run R14). Hold repair had stopped short of its margin on the
# write bus's port register, whose inputs also carried the late wready (run R14).
# Repair slew and capacitance again, and hold after it, on the global routes' parasitics,
# and route what moved. Hold repair there took setup from -5.1 to -17.7 ps, with 14
# buffers on the read return's edge registers, whose AXI inputs are late for setup and
# early for hold (trial of run R15 on the lane's views after its tree): setup is
# repaired once more last.
proc top_route_changes {} {
  global_route -start_incremental
  detailed_placement
  if {$::env(ENABLE_RESISTANCE_AWARE)} {
    global_route -end_incremental -resistance_aware
  } else {
    global_route -end_incremental
  }
  estimate_parasitics -global_routing
}

proc top_report_repair {stage} {
  set slew [sta::max_slew_violation_count]
  set cap [sta::max_capacitance_violation_count]
  puts [format "Top repair at global route, %s: %d slew and %d capacitance misses, setup WNS %.1f ps, hold WNS %.1f ps" \
    $stage $slew $cap [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}

estimate_parasitics -global_routing
top_report_repair "before"
repair_design_helper
top_route_changes
top_report_repair "after design repair"
repair_timing_helper -hold
top_route_changes
top_report_repair "after hold repair"
repair_timing_helper -setup
top_route_changes
top_report_repair "after setup repair"

# Report the lane taps' arrivals on the global routes, late at SS and early at FF, to judge
# the H-tree's balance before detailed routing
foreach property {arrival_max_rise arrival_min_rise} {
  set taps {}
  foreach pin [get_pins g_lane*/clk] {
    set arrival [get_property $pin $property]
    lappend taps $arrival
    puts [format "Tap %s %s: %.1f ps" [get_full_name $pin] $property $arrival]
  }
  puts [format "Taps %s at global route: %.1f to %.1f ps, spread %.1f ps" $property \
    [tcl::mathfunc::min {*}$taps] [tcl::mathfunc::max {*}$taps] \
    [expr {[tcl::mathfunc::max {*}$taps] - [tcl::mathfunc::min {*}$taps]}]]
}
