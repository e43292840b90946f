# Directed bench and its mutants

DIRECTED_DIR ?= build/directed
DIRECTED_TOP := wels_rte_directed_tb
DIRECTED_FILES := tb/wels_tb_pkg.sv tb/wels_rte_directed_tb.sv
DIRECTED_RUNS := snapshot_reset:1 bank_share:2 queue_depth:3 queue_full:4 seq_hold:5 busy_credit:6
DIRECTED_PERIODS := 0.69 0.666
# Each mutant with the run that must fail on it
DIRECTED_MUTANTS := 99:snapshot_reset 100:bank_share 94:queue_depth 104:queue_full 1:seq_hold 22:busy_credit
# Simulator options, such as a thread limit, from the command line
DIRECTED_SIM_ARGS ?=

.PHONY: directed-verilator directed-verilator-mutants

# The same runs in Verilator, as the sign-off command builds them
VERILATOR ?= verilator
DIRECTED_VL_ARGS := --binary --timing --top-module $(DIRECTED_TOP) -Wno-fatal --timescale 1ns/1ps -j 4 -Itb

directed-verilator: $(RTL) $(MODEL_FILES) $(DIRECTED_FILES)
	mkdir -p $(DIRECTED_DIR)/vl
	$(VERILATOR) $(DIRECTED_VL_ARGS) -Mdir $(DIRECTED_DIR)/vl/clean $(DIRECTED_FILES) $(RTL) $(MODEL_FILES) > $(DIRECTED_DIR)/vl/clean.build.log 2>&1
	status=0; for run in $(DIRECTED_RUNS); do for period in $(DIRECTED_PERIODS); do \
	  test=$${run%%:*}; seed=$${run##*:}; log=$(DIRECTED_DIR)/vl/$$test.$$period.log; \
	  $(DIRECTED_DIR)/vl/clean/V$(DIRECTED_TOP) +test=$$test +seed=$$seed +period_ns=$$period > $$log 2>&1 || status=1; \
	  echo "directed-verilator: $$test at $$period ns: $$(grep -m1 -E '^BENCH (PASS|FAIL)' $$log)"; \
	  grep -qx "BENCH PASS" $$log && ! grep -q "^BENCH FAIL" $$log || status=1; \
	done; done; exit $$status

directed-verilator-mutants: $(RTL) $(MODEL_FILES) $(DIRECTED_FILES) tests/mutants/apply.sh
	tests/mutants/apply.sh $(DIRECTED_DIR) $(foreach m,$(DIRECTED_MUTANTS),$(firstword $(subst :, ,$(m)))) > /dev/null
	status=0; for pair in $(DIRECTED_MUTANTS); do \
	  number=$${pair%%:*}; test=$${pair##*:}; dir=$(DIRECTED_DIR)/mut$$number; \
	  files=$$(echo "$(RTL)" | sed "s#rtl/#$$dir/rtl/#g"); \
	  $(VERILATOR) $(DIRECTED_VL_ARGS) -Mdir $$dir/vl $(DIRECTED_FILES) $$files $(MODEL_FILES) > $$dir/vl.build.log 2>&1 || status=1; \
	  $$dir/vl/V$(DIRECTED_TOP) +test=$$test +seed=1 +period_ns=0.69 > $$dir/$$test.vl.log 2>&1; \
	  if grep -q "^BENCH FAIL" $$dir/$$test.vl.log; then \
	    echo "directed-verilator: mutant $$number fails $$test, as it should: $$(grep -m1 '^BENCH FAIL' $$dir/$$test.vl.log)"; \
	  else \
	    echo "directed-verilator: mutant $$number passes $$test"; status=1; \
	  fi; \
	done; exit $$status
