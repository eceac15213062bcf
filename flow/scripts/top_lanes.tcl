# Top: the registers that a lane faces, shared by the column stages' placement and the
# H-tree

# The top's registers that a lane instance faces through logic either way, from the
# timing graph: those that start a path into its inputs and those that end a path from
# its outputs, by their timing names
proc lane_facing_registers {inst} {
  set inputs {}
  set outputs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
    if {$pin eq ""} continue
    if {[$iterm isInputSignal]} {
      lappend inputs $pin
    } elseif {[$iterm isOutputSignal]} {
      lappend outputs $pin
    }
  }
  set found {}
  if {[llength $inputs]} {
    foreach cell [get_fanin -to $inputs -startpoints_only -flat -only_cells] {
      lappend found [get_full_name $cell]
    }
  }
  if {[llength $outputs]} {
    foreach cell [get_fanout -from $outputs -endpoints_only -flat -only_cells] {
      lappend found [get_full_name $cell]
    }
  }
  return [lsort -unique $found]
}
