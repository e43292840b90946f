# Power and hold buffer split of the final layout

# A sign-off run's folder gives the workload's activity and the parasitics of each corner
MEASURE_RUN ?= build/signoff/$(SIGNOFF_NAME)
MEASURE_DIR = $(FLOW_DIR)/measure

.PHONY: power-split hold-split

power-split: $(FLOW_DIR)/$(FINAL).odb scripts/power_split.tcl $(FLOW_SDC)
	mkdir -p $(MEASURE_DIR)
	set -o pipefail; SPLIT_DEF=$(FLOW_DIR)/$(FINAL).def SPLIT_SPEF=$(MEASURE_RUN)/parasitics/TT.spef SPLIT_SDC=$(FLOW_SDC) \
	  SPLIT_ACTIVITY=$(MEASURE_RUN)/activity/activity.tcl SPLIT_OUT=$(MEASURE_DIR)/power_split.tsv \
	  NUM_CORES=$(FLOW_THREADS) $(PNR) -exit -no_splash scripts/power_split.tcl 2>&1 | tee $(MEASURE_DIR)/power_split.log \
	  | grep -vE "^\[(WARNING|INFO)|^read "
	tail -1 $(MEASURE_DIR)/power_split.log | grep -qx "SPLIT DONE"

hold-split: $(FLOW_DIR)/$(FINAL).odb scripts/hold_split.tcl
	mkdir -p $(MEASURE_DIR)
	set -o pipefail; HOLD_DEF=$(FLOW_DIR)/$(FINAL).def HOLD_SPEF=$(MEASURE_RUN)/parasitics/FF.spef HOLD_CORNER=FF \
	  NUM_CORES=$(FLOW_THREADS) $(PNR) -exit -no_splash scripts/hold_split.tcl 2>&1 | tee $(MEASURE_DIR)/hold_split.log \
	  | grep -vE "^\[(WARNING|INFO)|^read "
	tail -1 $(MEASURE_DIR)/hold_split.log | grep -qx "HOLD SPLIT DONE"
