# Hand-off views of both levels

HANDOFF := $(BUILD)/handoff
HANDOFF_LOGS := $(HANDOFF)/logs
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift
# The part's views come from the leakage ECO's databases
# (flow/leakage/leakage.mk) and their sign-off runs, a speed grade's from its
# routed databases and theirs
ifeq ($(GRADE),)
HANDOFF_STAGE := leakage ECO of release 1.1 (make leak-tile, leak-top)
HANDOFF_TILE_GDS := $(LEAK_TILE_GDS)
HANDOFF_TOP_GDS := $(LEAK_TOP_GDS)
HANDOFF_TILE_VIEWS := $(LEAK_TILE_VIEWS)
HANDOFF_TOP_LEF := $(LEAK_TOP_VIEWS)/bkr_top.lef
HANDOFF_TOP_DEF := $(LEAK_TOP_DEF)
HANDOFF_TOP_NETLIST := $(BUILD)/bkr_top/bkr_top.leak.v
TILE_SIGNOFF := build/signoff/bkr_tile_leak
TOP_SIGNOFF := build/signoff/bkr_top_leak
HANDOFF_TILE_DB = $(LEAK_TILE)/6_final.odb
HANDOFF_TOP_DB = $(LEAK_TOP)/6_final.odb
else
HANDOFF_STAGE := timing ECO of the $(GRADE) grade, $(GRADE_PERIOD) (make GRADE=$(GRADE) eco-tile, eco-top)
HANDOFF_TILE_GDS := $(TILE_GDS)
HANDOFF_TOP_GDS := $(TOP_GDS)
HANDOFF_TILE_VIEWS := $(TILE_VIEWS)
HANDOFF_TOP_LEF := $(TOP_VIEWS)/bkr_top.lef
HANDOFF_TOP_DEF := $(TOP_FINAL_DEF)
HANDOFF_TOP_NETLIST := $(BUILD)/bkr_top/bkr_top.final.v
TILE_SIGNOFF := build/signoff/$(TILE_CONFIG)
TOP_SIGNOFF := build/signoff/$(TOP_CONFIG)
HANDOFF_TILE_DB = $(TILE_ECO)/6_final.odb
HANDOFF_TOP_DB = $(TOP_ECO)/6_final.odb
endif
HANDOFF_SCRIPTS := flow/handoff/load_routed.tcl
handoff_commit = $(shell git rev-parse HEAD)$(if $(shell git status --porcelain --untracked-files=no),-dirty)

HANDOFF_VIEWS := $(addprefix $(HANDOFF)/,bkr_tile.gds bkr_top.gds bkr_tile.lef bkr_top.lef bkr_tile.v bkr_top.v \
  $(foreach corner,$(HANDOFF_CORNERS),bkr_tile_$(corner).lib bkr_top_$(corner).lib bkr_tile_$(corner).spef bkr_top_$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),bkr_tile.$(mode).sdc bkr_top.$(mode).sdc))

.PHONY: handoff check-handoff
handoff: $(HANDOFF)/manifest.csv

# The sign-off runs of make signoff leave the extraction of each corner
$(TILE_SIGNOFF)/report.json $(TOP_SIGNOFF)/report.json:
	@echo "handoff: $@ is missing, sign the level off first (make signoff)"
	@exit 1

# Layouts, abstracts and the tile's models as built
$(HANDOFF)/bkr_tile.gds: $(HANDOFF_TILE_GDS)
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/bkr_top.gds: $(HANDOFF_TOP_GDS)
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/bkr_tile.lef: $(HANDOFF_TILE_VIEWS)/bkr_tile.lef
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/bkr_top.lef: $(HANDOFF_TOP_LEF)
	mkdir -p $(@D)
	cp $< $@

# The tile's timing view of each corner with the leakage of its routed
# netlist at that corner, one corner a session
$(HANDOFF)/bkr_tile_%.lib: $(HANDOFF_TILE_VIEWS)/bkr_tile.lef $(HANDOFF)/bkr_tile.v flow/handoff/tile_leakage.tcl \
  flow/handoff/leakage.tcl $(HANDOFF_SCRIPTS)
	mkdir -p $(HANDOFF_LOGS)
	HANDOFF_TOP=bkr_tile HANDOFF_CORNERS=$* HANDOFF_LEFS= HANDOFF_NETLIST=$(HANDOFF)/bkr_tile.v \
	  HANDOFF_LIB=$(HANDOFF_TILE_VIEWS)/bkr_tile_$*.lib HANDOFF_OUT=$@ \
	  $(call run_layout_script,flow/handoff/tile_leakage.tcl,$(HANDOFF_LOGS)/bkr_tile_$*.lib.log)

