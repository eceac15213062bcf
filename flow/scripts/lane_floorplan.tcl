# Lane macros and pins

source [file join [file dirname [info script]] floorplan_utils.tcl]

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [microns [$core xMin]]
set core_right [microns [$core xMax]]
set core_top [microns [$core yMax]]
set die [$block getDieArea]
set die_width [microns [$die xMax]]
set die_height [microns [$die yMax]]

# Find the macros
set tile_macros [instances_of fakeram_256x128]
set meta_macros [instances_of fakeram7_256x32]
if {[llength $tile_macros] != 2 || [llength $meta_macros] != 1} {
  error "expected two fakeram_256x128 and one fakeram7_256x32, found [llength $tile_macros] and [llength $meta_macros]"
}
set meta_macro [lindex $meta_macros 0]

# Trace the data flow from each tile macro
set reach {}
foreach macro $tile_macros {
  lappend reach [cell_distances [list $macro] 12]
}

# Words 0 to 3 of each sector go to the west macro. Its write data comes from the low
# words of each row of a read beat, so it lies nearer to the low read-return bits.
set score {0 0}
for {set bit 0} {$bit < 32} {incr bit} {
  set bterm [$block findBTerm "rret_data\[$bit\]"]
  if {$bterm eq "NULL"} continue
  foreach index {0 1} {
    set distance [port_distance $bterm [lindex $reach $index]]
    if {$distance eq ""} {
      set distance 100
    }
    lset score $index [expr {[lindex $score $index] + $distance}]
  }
}
set west_index [expr {[lindex $score 1] < [lindex $score 0] ? 1 : 0}]
set west_macro [lindex $tile_macros $west_index]
set east_macro [lindex $tile_macros [expr {1 - $west_index}]]
puts "Tile macros: west [$west_macro getName], east [$east_macro getName] (read-return distance $score)"

# Stand the tile macros upright at the west and east edges with their pins facing the
# middle, and the metadata macro beside the west one across a channel for its pins. Each
# lower edge lies on a row boundary, as near the far edge as the rows allow.
set row_height [microns [[[lindex [$block getRows] 0] getSite] getHeight]]
set core_bottom [microns [$core yMin]]
proc upper_row_origin {macro bottom top row_height} {
  set height [microns [[$macro getMaster] getHeight]]
  return [expr {$bottom + floor(($top - $bottom - $height) / $row_height + 1e-6) * $row_height}]
}
set tile_width [microns [[$west_macro getMaster] getWidth]]
set meta_left [expr {$core_left + $tile_width + $::env(MACRO_CHANNEL)}]

place_macro -macro_name [$west_macro getName] -orientation MY \
  -location [list $core_left [upper_row_origin $west_macro $core_bottom $core_top $row_height]]
place_macro -macro_name [$east_macro getName] -orientation R0 \
  -location [list [expr {$core_right - $tile_width}] [upper_row_origin $east_macro $core_bottom $core_top $row_height]]
place_macro -macro_name [$meta_macro getName] -orientation MY \
  -location [list $meta_left [upper_row_origin $meta_macro $core_bottom $core_top $row_height]]

# Keep a halo on every side but the pin side, which is the left edge of each master, so
# that the rows reach the pins for the hold buffers. The tap step cuts the rows to it.
set halo [expr {round($::env(MACRO_HALO) * [$block getDbUnitsPerMicron])}]
foreach macro [concat $tile_macros $meta_macros] {
  $macro setPlacementStatus FIRM
  odb::dbBox_create $macro 0 $halo $halo $halo
  set box [$macro getBBox]
  puts "Placed [$macro getName] [$macro getOrient] at [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]"
}

# Order the pins west to east by interface: ring input, read return, control and scan,
# write beats and ring output
set groups {ring_in_* rret_* * {wreq_valid wreq_addr* wreq_data* wreq_strobe*} ring_out_*}
set members [lrepeat [llength $groups] {}]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] ne "SIGNAL" || $name eq "clk"} continue
  set chosen 2
  for {set index 0} {$index < [llength $groups]} {incr index} {
    if {$index == 2} continue
    foreach pattern [lindex $groups $index] {
      if {[string match $pattern $name]} {
        set chosen $index
      }
    }
  }
  lset members $chosen [concat [lindex $members $chosen] [list $name]]
}
set order {}
foreach group $members {
  lappend order {*}[lsort -dictionary $group]
}
puts "Pins by group: [lmap group $members { llength $group }]"

# Keep M5 pins off the supply straps, which are pairs of VDD and VSS
set straps {}
set strap_span [expr {2 * $::env(STRAP_WIDTH) + 0.072}]
for {set x [expr {$core_left + $::env(STRAP_OFFSET)}]} {$x < $core_right} {set x [expr {$x + $::env(STRAP_PITCH)}]} {
  lappend straps [expr {$x - 0.15}] [expr {$x + $strap_span + 0.15}]
}

# Spread the pins over the south edge on every third track, clear of the corners
set slots [concat [track_slots M3 1.0 [expr {$die_width - 1.0}] 3 {}] \
  [track_slots M5 1.0 [expr {$die_width - 1.0}] 3 $straps]]
place_edge_pins $order $slots 0 1

# Put the clock pin on M5 at the lane centre, between straps, for the tree's tap above it
set centre_x [expr {$die_width / 2}]
set centre_y [expr {$die_height / 2}]
foreach slot [lsort -real -index 0 [track_slots M5 [expr {$centre_x - 3}] [expr {$centre_x + 3}] 1 $straps]] {
  lassign $slot x
  if {$x >= $centre_x} break
}
place_pin -pin_name clk -layer M5 -location [list $x $centre_y] -pin_size {0.024 0.48}
