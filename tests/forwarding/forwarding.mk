# Hit counts of the forwarding cover properties

# The simulator keeps cover statements but reports no counts, so this run
# builds the testbench in Verilator with its user coverage, runs the
# forwarding case and counts every cover_forward property of every tile.
FORWARDING_DIR ?= build/forwarding
FORWARDING_TEST ?= forwarding
FORWARDING_SEED ?= 1
FORWARDING_TB := tb/bkr_tb.sv
FORWARDING_ICG_MODEL := tests/reset/ICGx1_ASAP7_75t_L.sv

.PHONY: forwarding-cover
forwarding-cover:
	@echo "forwarding: building the testbench with cover counts"
	rm -rf $(FORWARDING_DIR)
	mkdir -p $(FORWARDING_DIR)
	verilator --timing --timescale 1ns/1ps --coverage-user -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	  -Wno-TIMESCALEMOD -Wno-ZERODLY --Mdir $(FORWARDING_DIR)/obj --cc --main --exe --top-module bkr_tb -o bench \
	  --x-initial unique --x-assign unique --output-groups 4 -Irtl -Itb -I. \
	  $(FORWARDING_ICG_MODEL) $(RTL_FILES) $(FORWARDING_TB) > $(FORWARDING_DIR)/build.log 2>&1
	$(MAKE) --no-print-directory -s -C $(FORWARDING_DIR)/obj -f Vbkr_tb.mk -j $(THREADS) OPT_FAST=-O1 > $(FORWARDING_DIR)/compile.log 2>&1
	@echo "forwarding: running case $(FORWARDING_TEST)"
	$(FORWARDING_DIR)/obj/bench +verilator+seed+$(FORWARDING_SEED) +test=$(FORWARDING_TEST) +period_ns=0.941 \
	  +verilator+coverage+file+$(FORWARDING_DIR)/coverage.dat 2>&1 | tee $(FORWARDING_DIR)/sim.log
	grep -q '^BENCH PASS' $(FORWARDING_DIR)/sim.log
	python3 tests/forwarding/cover_counts.py $(FORWARDING_DIR)/coverage.dat | tee $(FORWARDING_DIR)/counts.txt