# Routed netlists with scan, and the sign-off extraction of each corner
$(HANDOFF)/bkr_tile.v: $(HANDOFF_TILE_VIEWS)/bkr_tile.lef
	mkdir -p $(@D)
	cp $(HANDOFF_TILE_VIEWS)/bkr_tile.v $@

$(HANDOFF)/bkr_top.v: $(HANDOFF_TOP_DEF)
	mkdir -p $(@D)
	cp $(HANDOFF_TOP_NETLIST) $@

$(HANDOFF)/bkr_tile_%.spef: $(TILE_SIGNOFF)/report.json
	mkdir -p $(@D)
	cp $(TILE_SIGNOFF)/parasitics/$*.spef $@

$(HANDOFF)/bkr_top_%.spef: $(TOP_SIGNOFF)/report.json
	mkdir -p $(@D)
	cp $(TOP_SIGNOFF)/parasitics/$*.spef $@

# Stand-alone SDC of each level and mode, read back from the project's SDC on
# the routed netlist at the slow and the fast corner
$(HANDOFF)/bkr_tile.%.sdc: $(TILE_SDC_STEM).%.sdc constraints/bkr_tile.common.sdc $(GRADE_SDC) $(HANDOFF)/bkr_tile.v \
  $(HANDOFF)/bkr_tile_SS.spef $(HANDOFF)/bkr_tile_FF.spef flow/handoff/standalone_sdc.tcl $(HANDOFF_SCRIPTS)
	mkdir -p $(HANDOFF_LOGS)
	HANDOFF_TOP=bkr_tile HANDOFF_MODE=$* HANDOFF_MODE_SDC=$< HANDOFF_CORNERS='SS FF' HANDOFF_LEFS= \
	  HANDOFF_NETLIST=$(HANDOFF)/bkr_tile.v HANDOFF_SPEF=$(HANDOFF)/bkr_tile_%C.spef \
	  HANDOFF_COMMIT=$(handoff_commit) HANDOFF_OUT=$@ \
	  $(call run_layout_script,flow/handoff/standalone_sdc.tcl,$(HANDOFF_LOGS)/bkr_tile.$*.sdc.log)

$(HANDOFF)/bkr_top.%.sdc: $(TOP_SDC_STEM).%.sdc constraints/bkr_top.common.sdc $(GRADE_SDC) $(HANDOFF)/bkr_top.v \
  $(HANDOFF)/bkr_top_SS.spef $(HANDOFF)/bkr_top_FF.spef $(HANDOFF)/bkr_tile_SS.lib $(HANDOFF)/bkr_tile_FF.lib \
  $(HANDOFF)/bkr_tile.lef flow/handoff/standalone_sdc.tcl $(HANDOFF_SCRIPTS)
	mkdir -p $(HANDOFF_LOGS)
	HANDOFF_TOP=bkr_top HANDOFF_MODE=$* HANDOFF_MODE_SDC=$< HANDOFF_CORNERS='SS FF' \
	  HANDOFF_LEFS=$(HANDOFF)/bkr_tile.lef HANDOFF_TILE_LIB=$(HANDOFF)/bkr_tile_%C.lib \
	  HANDOFF_NETLIST=$(HANDOFF)/bkr_top.v HANDOFF_SPEF=$(HANDOFF)/bkr_top_%C.spef \
	  HANDOFF_COMMIT=$(handoff_commit) HANDOFF_OUT=$@ \
	  $(call run_layout_script,flow/handoff/standalone_sdc.tcl,$(HANDOFF_LOGS)/bkr_top.$*.sdc.log)

# Timing model of the whole top, one corner a session, from the functional
# SDC without port drivers. ASAP7 has one set of extraction rules, so every
# corner reads the same parasitics.
$(HANDOFF)/bkr_top_%.lib: $(HANDOFF)/bkr_top.func.sdc $(HANDOFF)/bkr_top.v $(HANDOFF)/bkr_top_%.spef \
  $(HANDOFF)/bkr_tile_%.lib $(HANDOFF)/bkr_tile.lef flow/handoff/write_model.tcl flow/handoff/leakage.tcl $(HANDOFF_SCRIPTS)
	mkdir -p $(HANDOFF_LOGS)
	HANDOFF_TOP=bkr_top HANDOFF_CORNERS=$* HANDOFF_SDC=$< \
	  HANDOFF_LEFS=$(HANDOFF)/bkr_tile.lef HANDOFF_TILE_LIB=$(HANDOFF)/bkr_tile_$*.lib \
	  HANDOFF_NETLIST=$(HANDOFF)/bkr_top.v HANDOFF_SPEF=$(HANDOFF)/bkr_top_$*.spef HANDOFF_OUT=$@ \
	  $(call run_layout_script,flow/handoff/write_model.tcl,$(HANDOFF_LOGS)/bkr_top_$*.lib.log)

