# Rebuild of every level to GDS, then sign-off and the project's own checks.
# Runs outside CI. Each step runs even when an earlier check fails, so that
# one run lists every miss; the target fails if any step did. The tile's
# sign-off runs while the top is built on its views. The flow's own steps
# run one job at a time, because the flow's makefile is not safe in
# parallel. Each sign-off run is recorded in runs/signoff.csv, which is then
# committed with the run's notes. SIGNOFF_ARGS_bkr_tile and
# SIGNOFF_ARGS_bkr_top give one level other arguments, such as --release,
# which compares with the record and so can't write it.

SIGNOFF_LOCK := build/signoff.lock
SIGNOFF_ARGS ?= --record
SIGNOFF_ARGS_bkr_tile ?= $(SIGNOFF_ARGS)
SIGNOFF_ARGS_bkr_top ?= $(SIGNOFF_ARGS)
SIGNOFF_STATUS := build/signoff-status

.PHONY: signoff signoff-build-tile signoff-run-tile signoff-build-top signoff-run-top signoff-checks \
  check-floorplan-tile-final
signoff:
	mkdir -p $(SIGNOFF_STATUS)
	rm -f $(SIGNOFF_STATUS)/*
	$(MAKE) --no-print-directory -k -j 2 signoff-run-tile signoff-run-top signoff-checks
	@cat $(SIGNOFF_STATUS)/*
	@! grep -q -v ' 0$$' $(SIGNOFF_STATUS)/*

# The tile to GDS and views
signoff-build-tile:
	$(MAKE) --no-print-directory -j1 place-tile cts-tile grt-tile route-tile eco-tile gds-tile views-tile image-tile

# Sign-off of a level, keeping its exit status for the verdict: level
define signoff_level
	mkdir -p $(SIGNOFF_STATUS)
	status=0; flock $(SIGNOFF_LOCK) signoff run signoff/$(1).toml -j $(THREADS) $(SIGNOFF_ARGS_$(1)) || status=$$?; \
	  echo "sign-off of $(1): exit $$status" | tee $(SIGNOFF_STATUS)/$(1)
endef

signoff-run-tile: signoff-build-tile
	$(call signoff_level,bkr_tile)

# The top on the tile's views to GDS
signoff-build-top: signoff-build-tile
	$(MAKE) --no-print-directory -j1 synth-top place-top cts-top grt-top route-top final-top eco-top gds-top views-top

# The top's levels check reads the tile's run, so the top waits for it
signoff-run-top: signoff-build-top signoff-run-tile
	$(call signoff_level,bkr_top)

# The project's own checks on the built levels
signoff-checks: signoff-build-top
	mkdir -p $(SIGNOFF_STATUS)
	status=0; $(MAKE) --no-print-directory -j1 -k check-floorplan-tile check-floorplan-tile-final check-floorplan-top \
	  scan-sim-tile scan-sim-top reset-sim flat-timing || status=$$?; \
	  echo "own checks: exit $$status" | tee $(SIGNOFF_STATUS)/own_checks

# Floorplan targets of the routed tile
check-floorplan-tile-final: build/bkr_tile/bkr_tile.final.def
	python3 scripts/check_floorplan.py --def build/bkr_tile/bkr_tile.final.def --config flow/tile/config.mk
