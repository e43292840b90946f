# Check from the neighbours' launch

NEIGHBOUR_DIR ?= build/neighbour
NEIGHBOUR_DEF ?= $(FLOW_DIR)/$(FINAL).def
NEIGHBOUR_CORNERS ?= SS FF
NEIGHBOUR_FUNC_SDC ?= $(FLOW_SDC)
NEIGHBOUR_THREADS ?= 4

.PHONY: neighbour-check neighbour-check-bad

# Time the fc_, tcp_ and fs_ ports from and to the neighbours' flops at each corner, one run each
# CHECK_SPEF_RUN, where the release sets it, gives sign-off's parasitics of the layout.
neighbour-check: $(NEIGHBOUR_DEF) scripts/neighbour_launch.tcl $(NEIGHBOUR_FUNC_SDC) $(CHECK_SPEF)
	mkdir -p $(NEIGHBOUR_DIR)
	status=0; for corner in $(NEIGHBOUR_CORNERS); do \
	  spef=$(if $(CHECK_SPEF_RUN),$(CHECK_SPEF_RUN)/parasitics/$$corner.spef); \
	  log=$(NEIGHBOUR_DIR)/neighbour_$$corner.log; \
	  echo "neighbour-check: $$corner"; \
	  NEIGHBOUR_DEF=$(NEIGHBOUR_DEF) NEIGHBOUR_FUNC_SDC=$(NEIGHBOUR_FUNC_SDC) NEIGHBOUR_SPEF=$$spef NEIGHBOUR_CORNER=$$corner \
	    NUM_CORES=$(NEIGHBOUR_THREADS) $(PNR) -exit -no_splash scripts/neighbour_launch.tcl > $$log 2>&1 || status=1; \
	  grep -E "^Parasitics:|^Sign-off parasitics:|^Neighbour flops|^corner |^(SS|FF) |^MISS|^Read:" $$log; \
	  tail -1 $$log; \
	  tail -1 $$log | grep -qx "NEIGHBOUR PASS" || status=1; \
	done; exit $$status

# See the check fail on the layout with 120 ps of setup uncertainty on the core clock, which the paths
# from and to the neighbours cannot meet, and on missing sign-off parasitics
neighbour-check-bad: $(NEIGHBOUR_DEF) scripts/neighbour_launch.tcl tests/cases/route_tight_clock.sdc $(CHECK_SPEF)
	mkdir -p $(NEIGHBOUR_DIR)
	! NEIGHBOUR_DEF=$(NEIGHBOUR_DEF) NEIGHBOUR_FUNC_SDC=tests/cases/route_tight_clock.sdc NEIGHBOUR_CORNER=SS \
	  NEIGHBOUR_SPEF=$(if $(CHECK_SPEF_RUN),$(CHECK_SPEF_RUN)/parasitics/SS.spef) NUM_CORES=$(NEIGHBOUR_THREADS) \
	  $(PNR) -exit -no_splash scripts/neighbour_launch.tcl > $(NEIGHBOUR_DIR)/neighbour_bad.log 2>&1
	grep -E "^SS +tcp_ +input +setup +-[0-9.]+ " $(NEIGHBOUR_DIR)/neighbour_bad.log
	grep "^MISS: tcp_ input setup -" $(NEIGHBOUR_DIR)/neighbour_bad.log
	grep "^NEIGHBOUR FAIL: " $(NEIGHBOUR_DIR)/neighbour_bad.log
	@echo "neighbour_launch failed on the tightened clock, as it should"
	rm -f $(NEIGHBOUR_DIR)/missing_SS.spef
	! NEIGHBOUR_DEF=$(NEIGHBOUR_DEF) NEIGHBOUR_FUNC_SDC=$(NEIGHBOUR_FUNC_SDC) NEIGHBOUR_SPEF=$(NEIGHBOUR_DIR)/missing_SS.spef \
	  NEIGHBOUR_CORNER=SS NUM_CORES=$(NEIGHBOUR_THREADS) \
	  $(PNR) -exit -no_splash scripts/neighbour_launch.tcl > $(NEIGHBOUR_DIR)/neighbour_bad_no_spef.log 2>&1
	grep -x "NEIGHBOUR FAIL: can't read $(NEIGHBOUR_DIR)/missing_SS.spef" $(NEIGHBOUR_DIR)/neighbour_bad_no_spef.log
	@echo "neighbour_launch failed on missing parasitics, as it should"
