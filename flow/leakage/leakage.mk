# Leakage ECO of release 1.1

LEAK_DIR := $(BUILD)/leak
LEAK_SCRIPTS := $(addprefix flow/leakage/,leakage.tcl swap.tcl check.tcl finish.tcl measure.tcl)
LEAK_TOP_SCRIPTS := $(LEAK_SCRIPTS) flow/common/extract.tcl flow/leakage/hold_keep.tcl
# Margins of the swap in ps: setup at the slow corner that a swap must keep,
# and the bars of the check after it (setup at the slow corner, hold at the
# fast one). The tile's ports keep their slack to within a picosecond, since
# the top times its paths through them on the tile's view.
LEAK_SETUP_MARGIN_TILE ?= 20
LEAK_SETUP_MARGIN_TOP ?= 20
LEAK_PORT_ALLOWANCE_TILE ?= 1
LEAK_PORT_ALLOWANCE_TOP ?= 1
# At the top, registers with less hold slack than this at FF, in ps, keep
# their cells, since the swap times setup only
LEAK_HOLD_KEEP_TOP ?= 15
# At the top, paths through the tiles' pins keep this much setup slack at SS
# in ps, or what they had less the allowance, since flat timing reads them
# worse than the tile's view does
LEAK_BLOCK_PIN_SLACK_TOP ?= 30
LEAK_SETUP_MIN := 15
LEAK_HOLD_MIN := 5
# The flow's GDS merge takes the cells of every flavour named here
LEAK_FLOW_VT := ASAP7_USE_VT='LVT SLVT RVT'

LEAK_TILE := $(BUILD)/bkr_tile/flow/results/asap7/bkr_tile/leak
LEAK_TILE_DEF := $(BUILD)/bkr_tile/bkr_tile.leak.def
LEAK_TILE_GDS := $(BUILD)/bkr_tile/bkr_tile.leak.gds
LEAK_TILE_VIEWS := $(BUILD)/bkr_tile/leak_views
LEAK_TOP := $(BUILD)/bkr_top/flow/results/asap7/bkr_top/leak
LEAK_TOP_DEF := $(BUILD)/bkr_top/bkr_top.leak.def
LEAK_TOP_GDS := $(BUILD)/bkr_top/bkr_top.leak.gds
LEAK_TOP_VIEWS := $(BUILD)/bkr_top/leak_views

.PHONY: leak-tile leak-top leak-measure leak-check-tile leak-check-top
leak-tile: $(LEAK_TILE_DEF) $(LEAK_TILE_GDS) $(LEAK_TILE_VIEWS)/bkr_tile.lef $(LEAK_DIR)/bkr_tile_checks.txt
leak-top: $(LEAK_TOP_DEF) $(LEAK_TOP_GDS) $(LEAK_TOP_VIEWS)/bkr_top.lef $(LEAK_DIR)/bkr_top_checks.txt
leak-measure: $(LEAK_DIR)/measure.txt

# Run a leakage script: script, log, settings
leak_run = $(3) $(call run_layout_script,flow/leakage/$(1),$(2))

# Swap, then write the DEF and netlist: level, start database, SS parasitics,
# margin, result folder, tile model pattern, extraction (0 or 1), port
# allowance, file of cells to keep, floor of the paths through tile pins
define leak_swap
	rm -rf $(5)
	mkdir -p $(5) $(LEAK_DIR)
	$(call leak_run,swap.tcl,$(LEAK_DIR)/$(1)_swap.log,LEAK_DB_IN=$(2) LEAK_SDC=constraints/$(1).func.sdc LEAK_SPEF=$(3) \
	  LEAK_SETUP_MARGIN=$(4) LEAK_DB_OUT=$(5)/6_final.odb LEAK_SWAPS=$(LEAK_DIR)/$(1)_swaps.txt LEAK_TILE_LIB=$(6) \
	  LEAK_PORT_ALLOWANCE=$(8) LEAK_KEEP=$(9) LEAK_BLOCK_PIN_SLACK=$(10))
	$(call leak_run,finish.tcl,$(LEAK_DIR)/$(1)_finish.log,LEAK_DB=$(5)/6_final.odb LEAK_EXTRACT=$(7))
