# Rebuild of every level to GDS, the leakage ECO of release 1.1 on the
# routed databases, then sign-off of the ECO's layouts and the project's own
# checks on them. Runs outside CI. Each step runs even when an earlier check fails, so that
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
  check-floorplan-tile-final check-floorplan-tile-leak check-floorplan-top-leak
signoff:
	mkdir -p $(SIGNOFF_STATUS)
	rm -f $(SIGNOFF_STATUS)/*
	$(MAKE) --no-print-directory -k -j 2 signoff-run-tile signoff-run-top signoff-checks
	@cat $(SIGNOFF_STATUS)/*
	@! grep -q -v ' 0$$' $(SIGNOFF_STATUS)/*

# The tile to GDS and views, then its leakage ECO
signoff-build-tile:
	$(MAKE) --no-print-directory -j1 place-tile cts-tile grt-tile route-tile eco-tile gds-tile views-tile image-tile leak-tile

# Sign-off of a level, keeping its exit status for the verdict:
# configuration, level whose SIGNOFF_ARGS_ it takes
define signoff_level
	mkdir -p $(SIGNOFF_STATUS)
	status=0; flock $(SIGNOFF_LOCK) signoff run signoff/$(1).toml -j $(THREADS) $(SIGNOFF_ARGS_$(2)) || status=$$?; \
	  echo "sign-off of $(1): exit $$status" | tee $(SIGNOFF_STATUS)/$(1)
endef

signoff-run-tile: signoff-build-tile
	$(call signoff_level,bkr_tile_leak,bkr_tile)

# The top on the tile's views to GDS, then its leakage ECO on the tile's
# ECO views, and the tables of leakage and slack before and after
signoff-build-top: signoff-build-tile
	$(MAKE) --no-print-directory -j1 synth-top place-top cts-top grt-top route-top final-top eco-top gds-top views-top \
	  leak-top leak-measure

# The top's levels check reads the tile's run, so the top waits for it
signoff-run-top: signoff-build-top signoff-run-tile
	$(call signoff_level,bkr_top_leak,bkr_top)

# The project's own checks on the ECO's layouts: floorplans, scan shift
# through every chain and the four-state reset on the routed netlists, flat
# timing on the routed netlists and their extraction, the ECO netlists of
# the tile and the top proved against the RTL, the ECO layouts compared with
# release 1.1, and the formal proofs and the bench with their checkers
LEAK_CHECK_VARS := SCAN_TILE_NETLIST=build/bkr_tile/leak_views/bkr_tile.v SCAN_TOP_NETLIST=build/bkr_top/bkr_top.leak.v \
  RESET_TOP_NETLIST=build/bkr_top/bkr_top.leak.v RESET_NETLIST_RTL="rtl/bkr_pkg.sv build/bkr_tile/leak_views/bkr_tile.v" \
  FLAT_TOP_NETLIST=build/bkr_top/bkr_top.leak.v FLAT_TILE_NETLIST=build/bkr_tile/leak_views/bkr_tile.v \
  FLAT_TOP_SPEF_SS=build/bkr_top/bkr_top.leak.spef FLAT_TOP_SPEF_FF=build/bkr_top/bkr_top.leak.spef \
  FLAT_TILE_SPEF_SS=build/bkr_tile/leak_views/bkr_tile_SS.spef FLAT_TILE_SPEF_FF=build/bkr_tile/leak_views/bkr_tile_FF.spef

signoff-checks: signoff-build-top
	mkdir -p $(SIGNOFF_STATUS)
	status=0; $(MAKE) --no-print-directory -j1 -k $(LEAK_CHECK_VARS) check-floorplan-tile check-floorplan-tile-leak \
	  check-floorplan-top check-floorplan-top-leak scan-sim-tile scan-sim-top reset-sim flat-timing equiv-tile-leak \
	  equiv-top-leak compare-release prove bench-properties || status=$$?; \
	  echo "own checks: exit $$status" | tee $(SIGNOFF_STATUS)/own_checks

# Floorplan targets of the routed tile, of release 1.0 and of the ECO, and of
# the ECO's top
check-floorplan-tile-final: build/bkr_tile/bkr_tile.final.def
	python3 scripts/check_floorplan.py --def build/bkr_tile/bkr_tile.final.def --config flow/tile/config.mk

check-floorplan-tile-leak: $(LEAK_TILE_DEF)
	python3 scripts/check_floorplan.py --def $(LEAK_TILE_DEF) --config flow/tile/config.mk

check-floorplan-top-leak: $(LEAK_TOP_DEF)
	python3 scripts/check_floorplan.py --def $(LEAK_TOP_DEF) --config flow/top/config.mk

# Routed DEF, GDS and netlists of both ECO layouts against release 1.1,
# GDS without the dates that its writer stamps
.PHONY: compare-release
compare-release: $(LEAK_TILE_DEF) $(LEAK_TILE_GDS) $(LEAK_TOP_DEF) $(LEAK_TOP_GDS)
	python3 scripts/compare_release.py --manifest runs/release_1_1.sha256