# List of the views: file, level, view, the file it was made from, the
# routed database behind it, and a note
handoff_entry = --entry '$(1)' '$(2)' '$(3)' '$(4)' '$(5)' '$(6)'
TILE_DB = $(HANDOFF_TILE_DB)
TOP_DB = $(HANDOFF_TOP_DB)
ONE_EXTRACTION := one extraction for every corner as ASAP7 has one set of RC rules

$(HANDOFF)/manifest.csv: $(HANDOFF_VIEWS) flow/handoff/manifest.py
	python3 flow/handoff/manifest.py --folder $(HANDOFF) --commit $(handoff_commit) --out $@ --stage '$(HANDOFF_STAGE)' \
	  --signoff bkr_tile $(TILE_SIGNOFF)/report.json $(HANDOFF_TILE_GDS) --signoff bkr_top $(TOP_SIGNOFF)/report.json $(HANDOFF_TOP_GDS) \
	  $(call handoff_entry,bkr_tile.gds,bkr_tile,GDS,$(HANDOFF_TILE_GDS),$(TILE_DB),) \
	  $(call handoff_entry,bkr_top.gds,bkr_top,GDS with the tiles merged,$(HANDOFF_TOP_GDS),$(TOP_DB),) \
	  $(call handoff_entry,bkr_tile.lef,bkr_tile,LEF abstract,$(HANDOFF_TILE_VIEWS)/bkr_tile.lef,$(TILE_DB),) \
	  $(call handoff_entry,bkr_top.lef,bkr_top,LEF abstract,$(HANDOFF_TOP_LEF),$(TOP_DB),) \
	  $(call handoff_entry,bkr_tile.v,bkr_tile,routed netlist with scan,$(HANDOFF_TILE_VIEWS)/bkr_tile.v,$(TILE_DB),) \
	  $(call handoff_entry,bkr_top.v,bkr_top,routed netlist with scan,$(HANDOFF_TOP_NETLIST),$(TOP_DB),) \
	  $(foreach corner,$(HANDOFF_CORNERS), \
	    $(call handoff_entry,bkr_tile_$(corner).lib,bkr_tile,Liberty $(corner),$(HANDOFF_TILE_VIEWS)/bkr_tile_$(corner).lib + bkr_tile.v,$(TILE_DB),leakage of the routed netlist added) \
	    $(call handoff_entry,bkr_top_$(corner).lib,bkr_top,Liberty $(corner),bkr_top.v + bkr_tile_$(corner).lib + bkr_top_$(corner).spef,$(TOP_DB),$(ONE_EXTRACTION); leakage of the routed netlist and its tiles added) \
	    $(call handoff_entry,bkr_tile_$(corner).spef,bkr_tile,SPEF $(corner),$(TILE_SIGNOFF)/parasitics/$(corner).spef,$(TILE_DB),$(ONE_EXTRACTION)) \
	    $(call handoff_entry,bkr_top_$(corner).spef,bkr_top,SPEF $(corner),$(TOP_SIGNOFF)/parasitics/$(corner).spef,$(TOP_DB),$(ONE_EXTRACTION))) \
	  $(foreach mode,$(HANDOFF_MODES), \
	    $(call handoff_entry,bkr_tile.$(mode).sdc,bkr_tile,SDC $(mode),$(TILE_SDC_STEM).$(mode).sdc,$(TILE_DB),) \
	    $(call handoff_entry,bkr_top.$(mode).sdc,bkr_top,SDC $(mode),$(TOP_SDC_STEM).$(mode).sdc,$(TOP_DB),))

# Read every view back in sta: each Liberty alone, each SDC with its netlist
# and extraction, and the fast model against the slow one
check-handoff: $(HANDOFF)/manifest.csv flow/handoff/check_handoff.py flow/handoff/check_views.tcl
	python3 flow/handoff/check_handoff.py --folder $(HANDOFF)
