# Scan shift simulation of the placed netlists

include tools/scan_sim.mk

SCAN_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SCAN_SEED ?= 1
SCAN_SIM_DIR ?= $(BUILD)/scan
SCAN_TILE_NETLIST ?= $(BUILD)/bkr_tile/bkr_tile.place.v
SCAN_TOP_NETLIST ?= $(BUILD)/bkr_top/bkr_top.place.v

# Trace the chains, simulate the shift and compare: folder, top, clocks, netlists
define scan_shift
	@echo "scan: tracing the chains of $(2)"
	python3 tests/scan/scan_shift.py prepare --top $(2) --clocks $(3) $(foreach netlist,$(4),--netlist $(netlist)) \
	  --models $(SCAN_MODELS) --out $(1) --seed $(SCAN_SEED)
	@echo "scan: simulating the shift of $(2)"
	$(call simulate_scan,$(1))
	@echo "scan: comparing the scan outputs of $(2)"
	python3 tests/scan/scan_shift.py check --out $(1) --log $(1)/sim.log
endef

.PHONY: scan-sim-tile scan-sim-top
scan-sim-tile: $(SCAN_TILE_NETLIST)
	$(call scan_shift,$(SCAN_SIM_DIR)/sim_tile,bkr_tile,core_clk,$(SCAN_TILE_NETLIST))

scan-sim-top: $(SCAN_TOP_NETLIST) $(SCAN_TILE_NETLIST)
	$(call scan_shift,$(SCAN_SIM_DIR)/sim_top,bkr_top,core_clk ring_clk,$(SCAN_TOP_NETLIST) $(SCAN_TILE_NETLIST))
