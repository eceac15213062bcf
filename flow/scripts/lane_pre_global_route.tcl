# Layer capacities of the lane's global routing

# The first detailed routing of the lane (run R7) left most of its violations on M2,
# where the cells' pins are reached, while global routing had put 11% of its demand on
# M5. Keep more of M2 and M3 free for pin access and give the upper layers more of the
# long wires.
foreach {layer adjustment} {M2 0.45 M3 0.30 M4 0.25 M5 0.10} {
  set_global_routing_layer_adjustment $layer $adjustment
  puts "Global routing adjustment of $layer: $adjustment"
}
