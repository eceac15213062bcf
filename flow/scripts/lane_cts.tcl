# Lane timing repair after the tree

set block [ord::get_db_block]

# Hang each SRAM on the register tree through a leaf buffer of its own, beside its
# clock pin and driven like the nearest register leaf. The search runs from the old
# net through buffers and inverters only, so gated branches stay out.
# The centres of the pairs of VDD and VSS straps on M5
proc strap_centres {net} {
  set centres {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M5"} {
        lappend centres [expr {([$box xMin] + [$box xMax]) / 2}]
      }
    }
  }
  lsort -integer -unique $centres
}
set strap_pairs {}
set ground_straps [strap_centres [$block findNet VSS]]
foreach power [strap_centres [$block findNet VDD]] {
  set nearest ""
  foreach ground $ground_straps {
    if {$nearest eq "" || abs($ground - $power) < abs($nearest - $power)} {
      set nearest $ground
    }
  }
  if {$nearest ne "" && abs($nearest - $power) < [$block getDbUnitsPerMicron]} {
    lappend strap_pairs [expr {($power + $nearest) / 2}]
  }
}
if {[llength $strap_pairs] == 0} {
  error "Clock tree: no pairs of M5 supply straps found"
}

set index 0
foreach entry $::lane_sram_clocks {
  lassign $entry name root_name
  set macro [$block findInst $name]
  set pin [$macro findITerm clk]
  set pin_box [$pin getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set best ""
  set best_distance 0
  set queue [list [$block findNet $root_name]]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    set leaf 0
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set master_name [[[$iterm getInst] getMaster] getName]
      if {[string match SDFH* $master_name]} {
        set leaf 1
      } elseif {[regexp {^(BUF|INV)} $master_name]} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      }
    }
    set driver [$net getFirstOutput]
    if {!$leaf || $driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} continue
    lassign [[$driver getInst] getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best [$driver getInst]
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "Clock tree: no buffered register leaf found below $root_name for $name"
  }

  # Copy the leaf buffer beside the pin, outside the macro on its pin side
  set master [$best getMaster]
  set buffer [odb::dbInst_create $block $master "clkbuf_sram_$index"]
  set output_net [odb::dbNet_create $block "clknet_sram_$index"]
  $output_net setSigType CLOCK
  foreach iterm [$best getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      set parent [$iterm getNet]
      [$buffer findITerm [[$iterm getMTerm] getName]] connect $parent
    } elseif {[$iterm getIoType] eq "OUTPUT"} {
      [$buffer findITerm [[$iterm getMTerm] getName]] connect $output_net
    }
  }
  $pin connect $output_net

  # Centre the buffer on the nearest pair of M5 straps at least 1 um out from the macro,
  # whose vias then feed its rails directly: beside the macro's edge, mid-way between
  # pairs, the SRAM clock buffers drew their current along 2.7 um of the 18 nm rails and
  # gave the lane's worst static drop (run R9)
  set macro_box [$macro getBBox]
  set half [expr {[$master getWidth] / 2}]
  set clearance [$block getDbUnitsPerMicron]
  set east [expr {$pin_x - [$macro_box xMin] > [$macro_box xMax] - $pin_x}]
  set x ""
  foreach pair $strap_pairs {
    if {$east && $pair - $half >= [$macro_box xMax] + $clearance} {
      if {$x eq "" || $pair < $x} { set x $pair }
    } elseif {!$east && $pair + $half <= [$macro_box xMin] - $clearance} {
      if {$x eq "" || $pair > $x} { set x $pair }
    }
  }
  if {$x eq ""} {
    error "Clock tree: no M5 strap pair beside $name for its clock buffer"
  }
  $buffer setLocation [expr {$x - $half}] $pin_y
  $buffer setPlacementStatus PLACED
  puts [format "Clock tree: %s on %s from %s, whose leaf buffer %s stood %.1f um away" $name \
    [$buffer getName] [$parent getName] [$best getName] \
    [expr {double($best_distance) / [$block getDbUnitsPerMicron]}]]
  incr index
}
detailed_placement

# Read the constraints again, so that the port budgets count from the built tree
set ::clock_tree_built 1
source $::env(LANE_FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

puts "Clock tree: timing before repair"
report_worst_slack -max
report_worst_slack -min

# Repair setup and hold with the flow's margins, then legalize
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Report each corner, and the tree's arrivals
source [file join [file dirname [info script]] lane_clock_report.tcl]
lane_clock_report "Clock tree"
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  puts [format "Clock tree: corner %s, setup WNS %.1f ps, TNS %.1f ps; hold WNS %.1f ps" $corner \
    [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
    [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
  report_clock_skew -setup -scenes $corner
}
