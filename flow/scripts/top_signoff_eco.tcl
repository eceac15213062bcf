# Top ECO on sign-off's parasitics

set ::signoff_eco_scripts [file dirname [info script]]

# Swap no pins. The ECO routes again only the nets of new, moved and resized cells, so a
# swapped pin would keep the other net's wire.
set ::env(SKIP_PIN_SWAP) 1

# Read the constraints once the extraction of both corners is in, so that the port
# budgets count from the register nearest the mean arrival at each, as at sign-off. The
# first ECO's constraints took a register 11.8 ps before sign-off's at SS.
rename read_spef signoff_eco_read_spef
proc read_spef {args} {
  signoff_eco_read_spef {*}$args
  if {[lindex $args [expr {[lsearch $args -corner] + 1}]] eq "fast"} {
    set ::clock_tree_built 1
    source $::env(TOP_FLOW_SDC)
    set_propagated_clock [all_clocks]
    puts "Signoff ECO: constraints read on sign-off's extraction"
  }
}

# The signal and clock nets of the block, each with its pins
proc net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK}} continue
    set names {}
    foreach iterm [$net getITerms] {
      lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
      lappend names [$bterm getName]
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

# Estimate the nets that the repair changes from their placement, and start incremental
# global routing only once the repair is done. With it running from the start, placement
# estimates stopped the repair on GRT-0703, and the wire-load model (EST-0027), which
# gives a changed net no wire at all, left R30 with a BUFx2 on 15.6 fF at
# axi_araddr[23] and hold cells with 0.37 ns edges at SS.
rename global_route signoff_eco_global_route
proc global_route {args} {
  if {"-start_incremental" in $args} {
    est::set_parasitics_src placement
    set ::signoff_eco_net_pins [net_pins]
    puts "Signoff ECO: changed nets estimated from placement, incremental global routing deferred"
    return
  }
  if {"-end_incremental" in $args} {
    set block [ord::get_db_block]

    # Take out the wire of each net whose pins the repair changed. Removing a buffer
    # joins its loads to its driver's net, and that net's old wire does not reach them:
    # R29B's sign-off found 407 nets with no or partial parasitics.
    set rewired 0
    dict for {name pins} [net_pins] {
      set net [$block findNet $name]
      if {![dict exists $::signoff_eco_net_pins $name] || [$net getWire] eq "NULL"} continue
      if {$pins ne [dict get $::signoff_eco_net_pins $name]} {
        odb::dbWire_destroy [$net getWire]
        incr rewired
      }
    }
    signoff_eco_global_route -start_incremental

    # Hand the router each net without a wire. It takes a net that has a route guide when
    # one of its pins is connected again, and a net without one only when the net is made
    # anew: R29B connected a pin again on every such net, and its hold cells' nets, made
    # during the repair, got no route.
    set connected 0
    set made 0
    foreach net [$block getNets] {
      if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK} || [$net getWire] ne "NULL"} continue
      set iterms [$net getITerms]
      if {[llength $iterms] + [llength [$net getBTerms]] < 2} continue
      set kept {}
      foreach iterm $iterms {
        set inst [$iterm getInst]
        if {[$inst isDoNotTouch]} {
          lappend kept $inst
          $inst setDoNotTouch 0
        }
      }
      if {[llength [$net getGuides]] > 0} {
        set iterm [lindex $iterms 0]
        $iterm disconnect
        $iterm connect $net
        incr connected
      } elseif {[llength [$net getBTerms]] > 0} {
        error "Signoff ECO: port net [$net getName] has neither a wire nor a route guide"
      } else {
        set name [$net getName]
        set type [$net getSigType]
        foreach iterm $iterms {
          $iterm disconnect
        }
        odb::dbNet_destroy $net
        set net [odb::dbNet_create $block $name]
        $net setSigType $type
        foreach iterm $iterms {
          $iterm connect $net
        }
        incr made
      }
      foreach inst $kept {
        $inst setDoNotTouch 1
      }
    }
    puts "Signoff ECO: $rewired nets with changed pins lose their wires; of the nets without wires, $connected with route guides connected again and $made without made anew"
  }
  signoff_eco_global_route {*}$args
}

# Leave the extraction in place when the first ECO's script reports its result
rename estimate_parasitics signoff_eco_estimate_parasitics
proc estimate_parasitics {args} {
  if {$args eq "-global_routing"} {
    puts "Signoff ECO: changed nets estimated from placement, all others extracted"
    return
  }
  signoff_eco_estimate_parasitics {*}$args
}