endef

# Extract a routed DEF in OpenROAD: DEF, abstracts of its blocks, SPEF
define leak_extract
	mkdir -p $(LEAK_DIR)
	EXTRACT_DEF=$(1) EXTRACT_LEFS='$(2)' EXTRACT_SPEF=$(3) \
	  openroad -exit -no_init -threads $(THREADS) flow/common/extract.tcl 2>&1 | tee $(LEAK_DIR)/$(notdir $(3)).log
endef

# Time the swapped level in each mode at the slow and the fast corner, each
# in a session of its own, and fail below the bars: level, database,
# parasitics with %C for the corner, tile model pattern
define leak_checks
	rm -f $(LEAK_DIR)/$(1)_checks.txt
	for mode in func shift; do for corner in SS FF; do \
	  $(call leak_run,check.tcl,$(LEAK_DIR)/$(1)_check_$${mode}_$$corner.log,LEAK_CORNER=$$corner LEAK_DB=$(2) \
	    LEAK_SDC=constraints/$(1).$$mode.sdc LEAK_SPEF=$$(echo $(3) | sed "s/%C/$$corner/") LEAK_TILE_LIB=$(4) \
	    LEAK_SETUP_MIN=$$([ $$corner = SS ] && echo $(LEAK_SETUP_MIN)) LEAK_HOLD_MIN=$$([ $$corner = FF ] && echo $(LEAK_HOLD_MIN))); \
	done; done
	grep -h '^leak: check ' $(LEAK_DIR)/$(1)_check_*.log > $(LEAK_DIR)/$(1)_checks.txt.part
	mv $(LEAK_DIR)/$(1)_checks.txt.part $(LEAK_DIR)/$(1)_checks.txt
	cat $(LEAK_DIR)/$(1)_checks.txt
endef

# The tile
$(LEAK_TILE)/6_final.odb: $(TILE_ECO)/6_final.odb $(TILE_VIEWS)/bkr_tile.lef $(LEAK_SCRIPTS) \
  $(TILE_SDC_STEM).func.sdc constraints/bkr_tile.common.sdc
	$(call leak_swap,bkr_tile,$(TILE_ECO)/6_final.odb,$(TILE_VIEWS)/bkr_tile_SS.spef,$(LEAK_SETUP_MARGIN_TILE),$(LEAK_TILE),,0,$(LEAK_PORT_ALLOWANCE_TILE))

$(LEAK_TILE_DEF): $(LEAK_TILE)/6_final.odb
	cp $(LEAK_TILE)/6_final.def $@
	cp $(LEAK_TILE)/6_final.v $(BUILD)/bkr_tile/bkr_tile.leak.v

$(LEAK_TILE_GDS): $(LEAK_TILE)/6_final.odb
	mkdir -p $(BUILD)/bkr_tile/flow/logs/asap7/bkr_tile/leak $(BUILD)/bkr_tile/flow/reports/asap7/bkr_tile/leak
	$(call timed,$(tile_flow_step) FLOW_VARIANT=leak $(LEAK_FLOW_VT) do-gds 2>&1 | tee $(BUILD)/bkr_tile/leak_gds.log,leak gds)
	cp $(LEAK_TILE)/6_final.gds $@

$(LEAK_TILE_VIEWS)/bkr_tile.lef: $(LEAK_TILE)/6_final.odb $(TILE_SDC_STEM).func.sdc constraints/bkr_tile.common.sdc \
  flow/common/write_abstract.tcl flow/leakage/write_views.tcl
	mkdir -p $(LEAK_TILE_VIEWS)
	for corner in FF TT SS; do \
	  VIEW_CORNER=$$corner VIEW_DB=$(LEAK_TILE)/6_final.odb VIEW_ROUTED=1 VIEW_SDC=$(TILE_SDC_STEM).func.sdc VIEW_DIR=$(LEAK_TILE_VIEWS) \
	    $(call run_layout_script,flow/leakage/write_views.tcl,$(LEAK_TILE_VIEWS)/write_$$corner.log); \
	done

