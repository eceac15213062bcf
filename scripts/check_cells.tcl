# SLVT share and hold buffer area

# Count standard cells only: macros, hardened lanes, taps, fill and ties are left out
proc counted {master} {
  set type [$master getType]
  return [expr {$type == "CORE" || $type == "CORE_BUFFER" || $type == "CORE_INVERTER"}]
}

set odb $::env(CHECK_ODB)
set check $::env(CHECK_NAME)
set slvt_limit $::env(SLVT_LIMIT)
set hold_limit $::env(HOLD_LIMIT)
set hold_pattern $::env(HOLD_PATTERN)

if {![file exists $odb]} {
  puts "missing database $odb"
  puts "RESULT FAIL missing $odb"
  exit 1
}
puts "database $odb"
read_db $odb
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Tally cells, area and Vt
set cells 0
set area 0.0
set slvt 0
set hold_cells 0
set hold_area 0.0
set other_types {}
array set vt_count {}
array set hold_master {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![counted $master]} {
    dict incr other_types [$master getType]
    continue
  }
  set name [$master getName]
  set cell_area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  incr cells
  set area [expr {$area + $cell_area}]
  if {![regexp {_ASAP7_75t_(R|L|SL)$} $name -> vt]} {
    puts "unknown Vt flavour: $name"
    puts "RESULT FAIL unparsed cell $name"
    exit 1
  }
  if {![info exists vt_count($vt)]} {
    set vt_count($vt) 0
  }
  incr vt_count($vt)
  if {$vt == "SL"} {
    incr slvt
  }
  if {[regexp $hold_pattern [$inst getName]]} {
    incr hold_cells
    set hold_area [expr {$hold_area + $cell_area}]
    if {![info exists hold_master($name)]} {
      set hold_master($name) 0
    }
    incr hold_master($name)
  }
}

# Report the tallies
puts [format "standard cells %d, area %.2f um2" $cells $area]
foreach vt [lsort [array names vt_count]] {
  puts [format "  Vt %-2s %7d cells %5.1f%%" $vt $vt_count($vt) [expr {100.0 * $vt_count($vt) / $cells}]]
}
dict for {type count} $other_types {
  puts "  not counted: $count $type"
}
puts "hold buffers (instances matching $hold_pattern): $hold_cells, [format %.2f $hold_area] um2"
foreach name [lsort [array names hold_master]] {
  puts "  $hold_master($name) $name"
}
if {$cells == 0} {
  puts "RESULT FAIL no standard cells in $odb"
  exit 1
}

set slvt_share [expr {100.0 * $slvt / $cells}]
set hold_share [expr {100.0 * $hold_area / $area}]
if {$check == "slvt_share"} {
  set verdict [expr {$slvt_share <= $slvt_limit ? "PASS" : "FAIL"}]
  puts [format "RESULT %s slvt_share %.2f%% (%d of %d cells, limit %s%%)" $verdict $slvt_share $slvt $cells $slvt_limit]
} elseif {$check == "hold_buffers"} {
  set verdict [expr {$hold_share < $hold_limit ? "PASS" : "FAIL"}]
  puts [format "RESULT %s hold_buffer_area %.2f%% (%.2f of %.2f um2, %d buffers, limit under %s%%)" $verdict $hold_share $hold_area $area $hold_cells $hold_limit]
} else {
  puts "RESULT FAIL unknown check $check"
  exit 1
}
