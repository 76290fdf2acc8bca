# Flat timing of the top across the hierarchy

FLAT_DIR ?= $(BUILD)/flat
FLAT_TOP_NETLIST ?= $(BUILD)/bkr_top/bkr_top.final.v
FLAT_TILE_NETLIST ?= $(BUILD)/bkr_tile/views/bkr_tile.v
# ASAP7 has one set of extraction rules, so the top's one SPEF serves both corners
FLAT_TOP_SPEF_SS ?= $(BUILD)/bkr_top/bkr_top.final.spef
FLAT_TOP_SPEF_FF ?= $(BUILD)/bkr_top/bkr_top.final.spef
FLAT_TILE_SPEF_SS ?= $(BUILD)/bkr_tile/views/bkr_tile_SS.spef
FLAT_TILE_SPEF_FF ?= $(BUILD)/bkr_tile/views/bkr_tile_FF.spef

# Placed levels, timed on estimated parasitics until the routed ones exist.
# They have no clock tree, so their clocks stay ideal unless set otherwise.
FLAT_PLACED_DIR ?= $(BUILD)/flat/placed
FLAT_PLACED_CLOCKS ?= ideal
FLAT_PLACED_TOP_NETLIST ?= $(BUILD)/bkr_top/bkr_top.place.v
FLAT_PLACED_TOP_DEF ?= $(BUILD)/bkr_top/bkr_top.place.def
FLAT_PLACED_TILE_NETLIST ?= $(BUILD)/bkr_tile/bkr_tile.place.v
FLAT_PLACED_TILE_DEF ?= $(BUILD)/bkr_tile/bkr_tile.place.def
FLAT_PLACED_TILE_LEF ?= $(BUILD)/bkr_tile/views/bkr_tile.lef

# Time one mode at one corner in a session of its own: folder, mode, corner,
# top netlist, tile netlist, top SPEF, tile SPEF, parasitics, clocks
define flat_session
	@echo "flat: $(2) mode at the $(3) corner"
	FLAT_MODE=$(2) FLAT_SDC=$(TOP_SDC_STEM).$(2).sdc FLAT_CORNER=$(3) FLAT_TOP_NETLIST=$(4) FLAT_TILE_NETLIST=$(5) FLAT_TOP_SPEF=$(6) FLAT_TILE_SPEF=$(7) \
	  FLAT_PARASITICS=$(8) FLAT_CLOCKS=$(9) FLAT_REPORT=$(1)/$(2)_$(3).rpt \
	  $(call run_layout_script,scripts/flat_timing.tcl,$(1)/$(2)_$(3).log)
endef

# Collect the rows of the four sessions: folder
define flat_summary
	{ printf '%-6s  %-5s  %9s  %12s  %9s  %12s  %10s  %s\n' mode corner "setup WNS" "setup TNS" "hold WNS" "hold TNS" \
	    "clk spread" "parasitics, clocks"; \
	  cat $(1)/func_slow.txt $(1)/func_fast.txt $(1)/shift_slow.txt $(1)/shift_fast.txt; } > $(1)/summary.txt
	cat $(1)/summary.txt
	awk 'NR > 1 && ($$3 < 0 || $$5 < 0) { missed++ } END { if (missed) { print "flat: FAIL, " missed " rows miss setup or hold"; exit 1 } \
	  print "flat: setup and hold met in every row" }' $(1)/summary.txt
endef

# Stop early on a missing input: files
define flat_need
	@for file in $(1); do \
	  test -f $$file || { echo "flat: ERROR missing $$file, write it first or point its FLAT_ variable elsewhere"; exit 1; }; \
	done
endef

.PHONY: flat-timing flat-timing-placed

