# Starting timing of the 1.15 GHz grade

# Release 1.0's routed layouts of both levels, timed with the grade's
# constraints in func and shift at SS and FF. The defaults are the part's
# build; point the variables at another build to time that one.
GRADE_START_DIR ?= $(BUILD)/grade_start
GRADE_START_TILE_DEF ?= $(BUILD)/bkr_tile/bkr_tile.final.def
GRADE_START_TILE_VIEWS ?= $(BUILD)/bkr_tile/views
GRADE_START_TOP_DEF ?= $(BUILD)/bkr_top/bkr_top.final.def
GRADE_START_THREADS ?= 2

# Parasitics of each level, extracted from its DEF as sign-off extracts.
# Set a variable to another SPEF, such as the router's, to time on that.
GRADE_START_TILE_SPEF ?= $(GRADE_START_DIR)/bkr_tile.spef
GRADE_START_TOP_SPEF ?= $(GRADE_START_DIR)/bkr_top.spef

GRADE_START_SESSIONS := func_SS func_FF shift_SS shift_FF
GRADE_START_TILE_RUNS := $(foreach run,$(GRADE_START_SESSIONS),$(GRADE_START_DIR)/bkr_tile_$(run).tsv)
GRADE_START_TOP_RUNS := $(foreach run,$(GRADE_START_SESSIONS),$(GRADE_START_DIR)/bkr_top_$(run).tsv)
GRADE_START_TILE_SDC := constraints/bkr_tile_1150.func.sdc constraints/bkr_tile_1150.shift.sdc constraints/bkr_tile.common.sdc
GRADE_START_TOP_SDC := constraints/bkr_top_1150.func.sdc constraints/bkr_top_1150.shift.sdc constraints/bkr_top.common.sdc
GRADE_START_INPUTS = $(GRADE_START_TILE_DEF) $(GRADE_START_TOP_DEF) $(GRADE_START_TILE_VIEWS)/bkr_tile.lef \
  $(GRADE_START_TILE_VIEWS)/bkr_tile_SS.lib $(GRADE_START_TILE_VIEWS)/bkr_tile_FF.lib \
  $(filter-out $(GRADE_START_DIR)/%,$(GRADE_START_TILE_SPEF) $(GRADE_START_TOP_SPEF))
GRADE_START_NOTE := $(GRADE_START_DIR)/inputs.txt

.PHONY: grade-start grade-start-inputs
grade-start: $(GRADE_START_DIR)/summary.txt

# Note the size and time of every layout and view that the run reads. They
# are no prerequisites, so that the run never starts a layout stage, and the
# note changes only when one of them does, which runs the sessions again.
$(GRADE_START_NOTE): grade-start-inputs
	mkdir -p $(GRADE_START_DIR)
	for file in $(GRADE_START_INPUTS); do \
	  test -f $$file || { echo "start: ERROR missing $$file, point its GRADE_START_ variable at a build that has it"; exit 1; }; \
	done
	stat -c '%n %s %Y' $(GRADE_START_INPUTS) > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Extract a routed DEF: DEF, LEF of its blocks, SPEF
define grade_start_extract
	@echo "start: extracting $(1)"
	EXTRACT_DEF=$(1) EXTRACT_LEFS='$(2)' EXTRACT_SPEF=$(3) \
	  openroad -exit -no_init -threads $(GRADE_START_THREADS) flow/common/extract.tcl 2>&1 | tee $(3).log
endef

$(GRADE_START_DIR)/bkr_tile.spef: $(GRADE_START_NOTE) flow/common/extract.tcl
	$(call grade_start_extract,$(GRADE_START_TILE_DEF),,$@)

$(GRADE_START_DIR)/bkr_top.spef: $(GRADE_START_NOTE) flow/common/extract.tcl
	$(call grade_start_extract,$(GRADE_START_TOP_DEF),$(GRADE_START_TILE_VIEWS)/bkr_tile.lef,$@)

# Time one level in one mode at one corner, in a session of its own: level,
# mode and corner, DEF, SPEF. The sessions run in OpenROAD, the sign-off's
# timer, because the router counts an output's budget from the early clock
# arrival at the reference register and sign-off from the late one. On
# release 1.1's tile the router read drain_data[74] at +36.6 ps where
# sign-off read +64.1 ps.
define grade_start_session
	rm -f $(GRADE_START_DIR)/$(1)_$(2).*
	START_LEVEL=$(1) START_MODE=$(word 1,$(subst _, ,$(2))) START_CORNER=$(word 2,$(subst _, ,$(2))) START_DEF=$(3) START_SPEF=$(4) \
	  START_SDC=constraints/$(1)_1150.$(word 1,$(subst _, ,$(2))).sdc START_OUT=$(GRADE_START_DIR)/$(1)_$(2) \
	  START_TILE_LEF=$(GRADE_START_TILE_VIEWS)/bkr_tile.lef START_TILE_LIB=$(GRADE_START_TILE_VIEWS)/bkr_tile_$(word 2,$(subst _, ,$(2))).lib \
	  openroad -exit -no_init -threads $(GRADE_START_THREADS) scripts/grade_start.tcl 2>&1 | tee $(GRADE_START_DIR)/$(1)_$(2).log
endef

$(GRADE_START_TILE_RUNS): $(GRADE_START_DIR)/bkr_tile_%.tsv: $(GRADE_START_NOTE) $(GRADE_START_TILE_SPEF) \
  scripts/grade_start.tcl $(GRADE_START_TILE_SDC) constraints/grade_1150.sdc
	$(call grade_start_session,bkr_tile,$*,$(GRADE_START_TILE_DEF),$(GRADE_START_TILE_SPEF))

# The top reads the tile's Liberty view of the corner, written at 941 ps.
# Its arcs are the tile's own paths from pin to flop and clock to pin, so the
# period and the port budgets leave them alone. Written again at 869 ps, the
# view changed only in its minimum period (902.5 against 908.0 ps at SS),
# which no setup or hold check reads.
$(GRADE_START_TOP_RUNS): $(GRADE_START_DIR)/bkr_top_%.tsv: $(GRADE_START_NOTE) $(GRADE_START_TOP_SPEF) \
  scripts/grade_start.tcl $(GRADE_START_TOP_SDC) constraints/grade_1150.sdc
	$(call grade_start_session,bkr_top,$*,$(GRADE_START_TOP_DEF),$(GRADE_START_TOP_SPEF))

$(GRADE_START_DIR)/summary.txt: $(GRADE_START_TILE_RUNS) $(GRADE_START_TOP_RUNS) scripts/grade_start.py
	python3 scripts/grade_start.py --dir $(GRADE_START_DIR) --out $@