# Clock arrival in ps at the slow corner, midway between early and late, as the port
# budgets take it
proc slow_arrivals {} {
  set arrivals [dict create]
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
    if {![dict exists $corners $::env(SIGNOFF_ECO_CORNER)]} {
      error "Signoff ECO: no corner $::env(SIGNOFF_ECO_CORNER) among [dict keys $corners]"
    }
    dict set arrivals [sta::get_full_name $pin] [expr {[dict get $corners $::env(SIGNOFF_ECO_CORNER)] * 1e12}]
  }
  return $arrivals
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / [llength $values]}
}

proc location {inst} {
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]
}

# The timing pin of a database pin. The database escapes the brackets in names.
proc timing_pin {iterm} {
  sta::find_pin [string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]
}

# Put a clock buffer on a net ahead of some of its loads, at a place in um, marked so that
# repair leaves it. The buffer and its net take a number after the name given.
proc clock_buffer {net loads master name where} {
  insert_buffer -buffer_cell $master -net [get_nets [$net getName]] -load_pins $loads \
    -location $where -buffer_name $name -net_name ${name}_clock
  set output [[sta::sta_to_db_pin [lindex $loads 0]] getNet]
  $output setSigType CLOCK
  foreach iterm [$output getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      [$iterm getInst] setDoNotTouch 1
    }
  }
  return $output
}

