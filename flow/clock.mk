# Clock tree check

CLOCK_DIR ?= build/clock
CLOCK_DEF ?= $(FLOW_DIR)/$(FINAL).def
CLOCK_CORNERS ?= SS FF
CLOCK_MODES ?= func shift
CLOCK_THREADS ?= 4

.PHONY: clock-check clock-check-bad clock-bad-layout

# Check the tree at each corner and mode, one run each
clock-check:
	mkdir -p $(CLOCK_DIR)
	status=0; for corner in $(CLOCK_CORNERS); do for mode in $(CLOCK_MODES); do \
	  log=$(CLOCK_DIR)/clock_$${corner}_$$mode.log; \
	  echo "clock-check: $$corner $$mode"; \
	  CLOCK_DEF=$(CLOCK_DEF) CLOCK_SDC=constraints/$$mode.sdc CLOCK_CORNER=$$corner CLOCK_DIR=$(CLOCK_DIR) \
	    NUM_CORES=$(CLOCK_THREADS) $(PNR) -exit -no_splash scripts/clock_tree.tcl > $$log 2>&1 || status=1; \
	  grep -E "^corner |^(SS|FF) |^Port registers|^Port register window|slew limit|^MISS" $$log; \
	  tail -1 $$log; \
	  tail -1 $$log | grep -qx "CLOCK PASS" || status=1; \
	done; done; exit $$status

# See the check fail on a flop clocked through a long buffer chain
# and on port registers clocked before the neighbours' window, against the specification's window
clock-check-bad:
	mkdir -p $(CLOCK_DIR)
	! env -u CLOCK_PORT_EARLIEST -u CLOCK_PORT_LATEST -u CLOCK_PORT_MEAN \
	  CLOCK_DEF=tests/cases/clock_long_chain.def CLOCK_SDC=constraints/func.sdc CLOCK_CORNER=SS CLOCK_DIR=$(CLOCK_DIR) \
	  NUM_CORES=$(CLOCK_THREADS) $(PNR) -exit -no_splash scripts/clock_tree.tcl > $(CLOCK_DIR)/clock_bad.log 2>&1
	grep "^MISS: core_clk insertion .* at u_late_reg/CLK" $(CLOCK_DIR)/clock_bad.log
	grep "^CLOCK FAIL: core_clk insertion" $(CLOCK_DIR)/clock_bad.log
	@echo "clock_tree failed on the long clock chain, as it should"
	! env -u CLOCK_PORT_EARLIEST -u CLOCK_PORT_LATEST -u CLOCK_PORT_MEAN \
	  CLOCK_DEF=tests/cases/clock_early_ports.def CLOCK_SDC=constraints/func.sdc CLOCK_CORNER=SS CLOCK_DIR=$(CLOCK_DIR) \
	  NUM_CORES=$(CLOCK_THREADS) $(PNR) -exit -no_splash scripts/clock_tree.tcl > $(CLOCK_DIR)/clock_bad_ports.log 2>&1
	grep "^Port registers at SS in func mode: 3," $(CLOCK_DIR)/clock_bad_ports.log
	grep "^MISS: .* port registers arrive before 350 ps" $(CLOCK_DIR)/clock_bad_ports.log
	grep "^MISS: port registers' mean arrival .* under 360 ps" $(CLOCK_DIR)/clock_bad_ports.log
	grep -x "CLOCK FAIL: port early, port mean" $(CLOCK_DIR)/clock_bad_ports.log
	@echo "clock_tree failed on the early port registers, as it should"

# Lay out the bad cases again from their netlists
clock-bad-layout: tests/cases/clock_long_chain.v tests/cases/clock_early_ports.v tests/cases/clock_case_layout.tcl
	mkdir -p $(CLOCK_DIR)
	for case in clock_long_chain clock_early_ports; do \
	  CLOCK_CASE=$$case $(PNR) -exit -no_splash tests/cases/clock_case_layout.tcl > $(CLOCK_DIR)/$${case}_layout.log 2>&1 || exit 1; \
	  tail -1 $(CLOCK_DIR)/$${case}_layout.log; \
	done
