# Placement checks for CI

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(CHECK_ODB)
set block [ord::get_db_block]
set failures {}

proc report_check {name passed {detail ""}} {
  global failures
  puts [format "%-40s %s %s" $name [expr {$passed ? "PASS" : "FAIL"}] $detail]
  if {!$passed} {
    lappend failures $name
  }
}

# Make a name that matches nothing an error, so that read_sdc stops on it
rename ::sta::sta_warn ::sta::sta_warn_reported
proc ::sta::sta_warn {id message} {
  if {[string match "*not found*" $message]} {
    error "STA-$id $message"
  }
  ::sta::sta_warn_reported $id $message
}

# Read every mode's constraints, the main mode last
foreach sdc $::env(CHECK_SDC) {
  set failed [catch {read_sdc $sdc} message]
  report_check "constraints [file tail $sdc]" [expr {!$failed}] $message
}

# Check that every endpoint is constrained in the main mode
set failed [catch {check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks} message]
report_check "check_setup" [expr {!$failed && $message == 1}] [expr {$message == 1 ? "" : $message}]

# Check the macros: fixed, inside the core, on the manufacturing grid and apart
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set name [$inst getName]
  report_check "macro $name fixed" [$inst isFixed] [$inst getPlacementStatus]
  set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
  report_check "macro $name inside core" $inside
  report_check "macro $name on grid" [expr {[$box xMin] % $grid == 0 && [$box yMin] % $grid == 0}]
  foreach other $macros {
    set near [$other getBBox]
    set apart [expr {[$box xMax] <= [$near xMin] || [$near xMax] <= [$box xMin] || [$box yMax] <= [$near yMin] || [$near yMax] <= [$box yMin]}]
    report_check "macro $name clear of [$other getName]" $apart
  }
  lappend macros $inst
}

# Legalize a copy in memory, then check placement and supplies as routing will see them
detailed_placement
set failed [catch {check_placement -verbose} message]
report_check "check_placement" [expr {!$failed}] $message
foreach net {VDD VSS} {
  set failed [catch {check_power_grid -net $net} message]
  report_check "check_power_grid $net" [expr {!$failed}] $message
}

if {[llength $failures]} {
  puts "CI placement checks: [llength $failures] failed: $failures"
  exit 1
}
puts "CI placement checks: all passed"
