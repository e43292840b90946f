# Directed bench in the simulator

.PHONY: directed directed-mutants

# Every run on the RTL at both core periods, a log each
directed: $(RTL) $(MODEL_FILES) $(DIRECTED_FILES)
	mkdir -p $(DIRECTED_DIR)/sim
	status=0; for run in $(DIRECTED_RUNS); do for period in $(DIRECTED_PERIODS); do \
	  test=$${run%%:*}; seed=$${run##*:}; log=$(DIRECTED_DIR)/sim/$$test.$$period.log; \
	  start=$$(date +%s%N); \
	  $(SIM) sim $(DIRECTED_SIM_ARGS) $(abspath $(RTL) $(MODEL_FILES) $(DIRECTED_FILES)) --top $(DIRECTED_TOP) \
	    +test=$$test +seed=$$seed +period_ns=$$period > $$log 2>&1 || status=1; \
	  echo "directed: $$test at $$period ns: $$(tail -1 $$log) ($$(( ($$(date +%s%N) - start) / 1000000 )) ms)"; \
	  tail -1 $$log | grep -qx "BENCH PASS" || status=1; \
	done; done; exit $$status

# Each mutant on a copy of the RTL, where its run must fail
directed-mutants: $(RTL) $(MODEL_FILES) $(DIRECTED_FILES) tests/mutants/apply.sh
	tests/mutants/apply.sh $(DIRECTED_DIR) $(foreach m,$(DIRECTED_MUTANTS),$(firstword $(subst :, ,$(m)))) > /dev/null
	status=0; for pair in $(DIRECTED_MUTANTS); do \
	  number=$${pair%%:*}; test=$${pair##*:}; log=$(DIRECTED_DIR)/mut$$number/$$test.log; \
	  files=$$(echo "$(RTL)" | sed "s#rtl/#$(DIRECTED_DIR)/mut$$number/rtl/#g"); \
	  $(SIM) sim $(DIRECTED_SIM_ARGS) $$(realpath $$files) $(abspath $(MODEL_FILES) $(DIRECTED_FILES)) --top $(DIRECTED_TOP) \
	    +test=$$test +seed=1 +period_ns=0.69 > $$log 2>&1; \
	  if grep -q "^BENCH FAIL" $$log && ! tail -1 $$log | grep -qx "BENCH PASS"; then \
	    echo "directed: mutant $$number fails $$test, as it should: $$(grep -m1 '^BENCH FAIL' $$log)"; \
	  else \
	    echo "directed: mutant $$number passes $$test"; status=1; \
	  fi; \
	done; exit $$status
