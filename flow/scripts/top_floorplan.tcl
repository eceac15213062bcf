# Top lanes, blockages and pins

source [file join [file dirname [info script]] floorplan_utils.tcl]

set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [microns [$die xMax]]
set die_height [microns [$die yMax]]
set dbu [$block getDbUnitsPerMicron]

# Find the lanes and their places on the ring
set lanes [dict create]
foreach inst [instances_of kuusamo_lane] {
  if {![regexp {g_lane\\?\[(\d+)} [$inst getName] -> index]} {
    error "no lane index in [$inst getName]"
  }
  dict set lanes $index $inst
}
set count [dict size $lanes]
if {$count == 0 || $count % 2} {
  error "found $count lanes, expected an even number"
}
set columns [expr {$count / 2}]
set master [[dict get $lanes 0] getMaster]
set lane_width [microns [$master getWidth]]
set lane_height [microns [$master getHeight]]
set north_row [expr {$die_height - $lane_height}]
set south_row [expr {$north_row - $::env(SPINE_HEIGHT) - $lane_height}]

# Place the north row west to east from lane 0 in R0 and the south row west to east
# from the last lane in R180, so that every spine edge faces the spine and the ring
# runs east along the north row and west along the south row
for {set column 0} {$column < $columns} {incr column} {
  set x [expr {$::env(WEST_STRIP) + $column * ($lane_width + $::env(LANE_CHANNEL))}]
  set north [dict get $lanes $column]
  set south [dict get $lanes [expr {$count - 1 - $column}]]
  set north_x [on_track_x $master R0 $x {M3 M5}]
  set south_x [on_track_x $master R180 $x {M3 M5}]
  place_macro -macro_name [$north getName] -orientation R0 -location [list $north_x $north_row] -exact
  place_macro -macro_name [$south getName] -orientation R180 -location [list $south_x $south_row] -exact
  foreach lane [list $north $south] {
    $lane setPlacementStatus FIRM
    set box [$lane getBBox]
    puts "Placed [$lane getName] [$lane getOrient] at [microns [$box xMin]] [microns [$box yMin]]"
  }
}

# Keep the top's cells in the spine and the west strip. Rows in the lane bands end at the
# first lane, so that no tap or other cell stands in a channel, and blockages mark the
# channels. The rows below the south lanes go. The spine's first and last rows end there
# too: their outer rails would lie on the lanes' edges, where the lanes' obstructions cut
# them, and the cells of the spine's top row lost their VDD rail (21.6% of static drop
# and shorts in run R10).
set south_bottom [expr {round($south_row * $dbu)}]
set south_top [expr {round(($south_row + $lane_height) * $dbu)}]
set north_bottom [expr {round($north_row * $dbu)}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
foreach row [$block getRows] {
  set box [$row getBBox]
  set band [expr {[$box yMax] <= $south_top + $row_height ? $count - 1 : \
    ([$box yMin] >= $north_bottom - $row_height ? 0 : "")}]
  if {[$box yMax] <= $south_bottom} {
    odb::dbRow_destroy $row
  } elseif {$band ne ""} {
    set site [$row getSite]
    set lane_west [[[dict get $lanes $band] getBBox] xMin]
    set sites [expr {($lane_west - [$box xMin]) / [$site getWidth]}]
    # A row that stops short of the lane's edge leaves a gap between its wells and
    # the lane's, which must be a site at least: the south lanes lie 18 nm off the
    # site grid, and rows that ended 36 nm before them broke the well spacing
    # (WELL.S.2, 70 markers on run R14)
    if {[$box xMin] + $sites * [$site getWidth] < $lane_west} {
      incr sites -1
    }
    set name [$row getName]
    set orient [$row getOrient]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $site [$box xMin] [$box yMin] $orient HORIZONTAL $sites [$site getWidth]
  }
}
for {set column 1} {$column < $columns} {incr column} {
  set east [expr {round(($::env(WEST_STRIP) + $column * ($lane_width + $::env(LANE_CHANNEL))) * $dbu)}]
  set west [expr {$east - round($::env(LANE_CHANNEL) * $dbu)}]
  odb::dbBlockage_create $block $west $south_bottom $east $south_top
  odb::dbBlockage_create $block $west $north_bottom $east [$die yMax]
}

# Order the west-edge pins north to south by interface, centred on the spine
set groups {
  {axi_ar* axi_r*}
  desc_*
  {hclk hresetn rst_n}
  {scan_en test_mode scan_in* scan_out*}
  ahb_*
  {axi_aw* axi_w* axi_b*}
}
set order {}
foreach patterns $groups {
  set names {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  lappend order {*}[lsort -dictionary -decreasing $names]
}
set order [lreverse $order]

# Widen the span around the spine centre until the pins take at most 45% of the
# places on every other track of M4 and M6. At 90%, over 90 um, the AXI read pins stood
# 16 to the micrometre with three to six hold buffers each, and detailed routing left
# every one of its 570 violations in 8 x 10 um beside them (run R20).
set centre [expr {$north_row - $::env(SPINE_HEIGHT) / 2}]
for {set span 10} {$span < $die_height} {incr span 2} {
  set low [expr {$centre - $span / 2.0}]
  set high [expr {$centre + $span / 2.0}]
  set slots [concat [track_slots M4 $low $high 2 {}] [track_slots M6 $low $high 2 {}]]
  if {[llength $slots] * 0.45 >= [llength $order]} break
}
puts "West edge: [llength $order] pins over $span um around y = $centre"
place_edge_pins $order $slots 0 1

# Put the clock pin on M7 at the middle of the north edge, where the H-tree trunk starts
set middle [expr {$die_width / 2}]
foreach slot [track_slots M7 [expr {$middle - 1}] [expr {$middle + 1}] 1 {}] {
  lassign $slot x
  if {$x >= $middle} break
}
place_edge_pins clk [list [list $x M7]] $die_height -1
