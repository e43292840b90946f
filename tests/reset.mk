# Reset bench

RESET_DIR ?= build/reset
RESET_TOP := wels_rte_reset_tb
RESET_FILES := tb/wels_tb_pkg.sv tb/wels_rte_reset_tb.sv
# Each run as test:seed; the random-start runs start the block from a random state drawn from the seed
RESET_RUNS := case_a:1 case_b:2 random_start:3 random_start:4 random_start:5
RESET_RANDOM_TESTS := random_start
RESET_PLUSARGS := +period_ns=0.69
# Simulator options, such as a thread limit, from the command line
RESET_SIM_ARGS ?=

# The configuration copy's core side before its repair (rtl/cfg_core.v of commit 03536a2), on which
# every test must fail
RESET_BAD_DIR := $(RESET_DIR)/bad
RESET_BAD_RUNS := case_a:1 case_b:2 random_start:3
RESET_BAD_CORE := tests/cases/cfg_core_before_repair.v
RESET_BAD_RTL = $(patsubst rtl/cfg_core.v,$(RESET_BAD_CORE),$(RTL))

.PHONY: reset-verilator

# The same runs in Verilator; a random-start run draws every register from its seed
VERILATOR ?= verilator
RESET_VL_ARGS := --binary --timing --top-module $(RESET_TOP) -Wno-fatal --timescale 1ns/1ps -j 4 --x-initial unique -Itb

reset-verilator: $(RTL) $(MODEL_FILES) $(RESET_FILES)
	mkdir -p $(RESET_DIR)/vl
	$(VERILATOR) $(RESET_VL_ARGS) -Mdir $(RESET_DIR)/vl/obj $(RESET_FILES) $(RTL) $(MODEL_FILES) > $(RESET_DIR)/vl/build.log 2>&1
	status=0; for run in $(RESET_RUNS); do \
	  test=$${run%%:*}; seed=$${run##*:}; log=$(RESET_DIR)/vl/$$test.$$seed.log; start=; \
	  case " $(RESET_RANDOM_TESTS) " in *" $$test "*) start="+verilator+rand+reset+2 +verilator+seed+$$seed";; esac; \
	  $(RESET_DIR)/vl/obj/V$(RESET_TOP) $$start +test=$$test +seed=$$seed $(RESET_PLUSARGS) > $$log 2>&1 || status=1; \
	  echo "reset-verilator: $$test seed $$seed: $$(grep -m1 -E '^BENCH (PASS|FAIL)' $$log)"; \
	  grep -qx "BENCH PASS" $$log && ! grep -q "^BENCH FAIL" $$log || status=1; \
	done; exit $$status
