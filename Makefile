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
