# Lane ECO on the routed database

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_routed.odb 6_routed.sdc
set_propagated_clock [all_clocks]

# The database does not keep the cells that the flow bars, so the repair below would take
# them: R21's ECO at the top put 4 HB1xp67 delay cells on long wires as repeaters, one of
# them 245 ps with a 0.47 ns slew on lane 3's scan_out[1], and 385 HB4xp67 in hold repair
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# Time both corners on the extracted parasitics
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_routed.spef
}
proc report_corners {stage} {
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    puts [format "ECO %s: corner %s, setup WNS %.1f ps, TNS %.1f ps; hold WNS %.1f ps" $stage $corner \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
      [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
  }
}
report_corners before

# Worst slack over both corners
proc worst {kind} {
  set slacks {}
  foreach corner {slow fast} {
    lappend slacks [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] $kind]]
  }
  tcl::mathfunc::min {*}$slacks
}

# The pins' shapes of a master, by name
proc pin_shapes {master} {
  set shapes {}
  foreach mterm [$master getMTerms] {
    set boxes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    lappend shapes [$mterm getName] [lsort $boxes]
  }
  list [$master getWidth] [$master getHeight] [lsort -stride 2 $shapes]
}

# Swap the slowest cell of the worst setup path to its SLVT twin, one cell at a time,
# until setup is met. A twin with the same outline and pins leaves every wire in place,
# so the routed lane needs no routing again. Run R11 missed on one endpoint by 9.5 ps,
# and every earlier ECO that moved cells stopped in detailed routing.
set swaps 0
for {set round 0} {$round < 50 && [worst max] < 0} {incr round} {
  # One path a group, the worst first: in group order the first was the reset's recovery
  # path, which met timing, and R22's ECO at the top swapped only on it
  set path [lindex [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack] 0]
  set choice ""
  set choice_delay -1
  set previous 0
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    set delay [expr {$arrival - $previous}]
    set previous $arrival
    if {[get_property $pin direction] ne "output"} continue
    set inst [get_cells -quiet -of_objects $pin]
    if {[llength $inst] != 1 || ![regexp {^(.*)_ASAP7_75t_(L|R)$} [get_property $inst ref_name] -> base]} continue
    set db_inst [$block findInst [get_full_name $inst]]
    set twin [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
    if {$db_inst eq "NULL" || $twin eq "NULL" || [pin_shapes [$db_inst getMaster]] ne [pin_shapes $twin]} continue
    if {$delay > $choice_delay} {
      set choice $inst
      set choice_twin [$twin getName]
      set choice_delay $delay
    }
  }
  if {$choice eq ""} break
  puts "ECO: [get_full_name $choice] from [get_property $choice ref_name] to $choice_twin"
  replace_cell $choice [lindex [get_lib_cells */$choice_twin] 0]
  incr swaps
}
puts [format "ECO: %d cells swapped to SLVT, setup WNS %.1f ps, hold WNS %.1f ps" $swaps [worst max] [worst min]]

# With both met, the routing stands and the database is written as it is
if {[worst max] >= 0 && [worst min] >= 0} {
  global_connect
  report_corners after
  write_db $::env(RESULTS_DIR)/6_1_fill.odb
  write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
  write_db $::env(RESULTS_DIR)/6_eco.odb
  exit
}

# Note each cell's master and place, to find what the repair changes
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# Repair setup, and hold only where it misses, with the fill taken out. The routed lane
# of run R11 met slew and missed setup on one SRAM write-data pin by 9.5 ps, so the
# ECO stays small: slew repair runs without margins, and hold repair without its margin,
# which would otherwise touch every path within 10 ps of its bound.
remove_fillers
global_route -start_incremental
repair_design -verbose
repair_timing_helper -setup

