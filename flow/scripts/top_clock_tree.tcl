# Top clock H-tree

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source [file join [file dirname [info script]] top_lanes.tcl]

# Estimate the top's clock wires on M6, where global routing holds every clock net but
# the leaves. On the common M5 estimate the tree builder and the balance below saw the
# lane taps 100 ps and the root's registers 56 ps later than global routing did, while
# the west strip's gated registers, under more buffers, moved less: the branches parted
# by 80 ps (run R13).
set_wire_rc -clock -layer M6

set buffer_master [[ord::get_db] findMaster $::env(HTREE_BUFFER)]
if {$buffer_master eq "NULL"} {
  error "no master $::env(HTREE_BUFFER) for the H-tree"
}

proc centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Put a buffer with its centre near x y, on the row that holds y. Legalization moves it
# by a few sites at most.
proc new_buffer {name x y input output} {
  set block [ord::get_db_block]
  set buffer_master [[ord::get_db] findMaster $::env(HTREE_BUFFER)]
  set inst [odb::dbInst_create $block $buffer_master $name]
  set width [$buffer_master getWidth]
  set row ""
  foreach candidate [$block getRows] {
    set box [$candidate getBBox]
    if {$y >= [$box yMin] && $y < [$box yMax] && $x >= [$box xMin] && $x < [$box xMax]} {
      set row $candidate
      break
    }
  }
  if {$row eq ""} {
    error "no row under the H-tree buffer $name at $x $y"
  }
  set box [$row getBBox]
  set site [[$row getSite] getWidth]
  set left [expr {[$box xMin] + round(($x - $width / 2 - [$box xMin]) / double($site)) * $site}]
  $inst setOrient [$row getOrient]
  $inst setLocation $left [$box yMin]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  return $inst
}

# Drop the database's escapes, which the timer's names lack
proc plain {name} {
  string map {\\ ""} $name
}

proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

# Find the lanes' clock pins and the clock port
set clock_net [$block findNet clk]
set lanes {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    lappend lanes [list $inst $iterm {*}[centre [$iterm getBBox]]]
  }
}
if {[llength $lanes] == 0 || [llength $lanes] % 2} {
  error "found [llength $lanes] lane clock pins on clk, expected an even number"
}
lassign [centre [[$block findBTerm clk] getBBox]] port_x port_y

# Find the spine between the rows and the middle of the lane array
set die [$block getDieArea]
set array_west [$die xMax]
set array_east 0
set spine_low 0
set spine_high [$die yMax]
set mid_y [expr {[$die yMax] / 2}]
foreach lane $lanes {
  set box [[lindex $lane 0] getBBox]
  set array_west [expr {min($array_west, [$box xMin])}]
  set array_east [expr {max($array_east, [$box xMax])}]
  if {[$box yMin] > $mid_y} {
    set spine_high [expr {min($spine_high, [$box yMin])}]
  } else {
    set spine_low [expr {max($spine_low, [$box yMax])}]
  }
}
set root_x [expr {($array_west + $array_east) / 2}]
set root_y [expr {($spine_low + $spine_high) / 2}]
set quarter [expr {($spine_high - $spine_low) / 4}]
puts [format "H-tree root at %.3f %.3f, spine %.3f to %.3f, trunk from %.3f %.3f" \
  [expr {$root_x / double($dbu)}] [expr {$root_y / double($dbu)}] \
  [expr {$spine_low / double($dbu)}] [expr {$spine_high / double($dbu)}] \
  [expr {$port_x / double($dbu)}] [expr {$port_y / double($dbu)}]]

# Find the column farthest from the root, whose wire length every branch matches
set reach 0
foreach lane $lanes {
  set reach [expr {max($reach, abs([lindex $lane 2] - $root_x))}]
}

# Cut the trunk at the root: the port drives the root buffer alone from here
set sinks [$clock_net getITerms]
foreach iterm $sinks {
  $iterm disconnect
}
set root_net [new_net htree_root]
new_buffer htree_root $root_x $root_y $clock_net $root_net

