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
  top_route_end
}

# Legalize and route what changed since global_route -start_incremental
proc top_route_end {} {
  detailed_placement
  global_connect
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

# Balance the lane taps on the global routes. At R24's global route the north lanes'
# taps came 13 to 28 ps after the south lanes' at SS (383.2 to 397.3 against 369.0 to
# 369.9 ps), and the routed top's taps spread by 34.8 ps, against 25 ps. On placement's
# estimates at the end of R22's tree they were within 4.8 ps, and its routed taps spread
# by 34.8 ps, so the spread shows only on the routes. Each lane whose tap comes more than
# HTREE_TAP_TOLERANCE ps before the latest at SS gets delay buffers ahead of its side
# buffer, beside it, so that its tap and its spine branch move together and the side
# buffer still drives its own wire. One buffer first, then as many as its measured step
# fits in what is left.
proc top_tap_arrivals {} {
  set taps [dict create]
  foreach pin [get_pins g_lane*/clk] {
    if {![regexp {g_lane\[(\d+)\]} [get_full_name $pin] -> index]} {
      error "no lane index in [get_full_name $pin]"
    }
    dict set taps $index [get_property $pin arrival_max_rise]
  }
  return $taps
}

proc top_delay_side {index count} {
  set block [ord::get_db_block]
  set side [$block findInst htree_lane${index}_side]
  if {$side eq "NULL"} {
    error "no side buffer htree_lane${index}_side of the H-tree"
  }
  set master [[ord::get_db] findMaster $::env(HTREE_DELAY_BUFFER)]
  # The tree's nets and buffers above the tree builder's branches are marked do-not-touch
  # after the tree, which odb keeps from being connected
  $side setDoNotTouch 0
  for {set n 0} {$n < $count} {incr n} {
    set input [$side findITerm A]
    set net [$input getNet]
    set marked [$net isDoNotTouch]
    $net setDoNotTouch 0
    set number 1
    while {[$block findInst htree_lane${index}_side_delay$number] ne "NULL"} {
      incr number
    }
    set name htree_lane${index}_side_delay$number
    set delay [odb::dbInst_create $block $master $name]
    set delay_net [odb::dbNet_create $block ${name}_clock]
    $delay_net setSigType CLOCK
    $delay setOrient [$side getOrient]
    $delay setLocation {*}[$side getLocation]
    $delay setPlacementStatus PLACED
    [$delay findITerm A] connect $net
    [$delay findITerm Y] connect $delay_net
    $input disconnect
    $input connect $delay_net
    $net setDoNotTouch $marked
  }
  $side setDoNotTouch 1
}

# Keep repair off the delay buffers, once global_connect has joined them to the supplies,
# since it skips cells marked do-not-touch (ODB-0383, R25)
proc top_mark_side_delays {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match htree_lane*_side_delay* [$inst getName]]} {
      $inst setDoNotTouch 1
      [[$inst findITerm Y] getNet] setDoNotTouch 1
    }
  }
}

set taps [top_tap_arrivals]
set latest [tcl::mathfunc::max {*}[dict values $taps]]
set early [dict create]
dict for {index arrival} $taps {
  if {$latest - $arrival > $::env(HTREE_TAP_TOLERANCE)} {
    dict set early $index $arrival
  }
}
puts [format "Taps at global route before balance: %.1f to %.1f ps at SS, %d lanes early by more than %.1f ps" \
  [tcl::mathfunc::min {*}[dict values $taps]] $latest [dict size $early] $::env(HTREE_TAP_TOLERANCE)]
if {[dict size $early]} {
  global_route -start_incremental
  dict for {index arrival} $early {
    top_delay_side $index 1
  }
  top_route_end
  top_mark_side_delays
  set after [top_tap_arrivals]
  set more 0
  dict for {index arrival} $early {
    set step [expr {[dict get $after $index] - $arrival}]
    set gap [expr {$latest - [dict get $after $index]}]
    set count [expr {$step > 2.0 ? int(floor($gap / $step + 0.5)) : 0}]
    puts [format "Tap of lane %d: %.1f ps, then %.1f ps for one delay buffer (step %.1f ps), %d more" \
      $index $arrival [dict get $after $index] $step $count]
    if {$count > 0} {
      if {$more == 0} {
        global_route -start_incremental
      }
      top_delay_side $index $count
      incr more $count
    }
  }
  if {$more} {
    top_route_end
    top_mark_side_delays
  }
  top_report_repair "after tap balance"
}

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
