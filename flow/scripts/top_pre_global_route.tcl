# Layer capacities of the top's global routing

# The buses run east and west on M6 over the lane rows, where M6 is the only free
# horizontal layer, and the first global routes of the top overflowed there (runs R8 and
# R10). M6 and M7 reach no cell pin, so they keep only a small reserve.
foreach {layer adjustment} {M2 0.25 M3 0.25 M4 0.25 M5 0.25 M6 0.10 M7 0.10} {
  set_global_routing_layer_adjustment $layer $adjustment
  puts "Global routing adjustment of $layer: $adjustment"
}

# Keep the H-tree and the tree builder's upper levels on M6 and M7, where the spine's
# cells do not reach. Routed with the signal nets, the lane taps spread by 97 ps
# against an estimate of 6 ps (run R12). Leaf nets keep the signal layers.
set_routing_layers -clock M6-M7

# Keep the overflow in the flow's incremental routes too, which would otherwise stop the
# first pass with GRT-0116 while the spine overflows
if {[info commands global_route_stock] eq ""} {
  rename global_route global_route_stock
  proc global_route {args} {
    if {"-end_incremental" in $args && "-allow_congestion" ni $args} {
      lappend args -allow_congestion
    }
    global_route_stock {*}$args
  }
}