# Give the registers that part at the root their own branch beside the root buffer, and
# their clock gates another. The tree builder would put the gates on a subtree of their
# own, well ahead of the registers, which their enables would then lose; on a branch of
# their own they wait for the registers like the lanes' branches.
set root_branch [new_net htree_root_branch]
new_buffer htree_root_branch $root_x $root_y $root_net $root_branch
set gate_branch [new_net htree_root_gates]
new_buffer htree_root_gates $root_x $root_y $root_net $gate_branch

# Give the west strip a branch of its own, at the strip's centre on the spine's middle
# line: the port registers there would otherwise hang on the root's branch with the
# spine's, and the tree builder's subtree would run the width of the die to reach them,
# late and spread. Its registers and clock gates part at its end buffer.
# The run from the root to the strip, about 290 um, is repeated every HTREE_WEST_STEP um
# at most. With one buffer half way its wire took 128 of 150 ps at FF, so the strip's
# registers came 84 ps after the cell-heavy root branch there while 45 ps ahead at SS,
# and hold repair at FF cost the AXI inputs 130 ps of setup at SS (trial of run R12).
set strip_x [expr {$array_west / 2}]
set dbu_step [expr {$::env(HTREE_WEST_STEP) * $dbu}]
set hops [expr {max(2, int(ceil(($root_x - $strip_x) / double($dbu_step))))}]
set previous $root_net
for {set hop 1} {$hop <= $hops} {incr hop} {
  set name [expr {$hop == 1 ? "htree_west" : ($hop == $hops ? "htree_west_end" : "htree_west_$hop")}]
  set net [new_net $name]
  new_buffer $name [expr {round($root_x - ($root_x - $strip_x) * $hop / double($hops))}] $root_y $previous $net
  set previous $net
}
set west_end_net $previous
puts "H-tree: $hops buffers from the root to the west strip"
set west_branch [new_net htree_west_branch]
new_buffer htree_west_branch $strip_x $root_y $west_end_net $west_branch
set west_gate_branch [new_net htree_west_gates]
new_buffer htree_west_gates $strip_x $root_y $west_end_net $west_gate_branch

