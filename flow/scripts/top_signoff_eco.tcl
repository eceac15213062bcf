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

# Clock arrivals in ps at each corner, midway between early and late, as the port budgets
# take them: {register clock pin {corner ps}}
proc corner_arrivals {} {
  set arrivals [dict create]
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
    if {![dict exists $corners $::env(SIGNOFF_ECO_CORNER)]} {
      error "Signoff ECO: no corner $::env(SIGNOFF_ECO_CORNER) among [dict keys $corners]"
    }
    dict set arrivals [sta::get_full_name $pin] [dict map {corner time} $corners {expr {$time * 1e12}}]
  }
  return $arrivals
}

# The clock arrival in ps of one register's clock pin at each corner, the same way
proc register_arrivals {name} {
  set pin [sta::find_pin $name/CLK]
  if {$pin eq "NULL" || $pin eq ""} {
    error "Signoff ECO: no clock pin $name/CLK"
  }
  set vertex [lindex [$pin vertices] 0]
  set at [::clock_arrival::at_vertex $vertex [::clock_arrival::active_edge $vertex]]
  if {![dict exists $at clk]} {
    error "Signoff ECO: no arrival of clk at $name/CLK"
  }
  dict map {corner time} [dict get $at clk] {expr {$time * 1e12}}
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

# Take a clock buffer out with the resizer, which estimates the joined net again: its loads
# go back to its input's net, which is returned. Loads marked do-not-touch, as the ECO's
# clock buffers are, keep the mark.
proc remove_clock_buffer {inst} {
  set name [$inst getName]
  set loads {}
  set marked {}
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      lappend loads $iterm
      if {[[$iterm getInst] isDoNotTouch]} {
        lappend marked [$iterm getInst]
        [$iterm getInst] setDoNotTouch 0
      }
    }
  }
  $inst setDoNotTouch 0
  remove_buffers [get_cells $name]
  if {[[ord::get_db_block] findInst $name] ne "NULL"} {
    error "Signoff ECO: the resizer left the clock buffer $name in place"
  }
  foreach load $marked {
    $load setDoNotTouch 1
  }
  [lindex $loads 0] getNet
}

# The driving instance of a net, or NULL
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# The nearest of the ECO's delay buffers on a register's clock path, through the buffers
# that the ECO put in for far sinks, or NULL
proc delay_buffer_above {name} {
  set net [[sta::sta_to_db_pin [sta::find_pin $name/CLK]] getNet]
  while {[set driver [net_driver $net]] ne "NULL"} {
    if {[string match eco_port_delay* [$driver getName]]} {
      return $driver
    }
    if {![string match eco_clock_far* [$driver getName]]} break
    set net [[$driver findITerm A] getNet]
  }
  return NULL
}

# The registers that a clock net reaches, through the clock buffers and gates below it
proc clock_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} continue
    set below ""
    foreach pin [$inst getITerms] {
      if {[$pin getIoType] eq "OUTPUT" && [$pin getNet] ne "NULL" && [[$pin getNet] getSigType] eq "CLOCK"} {
        set below [$pin getNet]
      }
    }
    if {$below ne ""} {
      lappend sinks {*}[clock_sinks $below]
    } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
      lappend sinks [string map {\\ {}} [$inst getName]]
    }
  }
  return $sinks
}

# The port registers must stand within the port skew of the mean arrival at every corner.
# The window at each corner is bounded by the mean over every register, as the
# constraints take it, and by the mean over the port registers alone, whichever is
# tighter: {corner {low high every port}} in ps, the last two the two means.
proc port_window {arrivals port_registers limit} {
  set window [dict create]
  foreach corner [dict keys [lindex [dict values $arrivals] 0]] {
    set all [mean [lmap corners [dict values $arrivals] {dict get $corners $corner}]]
    set times {}
    foreach name $port_registers {
      if {[dict exists $arrivals $name/CLK]} {
        lappend times [dict get $arrivals $name/CLK $corner]
      }
    }
    set port [mean $times]
    dict set window $corner [list [expr {max($all, $port) - $limit}] [expr {min($all, $port) + $limit}] $all $port]
  }
  return $window
}

