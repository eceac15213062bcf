# Flat timing of the top and its lanes

proc fail {reason} {
  puts "RESULT FAIL $reason"
  exit 1
}

foreach name {FLAT_CORNER FLAT_MODE FLAT_TOP_V FLAT_LANE_V FLAT_TOP_SPEF FLAT_LANE_SPEF PROJECT_DIR
              FLOW_HOME INSERTION_LIMIT SKEW_LIMIT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name not set"
  }
}
set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
if {$corner ni {SS FF} || $mode ni {func shift}} {
  fail "corner $corner or mode $mode unknown"
}
foreach file [list $::env(FLAT_TOP_V) $::env(FLAT_LANE_V) $::env(FLAT_TOP_SPEF) $::env(FLAT_LANE_SPEF)] {
  if {![file isfile $file]} {
    puts "missing input $file"
    fail "missing $file"
  }
  puts "input $file"
}
puts "corner $corner, mode $mode"

# Read the kit's cells at the corner and the fakeram views
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach family {AO_*_211120 INVBUF_*_220122 OA_*_211120 SIMPLE_*_211120 SEQ_*_220123} {
  lassign [split $family *] prefix date
  foreach vt {RVT LVT SLVT} {
    set files [glob -nocomplain $lib_dir/asap7sc7p5t_${prefix}${vt}_${corner}_nldm${date}.lib*]
    if {[llength $files] != 1} {
      fail "Liberty of $prefix$vt at $corner not found once"
    }
    read_liberty [lindex $files 0]
  }
}
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeram7_256x32.lib

# Link the top with its lanes, and annotate each copy of the lane
read_verilog $::env(FLAT_LANE_V)
read_verilog $::env(FLAT_TOP_V)
link_design kuusamo
set lanes [get_cells -filter "ref_name == kuusamo_lane" *]
if {[llength $lanes] == 0} {
  fail "no lane instances in the top"
}
read_spef $::env(FLAT_TOP_SPEF)
foreach lane $lanes {
  read_spef -path [get_full_name $lane] $::env(FLAT_LANE_SPEF)
}
puts "lanes [llength $lanes], parasitics read [clock format [clock seconds] -format %T]"

# Read the mode's constraints from the project root, as after the clock tree
cd $::env(PROJECT_DIR)
set ::clock_tree_built 1
read_sdc constraints/kuusamo_$mode.sdc

# OpenSTA passes no clock edge through an ICG whose SE is held at 1, which would
# leave every gated register unclocked in shift. Hold the scan enable at the
# registers' SE pins instead of at the port.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
  set scan_enables {}
  foreach cell [all_registers -cells] {
    foreach pin [get_pins -of_objects $cell] {
      if {[regexp {/SE$} [get_full_name $pin]]} {
        lappend scan_enables $pin
      }
    }
  }
  set_case_analysis 1 $scan_enables
  puts "scan enable held at [llength $scan_enables] register pins"
}

# Derate the SRAMs as the lane's constraints do, because the top's leave them out
set macros [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]
set_timing_derate -early -cell_delay 0.90 $macros
set_timing_derate -late -cell_delay 1.10 $macros
puts "constraints read [clock format [clock seconds] -format %T]"

# Check the annotation, which a wrong -path leaves empty: every driver with a load has
# its wires
source [file join [file dirname [info script]] annotation.tcl]
set failures 0
set unannotated [check_annotation]
if {$unannotated > 0} {
  puts "VIOLATION $unannotated drivers with loads but without parasitics"
  incr failures
}

# Owner of a pin: the lane it stands in, or the top
proc owner {pin} {
  if {[regexp {^g_lane\[(\d+)\]\.u_lane/} [get_full_name $pin] -> index]} {
    return "lane $index"
  }
  return "top"
}

# Worst slack of the whole design
set setup_worst [worst_slack -max]
set hold_worst [worst_slack -min]
puts [format "whole design: worst setup %.1f ps, worst hold %.1f ps" $setup_worst $hold_worst]

# Place every missed endpoint: inside a lane, across a lane's boundary, or in the top
foreach side {max min} {
  set check [expr {$side eq "max" ? "setup" : "hold"}]
  set misses [dict create]
  foreach end [find_timing_paths -path_delay $side -group_path_count 100000 -endpoint_path_count 1 \
      -slack_max 0] {
    set group "[owner [[[$end path] start_path] pin]] -> [owner [$end pin]]"
    set slack [expr {[$end slack] * 1e12}]
    if {![dict exists $misses $group]} {
      dict set misses $group [list $slack 0 [get_full_name [$end pin]]]
    }
    lassign [dict get $misses $group] worst count pin
    if {$slack < $worst} {
      set worst $slack
      set pin [get_full_name [$end pin]]
    }
    dict set misses $group [list $worst [incr count] $pin]
  }
  dict for {group value} $misses {
    lassign $value worst count pin
    puts [format "VIOLATION %-5s %-16s %6d endpoints missed, worst %8.1f ps at %s" $check $group $count $worst $pin]
    incr failures
  }
}

