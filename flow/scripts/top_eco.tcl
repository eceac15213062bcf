# Top ECO on the routed database

# Route the ECO's changes globally from scratch, with the top's own layer settings. R23's
# ECO, with 1,791 hold buffers and 9,720 nets to route again, spent 81 minutes in the
# incremental global route without output, and was stopped.
set ::top_eco_scripts [file dirname [info script]]
rename global_route eco_global_route
proc global_route {args} {
  if {"-start_incremental" in $args} {
    return
  }
  if {"-end_incremental" in $args} {
    source [file join $::top_eco_scripts top_pre_global_route.tcl]
    eco_global_route -allow_congestion
    return
  }
  eco_global_route {*}$args
}

source [file join $::top_eco_scripts lane_eco.tcl]
