# Wels-RTE build

SHELL := /bin/bash
TOP := wels_rte
BUILD := build
THREADS ?= 8

# Release: 1.3 is the 1.5 GHz grade, laid out by one straight flow from its own synthesis; 1.2 is a
# new clock tree and routing on release 1.1's placement, 1.1 the engineering change on release 1.0's
# routed layout, 1.0 that layout itself
RELEASE ?= 1.2
ifeq ($(RELEASE),1.3)
FINAL := 8_hold_eco
FLOW_DIR ?= build/flow_1_3
SYNTH_DIR ?= build/synth_1_3
DESIGN_JSON := design_1_3.json
export SYNTH_SDC := constraints/func_1_3.sdc
FLOW_SDC := constraints/func_1_3.sdc
FLOW_NETLIST := $(SYNTH_DIR)/wels_rte.v
TREE_IN := 3_place.odb
TREE_GRT_SETUP_ARGS :=
# Release 1.2's pins, and the place-and-route tool's own settings of release 1.3
export FLOORPLAN_PINS := flow/pins_1_2.tcl
export PNR_SETTINGS := tools/pnr_settings_1_3.tcl
VIEW_FUNC_SDC := constraints/func_1_3.sdc
NEIGHBOUR_BAD_DEF := build/flow/7_eco.def
# Keep the transmit merge's port registers and their logic near the tcp_tx pins, but not its two
# buffers, whose data come from the west
export PLACE_REGION := merge_out 250 30 305.6 100 u_tx_merge.* -u_tx_merge.u_new_buffer.* -u_tx_merge.u_rs_buffer.*
# The ECO's rerouting moved the latest sinks up to 8 ps later, so the tree's ECO aims that much lower;
# its window top of 370 ps leaves the near-missing tcp_ captures room to be clocked later
export ECO_PORT_HIGH := 370
export ECO_SINK_CAP := 370
# The tree's ECO delays whole leaves of port registers rather than each register, brings the earliest
# SRAM clock pins within 50 ps of the latest sink, and repairs the scan-enable trees, which this
# layout does not inherit from release 1.0
export ECO_LEAF_DELAY := 1
export ECO_MAX_SKEW := 50
export ECO_SCAN_TREES := 1
# The hold ECO brings port registers under 355 ps up by slower clock cells above them, or else by a
# clock buffer that lands them between 357 and 368 ps, whose registers it repairs for hold with 10 ps
# more uncertainty, since those buffers have no wires in the parasitics that it reads; it pads the
# input paths that its repair leaves under 14.5 ps of hold at FF where setup at SS spares 30 ps
export HOLD_ECO_LEAF_RESIZE := 1
export HOLD_ECO_PORT_FLOOR := 355
export HOLD_ECO_PORT_AIM := 357
export HOLD_ECO_PORT_HIGH := 368
export HOLD_ECO_PAD_HOLD := 10
export HOLD_ECO_INPUT_SPARE := 30
export HOLD_ECO_INPUT_MARGIN := 14.5
SIGNOFF_CONFIG := signoff/wels_rte_1_3.toml
SIGNOFF_NAME := wels_rte-1.3
# The layout's folder, for the sign-off command's parasitics of a stage
SIGNOFF_FLOW_ARGS = -D flow=$(FLOW_DIR)
VIEW_DIR ?= build/views_1.3
# Release 1.3's sign-off compares its layout with release 1.2's, which the top takes in its place
START_DB := build/flow/8_hold_eco.odb
export CLOCK_PORT_EARLIEST := 353
export CLOCK_PORT_LATEST := 377
export NEIGHBOUR_MIN_SLACK := 5
endif
FLOW_DIR ?= build/flow
# Releases 1.2 and 1.3 hold their clock and neighbour checks to sign-off's parasitics of the final layout
ifneq ($(filter 1.2 1.3,$(RELEASE)),)
CHECK_SPEF_RUN ?= $(FLOW_DIR)/$(FINAL)_signoff
endif
DESIGN_JSON ?= design.json
ifeq ($(RELEASE),1.3)
else ifeq ($(RELEASE),1.2)
FINAL := 8_hold_eco
SIGNOFF_CONFIG := signoff/wels_rte_1_2.toml
SIGNOFF_NAME := wels_rte-1.2
# Release 1.2's sign-off compares its layout with release 1.1's
START_DB := $(FLOW_DIR)/8_eco.odb
# Release 1.2's targets: port registers 3 ps inside the window, and 5 ps in hand from and to the
# neighbours' flops
export CLOCK_PORT_EARLIEST := 353
export CLOCK_PORT_LATEST := 377
export NEIGHBOUR_MIN_SLACK := 5
# and at most half of release 1.1's delay buffers (2,177) and hold buffers (11,119), by the cell report
export CELLS_DELAY_MAX := 1088
export CELLS_HOLD_MAX := 5559
else ifeq ($(RELEASE),1.1)
FINAL := 8_eco
SIGNOFF_CONFIG := signoff/wels_rte_eco.toml
SIGNOFF_NAME := wels_rte-eco
VIEW_DIR ?= build/views_1.1
else ifeq ($(RELEASE),1.0)
FINAL := 7_eco
SIGNOFF_CONFIG := signoff/wels_rte.toml
SIGNOFF_NAME := wels_rte
VIEW_DIR ?= build/views_1.0
else
$(error RELEASE is 1.3, 1.2, 1.1 or 1.0, not $(RELEASE))
endif

