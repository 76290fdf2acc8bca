# Abstract of the routed top

# Write the LEF abstract from the final database, with every layer that the
# top uses blocked over its whole area apart from the pins
read_db $::env(VIEW_DB)
write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
puts "views: wrote $::env(VIEW_LEF)"
