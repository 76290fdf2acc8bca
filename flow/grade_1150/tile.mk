# Lane tile of the 1.15 GHz grade: placement settings on top of the part's
# (flow/tile/config.mk)

# Pins on the south edge, at least four tracks apart on M3 and M5. The pin
# placer packs pins near their logic at its least distance of two tracks,
# and both levels' global routes overflowed beside those packed runs.
export IO_CONSTRAINTS = $(PROJECT_DIR)/$(GRADE_FLOW_DIR)/tile_pins.tcl
export PLACE_PINS_ARGS = -min_distance 4 -min_distance_in_tracks