# Of the registers named, those among the port registers that stand after the window at
# some corner, each with its arrivals
proc late_port_registers {names port_registers window} {
  sta::worst_slack_cmd max
  set late [dict create]
  foreach name $names {
    if {![dict exists $port_registers $name]} continue
    set times [register_arrivals $name]
    dict for {corner time} $times {
      if {[dict exists $window $corner] && $time > [lindex [dict get $window $corner] 1]} {
        dict set late $name $times
      }
    }
  }
  return $late
}

# The earliest and latest arrival in ps at a corner over the port registers among names
proc port_span {names port_registers corner} {
  sta::worst_slack_cmd max
  set times {}
  foreach name $names {
    if {[dict exists $port_registers $name]} {
      lappend times [dict get [register_arrivals $name] $corner]
    }
  }
  if {[llength $times] == 0} {
    return {}
  }
  list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]
}

# Report where the port registers stand against the window at each corner
proc report_port_window {label port_registers limit} {
  set arrivals [corner_arrivals]
  set window [port_window $arrivals [dict keys $port_registers] $limit]
  dict for {corner bounds} $window {
    lassign $bounds low high all port
    set early 0
    set late 0
    set times {}
    foreach name [dict keys $port_registers] {
      if {![dict exists $arrivals $name/CLK]} continue
      set time [dict get $arrivals $name/CLK $corner]
      lappend times $time
      if {$time < $low} {
        incr early
      } elseif {$time > $high} {
        incr late
      }
    }
    puts [format "Signoff ECO: %s, corner %s: %d port registers %.1f to %.1f ps, mean %.1f ps (every register %.1f ps); %d before and %d after the window %.1f to %.1f ps" \
      $label $corner [llength $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] \
      $port $all $early $late $low $high]
  }
  return $window
}