# Repair hold with the kit's delay cells first, which the flow bars elsewhere since
# repair used them as repeaters on long wires (R21), and then with buffers. Column 0's
# return register needed about 95 ps at FF from the R register, six BUFx2 or two
# HB4xp67 a bit (R26E). Repair takes one kind of cell, and HB4xp67 left 10.7 ps on an
# AXI input whose setup it would have broken, which a buffer mends.
set delay_cells [get_lib_cells */HB*xp67*]
unset_dont_use $delay_cells
repair_timing -hold -hold_margin 0 -verbose
set_dont_use $delay_cells
repair_timing -hold -hold_margin 0 -verbose

# Repair slew once more, since the timing repairs drive new loads: R22's ECO found 13 slew
# misses before them, mended them, and sign-off then read 8 on the repairs' repeaters
repair_design -verbose

# Legalize only the new and resized cells. A cell swapped to a twin with the same pins
# keeps its place and its wires: R26E routed such a buffer's input again, on the read
# arbiter's axi_rready, and the new wire took 318 ps where the old one had met timing.
set changed {}
set twins 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  if {![dict exists $before $name]} {
    lappend changed $inst
    continue
  }
  set old [lindex [dict get $before $name] 0]
  if {$old ne [$master getName]} {
    if {[pin_shapes [[ord::get_db] findMaster $old]] ne [pin_shapes $master]} {
      lappend changed $inst
      continue
    }
    incr twins
  }
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
puts "ECO: $twins cells swapped to a twin with the same pins keep their wires"
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lrange [dict get $before $name] 1 end] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
    lappend changed $inst
  }
}

