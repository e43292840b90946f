# Clock tree check

CLOCK_DIR ?= build/clock
CLOCK_DEF ?= $(FLOW_DIR)/$(FINAL).def
CLOCK_CORNERS ?= SS FF
CLOCK_MODES ?= func shift
CLOCK_FUNC_SDC ?= $(FLOW_SDC)
CLOCK_SHIFT_SDC ?= constraints/shift.sdc
CLOCK_THREADS ?= 4

# Sign-off's parasitics of the final layout
# Where a release sets CHECK_SPEF_RUN, the clock and neighbour checks read its parasitics/SS.spef and
# FF.spef in place of the flow's extraction; left empty, they extract the layout themselves.
CHECK_SPEF_RUN ?=
CHECK_SPEF = $(if $(CHECK_SPEF_RUN),$(CHECK_SPEF_RUN)/parasitics/FF.spef)

.PHONY: clock-check clock-check-bad clock-bad-layout

# Run the sign-off command's parasitics step on the final layout
ifneq ($(CHECK_SPEF_RUN),)
$(CHECK_SPEF_RUN)/parasitics/FF.spef: $(FLOW_DIR)/$(FINAL).def $(SIGNOFF_CONFIG)
	rm -rf $(CHECK_SPEF_RUN)
	set -o pipefail; signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLOW_ARGS) -D layout=$(FINAL) --only parasitics --out $(CHECK_SPEF_RUN) -j 4 \
	  2>&1 | tee $(CHECK_SPEF_RUN).log
	test -s $(CHECK_SPEF_RUN)/parasitics/SS.spef -a -s $@
endif

# Check the tree at each corner and mode, one run each
clock-check: $(CHECK_SPEF)
	mkdir -p $(CLOCK_DIR)
	status=0; for corner in $(CLOCK_CORNERS); do for mode in $(CLOCK_MODES); do \
	  case $$mode in func) sdc=$(CLOCK_FUNC_SDC) ;; shift) sdc=$(CLOCK_SHIFT_SDC) ;; *) echo "clock-check: no SDC for mode $$mode"; exit 1 ;; esac; \
	  spef=$(if $(CHECK_SPEF_RUN),$(CHECK_SPEF_RUN)/parasitics/$$corner.spef); \
	  log=$(CLOCK_DIR)/clock_$${corner}_$$mode.log; \
	  echo "clock-check: $$corner $$mode ($$sdc)"; \
	  CLOCK_DEF=$(CLOCK_DEF) CLOCK_SDC=$$sdc CLOCK_MODE=$$mode CLOCK_SPEF=$$spef CLOCK_CORNER=$$corner CLOCK_DIR=$(CLOCK_DIR) \
	    NUM_CORES=$(CLOCK_THREADS) $(PNR) -exit -no_splash scripts/clock_tree.tcl > $$log 2>&1 || status=1; \
	  grep -E "^Parasitics:|^Sign-off parasitics:|^corner |^(SS|FF) |^Port registers|^Port register window|slew limit|^MISS" $$log; \
	  tail -1 $$log; \
	  tail -1 $$log | grep -qx "CLOCK PASS" || status=1; \
	done; done; exit $$status

