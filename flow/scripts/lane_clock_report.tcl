# Lane clock arrival report

# Print the late clock arrival at the registers and at the SRAM clock pins. With
# several corners loaded the late arrival is the slow corner's.
proc lane_clock_report {label} {
  set blocks {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master isBlock]} {
        lappend blocks [$master getName]
      }
    }
  }
  set arrivals {}
  foreach pin [all_registers -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell ref_name] in $blocks} {
      puts [format "%s: SRAM %s clock arrival %.1f ps" $label [get_full_name $cell] $arrival]
      continue
    }
    lappend arrivals $arrival
  }
  if {[llength $arrivals] == 0} {
    error "$label: no register clock pins"
  }
  set arrivals [lsort -real $arrivals]
  set total 0.0
  foreach arrival $arrivals {
    set total [expr {$total + $arrival}]
  }
  puts [format "%s: %d register clock pins, late arrival %.1f to %.1f ps, mean %.1f ps, spread %.1f ps" \
    $label [llength $arrivals] [lindex $arrivals 0] [lindex $arrivals end] \
    [expr {$total / [llength $arrivals]}] [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]]
}