RTL := $(shell python3 -c "import json; print(' '.join(json.load(open('$(DESIGN_JSON)'))['files']))")
BENCH := $(shell python3 -c "import json; print(' '.join(json.load(open('$(DESIGN_JSON)'))['bench']['files']))")
MODELS := tb/models/fakeram_256x128.v tb/models/fakeram7_64x256.v tb/models/fakeram_256x64.v

include tests/directed.mk
include tools/tools.mk

.PHONY: all help

all: help

help:
	@echo "make sim        bench runs of design.json in the simulator"
	@echo "make xcheck     four-state run: no control output unknown after reset"
	@echo "make model      Murphi protocol models (outside CI)"
	@echo "make synth      synthesis on the approved cell list"
	@echo "make cells      cell-list report on the synthesized netlist"
	@echo "make finish     floorplan to GDS and the layout picture of the release"
	@echo "make views      hand-off views: GDS, LEF, Liberty, SPEF, netlist, SDC"
	@echo "make own-checks the project's own checks on the finished layout"
	@echo "make signoff    everything from a clean checkout, then the sign-off command"
	@echo "                (RELEASE=1.1 or 1.0 for those releases' layouts and configurations)"
	@echo "make power-split, hold-split"
	@echo "                the final layout's power by part and its hold buffers by path, on a"
	@echo "                sign-off run's activity and parasitics (MEASURE_RUN, its folder)"
	@echo "make ci         what CI runs"

# Approved cell list
build/cells/approved.txt build/cells/dont_use.txt &: scripts/cell_list.tcl
	mkdir -p build/cells
	tclsh scripts/cell_list.tcl list

.PHONY: synth cells cells-final cells-bad cells-final-bad

synth: $(SYNTH_DIR)/wels_rte.v

cells: $(SYNTH_DIR)/wels_rte.v build/cells/approved.txt
	tclsh scripts/cell_list.tcl report $(SYNTH_DIR)/wels_rte.v | tee build/cells/report.txt

# See the cell-list report fail on a bad netlist
cells-bad: build/cells/approved.txt
	! tclsh scripts/cell_list.tcl report tests/cases/cell_list_bad.v > build/cells/bad_report.txt
	grep '^FAIL:' build/cells/bad_report.txt
	@echo "cell list report failed on the bad netlist, as it should"
include flow/flow.mk
include flow/clock.mk
include flow/views.mk
include flow/pictures.mk
include flow/neighbour.mk
include flow/measure.mk

# Report the final netlist of the layout against the list
cells-final: $(FLOW_DIR)/$(FINAL).v build/cells/approved.txt
	set -o pipefail; tclsh scripts/cell_list.tcl report $(FLOW_DIR)/$(FINAL).v | tee build/cells/final_report.txt

# See the report fail on release 1.1's netlist, which has more delay and hold buffers than release 1.2 allows
cells-final-bad: $(FLOW_DIR)/8_eco.v build/cells/approved.txt
	! CELLS_DELAY_MAX=1088 CELLS_HOLD_MAX=5559 tclsh scripts/cell_list.tcl report $(FLOW_DIR)/8_eco.v > build/cells/final_bad_report.txt
	grep "^FAIL: .*2177 delay buffers.*11119 hold buffers" build/cells/final_bad_report.txt
	@echo "cell report failed on release 1.1's netlist against release 1.2's bounds, as it should"

# Routed-layout gate
.PHONY: check-route check-route-bad early ci model signoff own-checks views selftest layout

