# Top repair after the clock tree

set block [ord::get_db_block]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Report the clock arrivals, late at the slow corner and early at the fast one: at each
# lane tap, and over the top's own registers of clk
proc report_clock_arrivals {} {
  set registers {}
  foreach pin [all_registers -clock_pins] {
    if {![[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
      lappend registers $pin
    }
  }
  foreach property {arrival_max_rise arrival_min_rise} {
    set taps {}
    foreach pin [get_pins g_lane*/clk] {
      lappend taps [get_property $pin $property]
    }
    set arrivals {}
    foreach pin $registers {
      set arrival [get_property $pin $property]
      if {$arrival > -1e6 && $arrival < 1e6} {
        lappend arrivals $arrival
      }
    }
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    puts [format "Clock %s: taps %.1f to %.1f (spread %.1f), %d registers %.1f to %.1f, mean %.1f" \
      $property [tcl::mathfunc::min {*}$taps] [tcl::mathfunc::max {*}$taps] \
      [expr {[tcl::mathfunc::max {*}$taps] - [tcl::mathfunc::min {*}$taps]}] \
      [llength $arrivals] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $mean]
  }
}
report_clock_arrivals

# The lane's clock insertion from its slow view, which carries it as the clock pin's
# max_clock_tree_path
proc lane_insertion {} {
  set file [open $::env(LANE_ABSTRACT_DIR)/kuusamo_lane_slow.lib]
  set text [read $file]
  close $file
  if {![regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.]+)"\)} $text -> insertion]} {
    error "no max_clock_tree_path in the lane's slow view"
  }
  return $insertion
}

proc mean_arrival {names} {
  set arrivals {}
  foreach name $names {
    set pin [sta::find_pin $name/CLK]
    if {$pin eq "NULL" || $pin eq ""} {
      error "no clock pin $name/CLK on an H-tree branch"
    }
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}
}

# Put one delay buffer ahead of a branch buffer and of the copies of it that the tree
# builder made when it split the branch's sinks. The buffer stands at the driver, since
# the tree builder moves the copies towards their sinks, far from the branch buffer.
# The first, as strong as the branch buffer, stays next to the branch and drives the
# wires to the copies; later, weaker ones go ahead of it. Placed the other way round, a
# BUFx4 drove the gates' branch, 65 fF, and took 195 ps at the fast corner (run R10).
proc delay_branch {branch_name} {
  set block [ord::get_db_block]
  set branch [$block findInst $branch_name]
  set index 1
  while {[$block findInst ${branch_name}_delay$index] ne "NULL"} {
    incr index
  }
  set first [$block findInst ${branch_name}_delay1]
  set head [expr {$index <= 2 ? $first : [$block findInst ${branch_name}_delay[expr {$index - 1}]]}]
  set net [[expr {$index == 1 ? $branch : $head}] findITerm A]
  set net [$net getNet]
  set inputs {}
  set driver $branch
  foreach iterm [$net getITerms] {
    set name [[$iterm getInst] getName]
    if {[$iterm getIoType] eq "OUTPUT"} {
      set driver [$iterm getInst]
    } elseif {$index > 1 ? $name eq [$head getName] : \
        ($name eq $branch_name || [string match clone_*_$branch_name $name])} {
      lappend inputs $iterm
    }
  }
  set master [expr {$index == 1 ? $::env(HTREE_BUFFER) : $::env(HTREE_DELAY_BUFFER)}]
  set delay [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${branch_name}_delay$index]
  set delay_net [odb::dbNet_create $block ${branch_name}_delay$index]
  $delay_net setSigType CLOCK
  $delay setOrient [$driver getOrient]
  $delay setLocation {*}[$driver getLocation]
  $delay setPlacementStatus PLACED
  [$delay findITerm A] connect $net
  [$delay findITerm Y] connect $delay_net
  foreach input $inputs {
    $input disconnect
    $input connect $delay_net
  }
}

# Delay each branch until its registers' mean arrival at the slow corner meets that of
# the lanes' registers: the tap of the branch's lane, or the mean tap for the root's,
# plus the lane's insertion
set insertion [lane_insertion]
set taps {}
foreach pin [get_pins g_lane*/clk] {
  dict set taps [regsub {/clk$} [get_full_name $pin] ""] [get_property $pin arrival_max_rise]
}
set mean_tap [expr {[tcl::mathop::+ {*}[dict values $taps]] / [dict size $taps]}]
set branches [dict create]
foreach inst [$block getInsts] {
  set property [odb::dbStringProperty_find $inst htree_registers]
  if {$property ne "NULL"} {
    dict set branches [$inst getName] [$property getValue]
  }
}
# The first buffer ahead of a branch is as strong as the branch buffer, since it drives
# that and the tree builder's copies of it. The second gives the step of a delay buffer,
# from which two rounds make up the rest, rounded down.
set late {}
set targets {}
dict for {branch registers} $branches {
  if {[regexp {^htree_lane(\d+)_spine$} $branch -> index]} {
    set target [expr {[dict get $taps "g_lane\[$index\].u_lane"] + $insertion}]
  } else {
    set target [expr {$mean_tap + $insertion}]
  }
  set mean [mean_arrival $registers]
  puts [format "Branch %s: %d registers at %.1f, lane registers at %.1f" $branch [llength $registers] $mean $target]
  dict set targets $branch $target
  if {$target - $mean > $::env(HTREE_BALANCE_TOLERANCE)} {
    dict set late $branch $target
  }
}
set steps {}
for {set round 0} {$round < 4 && [dict size $late]} {incr round} {
  dict for {branch target} $late {
    set mean [mean_arrival [dict get $branches $branch]]
    set more [expr {$round < 2 ? 1 : int(floor(($target - $mean) / [dict get $steps $branch]))}]
    dict set late $branch [list $target $mean]
    for {set count 0} {$count < $more} {incr count} {
      delay_branch $branch
    }
    puts [format "Branch %s: registers at %.1f for %.1f, %d more delay buffers" $branch $mean $target $more]
  }
  estimate_parasitics -placement
  set next {}
  dict for {branch state} $late {
    lassign $state target before
    set mean [mean_arrival [dict get $branches $branch]]
    if {$round == 1} {
      dict set steps $branch [expr {$mean - $before}]
      if {[dict get $steps $branch] < 2.0} {
        puts [format "Warning: branch %s moved %.1f ps for a delay buffer, left as it is" $branch [dict get $steps $branch]]
        continue
      }
    }
    if {$target - $mean > $::env(HTREE_BALANCE_TOLERANCE)} {
      dict set next $branch $target
    } else {
      puts [format "Branch %s: registers at %.1f for %.1f" $branch $mean $target]
    }
  }
  set late $next
}
dict for {branch target} $late {
  puts [format "Warning: branch %s left at %.1f for %.1f" $branch [mean_arrival [dict get $branches $branch]] $target]
}

# Delay the early leaves of each branch. The tree builder's leaves under one branch
# spread by up to 150 ps, and a port register on an early leaf loses that much of its
# input budget, which counts from the mean arrival. Each leaf buffer whose registers
# arrive ahead of their branch's target gets one delay buffer at its input, and then as
# many more as that one's step fits in what is left.
proc delay_leaf {name count} {
  set block [ord::get_db_block]
  set leaf [$block findInst $name]
  set input [$leaf findITerm A]
  set net [$input getNet]
  set index 1
  while {[$block findInst ${name}_leaf_delay$index] ne "NULL"} {
    incr index
  }
  for {set last [expr {$index + $count}]} {$index < $last} {incr index} {
    set master [[ord::get_db] findMaster $::env(HTREE_DELAY_BUFFER)]
    set delay [odb::dbInst_create $block $master ${name}_leaf_delay$index]
    set delay_net [odb::dbNet_create $block ${name}_leaf_delay${index}_clock]
    $delay_net setSigType CLOCK
    $delay setOrient [$leaf getOrient]
    $delay setLocation {*}[$leaf getLocation]
    $delay setPlacementStatus PLACED
    [$delay findITerm A] connect $net
    [$delay findITerm Y] connect $delay_net
    set net $delay_net
  }
  $input disconnect
  $input connect $net
}

# Registers that capture a data input and drive no output are balanced HTREE_INPUT_LEAD
# ps ahead of their branch's target. The input budgets' minimum is 0 from the mean
# arrival, and those registers came 13 to 38 ps after the mean at FF, so that every input
# bit took tens of picoseconds of hold buffers at the west edge, 4,465 of 7,312 in all
# (run R15). The scan enable and test mode reach every flop and are left out.
set data_inputs {}
foreach port [all_inputs -no_clocks] {
  if {[get_full_name $port] ni {scan_en test_mode}} {
    lappend data_inputs $port
  }
}
set output_registers [dict create]
foreach cell [get_fanin -to [all_outputs] -startpoints_only -flat -only_cells] {
  dict set output_registers [get_full_name $cell] 1
}
set capture_registers [dict create]
foreach cell [get_fanout -from $data_inputs -endpoints_only -flat -only_cells] {
  set name [get_full_name $cell]
  if {![dict exists $output_registers $name]} {
    dict set capture_registers $name 1
  }
}
puts [format "Input capture registers: %d, led by %.1f ps" [dict size $capture_registers] $::env(HTREE_INPUT_LEAD)]

# Find each leaf buffer's registers and their mean target. The read return's registers of
# columns 1 and up are clocked HTREE_LATE_BY ps after their branch, which their long legs
# from the R register hold, so that their short legs to the lane pins take no hold
# buffers (Kuusamo-CE plan, Hold buffers). That holds on a lane's spine branch only: on
# a branch of the root, balanced to the lanes' registers, the delay gave no lane pin
# anything and cost their 412 inputs from the R register up to 37.8 ps of hold at FF
# after routing (run R23, whose column registers the placer had drawn off their columns).
set leaves [dict create]
set late_registers 0
set late_matches 0
dict for {branch registers} $branches {
  foreach register $registers {
    set net [[sta::sta_to_db_pin [sta::find_pin $register/CLK]] getNet]
    set driver_inst NULL
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        set driver_inst [$iterm getInst]
      }
    }
    if {$driver_inst eq "NULL"} continue
    set driver_name [$driver_inst getName]
    if {[string match htree_* $driver_name] || [string match ICG* [[$driver_inst getMaster] getName]]} continue
    set target [dict get $targets $branch]
    if {[dict exists $capture_registers $register]} {
      set target [expr {$target - $::env(HTREE_INPUT_LEAD)}]
    }
    if {[regexp $::env(HTREE_LATE_REGISTERS) $register]} {
      incr late_matches
      if {[regexp {^htree_lane\d+_spine$} $branch]} {
        set target [expr {$target + $::env(HTREE_LATE_BY)}]
        incr late_registers
      }
    }
    dict lappend leaves $driver_name [list $register $target]
  }
}
set early [dict create]
dict for {leaf members} $leaves {
  set names {}
  set target 0.0
  foreach member $members {
    lappend names [lindex $member 0]
    set target [expr {$target + [lindex $member 1]}]
  }
  set target [expr {$target / [llength $members]}]
  set mean [mean_arrival $names]
  if {$target - $mean > $::env(HTREE_BALANCE_TOLERANCE)} {
    dict set early $leaf [list $names $target $mean]
  }
}

