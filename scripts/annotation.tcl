# Parasitic annotation check for the own timing scripts

# Count the drivers that the parasitics leave out. A driver whose net reaches no load,
# such as a dummy load of the lane's tree or an unused bit of an input port, has no wire
# to annotate and is only counted. Any other driver without parasitics is a violation,
# listed by name.
proc check_annotation {} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set report [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $report -> total]} {
    puts "RESULT FAIL annotation report unparsed"
    exit 1
  }
  set loadless 0
  set missing {}
  foreach line [split $report "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
      set net [get_nets -quiet -of_objects $pin]
    } elseif {[get_ports -quiet $name] ne ""} {
      set net [get_nets -quiet $name]
    } else {
      puts "RESULT FAIL annotation report line unparsed: $name"
      exit 1
    }
    set loads 0
    if {$net ne ""} {
      foreach pin [get_pins -quiet -of_objects $net] {
        if {[get_property $pin direction] eq "input"} {
          incr loads
        }
      }
      foreach port [get_ports -quiet -of_objects $net] {
        if {[get_property $port direction] eq "output"} {
          incr loads
        }
      }
    }
    if {$loads == 0} {
      incr loadless
    } else {
      lappend missing $name
    }
  }
  if {$loadless + [llength $missing] != $total} {
    puts "RESULT FAIL annotation report lists [expr {$loadless + [llength $missing]}] of $total drivers"
    exit 1
  }
  puts "annotation: $total drivers without parasitics, $loadless of them with no load"
  foreach name [lrange $missing 0 19] {
    puts "VIOLATION no parasitics on the net of $name"
  }
  return [llength $missing]
}
