# Reset bench in the simulator

.PHONY: reset-bench reset-bench-bad

# Every run on the RTL, a log each
# A random-start run puts the block alone in two states, each register drawn from the run's seed.
reset-bench: $(RTL) $(MODEL_FILES) $(RESET_FILES)
	mkdir -p $(RESET_DIR)
	status=0; for run in $(RESET_RUNS); do \
	  test=$${run%%:*}; seed=$${run##*:}; log=$(RESET_DIR)/$$test.$$seed.log; start=; \
	  case " $(RESET_RANDOM_TESTS) " in *" $$test "*) start="--two-state=random:$$seed --two-state-module $(TOP)";; esac; \
	  begin=$$(date +%s%N); \
	  $(SIM) sim $(RESET_SIM_ARGS) $$start $(abspath $(RTL) $(MODEL_FILES) $(RESET_FILES)) --top $(RESET_TOP) \
	    +test=$$test +seed=$$seed $(RESET_PLUSARGS) > $$log 2>&1 || status=1; \
	  echo "reset-bench: $$test seed $$seed: $$(tail -1 $$log) ($$(( ($$(date +%s%N) - begin) / 1000000 )) ms)"; \
	  tail -1 $$log | grep -qx "BENCH PASS" || status=1; \
	done; exit $$status

# The same bench on the configuration copy's core side before its repair, where every test must fail
reset-bench-bad: $(RESET_BAD_CORE) $(RTL) $(MODEL_FILES) $(RESET_FILES)
	mkdir -p $(RESET_BAD_DIR)
	status=0; for run in $(RESET_BAD_RUNS); do \
	  test=$${run%%:*}; seed=$${run##*:}; log=$(RESET_BAD_DIR)/$$test.$$seed.log; start=; \
	  case " $(RESET_RANDOM_TESTS) " in *" $$test "*) start="--two-state=random:$$seed --two-state-module $(TOP)";; esac; \
	  $(SIM) sim $(RESET_SIM_ARGS) $$start $$(realpath $(RESET_BAD_RTL)) $(abspath $(MODEL_FILES) $(RESET_FILES)) \
	    --top $(RESET_TOP) +test=$$test +seed=$$seed $(RESET_PLUSARGS) > $$log 2>&1; \
	  if grep -q "^BENCH FAIL" $$log && ! tail -1 $$log | grep -qx "BENCH PASS"; then \
	    echo "reset-bench: $$test seed $$seed fails before the repair, as it should: $$(grep -m1 '^BENCH FAIL' $$log)"; \
	  else \
	    echo "reset-bench: $$test seed $$seed passes before the repair"; status=1; \
	  fi; \
	done; exit $$status