$(LEAK_DIR)/bkr_tile_checks.txt: $(LEAK_TILE)/6_final.odb $(LEAK_TILE_VIEWS)/bkr_tile.lef
	$(call leak_checks,bkr_tile,$(LEAK_TILE)/6_final.odb,$(LEAK_TILE_VIEWS)/bkr_tile_%C.spef,)

# The top, on the tile's new views. The top's swap and checks time on an
# extraction in OpenROAD (flow/common/extract.tcl), of release 1.0's routed
# DEF before the swap and of the ECO's DEF after it.
LEAK_TOP_TILE_LIB := $(LEAK_TILE_VIEWS)/bkr_tile_%C.lib
LEAK_TOP_RELEASE_SPEF := $(LEAK_DIR)/bkr_top_release.spef

$(LEAK_TOP_RELEASE_SPEF): $(TOP_FINAL_DEF) $(TILE_VIEWS)/bkr_tile.lef flow/common/extract.tcl
	$(call leak_extract,$(TOP_FINAL_DEF),$(TILE_VIEWS)/bkr_tile.lef,$@)

# Registers of the top with little hold slack at FF keep their cells
LEAK_TOP_HOLD_KEEP := $(LEAK_DIR)/bkr_top_hold_keep.txt
$(LEAK_TOP_HOLD_KEEP): $(TOP_ECO)/6_final.odb $(LEAK_TOP_RELEASE_SPEF) $(LEAK_TILE_VIEWS)/bkr_tile.lef flow/leakage/hold_keep.tcl \
  flow/leakage/leakage.tcl $(TOP_SDC_STEM).func.sdc constraints/bkr_top.common.sdc
	$(call leak_run,hold_keep.tcl,$(LEAK_DIR)/bkr_top_hold_keep.log,LEAK_DB=$(TOP_ECO)/6_final.odb LEAK_SDC=$(TOP_SDC_STEM).func.sdc \
	  LEAK_SPEF=$(LEAK_TOP_RELEASE_SPEF) LEAK_TILE_LIB=$(LEAK_TOP_TILE_LIB) LEAK_HOLD_KEEP=$(LEAK_HOLD_KEEP_TOP) LEAK_KEEP_OUT=$@)

$(LEAK_TOP)/6_final.odb: $(TOP_ECO)/6_final.odb $(TOP_FINAL_DEF) $(LEAK_TOP_RELEASE_SPEF) $(LEAK_TOP_HOLD_KEEP) \
  $(LEAK_TILE_VIEWS)/bkr_tile.lef $(LEAK_TOP_SCRIPTS) $(TOP_SDC_STEM).func.sdc constraints/bkr_top.common.sdc
	$(call leak_swap,bkr_top,$(TOP_ECO)/6_final.odb,$(LEAK_TOP_RELEASE_SPEF),$(LEAK_SETUP_MARGIN_TOP),$(LEAK_TOP),$(LEAK_TOP_TILE_LIB),0,$(LEAK_PORT_ALLOWANCE_TOP),$(LEAK_TOP_HOLD_KEEP),$(LEAK_BLOCK_PIN_SLACK_TOP))
	$(call leak_extract,$(LEAK_TOP)/6_final.def,$(LEAK_TILE_VIEWS)/bkr_tile.lef,$(LEAK_TOP)/6_final.spef)

$(LEAK_TOP_DEF): $(LEAK_TOP)/6_final.odb
	cp $(LEAK_TOP)/6_final.def $@
	cp $(LEAK_TOP)/6_final.v $(BUILD)/bkr_top/bkr_top.leak.v
	cp $(LEAK_TOP)/6_final.spef $(BUILD)/bkr_top/bkr_top.leak.spef

