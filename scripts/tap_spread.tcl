# H-tree arrival spread at the lane clock pins

proc fail {reason} {
  puts "RESULT FAIL $reason"
  exit 1
}

foreach name {TAP_CORNER TAP_TOP_V TAP_TOP_SPEF TAP_LANE_LIB PROJECT_DIR FLOW_HOME TAP_SPREAD_LIMIT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name not set"
  }
}
set corner $::env(TAP_CORNER)
if {$corner ni {SS FF}} {
  fail "corner $corner unknown"
}
foreach file [list $::env(TAP_TOP_V) $::env(TAP_TOP_SPEF) $::env(TAP_LANE_LIB)] {
  if {![file isfile $file]} {
    puts "missing input $file"
    fail "missing $file"
  }
  puts "input $file"
}
puts "corner $corner"

# Read the kit's cells at the corner and the lane's own view
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach family {AO_*_211120 INVBUF_*_220122 OA_*_211120 SIMPLE_*_211120 SEQ_*_220123} {
  lassign [split $family *] prefix date
  foreach vt {RVT LVT SLVT} {
    set files [glob -nocomplain $lib_dir/asap7sc7p5t_${prefix}${vt}_${corner}_nldm${date}.lib*]
    if {[llength $files] != 1} {
      fail "Liberty of $prefix$vt at $corner not found once"
    }
    read_liberty [lindex $files 0]
  }
}
read_liberty $::env(TAP_LANE_LIB)

read_verilog $::env(TAP_TOP_V)
link_design kuusamo
read_spef $::env(TAP_TOP_SPEF)

# Check the annotation of the clock nets
source [file join [file dirname [info script]] annotation.tcl]
set unannotated [check_annotation]

cd $::env(PROJECT_DIR)
set ::clock_tree_built 1
read_sdc constraints/kuusamo_func.sdc

# Arrival of the clock's rising edge at each lane pin, late and early
set lanes [get_cells -filter "ref_name == kuusamo_lane" *]
if {[llength $lanes] == 0} {
  fail "no lane instances in the top"
}
set late {}
set early {}
foreach lane $lanes {
  set pin [get_pins [get_full_name $lane]/clk]
  set arrival_late [get_property $pin arrival_max_rise]
  set arrival_early [get_property $pin arrival_min_rise]
  if {![string is double -strict $arrival_late] || ![string is double -strict $arrival_early]
      || $arrival_late eq "INF" || $arrival_early eq "INF"} {
    fail "no clock arrival at [get_full_name $pin]"
  }
  puts [format "tap %-24s late %7.1f ps, early %7.1f ps" [get_full_name $pin] $arrival_late $arrival_early]
  lappend late $arrival_late
  lappend early $arrival_early
}
set spread_late [expr {[tcl::mathfunc::max {*}$late] - [tcl::mathfunc::min {*}$late]}]
set spread_early [expr {[tcl::mathfunc::max {*}$early] - [tcl::mathfunc::min {*}$early]}]
set spread [expr {max($spread_late, $spread_early)}]
puts [format "spread late %.1f ps, early %.1f ps, over %d taps" $spread_late $spread_early [llength $lanes]]

set failures 0
if {$unannotated > 0} {
  puts "VIOLATION $unannotated drivers with loads but without parasitics"
  incr failures
}
if {$spread > $::env(TAP_SPREAD_LIMIT)} {
  puts "VIOLATION tap spread [format %.1f $spread] ps over $::env(TAP_SPREAD_LIMIT) ps"
  incr failures
}
set verdict [expr {$failures == 0 ? "PASS" : "FAIL"}]
puts [format "RESULT %s tap_spread %s %.1f ps (limit %s ps, %d taps, insertion %.1f to %.1f ps)" $verdict $corner \
  $spread $::env(TAP_SPREAD_LIMIT) [llength $lanes] [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late]]
