# Settings of the 1.15 GHz grade, read first by every mode file of the
# grade's two levels. The shift files then set their own periods.

# Functional periods of the two clocks
set core_period 869
set ring_period 5000

# Outside delay of the tile's spine ports. The tile keeps the 329 ps of the
# part for a port buffer, a short wire and the flop, and the top's hop gets
# the rest, 540 ps (62% of the period), against an estimated hop of about
# 465 ps.
set tile_spine_outside 540

# Outside delay of the tile's static inputs and scan ports: half of the
# period, rounded up to the next ps
set tile_static_outside 435