$(LEAK_TOP_GDS): $(LEAK_TOP)/6_final.odb $(LEAK_TILE_GDS)
	mkdir -p $(BUILD)/bkr_top/flow/logs/asap7/bkr_top/leak $(BUILD)/bkr_top/flow/reports/asap7/bkr_top/leak
	$(top_flow_make) FLOW_VARIANT=leak $(LEAK_FLOW_VT) ADDITIONAL_GDS=$(PROJECT_DIR)/$(LEAK_TILE_GDS) do-gds 2>&1 | tee $(BUILD)/bkr_top/leak_gds.log
	cp $(LEAK_TOP)/6_final.gds $@

$(LEAK_TOP_VIEWS)/bkr_top.lef: $(LEAK_TOP)/6_final.odb $(LEAK_TOP_DEF) flow/top/write_lef.tcl
	mkdir -p $(LEAK_TOP_VIEWS)
	VIEW_DB=$(LEAK_TOP)/6_final.odb VIEW_LEF=$@ $(call run_layout_script,flow/top/write_lef.tcl,$(LEAK_TOP_VIEWS)/write_lef.log)
	cp $(BUILD)/bkr_top/bkr_top.leak.v $(BUILD)/bkr_top/bkr_top.leak.spef $(LEAK_TOP_VIEWS)/

$(LEAK_DIR)/bkr_top_checks.txt: $(LEAK_TOP)/6_final.odb $(LEAK_TOP_DEF)
	$(call leak_checks,bkr_top,$(LEAK_TOP)/6_final.odb,$(BUILD)/bkr_top/bkr_top.leak.spef,$(LEAK_TOP_TILE_LIB))

# Leakage by kind and flavour at TT, SS and FF, and the slack histogram at SS,
# before and after the ECO, each in a session of its own: level, label,
# database, parasitics with %C, tile model pattern
define leak_measure
	for corner in TT SS FF; do \
	  $(call leak_run,measure.tcl,$(LEAK_DIR)/measure_$(1)_$(2)_$$corner.log,LEAK_CORNER=$$corner LEAK_DB=$(3) \
	    LEAK_SDC=constraints/$(1).func.sdc LEAK_SPEF=$$(echo $(4) | sed "s/%C/$$corner/") LEAK_TILE_LIB=$(5) LEAK_LABEL=$(2) \
	    LEAK_SETUP_MARGIN=$(LEAK_SETUP_MIN)); \
	done
endef

$(LEAK_DIR)/measure.txt: $(LEAK_TILE)/6_final.odb $(LEAK_TOP)/6_final.odb $(LEAK_TILE_VIEWS)/bkr_tile.lef $(LEAK_TOP_DEF) \
  $(LEAK_TOP_RELEASE_SPEF)
	mkdir -p $(LEAK_DIR)
	$(call leak_measure,bkr_tile,release,$(TILE_ECO)/6_final.odb,$(TILE_VIEWS)/bkr_tile_%C.spef,)
	$(call leak_measure,bkr_tile,eco,$(LEAK_TILE)/6_final.odb,$(LEAK_TILE_VIEWS)/bkr_tile_%C.spef,)
	$(call leak_measure,bkr_top,release,$(TOP_ECO)/6_final.odb,$(LEAK_TOP_RELEASE_SPEF),$(TILE_VIEWS)/bkr_tile_%C.lib)
	$(call leak_measure,bkr_top,eco,$(LEAK_TOP)/6_final.odb,$(BUILD)/bkr_top/bkr_top.leak.spef,$(LEAK_TOP_TILE_LIB))
	for run in bkr_tile_release bkr_tile_eco bkr_top_release bkr_top_eco; do for corner in TT SS FF; do \
	  awk '/^leak: / { keep = 1; print; next } keep && /^  / { print; next } { keep = 0 }' $(LEAK_DIR)/measure_$${run}_$$corner.log; \
	done; done > $@.part
	mv $@.part $@
	cat $@

# The tile's ECO netlist proved against the RTL with scan held off, as the
# placed tile is (equiv-tile): a netlist without scan outputs, then the proof
LEAK_TILE_CHECK_NETLIST := $(BUILD)/bkr_tile/bkr_tile.leak.noscan.v

