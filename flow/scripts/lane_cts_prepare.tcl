# SRAM clock pins before the tree

# Take the SRAMs off the clock net, because the tree builder would give them a macro
# tree of their own, clocked well ahead of the registers. The hook after the tree
# hangs them on the register tree.
set block [ord::get_db_block]
set ::lane_sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
    error "SRAM [$inst getName] has no clock net"
  }
  lappend ::lane_sram_clocks [list [$inst getName] [[$pin getNet] getName]]
  $pin disconnect
}
puts "Clock tree: [llength $::lane_sram_clocks] SRAM clock pins taken off for the tree builder"