# Routed levels with their extracted parasitics
flat-timing:
	$(call flat_need,$(FLAT_TOP_NETLIST) $(FLAT_TILE_NETLIST) $(FLAT_TOP_SPEF_SS) $(FLAT_TOP_SPEF_FF) $(FLAT_TILE_SPEF_SS) $(FLAT_TILE_SPEF_FF))
	rm -rf $(FLAT_DIR)/*_slow.* $(FLAT_DIR)/*_fast.* $(FLAT_DIR)/summary.txt
	mkdir -p $(FLAT_DIR)
	$(call flat_session,$(FLAT_DIR),func,slow,$(FLAT_TOP_NETLIST),$(FLAT_TILE_NETLIST),$(FLAT_TOP_SPEF_SS),$(FLAT_TILE_SPEF_SS),extracted,propagated)
	$(call flat_session,$(FLAT_DIR),func,fast,$(FLAT_TOP_NETLIST),$(FLAT_TILE_NETLIST),$(FLAT_TOP_SPEF_FF),$(FLAT_TILE_SPEF_FF),extracted,propagated)
	$(call flat_session,$(FLAT_DIR),shift,slow,$(FLAT_TOP_NETLIST),$(FLAT_TILE_NETLIST),$(FLAT_TOP_SPEF_SS),$(FLAT_TILE_SPEF_SS),extracted,propagated)
	$(call flat_session,$(FLAT_DIR),shift,fast,$(FLAT_TOP_NETLIST),$(FLAT_TILE_NETLIST),$(FLAT_TOP_SPEF_FF),$(FLAT_TILE_SPEF_FF),extracted,propagated)
	$(call flat_summary,$(FLAT_DIR))

# Placed levels, each estimated from its DEF in a session of its own
flat-timing-placed:
	$(call flat_need,$(FLAT_PLACED_TOP_NETLIST) $(FLAT_PLACED_TOP_DEF) $(FLAT_PLACED_TILE_NETLIST) $(FLAT_PLACED_TILE_DEF) $(FLAT_PLACED_TILE_LEF))
	rm -rf $(FLAT_PLACED_DIR)
	mkdir -p $(FLAT_PLACED_DIR)
	@echo "flat: estimating the placed tile and top"
	FLAT_ESTIMATE_DEF=$(FLAT_PLACED_TILE_DEF) FLAT_ESTIMATE_SPEF=$(FLAT_PLACED_DIR)/bkr_tile.est.spef \
	  $(call run_layout_script,scripts/flat_timing.tcl,$(FLAT_PLACED_DIR)/estimate_tile.log)
	FLAT_ESTIMATE_DEF=$(FLAT_PLACED_TOP_DEF) FLAT_ESTIMATE_LEF=$(FLAT_PLACED_TILE_LEF) FLAT_ESTIMATE_SPEF=$(FLAT_PLACED_DIR)/bkr_top.est.spef \
	  $(call run_layout_script,scripts/flat_timing.tcl,$(FLAT_PLACED_DIR)/estimate_top.log)
	$(call flat_session,$(FLAT_PLACED_DIR),func,slow,$(FLAT_PLACED_TOP_NETLIST),$(FLAT_PLACED_TILE_NETLIST),$(FLAT_PLACED_DIR)/bkr_top.est.spef,$(FLAT_PLACED_DIR)/bkr_tile.est.spef,estimated,$(FLAT_PLACED_CLOCKS))
	$(call flat_session,$(FLAT_PLACED_DIR),func,fast,$(FLAT_PLACED_TOP_NETLIST),$(FLAT_PLACED_TILE_NETLIST),$(FLAT_PLACED_DIR)/bkr_top.est.spef,$(FLAT_PLACED_DIR)/bkr_tile.est.spef,estimated,$(FLAT_PLACED_CLOCKS))
	$(call flat_session,$(FLAT_PLACED_DIR),shift,slow,$(FLAT_PLACED_TOP_NETLIST),$(FLAT_PLACED_TILE_NETLIST),$(FLAT_PLACED_DIR)/bkr_top.est.spef,$(FLAT_PLACED_DIR)/bkr_tile.est.spef,estimated,$(FLAT_PLACED_CLOCKS))
	$(call flat_session,$(FLAT_PLACED_DIR),shift,fast,$(FLAT_PLACED_TOP_NETLIST),$(FLAT_PLACED_TILE_NETLIST),$(FLAT_PLACED_DIR)/bkr_top.est.spef,$(FLAT_PLACED_DIR)/bkr_tile.est.spef,estimated,$(FLAT_PLACED_CLOCKS))
	$(call flat_summary,$(FLAT_PLACED_DIR))
