# Tool commands

SYNTH ?= gatesyn
PNR ?= laypnr
SIM ?= poppy
EQCHECK ?= eqcheck

# The place-and-route tool's option by which hold repair keeps nothing in hand at ends that meet the
# margin; the layout's tree, routing and ECO stages take it through the environment
HOLD_MISSED_ONLY_ARGS ?= -hold_missed_only

# The timer settings of the hand-off views and their check; flow/views.mk passes them in VIEW_SETTINGS
VIEW_SETTINGS ?= tools/view_settings.tcl

DESIGN_JSON ?= design.json
RTL ?= $(shell python3 -c "import json; print(' '.join(json.load(open('$(DESIGN_JSON)'))['files']))")

# Synthesis
SYNTH_DIR ?= build/synth

.PHONY: synth-private

# A synthesis of its own, for trying an RTL change beside the main one
synth-private:
	mkdir -p $(SYNTH_DIR)
	set -o pipefail; SYNTH_DIR=$(SYNTH_DIR) RTL_FILES="$(RTL)" $(SYNTH) tools/synth.tcl 2>&1 | tee $(SYNTH_DIR)/synth.log

# The grade's constraints come in SYNTH_SDC; without it, synthesis reads the 1.45 GHz grade's
$(SYNTH_DIR)/wels_rte.v: tools/synth.tcl constraints/func.sdc $(SYNTH_SDC) build/cells/dont_use.txt $(DESIGN_JSON) $(RTL)
	mkdir -p $(SYNTH_DIR)
	set -o pipefail; SYNTH_DIR=$(SYNTH_DIR) RTL_FILES="$(RTL)" $(SYNTH) tools/synth.tcl 2>&1 | tee $(SYNTH_DIR)/synth.log

# Simulation
# Each run of the bench gets its own log; the sign-off runs the same bench in Verilator.
SIM_DIR ?= build/sim
BENCH_FILES ?= $(shell python3 -c "import json; print(' '.join(json.load(open('$(DESIGN_JSON)'))['bench']['files']))")
BENCH_TOP ?= $(shell python3 -c "import json; print(json.load(open('$(DESIGN_JSON)'))['bench']['top'])")
BENCH_PERIOD ?= $(shell python3 -c "import json; print(json.load(open('$(DESIGN_JSON)'))['clocks'][0]['period_ns'])")
MODEL_FILES ?= tb/models/fakeram_256x128.v tb/models/fakeram7_64x256.v tb/models/fakeram_256x64.v

.PHONY: sim xcheck xcheck-bad unit-bench

sim: $(RTL) $(BENCH_FILES) $(MODEL_FILES)
	mkdir -p $(SIM_DIR)
	python3 -c "import json; [print(p) for p in json.load(open('$(DESIGN_JSON)'))['bench']['plusargs']]" > $(SIM_DIR)/runs.txt
	status=0; while read -r args; do \
	  name=$$(echo "$$args" | tr -d '+' | tr ' ' ','); \
	  echo "sim: $$args"; \
	  $(SIM) sim $(abspath $(RTL) $(MODEL_FILES) $(BENCH_FILES)) --top $(BENCH_TOP) $$args +period_ns=$(BENCH_PERIOD) > $(SIM_DIR)/$$name.log 2>&1 || status=1; \
	  tail -1 $(SIM_DIR)/$$name.log; \
	  tail -1 $(SIM_DIR)/$$name.log | grep -qx "BENCH PASS" || status=1; \
	done < $(SIM_DIR)/runs.txt; exit $$status

xcheck: $(RTL) $(MODEL_FILES) tb/xcheck_tb.sv
	mkdir -p $(SIM_DIR)
	set -o pipefail; $(SIM) sim $(abspath $(RTL) $(MODEL_FILES) tb/xcheck_tb.sv) --top xcheck_tb --seed 1 2>&1 | tee $(SIM_DIR)/xcheck.log
	grep -q "^XCHECK PASS" $(SIM_DIR)/xcheck.log

