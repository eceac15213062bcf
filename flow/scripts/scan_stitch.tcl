# Scan chain stitching

set block [ord::get_db_block]
if {![info exists ::env(SCAN_CHAINS)] || [llength $::env(SCAN_CHAINS)] == 0
    || [llength $::env(SCAN_CHAINS)] % 3 != 0} {
  error "SCAN_CHAINS must hold triplets of clock, first port and count, not '[expr {[info exists ::env(SCAN_CHAINS)] ? $::env(SCAN_CHAINS) : {}}]'"
}

# Keep synchronizer first stages out of every chain, so that no chain ends on one.
# SCAN_EXCLUDE may name more flops to leave out, by pattern.
set sync_first_stage {*_sync.stage1*}
set excluded_patterns [expr {[info exists ::env(SCAN_EXCLUDE)] ? $::env(SCAN_EXCLUDE) : {}}]
set excluded 0

# Place the cells once, because the floorplan placed every pin and the step skipped
# its own placement, which leaves nothing to order the flops by
set unplaced 0
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
    incr unplaced
  }
}
if {$unplaced > 0} {
  puts "Scan stitch: $unplaced cells unplaced, placing them without timing first"
  global_placement -skip_io -density [place_density_with_lb_addon] \
    -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
    -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)
}

# Collect the flops on a clock's net tree, through buffers, inverters and clock gates,
# with the number of inverters on the way. Macros and other registers end a branch.
proc scan_clock_sinks {block clock} {
  set bterm [$block findBTerm $clock]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "Scan stitch: clock port $clock not found or not connected"
  }
  set sinks {}
  set seen {}
  set queue [list [list [$bterm getNet] 0]]
  while {[llength $queue] > 0} {
    set queue [lassign $queue item]
    lassign $item net inversions
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set master_name [$master getName]
      set pin [[$iterm getMTerm] getName]
      if {[$master isBlock]} continue
      if {[string match SDFH* $master_name]} {
        if {$pin eq "CLK"} {
          lappend sinks [list $inst $inversions]
        }
        continue
      }
      if {[string match ICG* $master_name]} {
        if {$pin ne "CLK"} continue
      } elseif {[regexp {^(DFF|SDF|DHL|DLL|ASYNC)} $master_name]} {
        continue
      }
      set step [expr {[string match INV* $master_name] ? 1 : 0}]
      foreach output [$inst getITerms] {
        if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
          lappend queue [list [$output getNet] [expr {$inversions + $step}]]
        }
      }
    }
  }
  return $sinks
}

proc scan_port {block direction index} {
  set bterm [$block findBTerm "${direction}\[$index\]"]
  if {$bterm eq "NULL"} {
    error "Scan stitch: port ${direction}\[$index\] not found"
  }
  return $bterm
}

