# Bad databases for the cell checks

# Swap cells to SLVT, or add unconnected hold buffers, and write a copy
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set db [ord::get_db]
set mode $::env(BAD_MODE)

if {$mode == "slvt"} {
  # Move every second RVT or LVT cell to its SLVT twin
  set swapped 0
  set index 0
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^(.*)_ASAP7_75t_(R|L)$} $name -> base vt]} continue
    if {[incr index] % 2} continue
    set twin [$db findMaster ${base}_ASAP7_75t_SL]
    if {$twin eq "NULL"} continue
    $inst swapMaster $twin
    incr swapped
  }
  puts "swapped $swapped cells to SLVT"
} elseif {$mode == "hold"} {
  # Add delay cells named as hold repair names them, 12% of the cell area
  set master [$db findMaster HB4xp67_ASAP7_75t_R]
  set dbu [$block getDefUnits]
  set area 0.0
  foreach inst [$block getInsts] {
    set cell [$inst getMaster]
    if {[$cell getType] == "CORE"} {
      set area [expr {$area + double([$cell getWidth]) * [$cell getHeight] / $dbu / $dbu}]
    }
  }
  set each [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set count [expr {int(0.12 * $area / $each) + 1}]
  for {set index 0} {$index < $count} {incr index} {
    odb::dbInst_create $block $master hold[expr {900000 + $index}]
  }
  puts "added $count HB4xp67_ASAP7_75t_R cells"
} else {
  error "unknown mode $mode"
}
write_db $::env(BAD_ODB)