# The hole scoreboard's unit bench, at eight seeds
# It reaches the lookup request and snd_una at the scoreboard's ports, which the block's bench can't.
UNIT_DIR ?= build/unit
UNIT_SEEDS ?= 1 2 3 4 5 6 7 8
UNIT_FILES = rtl/hole_scoreboard.v rtl/hole_entry.v rtl/hole_order.v tb/unit/hole_scoreboard_tb.sv

unit-bench: $(UNIT_FILES)
	mkdir -p $(UNIT_DIR)
	status=0; for seed in $(UNIT_SEEDS); do \
	  log=$(UNIT_DIR)/hole_scoreboard_$$seed.log; \
	  $(SIM) sim $(abspath $(UNIT_FILES)) --top hole_scoreboard_tb --seed $$seed +seed=$$seed > $$log 2>&1 || status=1; \
	  echo "unit-bench: hole_scoreboard seed $$seed: $$(tail -1 $$log)"; \
	  tail -1 $$log | grep -qx "UNIT PASS" || status=1; \
	done; exit $$status

# See the reset check fail on a top whose ready output no reset reaches
xcheck-bad: tb/xcheck_tb.sv tests/cases/xcheck_bad_top.v
	mkdir -p $(SIM_DIR)
	! $(SIM) sim $(abspath tests/cases/xcheck_bad_top.v tb/xcheck_tb.sv) --top xcheck_tb --seed 1 > $(SIM_DIR)/xcheck_bad.log 2>&1
	grep -q "^XCHECK FAIL" $(SIM_DIR)/xcheck_bad.log
	@echo "reset check failed on the bad top, as it should"

# Equivalence of the last netlist of the flow with the RTL
# Scan is held off: scan_en is 0 and scan_out is taken off both sides.
EQ_NETLIST ?= $(FLOW_DIR)/$(FINAL).v
EQ_DIR ?= build/eq
EQ_LIBS = $(foreach vt,LVT RVT SLVT,$(foreach group,AO_$(vt)_SS_nldm_211120.lib.gz INVBUF_$(vt)_SS_nldm_220122.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz SEQ_$(vt)_SS_nldm_220123.lib SIMPLE_$(vt)_SS_nldm_211120.lib.gz,$(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group))) \
  $(foreach macro,fakeram_256x128 fakeram7_64x256 fakeram_256x64,$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(macro).lib)
EQ_COMMA := ,
EQ_EMPTY :=
EQ_SPACE := $(EQ_EMPTY) $(EQ_EMPTY)

.PHONY: equiv

equiv: $(EQ_NETLIST) $(RTL)
	rm -rf $(EQ_DIR)
	mkdir -p $(EQ_DIR)/in
	$(SYNTH) ref --top wels_rte $(foreach lib,$(EQ_LIBS),--lib $(lib)) --remove-port scan_out -o $(EQ_DIR)/in/reference.v $(RTL)
	python3 tools/strip_port.py scan_out < $(EQ_NETLIST) > $(EQ_DIR)/in/netlist.v
	cp -r $(SYNTH_DIR)/hints $(EQ_DIR)/in/hints
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/reference.v', 'in/reference.v.boxes']" \
	  "  - ['in/netlist.v', 'in/reference.v.boxes']" \
	  "verilog_design1_top: 'wels_rte'" \
	  "verilog_design2_top: 'wels_rte'" \
	  "liberty_files: ['$(subst $(EQ_SPACE),'$(EQ_COMMA)',$(strip $(EQ_LIBS)))']" \
	  "mode: replace" \
	  "golden_x: free" \
	  "coarse_cells: true" \
	  "clock: ['core_clk', 'reg_clk']" \
	  "control_rule: off" \
	  "clock_gates: as_enables" \
	  "constants: {scan_en: 0}" \
	  "hints: ['in/hints']" \
	  "threads: 8" \
	  "budget_wall_s: 1500" \
	  "report_json: eq_report.json" \
	  "log_file: eq.log" > $(EQ_DIR)/job.yaml
	cd $$(realpath $(EQ_DIR)) && $(EQCHECK) --config job.yaml
include tools/scan_sim.mk
include tools/directed_sim.mk
include tools/reset_sim.mk