proc mend_clock {} {
  set block [ord::get_db_block]

  # Give the far sinks of a leaf their own buffer where its edges are slow. The clock-pin
  # slew limit binds at TT (60 ps), and R28's two misses read 88.7 ps at TT and 98.8 ps at
  # SS, at sinks 50 and 90 um from their leaf buffer, whose cluster lay around it.
  set slow_nets {}
  foreach pin [all_registers -clock_pins] {
    if {[get_property $pin slew_max_rise] > $::env(SIGNOFF_ECO_CLOCK_SLEW)} {
      lappend slow_nets [[sta::sta_to_db_pin $pin] getNet]
    }
  }
  set split 0
  foreach net [lsort -unique $slow_nets] {
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        lassign [location [$iterm getInst]] driver_x driver_y
      }
    }

    # Group the far sinks by their quadrant around the leaf buffer. On R29, one
    # buffer for sinks on both sides of leaf 84 stood at the leaf, and they read 77.7 ps.
    set groups [dict create]
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      lassign [location [$iterm getInst]] x y
      if {abs($x - $driver_x) + abs($y - $driver_y) > $::env(SIGNOFF_ECO_FAR_SINK)} {
        dict lappend groups [expr {$x > $driver_x}],[expr {$y > $driver_y}] [list [timing_pin $iterm] $x $y]
      }
    }
    if {[dict size $groups] == 0} {
      puts "Signoff ECO: [$net getName] has slow edges but no sink beyond $::env(SIGNOFF_ECO_FAR_SINK) um"
      continue
    }
    dict for {quadrant sinks} $groups {
      set pins [lmap sink $sinks {lindex $sink 0}]
      set where [list [mean [lmap sink $sinks {lindex $sink 1}]] [mean [lmap sink $sinks {lindex $sink 2}]]]
      set buffered [clock_buffer $net $pins $::env(SIGNOFF_ECO_SPLIT_BUFFER) eco_clock_far $where]
      puts [format "Signoff ECO: %d sinks of %s beyond %.0f um moved to %s at %.1f %.1f" \
        [llength $pins] [$net getName] $::env(SIGNOFF_ECO_FAR_SINK) [$buffered getName] {*}$where]
      incr split
    }
  }

  # Find the port registers, which must stand within the port skew of the mean arrival
  set data_inputs {}
  foreach port [all_inputs -no_clocks] {
    if {[get_full_name $port] ni {scan_en test_mode}} {
      lappend data_inputs $port
    }
  }
  set input_registers [dict create]
  foreach cell [get_fanout -from $data_inputs -endpoints_only -flat -only_cells] {
    dict set input_registers [get_full_name $cell] 1
  }
  set port_registers $input_registers
  foreach cell [get_fanin -to [all_outputs] -startpoints_only -flat -only_cells] {
    dict set port_registers [get_full_name $cell] 1
  }

  # Group the port registers by the leaf buffer that clocks them
  set arrivals [slow_arrivals]
  set register_mean [mean [dict values $arrivals]]
  set leaves [dict create]
  dict for {name flag} $port_registers {
    set pin [sta::find_pin $name/CLK]
    if {$pin eq "NULL" || $pin eq "" || ![dict exists $arrivals $name/CLK]} continue
    set net [[sta::sta_to_db_pin $pin] getNet]
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        dict lappend leaves [[$iterm getInst] getName] $name
      }
    }
  }
  puts [format "Signoff ECO: %d port registers on %d leaves, mean arrival %.1f ps at SS" \
    [dict size $port_registers] [dict size $leaves] $register_mean]

  # Read the setup misses from inputs first: an arrival read while paths are held frees them
  set input_misses [dict create]
  foreach path [find_timing_paths -from $data_inputs -path_delay max -group_path_count 10000 \
    -endpoint_path_count 1 -slack_max 0] {
    set register [regsub {/[^/]+$} [get_full_name [get_property $path endpoint]] ""]
    dict set input_misses $register [get_property $path slack]
  }

  # Delay a leaf that stands too early against the mean, or whose input registers miss
  # setup, as far as its port registers stay within the port skew, its registers' own
  # paths keep their setup margin and their inputs keep their hold margin. The tree puts
  # input registers ahead of the mean to spare hold buffers, and on R28 57 of them stood
  # up to 46.6 ps before it at SS, against 44.4 ps.
  set limit $::env(SIGNOFF_ECO_PORT_SKEW)
  set delayed 0
  dict for {leaf registers} $leaves {
    set inst [$block findInst $leaf]
    if {[string match ICG* [[$inst getMaster] getName]] || [[$inst getMaster] isBlock]} continue
    set times {}
    set need 0
    foreach name $registers {
      set time [dict get $arrivals $name/CLK]
      lappend times $time
      set need [expr {max($need, $register_mean - $limit - $time)}]
      if {[dict exists $input_misses $name]} {
        set need [expr {max($need, -[dict get $input_misses $name])}]
      }
    }
    if {$need <= 0} continue

    # Bound the delay by the port skew, then by every register on the leaf: the setup of
    # the paths that it launches, and the hold of those that it captures unless their setup
    # leaves room for hold buffers
    set room [expr {$register_mean + $limit - [tcl::mathfunc::max {*}$times]}]
    set output_net [[$inst findITerm Y] getNet]
    set loads {}
    foreach iterm [$output_net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      lappend loads [timing_pin $iterm]
      foreach pin [[$iterm getInst] getITerms] {
        if {[$pin getNet] eq "NULL" || [[$pin getNet] getSigType] ne "SIGNAL"} continue
        set timing [timing_pin $pin]
        if {[$pin getIoType] eq "OUTPUT"} {
          set path [lindex [find_timing_paths -from $timing -path_delay max] 0]
          if {$path ne ""} {
            set room [expr {min($room, [get_property $path slack] - $::env(SIGNOFF_ECO_LAUNCH_MARGIN))}]
          }
        } elseif {[[$pin getMTerm] getName] in {D SI}} {
          set hold [get_property $timing slack_min]
          set setup [get_property $timing slack_max]
          if {$hold < 1e6 && $setup < 1e6} {
            set room [expr {min($room, max($hold - $::env(SIGNOFF_ECO_HOLD_MARGIN), $setup - $::env(SIGNOFF_ECO_LAUNCH_MARGIN)))}]
          }
        }
      }
    }

    # Put delay buffers after the leaf buffer while the step that they take leaves room
    # for one more. The leaf's input net keeps its extraction, where a placement estimate
    # would replace it. The first step is taken as SIGNOFF_ECO_DELAY_STEP.
    set step $::env(SIGNOFF_ECO_DELAY_STEP)
    if {$step > $room} {
      puts [format "Signoff ECO: leaf %s of %d port registers wants %.1f ps and has room for %.1f ps" \
        $leaf [llength $registers] $need $room]
      continue
    }
    set probe [sta::find_pin [lindex $registers 0]/CLK]
    set start [get_property $probe arrival_max_rise]
    set net $output_net
    set added 0
    set moved 0
    while {$added < $::env(SIGNOFF_ECO_LEAF_DELAYS) && $moved < $need && $moved + $step <= $room} {
      set net [clock_buffer $net $loads $::env(SIGNOFF_ECO_DELAY_BUFFER) eco_port_delay [location $inst]]
      incr added
      set moved [expr {([get_property $probe arrival_max_rise] - $start) / 1.05}]
      set step [expr {$moved / $added}]
    }
    incr delayed $added
    puts [format "Signoff ECO: leaf %s of %d port registers delayed by %.1f ps in %d buffers, for %.1f ps wanted and %.1f ps of room" \
      $leaf [llength $registers] $moved $added $need $room]
  }
  set arrivals [slow_arrivals]
  puts [format "Signoff ECO: %d leaves split for slew, %d delay buffers; mean arrival %.1f ps at SS" \
    $split $delayed [mean [dict values $arrivals]]]
}

