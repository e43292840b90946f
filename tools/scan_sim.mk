# Scan shift simulation

SCAN_NETLIST ?= $(FLOW_DIR)/$(FINAL).v
# The chain list of the layout whose netlist is shifted
SCAN_CHAINS ?= $(FLOW_DIR)/scan_chains.txt
SCAN_DIR ?= build/scan_sim
SCAN_BAD_DIR ?= build/scan_sim_bad
SCAN_SEED ?= 1
SCAN_BENCH = tb/scan/scan_shift_tb.sv
SCAN_CELLS = $(sort $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v))

# The kit has RVT models only, so the LVT and SLVT masters get renamed copies of
# them in the output folder. The three flavours have the same logic function.
define scan_cell_copies
	mkdir -p $(1)
	test -n "$(SCAN_CELLS)"
	for vt in L SL; do sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $(SCAN_CELLS) > $(1)/cells_$$vt.v; done
endef

# Read the cells and SRAM models as libraries to keep unused modules from becoming tops
scan_shift = $(SIM) sim --top scan_shift_tb --seed $(SCAN_SEED) --threads 1 --build-threads 1 \
  -nospecify --timescale 1ns/1ps \
  $(foreach file,$(SCAN_CELLS) $(abspath $(3)/cells_L.v $(3)/cells_SL.v $(MODEL_FILES)),-v $(file)) \
  $(abspath $(SCAN_BENCH) $(1)) +chains=$(abspath $(2))

.PHONY: scan-sim scan-sim-bad

scan-sim: $(SCAN_NETLIST) $(SCAN_CHAINS) $(SCAN_BENCH) $(MODEL_FILES)
	$(call scan_cell_copies,$(SCAN_DIR))
	set -o pipefail; time $(call scan_shift,$(SCAN_NETLIST),$(SCAN_CHAINS),$(SCAN_DIR)) 2>&1 | tee $(SCAN_DIR)/scan_sim.log
	grep -qx "SCAN PASS" $(SCAN_DIR)/scan_sim.log

# See the shift fail on chain 9 of a small netlist, which skips a flop
scan-sim-bad: $(SCAN_BENCH) tests/cases/scan_bad_top.v tests/cases/scan_bad_chains.txt
	$(call scan_cell_copies,$(SCAN_BAD_DIR))
	! $(call scan_shift,tests/cases/scan_bad_top.v,tests/cases/scan_bad_chains.txt,$(SCAN_BAD_DIR)) > $(SCAN_BAD_DIR)/scan_sim.log 2>&1
	grep "^SCAN FAIL" $(SCAN_BAD_DIR)/scan_sim.log
	grep -q "^SCAN FAIL.* chain 9$$" $(SCAN_BAD_DIR)/scan_sim.log
	@echo "scan shift failed on the broken chain, as it should"
