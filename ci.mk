# Continuous integration checks, called by .ci/run as `make ci`

SIGNOFF_CHECKS ?= lock,design,bench,coverage,mutants
SIGNOFF_JOBS ?= 6

.PHONY: ci ci-model ci-function-tile ci-function-top ci-flow ci-early ci-floorplan ci-early-grade check-placed-tile
# The levels' sign-off checks and the tile flow run side by side
ci:
	$(MAKE) --no-print-directory -j 4 ci-model ci-function-tile ci-function-top ci-early ci-floorplan ci-early-grade
	@echo "ci: every check passed"

# Reference model, and the forwarding pairs that the forwarding case covers
ci-model:
	@echo "ci: reference model tests"
	python3 -m pytest -q -p no:cacheprovider tests/test_model.py
	$(MAKE) --no-print-directory forwarding-cover THREADS=2

# Testbench on the RTL at both levels
ci-function-tile:
	@echo "ci: sign-off checks $(SIGNOFF_CHECKS) on the tile"
	signoff run signoff/bkr_tile.toml -j $(SIGNOFF_JOBS) --only $(SIGNOFF_CHECKS) --out build/signoff-ci/bkr_tile

ci-function-top:
	@echo "ci: sign-off checks $(SIGNOFF_CHECKS) on the top"
	signoff run signoff/bkr_top.toml -j $(SIGNOFF_JOBS) --only $(SIGNOFF_CHECKS) --out build/signoff-ci/bkr_top

# Tile flow through global placement, then equivalence of its netlist
ci-flow:
	@echo "ci: tile synthesis and placement"
	$(MAKE) --no-print-directory -j1 place-tile
	@echo "ci: constraints, placement and supply of the placed tile"
	$(MAKE) --no-print-directory -j1 check-placed-tile
	@echo "ci: equivalence of the placed tile with the RTL"
	$(MAKE) --no-print-directory -j1 equiv-tile

# Constraints and taps before routing
ci-early: ci-flow
	@echo "ci: early sign-off of the placed tile"
	signoff run signoff/bkr_tile.toml -j $(SIGNOFF_JOBS) --early $(BUILD)/bkr_tile/bkr_tile.place.def --out build/signoff-ci/bkr_tile.early
	@echo "ci: early sign-off of the top netlist"
	$(MAKE) --no-print-directory -j1 synth-top
	signoff run signoff/bkr_top.toml -j $(SIGNOFF_JOBS) --early $(BUILD)/bkr_top/synth/bkr_top.v --out build/signoff-ci/bkr_top.early

# Early sign-off of the 1.15 GHz grade: its placed tile and its top netlist
ci-early-grade:
	@echo "ci: synthesis and placement of the grade's tile"
	$(MAKE) --no-print-directory -j1 GRADE=1150 place-tile
	@echo "ci: early sign-off of the grade's placed tile"
	signoff run signoff/bkr_tile_1150.toml -j $(SIGNOFF_JOBS) --early build/grade_1150/bkr_tile/bkr_tile.place.def \
	  --out build/signoff-ci/bkr_tile_1150.early
	@echo "ci: early sign-off of the grade's top netlist"
	$(MAKE) --no-print-directory -j1 GRADE=1150 synth-top
	signoff run signoff/bkr_top_1150.toml -j $(SIGNOFF_JOBS) --early build/grade_1150/bkr_top/synth/bkr_top.v \
	  --out build/signoff-ci/bkr_top_1150.early

# Floorplan and scan targets of the placed tile
ci-floorplan: ci-flow
	@echo "ci: floorplan and scan targets of the placed tile"
	$(MAKE) --no-print-directory -j1 check-floorplan-tile

# Placed tile: every constraint query matches, every endpoint is timed in
# both modes, the placement is legal and no supply pin is open
check-placed-tile: $(TILE_RESULTS)/3_place.odb
	CHECK_DB=$(TILE_RESULTS)/3_place.odb CHECK_SDCS="$(TILE_SDC_STEM).func.sdc $(TILE_SDC_STEM).shift.sdc" \
	  $(call run_layout_script,scripts/check_placed.tcl,$(BUILD)/bkr_tile/check_placed.log)
