# Tool commands

SYNTH ?= gatesyn
PNR ?= laypnr
SIM ?= poppy
EQCHECK ?= eqcheck

RTL ?= $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

# Synthesis
SYNTH_DIR ?= build/synth

.PHONY: synth-private

# A synthesis of its own, for trying an RTL change beside the main one
synth-private:
	mkdir -p $(SYNTH_DIR)
	set -o pipefail; SYNTH_DIR=$(SYNTH_DIR) RTL_FILES="$(RTL)" $(SYNTH) tools/synth.tcl 2>&1 | tee $(SYNTH_DIR)/synth.log

build/synth/wels_rte.v: tools/synth.tcl constraints/func.sdc build/cells/dont_use.txt design.json $(RTL)
	mkdir -p $(SYNTH_DIR)
	set -o pipefail; SYNTH_DIR=$(SYNTH_DIR) RTL_FILES="$(RTL)" $(SYNTH) tools/synth.tcl 2>&1 | tee $(SYNTH_DIR)/synth.log

# Simulation
# Each run of the bench gets its own log; the sign-off runs the same bench in Verilator.
SIM_DIR ?= build/sim
BENCH_FILES ?= $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['bench']['files']))")
BENCH_TOP ?= $(shell python3 -c "import json; print(json.load(open('design.json'))['bench']['top'])")
MODEL_FILES ?= tb/models/fakeram_256x128.v tb/models/fakeram7_64x256.v tb/models/fakeram_256x64.v

.PHONY: sim xcheck xcheck-bad

sim: $(RTL) $(BENCH_FILES) $(MODEL_FILES)
	mkdir -p $(SIM_DIR)
	python3 -c "import json; [print(p) for p in json.load(open('design.json'))['bench']['plusargs']]" > $(SIM_DIR)/runs.txt
	status=0; while read -r args; do \
	  name=$$(echo "$$args" | tr -d '+' | tr ' ' ','); \
	  echo "sim: $$args"; \
	  $(SIM) sim $(abspath $(RTL) $(MODEL_FILES) $(BENCH_FILES)) --top $(BENCH_TOP) $$args +period_ns=0.69 > $(SIM_DIR)/$$name.log 2>&1 || status=1; \
	  tail -1 $(SIM_DIR)/$$name.log; \
	  tail -1 $(SIM_DIR)/$$name.log | grep -qx "BENCH PASS" || status=1; \
	done < $(SIM_DIR)/runs.txt; exit $$status

xcheck: $(RTL) $(MODEL_FILES) tb/xcheck_tb.sv
	mkdir -p $(SIM_DIR)
	set -o pipefail; $(SIM) sim $(abspath $(RTL) $(MODEL_FILES) tb/xcheck_tb.sv) --top xcheck_tb --seed 1 2>&1 | tee $(SIM_DIR)/xcheck.log
	grep -q "^XCHECK PASS" $(SIM_DIR)/xcheck.log

# See the reset check fail on a top whose ready output no reset reaches
xcheck-bad: tb/xcheck_tb.sv tests/cases/xcheck_bad_top.v
	mkdir -p $(SIM_DIR)
	! $(SIM) sim $(abspath tests/cases/xcheck_bad_top.v tb/xcheck_tb.sv) --top xcheck_tb --seed 1 > $(SIM_DIR)/xcheck_bad.log 2>&1
	grep -q "^XCHECK FAIL" $(SIM_DIR)/xcheck_bad.log
	@echo "reset check failed on the bad top, as it should"
