# Global route setup of the tile, 1.15 GHz grade

source $::env(PROJECT_DIR)/flow/tile/route/global_route_setup.tcl

# Keep a reserve of 0.15 on M2, not 0.2. The grade's route left one track
# over on one M2 edge in the port registers' band, where the real tracks
# were free.
set_global_routing_layer_adjustment M2 0.15