proc mend_clock {} {
  set block [ord::get_db_block]
  set limit $::env(SIGNOFF_ECO_PORT_SKEW)
  set corner $::env(SIGNOFF_ECO_CORNER)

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

  # Keep those that clk clocks: the port skew is judged a clock at a time
  set arrivals [corner_arrivals]
  set port_registers [dict filter $port_registers script {name flag} {dict exists $arrivals $name/CLK}]
  set window [report_port_window before $port_registers $limit]

  # Take out an earlier round's delay buffers ahead of a port register that stands after
  # the window, the nearest first, until it stands within it. A round times its own delay
  # buffers on estimates, and only the next round's extraction shows where they fell.
  set removed 0
  set late [late_port_registers [dict keys $port_registers] $port_registers $window]
  foreach name [dict keys $late] {
    while {[dict exists [late_port_registers [list $name] $port_registers $window] $name]} {
      set buffer [delay_buffer_above $name]
      if {$buffer eq "NULL"} {
        puts "Signoff ECO: port register $name stands after the window with no delay buffer ahead of it"
        break
      }
      puts "Signoff ECO: [$buffer getName] taken out ahead of port register $name"
      remove_clock_buffer $buffer
      incr removed
    }
  }

  # Give the far sinks of a leaf their own buffer where its edges are slow. The clock-pin
  # slew limit binds at TT (60 ps), and R28's two misses read 88.7 ps at TT and 98.8 ps at
  # SS, at sinks 50 and 90 um from their leaf buffer, whose cluster lay around it. The new
  # buffer clocks its sinks later, so a port register that it would put after the window
  # stays on the leaf.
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
        dict lappend groups [expr {$x > $driver_x}],[expr {$y > $driver_y}] \
          [list [timing_pin $iterm] $x $y [string map {\\ {}} [[$iterm getInst] getName]]]
      }
    }
    if {[dict size $groups] == 0} {
      puts "Signoff ECO: [$net getName] has slow edges but no sink beyond $::env(SIGNOFF_ECO_FAR_SINK) um"
      continue
    }
    dict for {quadrant sinks} $groups {
      while {[llength $sinks] > 0} {
        set pins [lmap sink $sinks {lindex $sink 0}]
        set where [list [mean [lmap sink $sinks {lindex $sink 1}]] [mean [lmap sink $sinks {lindex $sink 2}]]]
        set buffered [clock_buffer $net $pins $::env(SIGNOFF_ECO_SPLIT_BUFFER) eco_clock_far $where]
        set late [late_port_registers [lmap sink $sinks {lindex $sink 3}] $port_registers $window]
        if {[dict size $late] == 0} {
          puts [format "Signoff ECO: %d sinks of %s beyond %.0f um moved to %s at %.1f %.1f" \
            [llength $pins] [$net getName] $::env(SIGNOFF_ECO_FAR_SINK) [$buffered getName] {*}$where]
          incr split
          break
        }
        remove_clock_buffer [net_driver $buffered]
        puts "Signoff ECO: [dict size $late] port registers stay on [$net getName], which a buffer for its far sinks would put after the window"
        set kept {}
        foreach sink $sinks {
          if {![dict exists $late [lindex $sink 3]]} {
            lappend kept $sink
          }
        }
        set sinks $kept
      }
    }
  }

  # Group the port registers by the leaf buffer that clocks them
  set leaves [dict create]
  dict for {name flag} $port_registers {
    set pin [sta::find_pin $name/CLK]
    if {$pin eq "NULL" || $pin eq ""} continue
    set driver [net_driver [[sta::sta_to_db_pin $pin] getNet]]
    if {$driver ne "NULL"} {
      dict lappend leaves [$driver getName] $name
    }
  }
  puts [format "Signoff ECO: %d port registers on %d leaves" [dict size $port_registers] [dict size $leaves]]

  # Read the setup misses from inputs first: an arrival read while paths are held frees them
  set input_misses [dict create]
  foreach path [find_timing_paths -from $data_inputs -path_delay max -group_path_count 10000 \
    -endpoint_path_count 1 -slack_max 0] {
    set register [regsub {/[^/]+$} [get_full_name [get_property $path endpoint]] ""]
    dict set input_misses $register [get_property $path slack]
  }

  # Delay a leaf that stands too early against the window, or whose input registers miss
  # setup, as far as the port registers below it stay within the window at every corner,
  # its registers' own paths keep their setup margin and their inputs keep their hold
  # margin. The tree puts input registers ahead of the mean to spare hold buffers, and on
  # R28 57 of them stood up to 46.6 ps before it at SS, against 44.4 ps. The port
  # registers below a leaf include those of buffers put after it for far sinks, and each
  # leaf's arrivals are read when its turn comes, after the leaves before it moved.
  set delayed 0
  dict for {leaf registers} $leaves {
    set inst [$block findInst $leaf]
    if {[string match ICG* [[$inst getMaster] getName]] || [[$inst getMaster] isBlock]} continue
    set output_net [[$inst findITerm Y] getNet]
    set below [clock_sinks $output_net]
    lassign [dict get $window $corner] low high
    lassign [port_span $registers $port_registers $corner] first last
    set need [expr {max(0, $low - $first)}]
    foreach name $registers {
      if {[dict exists $input_misses $name]} {
        set need [expr {max($need, -[dict get $input_misses $name])}]
      }
    }
    if {$need <= 0} continue

    # Bound the delay by the window, then by every register on the leaf: the setup of
    # the paths that it launches, and the hold of those that it captures unless their setup
    # leaves room for hold buffers
    lassign [port_span $below $port_registers $corner] first last
    set room [expr {$high - $last}]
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
    # for one more, and take the last one out again if it puts a port register below the
    # leaf after the window at some corner. The leaf's input net keeps its extraction,
    # where a placement estimate would replace it. The first step is taken as
    # SIGNOFF_ECO_DELAY_STEP.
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
      set late [late_port_registers $below $port_registers $window]
      if {[dict size $late] > 0} {
        set net [remove_clock_buffer [net_driver $net]]
        puts "Signoff ECO: a delay buffer on leaf $leaf taken out again, since it put [dict size $late] port registers after the window"
        break
      }
      incr added
      set moved [expr {[get_property $probe arrival_max_rise] - $start}]
      set step [expr {$moved / $added}]
    }
    incr delayed $added
    puts [format "Signoff ECO: leaf %s of %d port registers delayed by %.1f ps in %d buffers, for %.1f ps wanted and %.1f ps of room" \
      $leaf [llength $registers] $moved $added $need $room]
  }
  puts "Signoff ECO: $removed earlier delay buffers taken out, $split leaves split for slew, $delayed delay buffers"
  report_port_window after $port_registers $limit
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