# Put a repeater on each long wire of a path that misses setup at SS. The resizer's own
# rebuffering failed on such nets (RSZ-0075): on R28, axi_rvalid's BUFx24 drove three
# NAND2s 142 um away on the lower layers, 74.9 ps of wire and a 62.8 ps NAND2 behind the
# slow edge. The repeater takes the far loads from halfway there: at three quarters, on
# R29, the wire ahead of it and the repeater took 103.2 ps.
proc repeat_long_wires {} {
  set block [ord::get_db_block]
  set nets [dict create]
  foreach path [find_timing_paths -path_delay max -group_path_count 10000 -endpoint_path_count 1 -slack_max 0] {
    set previous ""
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      if {$previous ne "" && ![$pin is_top_level_port] && [sta::pin_direction $pin] eq "input"} {
        lassign $previous driver driven
        set net [[sta::sta_to_db_pin $pin] getNet]
        if {$arrival - $driven > $::env(SIGNOFF_ECO_WIRE_DELAY) && [$net getSigType] eq "SIGNAL"} {
          dict set nets [$net getName] $driver
        }
      }
      set previous [list $pin $arrival]
    }
  }
  set repeated 0
  dict for {name driver} $nets {
    if {[$driver is_top_level_port]} continue
    set net [$block findNet $name]
    lassign [location [sta::sta_to_db_inst [$driver instance]]] driver_x driver_y
    set far 0
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      lassign [location [$iterm getInst]] x y
      set far [expr {max($far, abs($x - $driver_x) + abs($y - $driver_y))}]
    }
    set loads {}
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      lassign [location [$iterm getInst]] x y
      if {abs($x - $driver_x) + abs($y - $driver_y) >= $far / 2} {
        lappend loads [timing_pin $iterm]
        lappend xs $x
        lappend ys $y
      }
    }
    if {[llength $loads] == 0} continue
    set where [list [expr {($driver_x + [mean $xs]) / 2}] [expr {($driver_y + [mean $ys]) / 2}]]
    insert_buffer -buffer_cell $::env(SIGNOFF_ECO_REPEATER) -net [get_nets $name] -load_pins $loads \
      -location $where -buffer_name eco_repeater -net_name eco_repeater_net
    puts [format "Signoff ECO: repeater for %d of the loads of %s, %.0f um from its driver" [llength $loads] $name $far]
    incr repeated
  }
  puts "Signoff ECO: $repeated long wires repeated"
}

# Mend the clock and repeat long wires ahead of the first repair. Repair setup once more
# after the last repair, since slew repair drives new loads after the hold repair.
set ::signoff_eco_repairs 0
rename repair_design signoff_eco_repair_design
proc repair_design {args} {
  if {[incr ::signoff_eco_repairs] == 1} {
    mend_clock
    repeat_long_wires
  }
  signoff_eco_repair_design {*}$args
  if {$::signoff_eco_repairs == 2} {
    repair_timing_helper -setup
  }
}

# Repair hold with a margin. The first ECO's script repairs it without one, and sign-off
# then read 4 hold misses at FF, up to 4.4 ps, on the trial of run R29.
rename repair_timing signoff_eco_repair_timing
proc repair_timing {args} {
  set at [lsearch $args -hold_margin]
  if {"-hold" in $args && $at >= 0} {
    lset args [expr {$at + 1}] $::env(SIGNOFF_ECO_HOLD_REPAIR_MARGIN)
  }
  signoff_eco_repair_timing {*}$args
}

# Run the first ECO's steps with these hooks. The flow variant's 6_routed.* hold the first
# ECO's layout, sign-off's extraction of it and the clocks alone.
source [file join $::signoff_eco_scripts top_eco.tcl]
