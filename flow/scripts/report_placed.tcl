# Placed design report

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(REPORT_ODB) $::env(REPORT_SDC)
estimate_parasitics -placement

# Count cells by kind
set block [ord::get_db_block]
set cells 0
set cell_area 0.0
set macro_area 0.0
set slvt 0
set hold_buffers 0
set hold_area 0.0
set sequential 0
set scan 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[is_physical_only_master $master]} {
    set cell_area [expr {$cell_area + $area}]
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + $area}]
  set name [$master getName]
  if {[string match *_SL $name]} {
    incr slvt
  }
  if {[string match hold* [$inst getName]]} {
    incr hold_buffers
    set hold_area [expr {$hold_area + $area}]
  }
  if {[$master isSequential]} {
    incr sequential
    if {[string match SDF* $name]} {
      incr scan
    }
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / 1e6}]
puts [format "Cells: %d logic cells, %.1f um2 with taps, %.1f um2 of macros" $cells $cell_area $macro_area]
puts [format "Utilization: %.1f%% of a %.1f um2 core" [expr {100 * ($cell_area + $macro_area) / $core_area}] $core_area]
puts [format "Threshold: %.1f%% of cells are SLVT" [expr {100.0 * $slvt / $cells}]]
puts [format "Hold buffers: %d, %.1f%% of cell area" $hold_buffers [expr {100 * $hold_area / $cell_area}]]
puts "Registers: $sequential sequential cells, $scan scan flops"

# Timing at each corner
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  puts [format "Corner %s: setup WNS %.1f ps, TNS %.1f ps; hold WNS %.1f ps" $corner \
    [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
    [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
}

# Group the worst setup paths at the slow corner by the units they start and end in
proc unit {pin} {
  set name [get_full_name $pin]
  return [expr {[regexp {^([^./]+)[./]} $name -> top] ? $top : $name}]
}
set groups [dict create]
foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count 500 \
                -endpoint_path_count 1 -slack_max 50] {
  set key "[unit [get_property $path startpoint]] -> [unit [get_property $path endpoint]]"
  set slack [get_property $path slack]
  dict update groups $key entry {
    if {![info exists entry]} {
      set entry [list 0 $slack]
    }
    lset entry 0 [expr {[lindex $entry 0] + 1}]
    lset entry 1 [expr {min([lindex $entry 1], $slack)}]
  }
}
puts "Endpoints within 50 ps at the slow corner, by start and end unit:"
foreach {key entry} [lsort -stride 2 -index {1 1} -real [dict get $groups]] {
  puts [format "  %-60s %5d endpoints, worst %7.1f ps" $key {*}$entry]
}

# Show the worst path in full
report_checks -path_delay max -scenes slow -fields {slew cap fanout} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Check the constraints
puts "check_setup: [expr {[check_setup -verbose] ? "clean" : "see above"}]"
