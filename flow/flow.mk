# Layout flow

FLOW_DIR ?= build/flow
FINAL ?= 8_hold_eco
FLOW_NETLIST ?= build/synth/wels_rte.v
FLOW_SDC ?= constraints/func.sdc
FLOW_DONT_USE ?= build/cells/dont_use.txt
FLOW_THREADS ?= 8
OPENROAD ?= openroad
KLAYOUT ?= klayout

FLOW_NEIGHBOUR_SDC ?= constraints/neighbour_arrival.sdc
FLOW_ENV = FLOW_DIR=$(FLOW_DIR) NETLIST=$(FLOW_NETLIST) SDC_FILE=$(FLOW_SDC) NEIGHBOUR_SDC=$(FLOW_NEIGHBOUR_SDC) \
  DONT_USE_FILE=$(FLOW_DONT_USE) NUM_CORES=$(FLOW_THREADS)
FLOW_SETUP = flow/setup.tcl $(FLOW_SDC) $(FLOW_NEIGHBOUR_SDC) $(FLOW_DONT_USE) $(PNR_SETTINGS)

.PHONY: floorplan pdn place tree finish layout check-floorplan check-floorplan-bad

floorplan: $(FLOW_DIR)/1_floorplan.odb
pdn: $(FLOW_DIR)/2_pdn.odb
place: $(FLOW_DIR)/3_place.odb
finish: $(FLOW_DIR)/$(FINAL).gds $(FLOW_DIR)/$(FINAL).png
tree: $(FLOW_DIR)/4_tree.odb
layout: $(FLOW_DIR)/$(FINAL).odb

# Run one stage, keep its log, and fail unless it wrote its database
define flow_stage
	mkdir -p $(FLOW_DIR)
	rm -f $@
	set -o pipefail; $(FLOW_ENV) $(2) $(PNR) $(1) 2>&1 | tee $(basename $@).log
	test -f $@
endef

# Size the outline once, from the first netlist
flow/outline.tcl: | $(FLOW_NETLIST) $(FLOW_DONT_USE)
	mkdir -p $(FLOW_DIR)
	set -o pipefail; $(FLOW_ENV) OUTLINE_ONLY=1 $(PNR) flow/floorplan.tcl 2>&1 | tee $(FLOW_DIR)/outline.log
	test -f $@

$(FLOW_DIR)/1_floorplan.odb: flow/floorplan.tcl flow/scan.tcl flow/outline.tcl $(FLOORPLAN_PINS) $(FLOW_NETLIST) $(FLOW_SETUP)
	$(call flow_stage,flow/floorplan.tcl)

$(FLOW_DIR)/2_pdn.odb: flow/pdn.tcl $(FLOW_DIR)/1_floorplan.odb $(FLOW_SETUP)
	$(call flow_stage,flow/pdn.tcl)

$(FLOW_DIR)/3_place.odb: flow/place.tcl flow/scan.tcl $(FLOW_DIR)/2_pdn.odb $(FLOW_SETUP)
	$(call flow_stage,flow/place.tcl)

# The clock tree with its latency at the root, routing and the ECO stages; no repair rebuilds a cone
# of logic after the tree
# Hold repair there pads only the ends that miss the margin: HOLD_MISSED_ONLY_ARGS, from the tools'
# include, holds the option that asks the repair for that.
TREE_IN ?= 3_place.odb
TREE_GRT_SETUP_ARGS ?=
TREE_GRT_ENV = ROUTE_STEP=global ROUTE_IN=4_tree ROUTE_OUT=5_tree_grt ROUTE_GUIDE=5_tree_grt \
  ROUTE_HOLD_ARGS="$(HOLD_MISSED_ONLY_ARGS)" ROUTE_SETUP_ARGS="$(TREE_GRT_SETUP_ARGS)"
TREE_ROUTE_ENV = ROUTE_STEP=detailed ROUTE_IN=5_tree_grt ROUTE_OUT=6_tree_route ROUTE_GUIDE=5_tree_grt

$(FLOW_DIR)/4_tree.odb: flow/tree.tcl flow/clock_macros.tcl $(FLOW_DIR)/$(TREE_IN) $(FLOW_SETUP)
	$(call flow_stage,flow/tree.tcl,TREE_IN=$(TREE_IN) TREE_SETUP_ARGS="$(TREE_GRT_SETUP_ARGS)" HOLD_MISSED_ONLY_ARGS="$(HOLD_MISSED_ONLY_ARGS)")

