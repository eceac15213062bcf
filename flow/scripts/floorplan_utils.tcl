# Floorplan procedures

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return $found
}

# Distance in cells from the start instances to every instance within reach. Clocks,
# supplies and nets of more than max_fanout pins carry no data flow and are skipped.
proc cell_distances {starts max_depth {max_fanout 64}} {
  set distance [dict create]
  foreach inst $starts {
    dict set distance $inst 0
  }
  set frontier $starts
  for {set depth 1} {$depth <= $max_depth && [llength $frontier]} {incr depth} {
    set next {}
    foreach inst $frontier {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        if {[[$iterm getMTerm] getName] in {CLK GCLK clk} || [$net getITermCount] > $max_fanout} continue
        foreach other [$net getITerms] {
          set neighbour [$other getInst]
          if {![dict exists $distance $neighbour]} {
            dict set distance $neighbour $depth
            lappend next $neighbour
          }
        }
      }
    }
    set frontier $next
  }
  return $distance
}

# Nearest distance from a port to the instances in a distance map, or "" if none is reached
proc port_distance {bterm distance} {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    return ""
  }
  set nearest ""
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[dict exists $distance $inst]} {
      set value [dict get $distance $inst]
      if {$nearest eq "" || $value < $nearest} {
        set nearest $value
      }
    }
  }
  return $nearest
}

# Pin slots on every step-th track of a layer, between low and high along the edge and
# outside the keep-out ranges (pairs in microns). A vertical layer serves a horizontal
# edge and takes its tracks' x, a horizontal layer a vertical edge and its tracks' y.
proc track_slots {layer_name low high step keepouts} {
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set grid [[ord::get_db_block] findTrackGrid $layer]
  set tracks [expr {[$layer getDirection] eq "VERTICAL" ? [$grid getGridX] : [$grid getGridY]}]
  set slots {}
  set index 0
  foreach track $tracks {
    set position [microns $track]
    if {$position < $low || $position > $high} continue
    if {[incr index] % $step} continue
    set free 1
    foreach {from to} $keepouts {
      if {$position >= $from && $position <= $to} {
        set free 0
        break
      }
    }
    if {$free} {
      lappend slots [list $position $layer_name]
    }
  }
  return $slots
}

# Place the pins in order on evenly spread slots along a die edge, at x = edge for a
# vertical edge or y = edge for a horizontal one. Inward is 1 from the lower edge and
# -1 from the upper one.
proc place_edge_pins {names slots edge inward} {
  set slots [lsort -real -index 0 $slots]
  set count [llength $names]
  if {$count > [llength $slots]} {
    error "[llength $slots] pin slots for $count pins"
  }
  set tech [[ord::get_db] getTech]
  set length 0.2
  set step [expr {double([llength $slots]) / $count}]
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $slots [expr {int($i * $step)}]] position layer_name
    set layer [$tech findLayer $layer_name]
    set width [microns [$layer getWidth]]
    set depth [expr {$edge + $inward * $length / 2}]
    if {[$layer getDirection] eq "VERTICAL"} {
      place_pin -pin_name [lindex $names $i] -layer $layer_name -location [list $position $depth] -pin_size [list $width $length]
    } else {
      place_pin -pin_name [lindex $names $i] -layer $layer_name -location [list $depth $position] -pin_size [list $length $width]
    }
  }
}

# Centre x of the first pin of a master on a layer, in the master's frame, or "" if none
proc pin_offset {master layer} {
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach shape [$mpin getGeometry] {
        if {[$shape getTechLayer] eq $layer} {
          return [expr {([$shape xMin] + [$shape xMax]) / 2}]
        }
      }
    }
  }
  return ""
}

# The x nearest to x (microns) at which a block in R0 or R180 has its pins on the given
# vertical layers on the parent's tracks. place_macro finds none on the own M5 tracks.
proc on_track_x {master orient x layers} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set tech [[ord::get_db] getTech]
  set grids {}
  foreach layer_name $layers {
    set layer [$tech findLayer $layer_name]
    set offset [pin_offset $master $layer]
    if {$offset eq ""} continue
    set pin [expr {$orient eq "R180" ? [$master getWidth] - $offset : $offset}]
    lassign [[$block findTrackGrid $layer] getGridPatternX 0] origin count step
    lappend grids [list $pin $origin $step]
  }
  set start [expr {round($x * $dbu)}]
  for {set shift 0} {$shift < 200} {incr shift} {
    foreach candidate [list [expr {$start - $shift}] [expr {$start + $shift}]] {
      set fits 1
      foreach grid $grids {
        lassign $grid pin origin step
        if {($candidate + $pin - $origin) % $step} {
          set fits 0
        }
      }
      if {$fits} {
        return [expr {$candidate / double($dbu)}]
      }
    }
  }
  error "no x near $x puts the pins of [$master getName] in $orient on the $layers tracks"
}
