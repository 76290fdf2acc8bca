# Settings of the 1.0625 GHz part, read first by every mode file of both
# levels. The shift files then set their own periods.

# Functional periods of the two clocks
set core_period 941
set ring_period 5000

# Outside delay of the tile's spine ports: the top's hop takes 612 ps (65% of
# the period) and the tile keeps 329 ps
set tile_spine_outside 612

# Outside delay of the tile's static inputs and scan ports: half of the period
set tile_static_outside 470
