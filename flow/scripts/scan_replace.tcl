# Scan flop replacement

# Swap every DFFHQN for the SDFH of its size and threshold. Both hold the inverted state
# on QN, and scan_replace fails on this kit, so the swap is done in the database. Until
# the chains are stitched, each scan input takes its own flop's output, which leaves no
# endpoint unconstrained and loads the output as a chain will.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set count 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> size threshold]} continue
  set scan_master [$db findMaster SDFHx${size}_ASAP7_75t_$threshold]
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set location [$inst getLocation]
  set status [$inst getPlacementStatus]

  $inst rename "${name}_replaced"
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  [$scan_flop findITerm SI] connect [dict get $nets QN]
  if {$status ne "NONE"} {
    $scan_flop setLocation {*}$location
    $scan_flop setPlacementStatus $status
  }
  odb::dbInst_destroy $inst
  incr count
}
puts "Scan replacement: $count flops swapped to SDFH"