check-route: $(FLOW_DIR)/$(FINAL).odb
	set -o pipefail; FLOW_DIR=$(FLOW_DIR) CHECK_DB=$(FINAL).odb CHECK_ROUTE_LOG=$(FLOW_DIR)/$(FINAL).log \
	  NETLIST=$(FLOW_NETLIST) SDC_FILE=$(FLOW_SDC) DONT_USE_FILE=$(FLOW_DONT_USE) NUM_CORES=$(FLOW_THREADS) \
	  $(PNR) scripts/check_route.tcl 2>&1 | tee $(FLOW_DIR)/check_route.log

# See the gate fail on a core clock that the layout cannot meet
check-route-bad: $(FLOW_DIR)/$(FINAL).odb
	! FLOW_DIR=$(FLOW_DIR) CHECK_DB=$(FINAL).odb CHECK_ROUTE_LOG=$(FLOW_DIR)/$(FINAL).log \
	  NETLIST=$(FLOW_NETLIST) SDC_FILE=tests/cases/route_tight_clock.sdc DONT_USE_FILE=$(FLOW_DONT_USE) NUM_CORES=$(FLOW_THREADS) \
	  $(PNR) scripts/check_route.tcl > $(FLOW_DIR)/check_route_bad.log 2>&1
	grep "MISS flow_setup_slack" $(FLOW_DIR)/check_route_bad.log
	@echo "check_route failed on the tightened clock, as it should"

# Constraints and taps on the placed design
early: $(FLOW_DIR)/3_place.odb
	signoff run signoff/wels_rte.toml --early $(FLOW_DIR)/3_place.def --out build/signoff/early

# Protocol models, outside CI
model:
	$(MAKE) -f model/model.mk model

# The own checks, each seen to fail on a bad input
selftest: cells-bad xcheck-bad check-floorplan-bad scan-sim-bad clock-check-bad

# The own checks on the finished layout
# Release 1.1 adds the check from the neighbours' launch, which release 1.0's layout fails.
OWN_CHECKS = cells-final xcheck check-floorplan check-route check-route-bad scan-sim clock-check equiv views-check views-check-bad selftest directed directed-mutants
ifneq ($(RELEASE),1.0)
OWN_CHECKS += neighbour-check neighbour-check-bad unit-bench
endif
ifeq ($(RELEASE),1.2)
OWN_CHECKS += cells-final-bad views-drop-in views-drop-in-bad
endif
ifeq ($(RELEASE),1.3)
OWN_CHECKS += views-drop-in views-drop-in-bad
endif

# Release 1.3's sign-off and abstract compare with release 1.2's layout, which is built without
# release 1.3's settings in its environment
ifeq ($(RELEASE),1.3)
RELEASE_1_3_SETTINGS = SYNTH_SDC FLOORPLAN_PINS PNR_SETTINGS PLACE_REGION ECO_PORT_HIGH ECO_SINK_CAP \
  ECO_LEAF_DELAY ECO_MAX_SKEW ECO_SCAN_TREES HOLD_ECO_LEAF_RESIZE HOLD_ECO_PORT_HIGH HOLD_ECO_PORT_FLOOR \
  HOLD_ECO_PORT_AIM HOLD_ECO_PAD_HOLD HOLD_ECO_INPUT_SPARE HOLD_ECO_INPUT_MARGIN CLOCK_PORT_EARLIEST CLOCK_PORT_LATEST NEIGHBOUR_MIN_SLACK
RELEASE_1_2_MAKE = env $(addprefix -u ,$(RELEASE_1_3_SETTINGS)) $(MAKE) RELEASE=1.2
$(START_DB):
	$(RELEASE_1_2_MAKE) layout
endif
own-checks: $(OWN_CHECKS)

# Everything from a clean checkout to GDS, the own checks, then the sign-off command
SIGNOFF_ARGS ?= -j 4
# An own check that fails does not stop the sign-off command, but fails the target.
signoff: $(SYNTH_DIR)/wels_rte.v
	$(MAKE) layout finish views $(START_DB)
	status=0; \
	$(MAKE) -k own-checks || status=1; \
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_ARGS) || status=1; \
	exit $$status

# What CI runs
ci:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/function -j 8
	$(MAKE) synth cells xcheck selftest unit-bench directed directed-mutants
	$(MAKE) layout finish check-floorplan
	$(MAKE) early
	$(MAKE) check-route check-route-bad
	$(MAKE) cells-final scan-sim clock-check neighbour-check neighbour-check-bad
	$(MAKE) equiv
