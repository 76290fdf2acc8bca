# SLVT fault of the floorplan check

FLOORPLAN_FAULT_DEF ?= $(BUILD)/bkr_tile/bkr_tile.final.def
FLOORPLAN_FAULT_DIR ?= $(BUILD)/floorplan_fault
FLOORPLAN_FAULT_SHARE ?= 0.35

.PHONY: check-floorplan-slvt-fault

# The routed DEF is read as it stands and is not a prerequisite, so that the
# fault never starts a layout stage. The target passes only when the check
# fails on the copy, and on its SLVT line alone.
check-floorplan-slvt-fault:
	@test -f $(FLOORPLAN_FAULT_DEF) || { echo "floorplan fault: ERROR missing $(FLOORPLAN_FAULT_DEF)"; exit 1; }
	rm -rf $(FLOORPLAN_FAULT_DIR)
	python3 scripts/floorplan_fault.py --def $(FLOORPLAN_FAULT_DEF) --share $(FLOORPLAN_FAULT_SHARE) \
	  --out $(FLOORPLAN_FAULT_DIR)/bkr_tile.slvt.def
	status=0; python3 scripts/check_floorplan.py --def $(FLOORPLAN_FAULT_DIR)/bkr_tile.slvt.def --config flow/tile/config.mk \
	  > $(FLOORPLAN_FAULT_DIR)/check.log 2>&1 || status=$$?; \
	cat $(FLOORPLAN_FAULT_DIR)/check.log; \
	if [ $$status -eq 1 ] && grep -q '^FAIL  threshold  *SLVT ' $(FLOORPLAN_FAULT_DIR)/check.log \
	  && [ $$(grep -c '^FAIL ' $(FLOORPLAN_FAULT_DIR)/check.log) -eq 1 ]; then \
	  echo "floorplan fault: PASS, the check fails the SLVT copy on its threshold line"; \
	else \
	  echo "floorplan fault: FAIL, the check did not fail the SLVT copy on its threshold line alone (status $$status)"; exit 1; \
	fi