# See the check fail on a flop clocked through a long buffer chain,
# on port registers clocked before the neighbours' window, against the specification's window,
# and on parasitics that are another layout's or missing
clock-check-bad:
	mkdir -p $(CLOCK_DIR)
	! env -u CLOCK_PORT_EARLIEST -u CLOCK_PORT_LATEST -u CLOCK_PORT_MEAN -u CLOCK_SPEF \
	  CLOCK_DEF=tests/cases/clock_long_chain.def CLOCK_SDC=constraints/func.sdc CLOCK_MODE=func CLOCK_CORNER=SS CLOCK_DIR=$(CLOCK_DIR) \
	  NUM_CORES=$(CLOCK_THREADS) $(PNR) -exit -no_splash scripts/clock_tree.tcl > $(CLOCK_DIR)/clock_bad.log 2>&1
	grep "^MISS: core_clk insertion .* at u_late_reg/CLK" $(CLOCK_DIR)/clock_bad.log
	grep "^CLOCK FAIL: core_clk insertion" $(CLOCK_DIR)/clock_bad.log
	@echo "clock_tree failed on the long clock chain, as it should"
	! env -u CLOCK_PORT_EARLIEST -u CLOCK_PORT_LATEST -u CLOCK_PORT_MEAN -u CLOCK_SPEF \
	  CLOCK_DEF=tests/cases/clock_early_ports.def CLOCK_SDC=constraints/func.sdc CLOCK_MODE=func CLOCK_CORNER=SS CLOCK_DIR=$(CLOCK_DIR) \
	  NUM_CORES=$(CLOCK_THREADS) $(PNR) -exit -no_splash scripts/clock_tree.tcl > $(CLOCK_DIR)/clock_bad_ports.log 2>&1
	grep "^Port registers at SS in func mode: 3," $(CLOCK_DIR)/clock_bad_ports.log
	grep "^MISS: .* port registers arrive before 350 ps" $(CLOCK_DIR)/clock_bad_ports.log
	grep "^MISS: port registers' mean arrival .* under 360 ps" $(CLOCK_DIR)/clock_bad_ports.log
	grep -x "CLOCK FAIL: port early, port mean" $(CLOCK_DIR)/clock_bad_ports.log
	@echo "clock_tree failed on the early port registers, as it should"
	CLOCK_CASE_DEF=tests/cases/clock_early_ports.def CLOCK_CASE_SPEF=$(CLOCK_DIR)/clock_early_ports_SS.spef \
	  $(PNR) -exit -no_splash tests/cases/clock_case_spef.tcl > $(CLOCK_DIR)/clock_case_spef.log 2>&1
	test -s $(CLOCK_DIR)/clock_early_ports_SS.spef
	! CLOCK_DEF=tests/cases/clock_long_chain.def CLOCK_SDC=constraints/func.sdc CLOCK_MODE=func CLOCK_CORNER=SS \
	  CLOCK_SPEF=$(CLOCK_DIR)/clock_early_ports_SS.spef CLOCK_DIR=$(CLOCK_DIR) \
	  NUM_CORES=$(CLOCK_THREADS) $(PNR) -exit -no_splash scripts/clock_tree.tcl > $(CLOCK_DIR)/clock_bad_spef.log 2>&1
	grep "^CLOCK FAIL: sign-off parasitics $(CLOCK_DIR)/clock_early_ports_SS.spef: [1-9][0-9]* warnings from the reader .*, [1-9][0-9]* loaded drivers unannotated" \
	  $(CLOCK_DIR)/clock_bad_spef.log
	@echo "clock_tree failed on another layout's parasitics, as it should"
	rm -f $(CLOCK_DIR)/missing_SS.spef
	! CLOCK_DEF=tests/cases/clock_long_chain.def CLOCK_SDC=constraints/func.sdc CLOCK_MODE=func CLOCK_CORNER=SS \
	  CLOCK_SPEF=$(CLOCK_DIR)/missing_SS.spef CLOCK_DIR=$(CLOCK_DIR) \
	  NUM_CORES=$(CLOCK_THREADS) $(PNR) -exit -no_splash scripts/clock_tree.tcl > $(CLOCK_DIR)/clock_bad_no_spef.log 2>&1
	grep -x "CLOCK FAIL: can't read $(CLOCK_DIR)/missing_SS.spef" $(CLOCK_DIR)/clock_bad_no_spef.log
	@echo "clock_tree failed on missing parasitics, as it should"

# Lay out the bad cases again from their netlists
clock-bad-layout: tests/cases/clock_long_chain.v tests/cases/clock_early_ports.v tests/cases/clock_case_layout.tcl
	mkdir -p $(CLOCK_DIR)
	for case in clock_long_chain clock_early_ports; do \
	  CLOCK_CASE=$$case $(PNR) -exit -no_splash tests/cases/clock_case_layout.tcl > $(CLOCK_DIR)/$${case}_layout.log 2>&1 || exit 1; \
	  tail -1 $(CLOCK_DIR)/$${case}_layout.log; \
	done