# Add one buffer to each early leaf, then the rest by the step that it gave
set leaf_steps {}
dict for {leaf state} $early {
  delay_leaf $leaf 1
}
estimate_parasitics -placement
set delayed [dict size $early]
dict for {leaf state} $early {
  lassign $state names target before
  set mean [mean_arrival $names]
  set step [expr {$mean - $before}]
  if {$step < 2.0} continue
  lappend leaf_steps $step
  set count [expr {int(floor(($target - $mean) / $step))}]
  if {$count > 0} {
    delay_leaf $leaf $count
    incr delayed $count
  }
}
estimate_parasitics -placement
puts [format "Leaves: %d delay buffers on %d of %d leaf buffers, %d of %d registers of HTREE_LATE_REGISTERS on spine branches clocked %.1f ps late" $delayed \
  [dict size $early] [dict size $leaves] $late_registers $late_matches $::env(HTREE_LATE_BY)]
if {$late_matches == 0} {
  error "no register matches HTREE_LATE_REGISTERS $::env(HTREE_LATE_REGISTERS)"
}

# Join the tree's buffers to the supplies first, because global_connect skips every cell
# marked below (ODB-0383 in the final report)
global_connect

# Keep repair off the H-tree above the tree builder's branches. The tree builder refuses
# to work with these marks, so they are set only now.
foreach net [$block getNets] {
  set name [$net getName]
  if {[regexp {^htree_(root|west|west_end|west_\d+|lane\d+_row|lane\d+_side|lane\d+_tap|.*_delay\d+)$} $name]} {
    $net setDoNotTouch 1
  }
}
[$block findNet clk] setDoNotTouch 1
foreach inst [$block getInsts] {
  if {[string match htree_* [$inst getName]] || [string match *_leaf_delay* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

# Rename the tree's nets that share a name with their driving buffer, since a Verilog
# netlist cannot hold a net and an instance of one name
foreach net [$block getNets] {
  set name [$net getName]
  if {[string match htree_* $name] && [$block findInst $name] ne "NULL"} {
    $net rename ${name}_clock
  }
}

puts "Tree marked, reading the constraints again"

# Read the constraints again, so that the port budgets count from the built and balanced
# tree. OpenSTA cannot replace an input delay that counts from a pin, so this comes last.
set ::clock_tree_built 1
source $::env(TOP_FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Delay the leaves of registers that miss setup from an input port, until the register
# stands HTREE_PORT_SKEW after the mean arrival of the top's registers at SS.
# Their budget counts from the mean arrival, while their outputs go to ports or nearby
# logic with room to spare (the AXI port registers behind the ready inputs). Counted
# from the leaf's own arrival rather than from the mean, a leaf that the tree builder
# had left late took the full delay on top: the read arbiter's beat_lane[5] stood 59.0
# ps after the mean at SS on the routed top, against sign-off's 44.4 ps (run R24). Each
# leaf takes the least count of the port registers on it that miss.
if {[llength $leaf_steps] == 0} {
  error "no delay buffer step was measured on the tree's leaves"
}
set step [expr {[tcl::mathop::+ {*}$leaf_steps] / [llength $leaf_steps]}]
set register_arrivals {}
foreach pin [all_registers -clock_pins] {
  if {![[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival > -1e6 && $arrival < 1e6} {
      lappend register_arrivals $arrival
    }
  }
}
set register_mean [expr {[tcl::mathop::+ {*}$register_arrivals] / [llength $register_arrivals]}]
puts [format "Port leaves: mean arrival of %d registers %.1f ps at SS, delay step %.1f ps" \
  [llength $register_arrivals] $register_mean $step]
# Collect the misses first: a clock arrival read while the paths are held updates the
# search and frees them (a crash in the trial of run R25)
set misses {}
foreach path [find_timing_paths -from [all_inputs] -path_delay max -group_path_count 10000 \
  -endpoint_path_count 1 -slack_max 0] {
  set register [regsub {/[^/]+$} [get_full_name [get_property $path endpoint]] ""]
  lappend misses [list $register [get_property $path slack]]
}
set port_leaves [dict create]
foreach miss $misses {
  lassign $miss register slack
  set clock_pin [sta::find_pin $register/CLK]
  if {$clock_pin eq "NULL" || $clock_pin eq ""} continue
  set net [[sta::sta_to_db_pin $clock_pin] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "OUTPUT"} continue
    set leaf [[$iterm getInst] getName]
    if {[string match htree_* $leaf] || [string match ICG* [[[$iterm getInst] getMaster] getName]]} continue
    set room [expr {$register_mean + $::env(HTREE_PORT_SKEW) - [get_property $clock_pin arrival_max_rise]}]
    set most [expr {max(0, int(floor($room / $step)))}]
    set count [expr {min($most, int(ceil(-$slack / $step)))}]
    if {![dict exists $port_leaves $leaf] || [dict get $port_leaves $leaf] > $count} {
      dict set port_leaves $leaf $count
    }
  }
}
set delayed 0
set delayed_leaves 0
dict for {leaf count} $port_leaves {
  if {$count > 0} {
    delay_leaf $leaf $count
    incr delayed $count
    incr delayed_leaves
  }
}
global_connect
foreach inst [$block getInsts] {
  if {[string match *_leaf_delay* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
estimate_parasitics -placement
puts [format "Port leaves: %d delay buffers of %.1f ps on %d leaf buffers, up to %.1f ps after the mean arrival %.1f ps" \
  $delayed $step $delayed_leaves $::env(HTREE_PORT_SKEW) $register_mean]

# Repair setup, then hold, and legalize. Hold repair can be left out while the lane's
# views come from its placement: their clock insertion, up to 1.7 ns, is not the tree's.
repair_timing_helper -setup
if {$::env(TOP_CTS_REPAIR_HOLD)} {
  repair_timing_helper -hold
} else {
  puts "Warning: hold repair after the clock tree left out (TOP_CTS_REPAIR_HOLD = 0)"
}
detailed_placement
estimate_parasitics -placement
report_clock_arrivals
report_worst_slack -max
report_worst_slack -min
