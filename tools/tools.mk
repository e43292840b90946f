# Tool commands

SYNTH ?= gatesyn
PNR ?= laypnr
SIM ?= poppy
EQCHECK ?= eqcheck

RTL ?= $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

# Synthesis
build/synth/wels_rte.v: tools/synth.tcl constraints/func.sdc build/cells/dont_use.txt design.json $(RTL)
	mkdir -p build/synth
	set -o pipefail; RTL_FILES="$(RTL)" $(SYNTH) tools/synth.tcl 2>&1 | tee build/synth/synth.log
