# Formal proofs of the mutation survivors

FORMAL_DIR ?= build/formal
FORMAL_PROOFS := buffer0_even_row port3_not_column0 fifo_radius_limit overwrite_only_far near_lock_clear \
  buffer0_issue_even load_after_own_beat drain_not_written written_read_discarded drain_gate_idle \
  release_count_exit buffer1_free_early buffer_read_not_written
FORMAL_EQUIVALENCES := magnitude_sign_bit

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
FAULT_FILE_buffer0_issue_even := rtl/bkr_slice_buffer.sv
FAULT_EDIT_buffer0_issue_even := s/.enable      (write),/.enable      (write || free),/
FAULT_DEPTH_buffer0_issue_even := 90
FAULT_FILE_load_after_own_beat := rtl/bkr_lane_scheduler.sv
FAULT_EDIT_load_after_own_beat := s/assign load = (!row_active || done) \&\& buffer_full\[load_buffer\];/assign load = (!row_active || done) \&\& buffer_full == 2'b11;/
FAULT_DEPTH_load_after_own_beat := 90
FAULT_FILE_drain_not_written := rtl/bkr_lane_scheduler.sv
FAULT_EDIT_drain_not_written := s/DRAIN_DISTANCE = 10;/DRAIN_DISTANCE = 0;/; s/ \&\& !waiting\[out_row\];/;/
FAULT_DEPTH_drain_not_written := 110
FAULT_FILE_written_read_discarded := rtl/bkr_accum_rf.sv
FAULT_EDIT_written_read_discarded := s/assign forwarded = |match;/assign forwarded = |match[2:0];/
FAULT_DEPTH_written_read_discarded := 8
FAULT_FILE_drain_gate_idle := rtl/bkr_accum_rf.sv
FAULT_EDIT_drain_gate_idle := s/drain_dirty <= drain_read;/drain_dirty <= 1'b0;/
FAULT_DEPTH_drain_gate_idle := 16
FAULT_FILE_release_count_exit := rtl/bkr_config_fetch.sv
FAULT_EDIT_release_count_exit := s/if (!ack_sync \&\& check_count == 2'd2) begin/if (!ack_sync \&\& check_count == 2'd3) begin/
FAULT_DEPTH_release_count_exit := 40
FAULT_FILE_buffer1_free_early := rtl/bkr_tile.sv
FAULT_EDIT_buffer1_free_early := s/\.free         (buffer_free\[buffer\])/.free         (buffer_free[0])/
FAULT_DEPTH_buffer1_free_early := 80
FAULT_FILE_buffer_read_not_written := rtl/bkr_lane_scheduler.sv
FAULT_EDIT_buffer_read_not_written := s/issue_buffer <= current;/issue_buffer <= !current;/
FAULT_DEPTH_buffer_read_not_written := 80

# An equivalence compares one RTL file with an edited copy of it. Its fault
# edit gives a copy that must differ.
EQUIVALENCE_FILE_magnitude_sign_bit := rtl/bkr_slice_buffer.sv
EQUIVALENCE_EDIT_magnitude_sign_bit := s/assign magnitude = distance < 0 ?/assign magnitude = (out_row == 6 ? distance ^ 7'sd8 : distance) < 0 ?/
FAULT_EDIT_magnitude_sign_bit := s/assign magnitude = distance < 0 ?/assign magnitude = (out_row == 6 ? distance ^ 7'sh40 : distance) < 0 ?/

# Compare the RTL file of equivalence $(1) with a copy edited by $(2) in
# folder $(3), and set verdict
define run_equivalence
mkdir -p $(3); \
copy=$(3)/$(notdir $(EQUIVALENCE_FILE_$(1))); \
sed "$(2)" $(EQUIVALENCE_FILE_$(1)) > $$copy; \
if cmp -s $(EQUIVALENCE_FILE_$(1)) $$copy; then \
  verdict=unedited; \
else \
  EQUIVALENCE_GATE=$$copy yosys -q -l $(3).log -c tests/formal/$(1).tcl > /dev/null 2>&1 || true; \
  if grep -q 'Equivalence successfully proven' $(3).log; then \
    verdict=equivalent; \
  elif grep -q 'unproven [$$]equiv cells' $(3).log; then \
    verdict=different; \
  else \
    verdict=error; \
  fi; \
fi;
endef

# Bench with the property checkers bound in
BENCH_PROPERTIES_DIR := $(FORMAL_DIR)/bench
BENCH_PROPERTIES_FILES := tests/formal/bkr_tile_properties.sv tests/formal/bkr_scheduler_properties.sv \
  tests/formal/bkr_tap_unit_properties.sv tests/formal/bkr_accum_rf_properties.sv \
  tests/formal/bkr_tile_issue_properties.sv tests/formal/bkr_tile_load_properties.sv \
  tests/formal/bkr_tile_drain_properties.sv tests/formal/bkr_accum_rf_read_properties.sv \
  tests/formal/bkr_accum_rf_drain_properties.sv tests/formal/bkr_config_fetch_properties.sv \
  tests/formal/bkr_tile_free_properties.sv tests/formal/bkr_tile_write_properties.sv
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
	$(foreach proof,$(FORMAL_EQUIVALENCES), \
	  echo "formal: comparing $(notdir $(EQUIVALENCE_FILE_$(proof))) for $(proof)"; \
	  start=$$(date +%s); \
	  $(call run_equivalence,$(proof),$(EQUIVALENCE_EDIT_$(proof)),$(FORMAL_DIR)/$(proof)) \
	  seconds=$$(( $$(date +%s) - start )); \
	  if [ "$$verdict" = equivalent ]; then \
	    echo "$(proof): PROVED ($$seconds s)"; \
	  else \
	    echo "$(proof): FAILED ($$verdict, see $(FORMAL_DIR)/$(proof).log)"; failed=1; \
	  fi;) \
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
	$(foreach proof,$(FORMAL_EQUIVALENCES), \
	  echo "formal: breaking $(notdir $(EQUIVALENCE_FILE_$(proof))) for $(proof)"; \
	  $(call run_equivalence,$(proof),$(FAULT_EDIT_$(proof)),$(FORMAL_DIR)/fault/$(proof)) \
	  if [ "$$verdict" = different ]; then \
	    echo "$(proof): FAILED as expected ($$(grep -m1 -o 'Unproven [$$]equiv [^ ]* [^ ]*' $(FORMAL_DIR)/fault/$(proof).log | cut -d' ' -f4))"; \
	  else \
	    echo "$(proof): UNEXPECTED verdict $$verdict, see $(FORMAL_DIR)/fault/$(proof).log"; unexpected=1; \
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
