# Top abstract for chip integration

read_db $::env(ABSTRACT_ODB)
write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_LEF)
puts "Top abstract: $::env(ABSTRACT_LEF) from $::env(ABSTRACT_ODB)"