# Every path through a lane's pins, worst path to each endpoint, by start and end owner
set worst_of {}
set lines {}
foreach side {max min} {
  set check [expr {$side eq "max" ? "setup" : "hold"}]
  set seen {}
  foreach lane $lanes {
    set pins {}
    foreach pin [get_pins [get_full_name $lane]/*] {
      if {[get_full_name $pin] ne "[get_full_name $lane]/clk"} {
        lappend pins $pin
      }
    }
    set ends [find_timing_paths -through $pins -path_delay $side -group_path_count 10000000 \
      -endpoint_path_count 1 -sort_by_slack]
    foreach end $ends {
      set start_pin [[[$end path] start_path] pin]
      set end_pin [$end pin]
      set key "[get_full_name $start_pin] [get_full_name $end_pin]"
      if {[dict exists $seen $key]} continue
      dict set seen $key 1
      set slack [expr {[$end slack] * 1e12}]
      set group "[owner $start_pin] -> [owner $end_pin]"
      lappend lines [format "%s %-16s %8.1f ps  %s -> %s" $check $group $slack \
        [get_full_name $start_pin] [get_full_name $end_pin]]
      set item [list $check $group]
      if {![dict exists $worst_of $item]} {
        dict set worst_of $item [list $slack 0]
      }
      lassign [dict get $worst_of $item] worst count
      dict set worst_of $item [list [expr {min($worst, $slack)}] [incr count]]
    }
  }
}

# Summarize the boundary groups, ring hops first
set boundary_setup 1e9
set boundary_hold 1e9
set count [llength $lanes]
puts "lane boundary paths by group (worst path to each endpoint):"
dict for {item value} $worst_of {
  lassign $item check group
  lassign $value worst paths
  set ring ""
  if {[regexp {^lane (\d+) -> lane (\d+)$} $group -> from to]} {
    if {$to == ($from + 1) % $count} {
      set ring " (ring hop $from -> $to)"
    } elseif {$from == ($to + 1) % $count} {
      set ring " (ring credit of hop $to -> $from)"
    }
  }
  set flag [expr {$worst < 0 ? "VIOLATION " : ""}]
  puts [format "%s%-5s %-16s %6d endpoints, worst %8.1f ps%s" $flag $check $group $paths $worst $ring]
  if {$worst < 0} {
    incr failures
  }
  if {$check eq "setup"} {
    set boundary_setup [expr {min($boundary_setup, $worst)}]
  } else {
    set boundary_hold [expr {min($boundary_hold, $worst)}]
  }
}
if {[dict size $worst_of] == 0} {
  fail "no lane boundary paths found"
}
# Every hop and its credit must show up in func. In shift the scan enable
# turns every register's data input off, and the ring with it.
foreach group_check [expr {$mode eq "func" ? {setup hold} : {}}] {
  set ring_groups 0
  dict for {item value} $worst_of {
    if {[lindex $item 0] eq $group_check && [regexp {^lane \d+ -> lane \d+$} [lindex $item 1]]} {
      incr ring_groups
    }
  }
  if {$ring_groups < 2 * $count} {
    puts "VIOLATION $group_check: $ring_groups lane-to-lane groups, ring needs [expr {2 * $count}]"
    incr failures
  }
}

# Clock arrival at every register, late, from each clock's port
set insertion_worst 0
set skew_worst 0
set unclocked 0
foreach clock [all_clocks] {
  set name [get_name $clock]
  set arrivals {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "INF" || $arrival eq "-INF" || ![string is double -strict $arrival]} {
      if {[incr unclocked] <= 20} {
        puts "VIOLATION no clock arrival at [get_full_name $pin]"
      }
      continue
    }
    lappend arrivals [list $arrival [get_full_name $pin]]
  }
  if {[llength $arrivals] == 0} {
    puts "VIOLATION clock $name reaches no register"
    incr failures
    continue
  }
  set arrivals [lsort -real -index 0 $arrivals]
  lassign [lindex $arrivals 0] early early_pin
  lassign [lindex $arrivals end] late late_pin
  set skew [expr {$late - $early}]
  puts [format "clock %s: %d registers, insertion %.1f to %.1f ps, skew %.1f ps" $name \
    [llength $arrivals] $early $late $skew]
  puts "  earliest $early_pin"
  puts "  latest $late_pin"

  # Spread within the top and within each lane
  set range {}
  foreach item $arrivals {
    lassign $item arrival pin_name
    set where [expr {[regexp {^g_lane\[(\d+)\]\.u_lane/} $pin_name -> index] ? "lane $index" : "top"}]
    if {![dict exists $range $where]} {
      dict set range $where [list $arrival $arrival 0]
    }
    lassign [dict get $range $where] low high count
    dict set range $where [list [expr {min($low, $arrival)}] [expr {max($high, $arrival)}] [incr count]]
  }
  dict for {where values} $range {
    lassign $values low high count
    puts [format "  %-7s %6d registers, %.1f to %.1f ps" $where $count $low $high]
  }
  set insertion_worst [expr {max($insertion_worst, $late)}]
  set skew_worst [expr {max($skew_worst, $skew)}]
  if {$corner eq "SS" && $late > $::env(INSERTION_LIMIT)} {
    puts "VIOLATION clock $name insertion [format %.1f $late] ps over $::env(INSERTION_LIMIT) ps"
    incr failures
  }
  if {$corner eq "SS" && $skew > $::env(SKEW_LIMIT)} {
    puts "VIOLATION clock $name skew [format %.1f $skew] ps over $::env(SKEW_LIMIT) ps"
    incr failures
  }
}

if {$unclocked > 0} {
  puts "VIOLATION $unclocked registers without a clock arrival"
  incr failures
}

# List every boundary endpoint
puts "every lane boundary endpoint:"
foreach line $lines {
  puts "  $line"
}

set verdict [expr {$failures == 0 ? "PASS" : "FAIL"}]
puts [format "RESULT %s flat_timing %s %s: boundary setup %.1f ps, hold %.1f ps, insertion %.1f ps, skew %.1f ps, whole design setup %.1f ps, hold %.1f ps, %d problems" \
  $verdict $corner $mode $boundary_setup $boundary_hold $insertion_worst $skew_worst $setup_worst $hold_worst $failures]