# Build each lane's branch: a row buffer beside the root in its half of the spine, a side
# buffer halfway to the farthest column, and a column buffer at the lane's pin x, which
# drives the tap over the lane. The middle column's side buffer stands out and its wire
# comes back, so that every branch has the same length of wire. Each lane has its row
# buffer of its own, and the branches that share a half of a row run on tracks apart.
# With one row buffer for three lanes, the lane alone in its half came 11 ps early at SS,
# and the middle lanes, whose wire ran back beside the row's, 15 and 24 ps late (run R22).
set apart [expr {8 * [$buffer_master getHeight]}]
set column_branches {}
set lane_spans {}
set lane_rows {}
foreach {row side} {north 1 south -1} {
  set row_y [expr {$root_y + $side * $quarter}]
  foreach lane $lanes {
    lassign $lane inst pin pin_x pin_y
    if {($pin_y > $root_y) != ($side > 0)} continue
    set offset [expr {$pin_x - $root_x}]
    set middle [expr {abs($offset) * 2 < [$buffer_master getWidth]}]

    # The middle column turns east in the north row and west in the south row, beside the
    # outer column on that side
    set direction [expr {$middle ? $side : ($offset > 0 ? 1 : -1)}]
    if {$middle} {
      set out_y [expr {$row_y - $side * $apart}]
      set column_y [expr {$row_y - 2 * $side * $apart}]
    } else {
      set out_y [expr {$direction == $side ? $row_y + $side * $apart : $row_y}]
      set column_y $out_y
    }
    set side_x [expr {round($root_x + $direction * $reach / 2.0)}]
    regexp {\[(\d+)} [$inst getName] -> index
    set row_net [new_net htree_lane${index}_row]
    set side_net [new_net htree_lane${index}_side]
    set tap_net [new_net htree_lane${index}_tap]
    new_buffer htree_lane${index}_row $root_x $out_y $root_net $row_net
    new_buffer htree_lane${index}_side $side_x $out_y $row_net $side_net
    new_buffer htree_lane${index}_column $pin_x $column_y $side_net $tap_net
    $pin connect $tap_net

    # Branch off the side net, beside the column buffer, for the spine registers that face
    # this lane, so that every tap net drives the lane's pin alone. Hung on the taps, the
    # branches of the middle column loaded them with 90 um of wire to their delay buffers
    # (run R22).
    set branch_net [new_net htree_lane${index}_spine]
    new_buffer htree_lane${index}_spine $pin_x [expr {$column_y - $side * 2 * [$buffer_master getHeight]}] \
      $side_net $branch_net
    dict set column_branches [plain [$inst getName]] $branch_net
    set lane_box [$inst getBBox]
    dict set lane_spans [plain [$inst getName]] [list [$lane_box xMin] [$lane_box xMax]]
    dict set lane_rows [plain [$inst getName]] [expr {([$lane_box yMin] + [$lane_box yMax]) / 2}]
  }
}

# Find the lanes that each register faces, through logic either way, from the timing graph
set faces [dict create]
foreach lane $lanes {
  set inst [lindex $lane 0]
  foreach register [lane_facing_registers $inst] {
    dict lappend faces $register [plain [$inst getName]]
  }
}

# Registers on port paths stay off the lanes' columns, since their budgets count from the
# mean arrival: a scan retiming register that faced one lane took 346 ps of hold from its
# input port on the column's late leaf (trial of run R11). The scan enable and test mode
# reach every flop, and are constants in the modes that time the ports.
set port_registers [dict create]
set data_inputs {}
foreach port [all_inputs -no_clocks] {
  if {[get_full_name $port] ni {scan_en test_mode}} {
    lappend data_inputs $port
  }
}
foreach cell [concat [get_fanout -from $data_inputs -endpoints_only -flat -only_cells] \
    [get_fanin -to [all_outputs] -startpoints_only -flat -only_cells]] {
  dict set port_registers [get_full_name $cell] 1
}
puts "H-tree: [dict size $port_registers] registers on port paths"

# Give each clock gate the lanes of the registers behind it
foreach iterm $sinks {
  set inst [$iterm getInst]
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set gated [[$inst findITerm GCLK] getNet]
  set lanes_behind {}
  foreach load [$gated getITerms] {
    set register [plain [[$load getInst] getName]]
    if {[dict exists $port_registers $register]} {
      lappend lanes_behind port
    } elseif {[dict exists $faces $register]} {
      lappend lanes_behind {*}[dict get $faces $register]
    } else {
      lappend lanes_behind none
    }
  }
  # A register behind the gate that faces no lane leaves the gate to the lanes of the rest:
  # one register of each column stage faces none, and it kept the stage on the root's
  # branch (trial of run R24)
  set lanes_only [lsearch -all -inline -not -regexp $lanes_behind {^(none|port)$}]
  set choice [lsort -unique $lanes_behind]
  if {[llength $lanes_only] && "port" ni $lanes_behind} {
    set choice [lsort -unique $lanes_only]
  }
  dict set faces [plain [$inst getName]] $choice
  set tally {}
  foreach entry [lsort -unique $lanes_behind] {
    lappend tally "$entry [llength [lsearch -all -exact $lanes_behind $entry]]"
  }
  puts "H-tree: gate [plain [$inst getName]] faces [join $tally {, }], takes [join $choice {, }]"
}

# Move each sink to its branch: the column of the one lane that it faces, else the west
# strip's or the root's
set west_strip [expr {$array_west - 1}]
set counts [dict create]
set branch_registers [dict create]
foreach iterm $sinks {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} continue
  set name [plain [$inst getName]]
  set branch $root_branch
  set facing [expr {[dict exists $faces $name] ? [lsort -unique [dict get $faces $name]] : {}}]
  lassign [centre [$inst getBBox]] x y
  set lane [lindex $facing 0]

  # A register that faces both lanes of one column, as the read return's column stages do,
  # takes the branch of the nearer of the two. The lanes of a column are matched by their
  # spans, since the north lane stands in R0 and the south one in R180 and their clock pins
  # differ in x (lanes 2 and 3 by 0.11 um, so that no stage took a column in run R23).
  set same_column 0
  if {[llength $facing] == 2 && [dict exists $lane_spans [lindex $facing 0]] && [dict exists $lane_spans [lindex $facing 1]]} {
    lassign [dict get $lane_spans [lindex $facing 0]] west_0 east_0
    lassign [dict get $lane_spans [lindex $facing 1]] west_1 east_1
    set same_column [expr {$west_0 < $east_1 && $west_1 < $east_0}]
  }
  if {$same_column} {
    set lane [lindex $facing [expr {abs($y - [dict get $lane_rows [lindex $facing 0]]) \
      <= abs($y - [dict get $lane_rows [lindex $facing 1]]) ? 0 : 1}]]
    set facing [list $lane]
  }
  set gate [string match ICG* [[$inst getMaster] getName]]
  # A register that faces one lane takes that lane's column only if it stands within
  # the lane's width, and is not on a port path
  set beside 0
  if {[dict exists $lane_spans $lane]} {
    lassign [dict get $lane_spans $lane] span_west span_east
    set beside [expr {$x >= $span_west && $x <= $span_east}]
  }
  if {$x > $west_strip && [llength $facing] == 1 && [dict exists $column_branches $lane] && $beside \
      && ![dict exists $port_registers $name]} {
    set branch [dict get $column_branches $lane]
  } elseif {$x <= $west_strip} {
    set branch [expr {$gate ? $west_gate_branch : $west_branch}]
  } elseif {$gate} {
    set branch $gate_branch
  }
  $iterm connect $branch
  dict incr counts [$branch getName]

  # Record the registers of each branch, those behind a gate included, for its balance
  set registers [list $name]
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set registers {}
    foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
      if {[$load getIoType] eq "INPUT"} {
        lappend registers [plain [[$load getInst] getName]]
      }
    }
  }
  dict lappend branch_registers [$branch getName] {*}$registers
}
dict for {net count} $counts {
  puts "H-tree branch $net: $count sinks"
}