# With nothing changed, nothing is routed again
if {[llength $changed] == 0} {
  puts "ECO: no cell changed, nothing to route again"
} else {
  # Route again the signal nets of the changed cells and of the cells within 0.3 um of
  # one. The detailed router stops with DRT-1231 on a pin that a new neighbour left
  # without an access point, if that pin's net keeps its old wires (run R9's first try,
  # which took only the changed cells' nets). Run R9's second try took the neighbours too,
  # but its repair had changed 198 cells, and its 4,167 nets did not converge; the
  # repair here changes only what misses.
  # Take only the changed cells' own nets where ECO_ROUTE_NEIGHBOURS is 0. At the top,
  # 702 changed cells had 3,561 neighbours (run R25), and their 6,860 nets were too many
  # to route in increments.
  set dbu [$block getDbUnitsPerMicron]
  set margin [expr {round(0.3 * $dbu)}]
  set neighbours [expr {![info exists ::env(ECO_ROUTE_NEIGHBOURS)] || $::env(ECO_ROUTE_NEIGHBOURS) ne "0"}]

  # Take the scan-enable nets of the scan flops near a changed cell where
  # ECO_ROUTE_SCAN_NEIGHBOURS is 1. Every try of R25's and R26F's ECOs at the top that
  # stopped on DRT-1231 stopped on such a flop's SE pin, one or two a try, and the
  # shift-mode nets have slack to spare for a new route.
  set scan_neighbours [expr {[info exists ::env(ECO_ROUTE_SCAN_NEIGHBOURS)] && $::env(ECO_ROUTE_SCAN_NEIGHBOURS) eq "1"}]
  set bin [expr {10 * $dbu}]
  set bins [dict create]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    for {set x [expr {[$box xMin] / $bin}]} {$x <= [$box xMax] / $bin} {incr x} {
      for {set y [expr {[$box yMin] / $bin}]} {$y <= [$box yMax] / $bin} {incr y} {
        dict lappend bins $x,$y $inst
      }
    }
  }
  set touched {}
  set scan_enables {}
  foreach inst [lsort -unique $changed] {
    if {!$neighbours} {
      lappend touched $inst
      if {!$scan_neighbours} continue
    }
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $margin}]
    set y0 [expr {[$box yMin] - $margin}]
    set x1 [expr {[$box xMax] + $margin}]
    set y1 [expr {[$box yMax] + $margin}]
    for {set x [expr {$x0 / $bin}]} {$x <= $x1 / $bin} {incr x} {
      for {set y [expr {$y0 / $bin}]} {$y <= $y1 / $bin} {incr y} {
        if {![dict exists $bins $x,$y]} continue
        foreach other [dict get $bins $x,$y] {
          if {[[$other getMaster] isBlock] || [[$other getMaster] getType] eq "BLOCK"} continue
          set near [$other getBBox]
          if {[$near xMax] >= $x0 && [$near xMin] <= $x1 && [$near yMax] >= $y0 && [$near yMin] <= $y1} {
            if {$neighbours} {
              lappend touched $other
            } elseif {[set enable [$other findITerm SE]] ne "NULL" && [$enable getNet] ne "NULL"} {
              lappend scan_enables [$enable getNet]
            }
          }
        }
      }
    }
  }
  set nets [lsort -unique $scan_enables]
  foreach inst [lsort -unique $touched] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] in {SIGNAL CLOCK}} {
        lappend nets $net
      }
    }
  }

  # Take the nets of the pins where an earlier try stopped too. A retry inside the same
  # session, after DRT-1231, routed far more than the ECO's nets and ran out of memory
  # (run R11), so each retry is a new session from the routed database.
  set stopped_file [file join $::env(RESULTS_DIR) 6_eco_stopped_pins.txt]
  set stopped {}
  if {[file exists $stopped_file]} {
    set file [open $stopped_file]
    set stopped [split [string trim [read $file]] "\n"]
    close $file
  }
  foreach pin_name $stopped {
    set slash [string last / $pin_name]
    set inst_name [string range $pin_name 0 [expr {$slash - 1}]]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ ""} $inst_name]]
    }
    set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [string range $pin_name [expr {$slash + 1}] end]]}]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "ECO: no net found on $pin_name, where an earlier try stopped"
    }
    lappend nets [$iterm getNet]
  }
  set nets [lsort -unique $nets]
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "ECO: [llength [lsort -unique $changed]] cells changed, [llength [lsort -unique $touched]] cells near them, [llength [lsort -unique $scan_enables]] scan-enable nets near them, [llength $stopped] pins of earlier tries, [llength $nets] nets to route again"
  global_route -end_incremental

  # Route every net again, on its old guides, where ECO_ROUTE_EVERY_NET is 1: the last
  # try, after earlier ones stopped on DRT-1231 (a new pin each in R25's and R26E's
  # tries). The wires go after the global route, which then routes only the ECO's nets.
  if {[info exists ::env(ECO_ROUTE_EVERY_NET)] && $::env(ECO_ROUTE_EVERY_NET) eq "1"} {
    set every 0
    foreach net [$block getNets] {
      set wire [$net getWire]
      if {![$net isSpecial] && [$net getSigType] in {SIGNAL CLOCK} && $wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr every
      }
    }
    puts "ECO: every net routed again, $every more wires taken out"
  }

  # Note the pin where the router stops without an access point, for the next try. The
  # router's error carries only its number, and the pin stands in the log.
  # A level whose router kept violations caps the ECO's passes as it capped its own: the
  # top's ECO took a minute a pass beside the AXI pins and would have run all 64 (run R20).
  set passes {}
  if {[info exists ::env(ECO_ROUTE_PASSES)] && $::env(ECO_ROUTE_PASSES) ne ""} {
    set passes [list -droute_end_iter $::env(ECO_ROUTE_PASSES)]
  }
  if {[catch {detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 1 {*}$passes} message]} {
    after 2000
    set file [open [file join $::env(LOG_DIR) $::env(RUN_LOG_NAME_STEM).log]]
    set text [read $file]
    close $file
    # Take every such pin: R25's first try named two and kept only the last, so that its
    # second try stopped on the other
    set found {}
    foreach {line pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text] {
      if {$pin ni $stopped && $pin ni $found} {
        lappend found $pin
      }
    }
    if {[llength $found]} {
      set file [open $stopped_file a]
      puts $file [join $found "\n"]
      close $file
      puts "ECO: routing stopped on [join $found {, }] without an access point; the next try takes their nets"
    }
    error "ECO: detailed routing failed: $message"
  }
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# Report on estimates for the changed nets; the final report extracts again
estimate_parasitics -global_routing
report_corners after
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
write_db $::env(RESULTS_DIR)/6_eco.odb
