# Wels-RTE build

SHELL := /bin/bash
TOP := wels_rte
BUILD := build
THREADS ?= 8

# Release 1.4: the 1.5 GHz grade, laid out by one straight flow from its own synthesis
# Releases 1.0 to 1.3 build at commit 03536a2, with the flow stages and sign-off configurations that
# they need there.
RELEASE := 1.4
ifneq ($(RELEASE),1.4)
$(error this tree builds release 1.4; releases 1.0 to 1.3 build at commit 03536a2)
endif
FINAL := 8_hold_eco
FLOW_DIR ?= build/flow
SYNTH_DIR ?= build/synth
DESIGN_JSON := design.json
export SYNTH_SDC := constraints/func_1_3.sdc
FLOW_SDC := constraints/func_1_3.sdc
FLOW_NETLIST := $(SYNTH_DIR)/wels_rte.v
TREE_IN := 3_place.odb
# Release 1.2's pins, and the place-and-route tool's own settings of the 1.5 GHz grade
export FLOORPLAN_PINS := flow/pins_1_2.tcl
export PNR_SETTINGS := tools/pnr_settings_1_3.tcl
VIEW_FUNC_SDC := constraints/func_1_3.sdc
# Keep the transmit merge's port registers and their logic near the tcp_tx pins, but not its two
# buffers, whose data come from the west
export PLACE_REGION := merge_out 250 30 305.6 100 u_tx_merge.* -u_tx_merge.u_new_buffer.* -u_tx_merge.u_rs_buffer.*
# The ECO's rerouting moved the latest sinks up to 8 ps later, so the tree's ECO aims that much lower;
# its window top of 370 ps leaves the near-missing tcp_ captures room to be clocked later
export ECO_PORT_HIGH := 370
export ECO_SINK_CAP := 370
# The tree's ECO delays whole leaves of port registers rather than each register, brings the earliest
# SRAM clock pins within 50 ps of the latest sink, and repairs the scan-enable trees
export ECO_LEAF_DELAY := 1
export ECO_MAX_SKEW := 50
export ECO_SCAN_TREES := 1
# The hold ECO brings port registers under 355 ps up by slower clock cells above them, or else by a
# clock buffer that lands them between 357 and 368 ps, whose registers it repairs for hold with 10 ps
# more uncertainty, since those buffers have no wires in the parasitics that it reads; it pads the
# input paths that its repair leaves under 14.5 ps of hold at FF where every path through the pad
# keeps 8 ps of setup at SS, 1 ps over the neighbour margin, because sign-off's parasitics read these
# paths up to 3.3 ps better than the flow's estimate of the pads' wires
export HOLD_ECO_LEAF_RESIZE := 1
export HOLD_ECO_PORT_FLOOR := 355
export HOLD_ECO_PORT_AIM := 357
export HOLD_ECO_PORT_HIGH := 368
export HOLD_ECO_PAD_HOLD := 10
export HOLD_ECO_INPUT_KEEP := 8
export HOLD_ECO_INPUT_MARGIN := 14.5
SIGNOFF_CONFIG := signoff/wels_rte.toml
SIGNOFF_NAME := wels_rte-1.4
# The layout's folder, for the sign-off command's parasitics of a stage
SIGNOFF_FLOW_ARGS = -D flow=$(FLOW_DIR)
VIEW_DIR ?= build/views
# Port registers 3 ps inside the window, and 5 ps in hand from and to the neighbours' flops
export CLOCK_PORT_EARLIEST := 353
export CLOCK_PORT_LATEST := 377
export NEIGHBOUR_MIN_SLACK := 5
# The clock and neighbour checks read sign-off's parasitics of the final layout
CHECK_SPEF_RUN ?= $(FLOW_DIR)/$(FINAL)_signoff

RTL := $(shell python3 -c "import json; print(' '.join(json.load(open('$(DESIGN_JSON)'))['files']))")
BENCH := $(shell python3 -c "import json; print(' '.join(json.load(open('$(DESIGN_JSON)'))['bench']['files']))")
MODELS := tb/models/fakeram_256x128.v tb/models/fakeram7_64x256.v tb/models/fakeram_256x64.v

include tests/directed.mk
include tests/reset.mk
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
	@echo "make power-split, hold-split"
	@echo "                the final layout's power by part and its hold buffers by path, on a"
	@echo "                sign-off run's activity and parasitics (MEASURE_RUN, its folder)"
	@echo "make ci         what CI runs"

# Approved cell list
build/cells/approved.txt build/cells/dont_use.txt &: scripts/cell_list.tcl
	mkdir -p build/cells
	tclsh scripts/cell_list.tcl list

.PHONY: synth cells cells-final cells-bad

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
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_DIR)/3_place.def --out build/signoff/early

# Protocol models, outside CI
model:
	$(MAKE) -f model/model.mk model

# The own checks, each seen to fail on a bad input
selftest: cells-bad xcheck-bad check-floorplan-bad scan-sim-bad clock-check-bad

# The own checks on the finished layout
OWN_CHECKS = cells-final xcheck check-floorplan check-route check-route-bad scan-sim clock-check equiv views-check \
  views-check-bad selftest directed directed-mutants reset-bench reset-bench-bad neighbour-check neighbour-check-bad \
  unit-bench views-drop-in views-drop-in-bad
own-checks: $(OWN_CHECKS)

# Everything from a clean checkout to GDS, the own checks, then the sign-off command
SIGNOFF_ARGS ?= -j 4
# An own check that fails does not stop the sign-off command, but fails the target.
signoff: $(SYNTH_DIR)/wels_rte.v
	$(MAKE) layout finish views
	status=0; \
	$(MAKE) -k own-checks || status=1; \
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_ARGS) || status=1; \
	exit $$status

# What CI runs
ci:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/function -j 8
	$(MAKE) synth cells xcheck selftest unit-bench directed directed-mutants reset-bench reset-bench-bad
	$(MAKE) layout finish check-floorplan
	$(MAKE) early
	$(MAKE) check-route check-route-bad
	$(MAKE) cells-final scan-sim clock-check neighbour-check neighbour-check-bad
	$(MAKE) equiv