# Take out the branches of lanes that no spine register faces, which would drive nothing
dict for {lane net} $column_branches {
  if {[dict exists $counts [$net getName]]} continue
  set name [$net getName]
  odb::dbInst_destroy [$block findInst $name]
  odb::dbNet_destroy $net
  dict unset column_branches $lane
  puts "H-tree branch $name: no sinks, taken out"
}

# Keep each branch's registers on its buffer, where the repair after the tree finds them
dict for {branch registers} $branch_registers {
  odb::dbStringProperty_create [$block findInst $branch] htree_registers $registers
}

# Let the tree builder work below the branches only, so that the trunk, the root, the
# rows, the sides and the taps stay as built here. A gated net gets a tree only if listed.
set names [list [$root_branch getName] [$gate_branch getName] [$west_branch getName] \
  [$west_gate_branch getName] hclk]
foreach net [dict values $column_branches] {
  lappend names [$net getName]
}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend names [[[$inst findITerm GCLK] getNet] getName]
  }
}

# Leave out the repair of clock nets, which buffers the H-tree's nets again.
set ::env(CTS_ARGS) [list -sink_clustering_enable -apply_ndr none -dont_use_dummy_load \
  -buf_list $::env(CTS_BUF_LIST) -clk_nets [join $names " "]]
puts "Clock tree nets: [llength $names]"
