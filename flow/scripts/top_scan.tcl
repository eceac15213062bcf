# Top scan chains

# Stitch the top's own chains without the lane chains' retiming registers
set ::env(SCAN_EXCLUDE) $::env(TOP_SCAN_RETIME)
source [file join [file dirname [info script]] scan_stitch.tcl]

# Let each retiming register take its functional input in shift mode too, so that it
# passes its lane chain one cycle later in both modes
set block [ord::get_db_block]
set retimed 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set name [$inst getName]
  set match 0
  foreach pattern $::env(TOP_SCAN_RETIME) {
    if {[string match $pattern $name]} {
      set match 1
    }
  }
  if {!$match} continue
  set scan_input [$inst findITerm SI]
  $scan_input disconnect
  $scan_input connect [[$inst findITerm D] getNet]
  incr retimed
}
puts "Top scan: $retimed lane chain retiming registers take their D input on SI"

# Check that every lane chain has its two
set lanes 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "kuusamo_lane"} {
    incr lanes
  }
}
if {$retimed != 2 * 4 * $lanes} {
  error "Top scan: expected [expr {2 * 4 * $lanes}] lane chain retiming registers for $lanes lanes, found $retimed"
}