proc scan_centre {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Split a list of {key item} pairs, sorted by key, into count runs of near-equal length
proc scan_split {pairs count} {
  set runs {}
  set total [llength $pairs]
  for {set index 0} {$index < $count} {incr index} {
    set first [expr {$index * $total / $count}]
    set last [expr {($index + 1) * $total / $count - 1}]
    lappend runs [lrange $pairs $first $last]
  }
  return $runs
}

set die [$block getDieArea]
set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
set assigned {}
set skipped {}
set chain_file [file join $::env(RESULTS_DIR) scan_chains.txt]
set chain_lines [list "# chain position instance"]
set chain_count 0
set expected {}

foreach {clock first_port count} $::env(SCAN_CHAINS) {
  # Gather the clock's flops, without those already stitched to another clock
  set flops {}
  set inverted 0
  foreach sink [scan_clock_sinks $block $clock] {
    lassign $sink inst inversions
    set name [$inst getName]
    if {[dict exists $assigned $name]} continue
    dict set assigned $name $clock
    if {[string match $sync_first_stage $name]} {
      lappend skipped $name
      continue
    }
    set leave_out 0
    foreach pattern $excluded_patterns {
      if {[string match $pattern $name]} {
        set leave_out 1
      }
    }
    if {$leave_out} {
      incr excluded
      continue
    }
    if {$inversions % 2} {
      incr inverted
    }
    lappend flops [list $inst [expr {$inversions % 2}]]
  }
  if {[llength $flops] < $count} {
    error "Scan stitch: clock $clock reaches [llength $flops] scan flops, fewer than its $count chains"
  }
  puts "Scan stitch: clock $clock reaches [llength $flops] scan flops, $inverted on the falling edge"

  # Find the edge that holds the ports, which the chains follow one after another
  lassign [scan_centre [scan_port $block scan_in $first_port]] port_x port_y
  lassign $die_box die_left die_bottom die_right die_top
  set distances [list [expr {$port_y - $die_bottom}] [expr {$die_top - $port_y}] \
    [expr {$port_x - $die_left}] [expr {$die_right - $port_x}]]
  set edge [lsearch -exact $distances [tcl::mathfunc::min {*}$distances]]
  set along [expr {$edge < 2 ? 0 : 1}]
  set away [expr {1 - $along}]
  set away_sign [expr {$edge % 2 ? -1 : 1}]

  # Order the ports along the edge, so that the chains and their ports do not cross
  set ports {}
  for {set port $first_port} {$port < $first_port + $count} {incr port} {
    set centre [scan_centre [scan_port $block scan_in $port]]
    lappend ports [list [lindex $centre $along] $port]
  }
  set ports [lsort -real -index 0 $ports]

  # Keep the flops of each clock net together. Neighbours on different gated
  # branches differ in clock arrival after the tree, and every such shift path would
  # need hold buffers.
  set domains {}
  foreach flop $flops {
    lassign $flop inst inversion
    set centre [scan_centre $inst]
    set domain [[[$inst findITerm CLK] getNet] getName]
    dict lappend domains $domain [list [lindex $centre $along] \
      [expr {$away_sign * [lindex $centre $away]}] $inst $inversion]
  }

  # Take the domains by their centre along the edge, those on the falling edge last
  set sorted {}
  dict for {domain members} $domains {
    set total 0.0
    foreach member $members {
      set total [expr {$total + [lindex $member 0]}]
    }
    lappend sorted [list [lindex $members 0 3] [expr {$total / [llength $members]}] $domain]
  }
  set sorted [lsort -integer -index 0 [lsort -real -index 1 $sorted]]

  # Walk each domain from the flop nearest to the last one taken, always to the
  # nearest flop left
  set order {}
  set last_along [lindex $ports 0 0]
  set last_away [expr {$away_sign * [lindex [scan_centre [scan_port $block scan_in $first_port]] $away]}]
  foreach entry $sorted {
    set members [dict get $domains [lindex $entry 2]]
    while {[llength $members] > 0} {
      set nearest 0
      set nearest_distance Inf
      set index 0
      foreach member $members {
        set distance [expr {abs([lindex $member 0] - $last_along) + abs([lindex $member 1] - $last_away)}]
        if {$distance < $nearest_distance} {
          set nearest $index
          set nearest_distance $distance
        }
        incr index
      }
      set member [lindex $members $nearest]
      set members [lreplace $members $nearest $nearest]
      lappend order $member
      lassign $member last_along last_away
    }
  }
  puts "Scan stitch: clock $clock drives [dict size $domains] clock nets"

  # Cut the walk into chains of near-equal length
  set run_index 0
  foreach run [scan_split $order $count] {
    set port [lindex $ports $run_index 1]
    incr run_index

    # Stitch scan_in through every flop to scan_out
    set in_bterm [scan_port $block scan_in $port]
    set previous [$in_bterm getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_in\[$port\]"]
      $in_bterm connect $previous
    }
    set length 0
    set wire 0
    set last_centre [scan_centre $in_bterm]
    foreach item $run {
      set inst [lindex $item 2]
      set scan_input [$inst findITerm SI]
      $scan_input disconnect
      $scan_input connect $previous
      set previous [[$inst findITerm QN] getNet]
      if {$previous eq "NULL"} {
        error "Scan stitch: [$inst getName] has no net on QN"
      }
      set centre [scan_centre $inst]
      set wire [expr {$wire + abs([lindex $centre 0] - [lindex $last_centre 0]) + abs([lindex $centre 1] - [lindex $last_centre 1])}]
      set last_centre $centre
      lappend chain_lines "$port $length [$inst getName]"
      dict lappend expected $port [$inst getName]
      incr length
    }

    # Drive scan_out from the last flop in place of its tie cell, and remove the tie
    # and any buffers after it that serve nothing else
    set out_bterm [scan_port $block scan_out $port]
    set tie_net [$out_bterm getNet]
    if {$tie_net ne "NULL"} {
      $out_bterm disconnect
    }
    while {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0} {
      set drivers [lsearch -all -inline -exact [lmap iterm [$tie_net getITerms] { $iterm getIoType }] OUTPUT]
      if {[llength $drivers] != [llength [$tie_net getITerms]]} break
      set masters [lmap iterm [$tie_net getITerms] { [[$iterm getInst] getMaster] getName }]
      if {[llength [lsearch -all -regexp $masters {^(TIE|BUF)}]] != [llength $masters]} break
      set next "NULL"
      foreach iterm [$tie_net getITerms] {
        set driver [$iterm getInst]
        foreach input [$driver getITerms] {
          if {[$input getIoType] eq "INPUT" && [$input getNet] ne "NULL" && ![[$input getNet] isSpecial]} {
            set next [$input getNet]
          }
        }
        puts "Scan stitch: removed [[$driver getMaster] getName] [$driver getName], which tied scan_out"
        odb::dbInst_destroy $driver
      }
      odb::dbNet_destroy $tie_net
      set tie_net $next
    }
    $out_bterm connect $previous
    set wire [expr {$wire + abs([lindex [scan_centre $out_bterm] 0] - [lindex $last_centre 0]) + abs([lindex [scan_centre $out_bterm] 1] - [lindex $last_centre 1])}]

    set falling [llength [lsearch -all -index 3 $run 1]]
    puts [format "Scan chain %d: clock %s, %d flops, %d inversions (%s at scan_out), %d on the falling edge, %.1f um of hops" \
      $port $clock $length $length [expr {$length % 2 ? "inverted" : "true"}] $falling \
      [expr {double($wire) / [$block getDbUnitsPerMicron]}]]
    incr chain_count
  }
}

# Report the flops that no chain takes
foreach name $skipped {
  puts "Scan stitch: skipped synchronizer first stage $name"
}
set left_out 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $assigned [$inst getName]]} {
    incr left_out
  }
}
puts "Scan stitch: $chain_count chains, [llength $skipped] synchronizer stages skipped, $excluded excluded by SCAN_EXCLUDE, $left_out scan flops on no chain clock"

# Trace every chain back from scan_in through the SI pins and compare it with the order
dict for {port names} $expected {
  set net [[scan_port $block scan_in $port] getNet]
  set traced {}
  while {1} {
    set next {}
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend next [$iterm getInst]
      }
    }
    if {[llength $next] != 1} break
    set inst [lindex $next 0]
    lappend traced [$inst getName]
    set net [[$inst findITerm QN] getNet]
  }
  set out_net [[scan_port $block scan_out $port] getNet]
  if {$traced ne $names || $out_net ne $net} {
    error "Scan stitch: chain $port traces [llength $traced] flops to [expr {$out_net eq $net ? {its} : {another}}] scan_out, against [llength $names] in its order"
  }
}
puts "Scan stitch: every chain traced from scan_in to scan_out in order"

# Write the order for the shift simulation
set channel [open $chain_file w]
puts $channel [join $chain_lines \n]
close $channel
puts "Scan stitch: order written to $chain_file"
