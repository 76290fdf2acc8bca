# Setup slack of the flow's extraction against the sign-off's

CORRELATE_DIR ?= $(BUILD)/correlate
CORRELATE_COUNT ?= 20
CORRELATE_THREADS ?= 4

# Sign-off runs, ECO results folders and functional constraints of both
# levels. The database and the extraction default to the ECO stage's own.
CORRELATE_TILE_SIGNOFF ?= build/signoff/$(TILE_CONFIG)
CORRELATE_TILE_ECO ?= $(TILE_ECO)
CORRELATE_TILE_DB ?= $(CORRELATE_TILE_ECO)/6_final.odb
CORRELATE_TILE_SPEF ?= $(CORRELATE_TILE_ECO)/eco.spef
CORRELATE_TILE_SDC ?= $(TILE_SDC_STEM).func.sdc

CORRELATE_TOP_SIGNOFF ?= build/signoff/$(TOP_CONFIG)
CORRELATE_TOP_ECO ?= $(TOP_ECO)
CORRELATE_TOP_DB ?= $(CORRELATE_TOP_ECO)/6_final.odb
CORRELATE_TOP_SPEF ?= $(CORRELATE_TOP_ECO)/eco.spef
CORRELATE_TOP_SDC ?= $(TOP_SDC_STEM).func.sdc
CORRELATE_TOP_TILE_LIB ?= $(TILE_VIEWS)/bkr_tile_SS.lib

# Compare one level: name, sign-off run, database, extraction, constraints,
# block models. The layouts are read as they stand and are no prerequisites,
# so that a check never starts a layout stage.
define correlate_level
	mkdir -p $(CORRELATE_DIR)
	python3 scripts/correlate.py --level bkr_$(1) --facts $(2)/timing/func/SS/sta.tsv --db $(3) --spef $(4) --sdc $(5) \
	  $(foreach lib,$(6),--lib $(lib)) --count $(CORRELATE_COUNT) --work $(CORRELATE_DIR)/$(1) --out $(CORRELATE_DIR)/$(1).txt \
	  --command '$(strip $(call run_layout_script,scripts/correlate.tcl,$(CORRELATE_DIR)/$(1).log))'
endef

.PHONY: correlate-tile correlate-top

# Twenty ends need few threads
correlate-tile correlate-top: THREADS = $(CORRELATE_THREADS)

correlate-tile:
	$(call correlate_level,tile,$(CORRELATE_TILE_SIGNOFF),$(CORRELATE_TILE_DB),$(CORRELATE_TILE_SPEF),$(CORRELATE_TILE_SDC),)

correlate-top:
	$(call correlate_level,top,$(CORRELATE_TOP_SIGNOFF),$(CORRELATE_TOP_DB),$(CORRELATE_TOP_SPEF),$(CORRELATE_TOP_SDC),$(CORRELATE_TOP_TILE_LIB))
