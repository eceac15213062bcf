# Top: the column stages placed under their columns, after global placement

# The read return's and the job path's column stages drive the two lanes of their
# column, and the H-tree gives a register the branch of its lane's column only if it
# stands within that lane's width. In run R23 the placer drew them west toward the
# registers that feed them (the read return's column 2 at x = 313 to 430 um, under the
# middle column, with lanes 2 and 3 at 451 to 625 um), so that they stayed on the root's
# branch. Exclusive placement regions for them made the global placer diverge
# (GPL-0307, with the regions' utilization read as -11.5%, trial of run R24). Here each
# column's stage cells are spread over a band in the spine under their column, in the
# order of the global placement's x: the column's width less TOP_COLUMN_BAND_INSET at
# each side, TOP_COLUMN_BAND_HEIGHT um high, from TOP_COLUMN_BAND_OFFSET um above the
# spine's middle row, where the H-tree's trunk runs. The H-tree's row, side and column
# buffers stand 14 um and more above and below the middle, clear of the band (R23's
# tree). Detailed placement legalizes them there.
#
# A register of a stage that faces one lane alone, through logic either way (the job
# path's and the read return's column_valid bits, whose inputs come from that lane's
# ready output), stays where the global placer put it. Spread with the data bits by x
# order, the job path's column 2 bit stood about 200 um from lane 2's job_ready pin and
# missed setup by 98.8 ps at SS on the routed top (run R24).

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source [file join [file dirname [info script]] top_lanes.tcl]

proc plain_name {name} {
  string map {\\ ""} $name
}

set lanes [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "kuusamo_lane"} {
    if {![regexp {^g_lane\[(\d+)\]} [plain_name [$inst getName]] -> index]} {
      error "Column stages: no lane index in [$inst getName]"
    }
    dict set lanes $index $inst
  }
}
set count [dict size $lanes]
if {$count == 0 || $count % 2} {
  error "Column stages: found $count lanes, expected an even number"
}
set columns [expr {$count / 2}]

# The spine lies between the rows of lanes
set die [$block getDieArea]
set spine_low 0
set spine_high [$die yMax]
set mid_y [expr {[$die yMax] / 2}]
dict for {index lane} $lanes {
  set box [$lane getBBox]
  if {[$box yMin] > $mid_y} {
    set spine_high [expr {min($spine_high, [$box yMin])}]
  } else {
    set spine_low [expr {max($spine_low, [$box yMax])}]
  }
}
set spine_mid [expr {($spine_low + $spine_high) / 2}]

# Rows of the band, by their lower edge
set inset [expr {round($::env(TOP_COLUMN_BAND_INSET) * $dbu)}]
set bottom [expr {$spine_mid + round($::env(TOP_COLUMN_BAND_OFFSET) * $dbu)}]
set top [expr {$bottom + round($::env(TOP_COLUMN_BAND_HEIGHT) * $dbu)}]
if {$top > $spine_high} {
  error "Column stages: the band reaches [expr {$top / double($dbu)}] um, above the spine's top at [expr {$spine_high / double($dbu)}] um"
}
set row_ys {}
set row_orients [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $bottom && [$box yMax] <= $top} {
    lappend row_ys [$box yMin]
    dict set row_orients [$box yMin] [$row getOrient]
  }
}
set row_ys [lsort -integer -unique $row_ys]
if {[llength $row_ys] == 0} {
  error "Column stages: no row within the band"
}

# The cells of each column's stages, by name
set members [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^u_(read_return|splitter)\.g_column\[(\d+)\]\.} [plain_name [$inst getName]] -> unit column]} {
    dict lappend members $column $inst
  }
}

# The lanes that each register faces, through logic either way, from the timing graph,
# as the H-tree finds them
set faces [dict create]
dict for {index lane} $lanes {
  foreach register [lane_facing_registers $lane] {
    dict set faces $register $index 1
  }
}

set site [[[lindex [$block getRows] 0] getSite] getWidth]
for {set column 0} {$column < $columns} {incr column} {
  if {![dict exists $members $column]} {
    error "Column stages: no cell of column $column's stages"
  }
  set north [[dict get $lanes $column] getBBox]
  set south [[dict get $lanes [expr {$count - 1 - $column}]] getBBox]
  set west [expr {max([$north xMin], [$south xMin]) + $inset}]
  set east [expr {min([$north xMax], [$south xMax]) - $inset}]
  set cells {}
  set kept {}
  foreach inst [dict get $members $column] {
    set name [plain_name [$inst getName]]
    if {[dict exists $faces $name] && [dict size [dict get $faces $name]] == 1} {
      lappend kept $name
      continue
    }
    lappend cells [list [lindex [$inst getLocation] 0] $inst]
  }
  puts [format "Column stages: column %d, %d registers facing one lane left where placed: %s" \
    $column [llength $kept] [join $kept " "]]
  set cells [lsort -integer -index 0 $cells]
  set n [llength $cells]
  set rows [llength $row_ys]
  set moved 0.0
  set area 0.0
  for {set i 0} {$i < $n} {incr i} {
    set inst [lindex $cells $i 1]
    set master [$inst getMaster]
    set x [expr {$west + round(($i + 0.5) * ($east - $west - [$master getWidth]) / double($n) / $site) * $site}]
    set y [lindex $row_ys [expr {$i % $rows}]]
    lassign [$inst getLocation] old_x old_y
    set moved [expr {$moved + abs($x - $old_x) + abs($y - $old_y)}]
    set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
    $inst setOrient [dict get $row_orients $y]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  puts [format "Column stages: column %d, %d cells of %.1f um2 over x %.3f to %.3f um and %d rows from y %.3f um, moved %.1f um on average" \
    $column $n [expr {$area / $dbu / $dbu}] [expr {$west / double($dbu)}] [expr {$east / double($dbu)}] \
    $rows [expr {$bottom / double($dbu)}] [expr {$moved / $n / $dbu}]]
}