.PHONY: equiv-tile-leak
equiv-tile-leak: $(LEAK_TILE_CHECK_NETLIST)
	$(call check_equivalence,bkr_tile,$(BUILD)/bkr_tile/equivalence_leak,$(LEAK_TILE_CHECK_NETLIST),$(TILE_SYNTH)/stages,core_clk)

$(LEAK_TILE_CHECK_NETLIST): $(LEAK_TILE)/6_final.odb flow/common/write_views.tcl
	mkdir -p $(LEAK_DIR)
	VIEW_DB=$(LEAK_TILE)/6_final.odb VIEW_DEF=$(LEAK_DIR)/bkr_tile_check.def VIEW_NETLIST=$(LEAK_DIR)/bkr_tile_check.v \
	  VIEW_CHECK_NETLIST=$@ $(call run_layout_script,flow/common/write_views.tcl,$(LEAK_DIR)/bkr_tile_check_netlist.log)

# The top's ECO netlist proved against the RTL in the same way, with the
# tiles as black boxes compared at their pins. The top has two clocks.
LEAK_TOP_CHECK_NETLIST := $(BUILD)/bkr_top/bkr_top.leak.noscan.v
LEAK_TOP_EQUIV_CLOCKS := core_clk ring_clk
# The proof of release 1.1 took about 10 s and a run with a planted fault
# under a minute, so the budget leaves a wide margin. A run that hits it fails.
LEAK_TOP_EQUIV_WALL_S ?= 900
LEAK_TOP_EQUIV_THREADS ?= 6

.PHONY: equiv-top-leak
equiv-top-leak: $(LEAK_TOP_CHECK_NETLIST)
	$(call check_equivalence,bkr_top,$(BUILD)/bkr_top/equivalence_leak,$(LEAK_TOP_CHECK_NETLIST),$(TOP_SYNTH)/stages, \
	  $(LEAK_TOP_EQUIV_CLOCKS),bkr_tile,$(LEAK_TOP_EQUIV_WALL_S),$(LEAK_TOP_EQUIV_THREADS))

$(LEAK_TOP_CHECK_NETLIST): $(LEAK_TOP)/6_final.odb flow/common/write_views.tcl
	mkdir -p $(LEAK_DIR)
	VIEW_DB=$(LEAK_TOP)/6_final.odb VIEW_DEF=$(LEAK_DIR)/bkr_top_check.def VIEW_NETLIST=$(LEAK_DIR)/bkr_top_check.v \
	  VIEW_CHECK_NETLIST=$@ $(call run_layout_script,flow/common/write_views.tcl,$(LEAK_DIR)/bkr_top_check_netlist.log)

# The same proof on a copy of the check netlist with one gate changed, which
# must find a difference. The gate drives the D pin of a credit register of
# the broadcast (credit_spine[1]), so scan plays no part.
LEAK_TOP_FAULT_NETLIST := $(LEAK_DIR)/bkr_top_check_fault.v
LEAK_TOP_FAULT_GATE := u_broadcast._1583_

.PHONY: equiv-top-leak-fault
equiv-top-leak-fault: $(LEAK_TOP_CHECK_NETLIST)
	@echo "fault: $(LEAK_TOP_FAULT_GATE) from AND2x2 to OR2x2 in $(LEAK_TOP_FAULT_NETLIST)"
	sed 's/^ AND2x2_ASAP7_75t_R \\$(LEAK_TOP_FAULT_GATE) / OR2x2_ASAP7_75t_R \\$(LEAK_TOP_FAULT_GATE) /' \
	  $(LEAK_TOP_CHECK_NETLIST) > $(LEAK_TOP_FAULT_NETLIST)
	test $$(diff $(LEAK_TOP_CHECK_NETLIST) $(LEAK_TOP_FAULT_NETLIST) | grep -c '^>') -eq 1
	$(call check_difference,bkr_top,$(BUILD)/bkr_top/equivalence_leak_fault,$(LEAK_TOP_FAULT_NETLIST),$(TOP_SYNTH)/stages, \
	  $(LEAK_TOP_EQUIV_CLOCKS),bkr_tile,$(LEAK_TOP_EQUIV_WALL_S),$(LEAK_TOP_EQUIV_THREADS))
