# Top ECO on the routed database

# Route the ECO's changes with the top's own layer settings, and globally from scratch
# when they are many. R23's ECO, with 1,791 hold buffers and 9,720 nets to route again,
# spent 81 minutes in the incremental global route without output and was stopped, while
# R22's, with 385 hold buffers, routed incrementally in 29 minutes in all. From scratch,
# R23's copy reached detailed routing 7 minutes after its repair.
set ::top_eco_scripts [file dirname [info script]]
set ::top_eco_full_route_nets 5000
rename global_route eco_global_route
proc global_route {args} {
  if {"-start_incremental" in $args} {
    source [file join $::top_eco_scripts top_pre_global_route.tcl]
    eco_global_route -start_incremental
    return
  }
  if {"-end_incremental" in $args} {
    # The ECO script's list of nets stands in the frame that called the first wrapper
    set count ""
    for {set level [expr {[info level] - 1}]} {$level >= 0} {incr level -1} {
      if {[uplevel #$level {info exists nets}]} {
        set count [uplevel #$level {llength $nets}]
        break
      }
    }
    if {$count eq ""} {
      error "Top ECO: no list of nets to route again"
    }
    if {$count > $::top_eco_full_route_nets} {
      puts "Top ECO: $count nets to route again, over $::top_eco_full_route_nets, routed globally from scratch"
      eco_global_route -allow_congestion
    } else {
      puts "Top ECO: $count nets to route again, routed globally in increments"
      eco_global_route -end_incremental -allow_congestion
    }
    return
  }
  eco_global_route {*}$args
}

# Join cells marked do-not-touch to the supplies as well, since global_connect skips them
# (ODB-0383): R25's tap balance at global route marked its four delay buffers before it
# joined them.
rename global_connect eco_global_connect
proc global_connect {args} {
  set marked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![$inst isDoNotTouch]} continue
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend marked $inst
        break
      }
    }
  }
  foreach inst $marked {
    $inst setDoNotTouch 0
  }
  eco_global_connect {*}$args
  foreach inst $marked {
    $inst setDoNotTouch 1
  }
  puts "Top ECO: [llength $marked] cells marked do-not-touch joined to the supplies"
}

source [file join $::top_eco_scripts lane_eco.tcl]
