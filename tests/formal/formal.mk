# Formal proofs of the mutation survivors

FORMAL_DIR ?= build/formal
FORMAL_PROOFS := buffer0_even_row port3_not_column0 fifo_radius_limit overwrite_only_far near_lock_clear

# A broken copy for each proof is given by the RTL file, the edit and a depth
# that reaches the counterexample from reset.
FAULT_FILE_buffer0_even_row := rtl/bkr_tile.sv
FAULT_EDIT_buffer0_even_row := s/fill <= 1'b0;/fill <= 1'b1;/
FAULT_DEPTH_buffer0_even_row := 16
FAULT_FILE_port3_not_column0 := rtl/bkr_slice_buffer.sv
FAULT_EDIT_port3_not_column0 := s/DX_SQUARED = (column - OWN_COLUMN) \* (column - OWN_COLUMN);/DX_SQUARED = 0;/
FAULT_DEPTH_port3_not_column0 := 50
FAULT_FILE_fifo_radius_limit := rtl/bkr_coc_front_end.sv
FAULT_EDIT_fifo_radius_limit := s/(scaled > 12'd5) ? 3'd5/(scaled > 12'd7) ? 3'd7/
FAULT_DEPTH_fifo_radius_limit := 20
FAULT_FILE_overwrite_only_far := rtl/bkr_tap_unit.sv
FAULT_EDIT_overwrite_only_far := s/own_pair && !near && radius/own_pair \&\& radius/
FAULT_DEPTH_overwrite_only_far := 12
FAULT_FILE_near_lock_clear := rtl/bkr_accum_rf.sv
FAULT_EDIT_near_lock_clear := s/{operand\[LOCK\] | update_overwrite\[q\],/{operand[LOCK] | update_overwrite[q] | update_near[q],/
FAULT_DEPTH_near_lock_clear := 12

# Bench with the property checkers bound in
BENCH_PROPERTIES_DIR := $(FORMAL_DIR)/bench
BENCH_PROPERTIES_FILES := tests/formal/bkr_tile_properties.sv tests/formal/bkr_scheduler_properties.sv \
  tests/formal/bkr_tap_unit_properties.sv tests/formal/bkr_accum_rf_properties.sv
BENCH_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/bkr_top.json"))["files"]))')
BENCH_TB_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/bkr_top.json"))["bench"]["files"]))')
BENCH_ICG_MODEL := tests/reset/ICGx1_ASAP7_75t_L.sv
BENCH_PROPERTIES_JOBS ?= 6

.PHONY: prove prove-fault bench-properties

# Run every proof and report each property
prove:
	@mkdir -p $(FORMAL_DIR)
	@failed=0; \
	for proof in $(FORMAL_PROOFS); do \
	  echo "formal: proving $$proof"; \
	  start=$$(date +%s); \
	  sby -f tests/formal/$$proof.sby -d $(FORMAL_DIR)/$$proof > $(FORMAL_DIR)/$$proof.log 2>&1 || true; \
	  status=$$(cut -d' ' -f1 $(FORMAL_DIR)/$$proof/status 2>/dev/null || true); \
	  seconds=$$(( $$(date +%s) - start )); \
	  if [ "$$status" = PASS ] && grep -q 'successful proof by k-induction' $(FORMAL_DIR)/$$proof.log; then \
	    echo "$$proof: PROVED ($$seconds s)"; \
	  else \
	    echo "$$proof: FAILED (status $${status:-none}, see $(FORMAL_DIR)/$$proof.log)"; \
	    failed=1; \
	  fi; \
	done; \
	exit $$failed

# Run each proof on a broken copy of one RTL file, where it must fail
prove-fault:
	@mkdir -p $(FORMAL_DIR)/fault
	@unexpected=0; \
	$(foreach proof,$(FORMAL_PROOFS), \
	  echo "formal: breaking $(notdir $(FAULT_FILE_$(proof))) for $(proof)"; \
	  mkdir -p $(FORMAL_DIR)/fault/$(proof); \
	  copy=$(FORMAL_DIR)/fault/$(proof)/$(notdir $(FAULT_FILE_$(proof))); \
	  sed "$(FAULT_EDIT_$(proof))" $(FAULT_FILE_$(proof)) > $$copy; \
	  if cmp -s $(FAULT_FILE_$(proof)) $$copy; then \
	    echo "$(proof): FAULT NOT APPLIED"; unexpected=1; \
	  else \
	    sed -e "s#^$(FAULT_FILE_$(proof))\$$#$$copy#" -e "s/^depth .*/depth $(FAULT_DEPTH_$(proof))/" \
	      tests/formal/$(proof).sby > $(FORMAL_DIR)/fault/$(proof).sby; \
	    sby -f $(FORMAL_DIR)/fault/$(proof).sby -d $(FORMAL_DIR)/fault/$(proof)/run > $(FORMAL_DIR)/fault/$(proof).log 2>&1 || true; \
	    status=$$(cut -d' ' -f1 $(FORMAL_DIR)/fault/$(proof)/run/status 2>/dev/null || true); \
	    assertion=$$(grep -m1 -o 'failed assertion [^ ]*' $(FORMAL_DIR)/fault/$(proof).log | cut -d' ' -f3 || true); \
	    if [ "$$status" = FAIL ]; then \
	      echo "$(proof): FAILED as expected ($$assertion)"; \
	    else \
	      echo "$(proof): UNEXPECTED status $${status:-none}, see $(FORMAL_DIR)/fault/$(proof).log"; unexpected=1; \
	    fi; \
	  fi;) \
	exit $$unexpected

# Build the bench with the checkers bound in and run every case
bench-properties:
	@echo "bench-properties: building the testbench with the property checkers"
	rm -rf $(BENCH_PROPERTIES_DIR)
	mkdir -p $(BENCH_PROPERTIES_DIR)
	verilator --binary --timing --assert --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
	  --x-initial unique --x-assign unique -j $(BENCH_PROPERTIES_JOBS) --Mdir $(BENCH_PROPERTIES_DIR)/obj --top-module bkr_tb -o bench -Irtl -Itb -I. \
	  $(BENCH_ICG_MODEL) $(BENCH_RTL_FILES) $(BENCH_TB_FILES) $(BENCH_PROPERTIES_FILES) \
	  > $(BENCH_PROPERTIES_DIR)/build.log 2>&1 || { tail -20 $(BENCH_PROPERTIES_DIR)/build.log; exit 1; }
	@failed=0; index=0; \
	python3 -c 'import json; print("\n".join(json.load(open("designs/bkr_top.json"))["bench"]["plusargs"]))' \
	  > $(BENCH_PROPERTIES_DIR)/plusargs.txt; \
	while read -r plusargs; do \
	  index=$$((index + 1)); \
	  log=$(BENCH_PROPERTIES_DIR)/run_$$index.log; \
	  echo "bench-properties: running $$plusargs"; \
	  timeout 900 $(BENCH_PROPERTIES_DIR)/obj/bench $$plusargs +period_ns=0.941 > $$log 2>&1 < /dev/null || true; \
	  if grep -q '%Error' $$log; then \
	    echo "bench-properties: $$plusargs stopped on an error, see $$log"; failed=1; \
	  elif ! grep -q '^BENCH PASS' $$log; then \
	    echo "bench-properties: $$plusargs did not pass, see $$log"; failed=1; \
	  else \
	    echo "bench-properties: $$plusargs passed"; \
	  fi; \
	done < $(BENCH_PROPERTIES_DIR)/plusargs.txt; \
	exit $$failed
