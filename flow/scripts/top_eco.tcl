# Top ECO on the routed database

# Route the ECO's changes in increments with the top's own layer settings, and only the
# changed cells' nets. R25's ECO took their neighbours' nets too, 6,860 in all, and routed
# them globally from scratch. Detailed routing then kept none of the old wires, and setup
# fell from -71.0 to -389.8 ps at SS, on a read-data net with a 1.03 ns edge (R25E).
set ::top_eco_scripts [file dirname [info script]]
set ::env(ECO_ROUTE_NEIGHBOURS) 0
set ::env(ECO_ROUTE_SCAN_NEIGHBOURS) 1
rename global_route eco_global_route
proc global_route {args} {
  if {"-start_incremental" in $args} {
    source [file join $::top_eco_scripts top_pre_global_route.tcl]

    # Give the ECO's nets every track. With the top's adjustments, R26E's incremental
    # route took long detours in the spine: edge_data[358]'s net, whose pins lie within
    # 30 um, was extracted at 54 fF with a 736 ps edge.
    foreach layer {M2 M3 M4 M5 M6 M7} {
      set_global_routing_layer_adjustment $layer 0
    }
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