$(FLOW_DIR)/5_tree_grt.odb: flow/route.tcl $(FLOW_DIR)/4_tree.odb $(FLOW_SETUP)
	$(call flow_stage,flow/route.tcl,$(TREE_GRT_ENV))

$(FLOW_DIR)/6_tree_route.odb: flow/route.tcl $(FLOW_DIR)/5_tree_grt.odb $(FLOW_SETUP)
	$(call flow_stage,flow/route.tcl,$(TREE_ROUTE_ENV))

$(FLOW_DIR)/7_tree_eco.odb: flow/tree_eco.tcl flow/eco_procs.tcl constraints/neighbour_capture.sdc $(FLOW_DIR)/6_tree_route.odb $(FLOW_SETUP)
	$(call flow_stage,flow/tree_eco.tcl,HOLD_MISSED_ONLY_ARGS="$(HOLD_MISSED_ONLY_ARGS)")

# Sign-off's parasitics of the routed tree, which the hold ECO reads
# The sign-off command extracts the stage's DEF as it extracts the final layout; its own run folder
# keeps the logs.
HOLD_ECO_SIGNOFF = $(FLOW_DIR)/7_tree_eco_signoff
$(HOLD_ECO_SIGNOFF)/parasitics/FF.spef: $(FLOW_DIR)/7_tree_eco.odb $(SIGNOFF_CONFIG)
	rm -rf $(HOLD_ECO_SIGNOFF)
	set -o pipefail; signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLOW_ARGS) -D layout=7_tree_eco --only parasitics --out $(HOLD_ECO_SIGNOFF) -j 4 \
	  2>&1 | tee $(FLOW_DIR)/7_tree_eco_signoff.log
	test -s $(HOLD_ECO_SIGNOFF)/parasitics/SS.spef -a -s $@

# The hold ECO on sign-off's parasitics of the routed tree
$(FLOW_DIR)/8_hold_eco.odb: flow/hold_eco.tcl flow/eco_procs.tcl constraints/neighbour_capture.sdc $(FLOW_DIR)/7_tree_eco.odb \
  $(HOLD_ECO_SIGNOFF)/parasitics/FF.spef $(FLOW_SETUP)
	$(call flow_stage,flow/hold_eco.tcl,ECO_SPEF_DIR=$(HOLD_ECO_SIGNOFF)/parasitics HOLD_ECO_ARGS="$(HOLD_MISSED_ONLY_ARGS)")

# Merge the GDS and draw the layout with the open tools, each named for its last stage
$(FLOW_DIR)/%.gds: flow/finish.py $(FLOW_DIR)/%.odb
	$(KLAYOUT) -zz -r flow/finish.py -rd def_file=$(FLOW_DIR)/$*.def -rd gds_file=$@

$(FLOW_DIR)/%.png: flow/finish.tcl $(FLOW_DIR)/%.odb
	QT_QPA_PLATFORM=offscreen FINISH_DEF=$(FLOW_DIR)/$*.def FINISH_PNG=$@ $(OPENROAD) -no_splash flow/finish.tcl

# Hold the placed design to the floorplan and scan targets
check-floorplan: $(FLOW_DIR)/3_place.odb
	CHECK_DEF=$(FLOW_DIR)/3_place.def CHECK_CHAINS=$(FLOW_DIR)/scan_chains.txt \
	  $(OPENROAD) -exit -no_splash scripts/check_floorplan.tcl

# See the check fail on a pin placed on the wrong edge
check-floorplan-bad:
	mkdir -p $(FLOW_DIR)
	! CHECK_DEF=tests/cases/floorplan_pin_wrong_side.def CHECK_CHAINS=/dev/null \
	  $(OPENROAD) -exit -no_splash scripts/check_floorplan.tcl > $(FLOW_DIR)/check_floorplan_bad.log 2>&1
	grep "MISS: fc_rx_valid .* on the east edge, wanted west" $(FLOW_DIR)/check_floorplan_bad.log
	@echo "check_floorplan failed on the bad case, as it should"
