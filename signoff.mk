# Rebuild of every level to GDS, the leakage ECO of release 1.1 on the
# routed databases, then sign-off of the ECO's layouts and the project's own
# checks on them; beside it the same for the 1.15 GHz grade, whose routed
# layouts are signed off as they stand. Runs outside CI. Each step runs even
# when an earlier check fails, so that one run lists every miss; the target
# fails if any step did. A level's sign-off runs while the next level is
# built on its views, and one sign-off runs at a time. The flow's own steps
# run one job at a time within a build, because the flow's makefile is not
# safe in parallel; the part and the grade build in folders of their own.
# Each sign-off run is recorded in runs/signoff.csv, which is then committed
# with the run's notes. SIGNOFF_ARGS_<configuration level> (bkr_tile,
# bkr_top, bkr_tile_1150, bkr_top_1150) give one level other arguments, such
# as --release, which compares with the record and so can't write it.

SIGNOFF_LOCK := build/signoff.lock
SIGNOFF_ARGS ?= --record
SIGNOFF_ARGS_bkr_tile ?= $(SIGNOFF_ARGS)
SIGNOFF_ARGS_bkr_top ?= $(SIGNOFF_ARGS)
SIGNOFF_ARGS_bkr_tile_1150 ?= $(SIGNOFF_ARGS)
SIGNOFF_ARGS_bkr_top_1150 ?= $(SIGNOFF_ARGS)
SIGNOFF_STATUS := build/signoff-status
SIGNOFF_GRADES := 1150

.PHONY: signoff signoff-build-tile signoff-run-tile signoff-build-top signoff-run-top signoff-checks \
  check-floorplan-tile-final check-floorplan-tile-leak check-floorplan-top-leak
