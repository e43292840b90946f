# Wels-RTE build

SHELL := /bin/bash
TOP := wels_rte
BUILD := build
THREADS ?= 8

RTL := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
BENCH := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['bench']['files']))")
MODELS := tb/models/fakeram_256x128.v tb/models/fakeram7_64x256.v tb/models/fakeram_256x64.v

include tools/tools.mk

.PHONY: all help

all: help

help:
	@echo "make sim        bench runs of design.json in the simulator"
	@echo "make xcheck     four-state run: no control output unknown after reset"
	@echo "make model      Murphi protocol models (outside CI)"
	@echo "make synth      synthesis on the approved cell list"
	@echo "make cells      cell-list report on the final netlist"
	@echo "make flow       floorplan to GDS"
	@echo "make signoff    everything from a clean checkout, then the sign-off command"
	@echo "make ci         what CI runs"

# Approved cell list
build/cells/approved.txt build/cells/dont_use.txt &: scripts/cell_list.tcl
	mkdir -p build/cells
	tclsh scripts/cell_list.tcl list

.PHONY: synth cells cells-bad

synth: build/synth/wels_rte.v

cells: build/synth/wels_rte.v build/cells/approved.txt
	tclsh scripts/cell_list.tcl report build/synth/wels_rte.v | tee build/cells/report.txt

# See the cell-list report fail on a bad netlist
cells-bad: build/cells/approved.txt
	! tclsh scripts/cell_list.tcl report tests/cases/cell_list_bad.v > build/cells/bad_report.txt
	grep '^FAIL:' build/cells/bad_report.txt
	@echo "cell list report failed on the bad netlist, as it should"
include flow/flow.mk

# Routed-layout gate
.PHONY: check-route early ci model signoff views selftest

check-route: $(FLOW_DIR)/$(FINAL).odb
	set -o pipefail; FLOW_DIR=$(FLOW_DIR) CHECK_DB=$(FINAL).odb CHECK_ROUTE_LOG=$(FLOW_DIR)/$(FINAL).log \
	  NETLIST=$(FLOW_NETLIST) SDC_FILE=$(FLOW_SDC) DONT_USE_FILE=$(FLOW_DONT_USE) NUM_CORES=$(FLOW_THREADS) \
	  $(PNR) scripts/check_route.tcl 2>&1 | tee $(FLOW_DIR)/check_route.log

# Constraints and taps on the placed design
early: $(FLOW_DIR)/3_place.odb
	signoff run signoff/wels_rte.toml --early $(FLOW_DIR)/3_place.def --out build/signoff/early

# Protocol models, outside CI
model:
	$(MAKE) -f model/model.mk model

# The own checks, each seen to fail on a bad input
selftest: cells-bad xcheck-bad check-floorplan-bad

# What CI runs
ci:
	signoff run signoff/wels_rte.toml --only lock,design,bench,mutants --out build/signoff/function -j 8
	$(MAKE) synth cells xcheck selftest
	$(MAKE) eco finish check-floorplan
	$(MAKE) early
	$(MAKE) check-route
	$(MAKE) equiv