signoff:
	mkdir -p $(SIGNOFF_STATUS)
	rm -f $(SIGNOFF_STATUS)/*
	status=0; $(MAKE) --no-print-directory -k -j 4 signoff-part $(addprefix signoff-grade-,$(SIGNOFF_GRADES)) || status=$$?; \
	  compare=0; $(MAKE) --no-print-directory grade-compare || compare=$$?; \
	  echo "grade comparison: exit $$compare" > $(SIGNOFF_STATUS)/grade_compare; \
	  cat $(SIGNOFF_STATUS)/*; \
	  echo "builds: exit $$status"; test $$status -eq 0 && ! grep -q -v ' 0$$' $(SIGNOFF_STATUS)/*

# The 1.0625 GHz part with the leakage ECO of release 1.1
.PHONY: signoff-part
signoff-part:
	$(MAKE) --no-print-directory -k -j 2 signoff-run-tile signoff-run-top signoff-checks

# A speed grade in its own folder
signoff-grade-%:
	$(MAKE) --no-print-directory -k -j 2 GRADE=$* signoff-grade-run-tile signoff-grade-run-top signoff-grade-checks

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
LEAK_CHECK_VARS := SCAN_TILE_NETLIST=$(BUILD)/bkr_tile/leak_views/bkr_tile.v SCAN_TOP_NETLIST=$(BUILD)/bkr_top/bkr_top.leak.v \
  RESET_TOP_NETLIST=$(BUILD)/bkr_top/bkr_top.leak.v RESET_NETLIST_RTL="rtl/bkr_pkg.sv $(BUILD)/bkr_tile/leak_views/bkr_tile.v" \
  FLAT_TOP_NETLIST=$(BUILD)/bkr_top/bkr_top.leak.v FLAT_TILE_NETLIST=$(BUILD)/bkr_tile/leak_views/bkr_tile.v \
  FLAT_TOP_SPEF_SS=$(BUILD)/bkr_top/bkr_top.leak.spef FLAT_TOP_SPEF_FF=$(BUILD)/bkr_top/bkr_top.leak.spef \
  FLAT_TILE_SPEF_SS=$(BUILD)/bkr_tile/leak_views/bkr_tile_SS.spef FLAT_TILE_SPEF_FF=$(BUILD)/bkr_tile/leak_views/bkr_tile_FF.spef

signoff-checks: signoff-build-top
	mkdir -p $(SIGNOFF_STATUS)
	status=0; $(MAKE) --no-print-directory -j1 -k $(LEAK_CHECK_VARS) check-floorplan-tile check-floorplan-tile-leak \
	  check-floorplan-top check-floorplan-top-leak scan-sim-tile scan-sim-top reset-sim flat-timing equiv-tile-leak \
	  equiv-top-leak compare-release prove bench-properties || status=$$?; \
	  echo "own checks: exit $$status" | tee $(SIGNOFF_STATUS)/own_checks

# Floorplan targets of the routed tile, of release 1.0 and of the ECO, and of
# the ECO's top
check-floorplan-tile-final: $(BUILD)/bkr_tile/bkr_tile.final.def
	python3 scripts/check_floorplan.py --def $(BUILD)/bkr_tile/bkr_tile.final.def --config flow/tile/config.mk

check-floorplan-tile-leak: $(LEAK_TILE_DEF)
	python3 scripts/check_floorplan.py --def $(LEAK_TILE_DEF) --config flow/tile/config.mk

check-floorplan-top-leak: $(LEAK_TOP_DEF)
	python3 scripts/check_floorplan.py --def $(LEAK_TOP_DEF) --config flow/top/config.mk

# Routed DEF, GDS and netlists of both ECO layouts against release 1.1,
# GDS without the dates that its writer stamps
.PHONY: compare-release
compare-release: $(LEAK_TILE_DEF) $(LEAK_TILE_GDS) $(LEAK_TOP_DEF) $(LEAK_TOP_GDS)
	python3 scripts/compare_release.py --manifest runs/release_1_1.sha256

# Sign-off of a speed grade's routed layouts as they stand (make GRADE=1150):
# the tile to GDS and views, then the top on them
.PHONY: signoff-grade-build-tile signoff-grade-run-tile signoff-grade-build-top signoff-grade-run-top signoff-grade-checks
signoff-grade-build-tile:
	$(MAKE) --no-print-directory -j1 place-tile cts-tile grt-tile route-tile eco-tile gds-tile views-tile image-tile

signoff-grade-run-tile: signoff-grade-build-tile
	$(call signoff_level,$(TILE_CONFIG),$(TILE_CONFIG))

signoff-grade-build-top: signoff-grade-build-tile
	$(MAKE) --no-print-directory -j1 synth-top place-top cts-top grt-top route-top final-top eco-top gds-top views-top

signoff-grade-run-top: signoff-grade-build-top signoff-grade-run-tile
	$(call signoff_level,$(TOP_CONFIG),$(TOP_CONFIG))

# The project's own checks on the grade's routed layouts: floorplans, scan
# shift through every chain and the four-state reset on the routed netlists,
# flat timing on the routed netlists and their extraction, and both levels'
# final netlists proved against the RTL
FINAL_CHECK_VARS := SCAN_TILE_NETLIST=$(TILE_VIEWS)/bkr_tile.v SCAN_TOP_NETLIST=$(BUILD)/bkr_top/bkr_top.final.v \
  RESET_TOP_NETLIST=$(BUILD)/bkr_top/bkr_top.final.v RESET_NETLIST_RTL="rtl/bkr_pkg.sv $(TILE_VIEWS)/bkr_tile.v"

signoff-grade-checks: signoff-grade-build-top
	mkdir -p $(SIGNOFF_STATUS)
	status=0; $(MAKE) --no-print-directory -j1 -k $(FINAL_CHECK_VARS) check-floorplan-tile check-floorplan-tile-final \
	  check-floorplan-top check-floorplan-top-final scan-sim-tile scan-sim-top reset-sim flat-timing equiv-tile-final \
	  equiv-top-final || status=$$?; \
	  echo "own checks of grade $(GRADE): exit $$status" | tee $(SIGNOFF_STATUS)/own_checks$(GRADE_TAG)

# Floorplan targets of the routed top
.PHONY: check-floorplan-top-final
check-floorplan-top-final: $(TOP_FINAL_DEF)
	python3 scripts/check_floorplan.py --def $(TOP_FINAL_DEF) --config flow/top/config.mk

# Final netlists of both levels proved against the RTL with scan held off,
# the top with the tiles as black boxes compared at their pins
FINAL_TILE_CHECK_NETLIST := $(BUILD)/bkr_tile/bkr_tile.final.noscan.v
FINAL_TOP_CHECK_NETLIST := $(BUILD)/bkr_top/bkr_top.final.noscan.v

.PHONY: equiv-tile-final equiv-top-final
equiv-tile-final: $(FINAL_TILE_CHECK_NETLIST)
	$(call check_equivalence,bkr_tile,$(BUILD)/bkr_tile/equivalence_final,$(FINAL_TILE_CHECK_NETLIST),$(TILE_SYNTH)/stages,core_clk)

$(FINAL_TILE_CHECK_NETLIST): $(TILE_ECO)/6_final.odb flow/common/write_views.tcl
	VIEW_DB=$(TILE_ECO)/6_final.odb VIEW_DEF=$(BUILD)/bkr_tile/check_final.def VIEW_NETLIST=$(BUILD)/bkr_tile/check_final.v \
	  VIEW_CHECK_NETLIST=$@ $(call run_layout_script,flow/common/write_views.tcl,$(BUILD)/bkr_tile/check_final_netlist.log)

equiv-top-final: $(FINAL_TOP_CHECK_NETLIST)
	$(call check_equivalence,bkr_top,$(BUILD)/bkr_top/equivalence_final,$(FINAL_TOP_CHECK_NETLIST),$(TOP_SYNTH)/stages, \
	  $(LEAK_TOP_EQUIV_CLOCKS),bkr_tile,$(LEAK_TOP_EQUIV_WALL_S),$(LEAK_TOP_EQUIV_THREADS))

$(FINAL_TOP_CHECK_NETLIST): $(TOP_ECO)/6_final.odb flow/common/write_views.tcl
	VIEW_DB=$(TOP_ECO)/6_final.odb VIEW_DEF=$(BUILD)/bkr_top/check_final.def VIEW_NETLIST=$(BUILD)/bkr_top/check_final.v \
	  VIEW_CHECK_NETLIST=$@ $(call run_layout_script,flow/common/write_views.tcl,$(BUILD)/bkr_top/check_final_netlist.log)

# The 1.15 GHz grade against release 1.1, per level: the figures of both
# levels' sign-off runs and the SLVT share of each routed layout
GRADE_COMPARE_DIR := build/grade_compare

.PHONY: grade-compare
grade-compare:
	mkdir -p $(GRADE_COMPARE_DIR)
	python3 scripts/check_floorplan.py --def build/bkr_tile/bkr_tile.leak.def --config flow/tile/config.mk \
	  > $(GRADE_COMPARE_DIR)/part_tile.txt
	python3 scripts/check_floorplan.py --def build/bkr_top/bkr_top.leak.def --config flow/top/config.mk \
	  > $(GRADE_COMPARE_DIR)/part_top.txt
	GRADE_FLOW_DIR=flow/grade_1150 python3 scripts/check_floorplan.py --def build/grade_1150/bkr_tile/bkr_tile.final.def \
	  --config flow/tile/config.mk > $(GRADE_COMPARE_DIR)/grade_tile.txt
	GRADE_FLOW_DIR=flow/grade_1150 python3 scripts/check_floorplan.py --def build/grade_1150/bkr_top/bkr_top.final.def \
	  --config flow/top/config.mk > $(GRADE_COMPARE_DIR)/grade_top.txt
	python3 scripts/grade_compare.py --out $(GRADE_COMPARE_DIR)/table.rst \
	  --level bkr_tile build/signoff/bkr_tile_leak/report.json build/signoff/bkr_tile_1150/report.json \
	    $(GRADE_COMPARE_DIR)/part_tile.txt $(GRADE_COMPARE_DIR)/grade_tile.txt \
	  --level bkr_top build/signoff/bkr_top_leak/report.json build/signoff/bkr_top_1150/report.json \
	    $(GRADE_COMPARE_DIR)/part_top.txt $(GRADE_COMPARE_DIR)/grade_top.txt
