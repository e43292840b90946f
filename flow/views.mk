# Hand-off views

VIEW_DIR ?= build/views
VIEW_WORK = $(VIEW_DIR)/work
VIEW_THREADS ?= 4
VIEW_CORNERS ?= ss tt ff
VIEW_MODES ?= func shift
VIEW_PYTHON ?= $(or $(PYTHON_EXE),python3)

VIEW_FINAL = $(FLOW_DIR)/$(FINAL).odb

# The models and their check read the same timer settings (VIEW_SETTINGS, from the tools' include)
VIEW_LIBS = $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/wels_rte_$(mode)_$(corner).lib))
VIEW_SPEFS = $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/wels_rte_$(corner).spef)
VIEW_SDCS = $(foreach mode,$(VIEW_MODES),$(VIEW_DIR)/wels_rte_$(mode).sdc)
VIEW_FILES = $(VIEW_DIR)/wels_rte.gds $(VIEW_DIR)/wels_rte.lef $(VIEW_DIR)/wels_rte.v $(VIEW_DIR)/wels_rte_lvs.v \
  $(VIEW_SPEFS) $(VIEW_LIBS) $(VIEW_SDCS)

VIEW_ENV = FLOW_DIR=$(FLOW_DIR) VIEW_DIR=$(VIEW_DIR) VIEW_DB=$(FINAL).odb NUM_CORES=$(VIEW_THREADS) VIEW_SETTINGS=$(VIEW_SETTINGS)

.PHONY: views views-check views-check-bad

# One session at a time, so that the views keep to their thread count
.NOTPARALLEL: views views-check views-check-bad

views: $(VIEW_FILES)
	@ls -l $(VIEW_FILES)

# Copy the stream and the constraints
$(VIEW_DIR)/wels_rte.gds: $(FLOW_DIR)/$(FINAL).gds
	mkdir -p $(VIEW_DIR)
	cp $< $@

$(VIEW_DIR)/wels_rte_%.sdc: constraints/%.sdc
	mkdir -p $(VIEW_DIR)
	cp $< $@

# Write a grade's functional constraints out whole, since the 1.5 GHz grade's file reads the 1.45 GHz one
VIEW_FUNC_SDC ?= constraints/func.sdc

$(VIEW_WORK)/func_whole.sdc: $(VIEW_FUNC_SDC) constraints/func.sdc
	mkdir -p $(VIEW_WORK)
	sed '/^source constraints\/func.sdc$$/r constraints/func.sdc' $(VIEW_FUNC_SDC) | grep -v '^source constraints/func.sdc$$' > $@
	! grep -n '^source constraints' $@

$(VIEW_DIR)/wels_rte_func.sdc: $(VIEW_WORK)/func_whole.sdc
	mkdir -p $(VIEW_DIR)
	cp $< $@

# Write the abstract and both netlists
$(VIEW_DIR)/wels_rte.lef $(VIEW_DIR)/wels_rte.v $(VIEW_DIR)/wels_rte_lvs.v &: $(VIEW_FINAL) flow/views.tcl
	mkdir -p $(VIEW_WORK)
	set -o pipefail; $(VIEW_ENV) VIEW_STEP=abstract $(PNR) -exit -no_splash flow/views.tcl 2>&1 | tee $(VIEW_WORK)/abstract.log
	test -f $(VIEW_DIR)/wels_rte.lef -a -f $(VIEW_DIR)/wels_rte.v -a -f $(VIEW_DIR)/wels_rte_lvs.v

# Take the driving cells out of each mode's constraints for the timing models
.SECONDARY: $(foreach mode,$(VIEW_MODES),$(VIEW_WORK)/$(mode)_view.sdc)

$(VIEW_WORK)/%_view.sdc: constraints/%.sdc
	mkdir -p $(VIEW_WORK)
	grep -v '^set_driving_cell ' $< > $@
	! grep -n 'set_driving_cell' $@

$(VIEW_WORK)/func_view.sdc: $(VIEW_WORK)/func_whole.sdc
	grep -v '^set_driving_cell ' $< > $@
	! grep -n 'set_driving_cell' $@

# Extract each corner and write its functional model, then the shift model from that SPEF
$(VIEW_DIR)/wels_rte_%.spef $(VIEW_DIR)/wels_rte_func_%.lib: $(VIEW_FINAL) flow/views.tcl $(VIEW_WORK)/func_view.sdc $(VIEW_SETTINGS)
	mkdir -p $(VIEW_WORK)
	rm -f $(VIEW_DIR)/wels_rte_$*.spef
	set -o pipefail; $(VIEW_ENV) VIEW_STEP=timing VIEW_CORNER=$* VIEW_MODE=func VIEW_SDC=$(VIEW_WORK)/func_view.sdc \
	  $(PNR) -exit -no_splash flow/views.tcl 2>&1 | tee $(VIEW_WORK)/func_$*.log | grep '^views:'
	test -f $(VIEW_DIR)/wels_rte_$*.spef -a -f $(VIEW_DIR)/wels_rte_func_$*.lib

$(VIEW_DIR)/wels_rte_shift_%.lib: $(VIEW_DIR)/wels_rte_%.spef flow/views.tcl $(VIEW_WORK)/shift_view.sdc $(VIEW_SETTINGS)
	set -o pipefail; $(VIEW_ENV) VIEW_STEP=timing VIEW_CORNER=$* VIEW_MODE=shift VIEW_SDC=$(VIEW_WORK)/shift_view.sdc \
	  $(PNR) -exit -no_splash flow/views.tcl 2>&1 | tee $(VIEW_WORK)/shift_$*.log | grep '^views:'
	test -f $@

# Check each timing model against the flat block, and the abstract against the stream
VIEW_CHECK = CHECK_DB=$(VIEW_FINAL) CHECK_NETLIST=$(VIEW_DIR)/wels_rte.v NUM_CORES=$(VIEW_THREADS) VIEW_SETTINGS=$(VIEW_SETTINGS)

views-check: $(VIEW_FILES) $(foreach mode,$(VIEW_MODES),$(VIEW_WORK)/$(mode)_view.sdc) scripts/check_views.tcl scripts/check_lef_gds.py $(VIEW_SETTINGS)
	mkdir -p $(VIEW_WORK)/check
	status=0; for mode in $(VIEW_MODES); do for corner in $(VIEW_CORNERS); do \
	  log=$(VIEW_WORK)/check/$${mode}_$$corner.log; \
	  echo "views-check: $$mode at $$corner"; \
	  $(VIEW_CHECK) CHECK_DIR=$(VIEW_WORK)/check CHECK_SIDE=flat CHECK_MODE=$$mode CHECK_CORNER=$$corner \
	    CHECK_SDC=$(VIEW_WORK)/$${mode}_view.sdc CHECK_SPEF=$(VIEW_DIR)/wels_rte_$$corner.spef \
	    $(PNR) -exit -no_splash scripts/check_views.tcl > $$log 2>&1 || status=1; \
	  $(VIEW_CHECK) CHECK_DIR=$(VIEW_WORK)/check CHECK_SIDE=model CHECK_MODE=$$mode CHECK_CORNER=$$corner \
	    CHECK_SDC=$(VIEW_WORK)/$${mode}_view.sdc CHECK_LIB=$(VIEW_DIR)/wels_rte_$${mode}_$$corner.lib \
	    $(PNR) -exit -no_splash scripts/check_views.tcl >> $$log 2>&1 || status=1; \
	  grep -E '^(check_views: .* (inputs|exception|compared|off by|through them)|MISS)' $$log | head -20; \
	  tail -1 $$log; \
	  tail -1 $$log | grep -qx "VIEWS PASS" || status=1; \
	done; done; \
	echo "views-check: abstract against the stream"; \
	$(VIEW_PYTHON) scripts/check_lef_gds.py --lef $(VIEW_DIR)/wels_rte.lef --gds $(VIEW_DIR)/wels_rte.gds \
	  > $(VIEW_WORK)/check/lef_gds.log 2>&1 || status=1; \
	grep -E '^(ok|MISS)' $(VIEW_WORK)/check/lef_gds.log | head -40; \
	tail -1 $(VIEW_WORK)/check/lef_gds.log; \
	tail -1 $(VIEW_WORK)/check/lef_gds.log | grep -qx "LEF_GDS PASS" || status=1; \
	exit $$status

# See both checks fail on bad views
# The bad model is the slow one checked as the fast one, as a model written with both corners
# loaded would be. The bad abstract is short, has core_clk off its place, a renamed pin, a pin on
# the wrong edge, a blocked M8 and no M8 supply pins.
VIEW_BAD = $(VIEW_WORK)/bad

views-check-bad: $(VIEW_DIR)/wels_rte_ff.spef $(VIEW_DIR)/wels_rte_func_ss.lib $(VIEW_DIR)/wels_rte.gds $(VIEW_DIR)/wels_rte.v \
  $(VIEW_WORK)/func_view.sdc tests/cases/views_bad.lef scripts/check_views.tcl scripts/check_lef_gds.py
	rm -rf $(VIEW_BAD)
	mkdir -p $(VIEW_BAD)
	$(VIEW_CHECK) CHECK_DIR=$(VIEW_BAD) CHECK_SIDE=flat CHECK_MODE=func CHECK_CORNER=ff CHECK_SDC=$(VIEW_WORK)/func_view.sdc \
	  CHECK_SPEF=$(VIEW_DIR)/wels_rte_ff.spef $(PNR) -exit -no_splash scripts/check_views.tcl > $(VIEW_BAD)/check.log 2>&1
	! $(VIEW_CHECK) CHECK_DIR=$(VIEW_BAD) CHECK_SIDE=model CHECK_MODE=func CHECK_CORNER=ff CHECK_SDC=$(VIEW_WORK)/func_view.sdc \
	  CHECK_LIB=$(VIEW_DIR)/wels_rte_func_ss.lib $(PNR) -exit -no_splash scripts/check_views.tcl >> $(VIEW_BAD)/check.log 2>&1
	grep -E '^check_views: [0-9]+ port slacks compared' $(VIEW_BAD)/check.log
	grep -m 3 '^MISS: .* slack flat .* off by' $(VIEW_BAD)/check.log
	grep -E '^VIEWS FAIL: [0-9]+ port slacks differ' $(VIEW_BAD)/check.log
	@echo "check_views failed on the slow model checked at the fast corner, as it should"
	! $(VIEW_PYTHON) scripts/check_lef_gds.py --lef tests/cases/views_bad.lef --gds $(VIEW_DIR)/wels_rte.gds \
	  > $(VIEW_BAD)/lef_gds.log 2>&1
	grep '^MISS: LEF size 307.800 x 205.000 um' $(VIEW_BAD)/lef_gds.log
	grep '^MISS: pin core_clk: LEF' $(VIEW_BAD)/lef_gds.log
	grep '^MISS: LEF pin fc_rx_vld has no pin shape' $(VIEW_BAD)/lef_gds.log
	grep '^MISS: pin tcp_tx_valid on M4 .* is not on the east edge' $(VIEW_BAD)/lef_gds.log
	grep '^MISS: supply pin VDD has no shape on M8' $(VIEW_BAD)/lef_gds.log
	grep '^MISS: obstruction on M8' $(VIEW_BAD)/lef_gds.log
	grep '^LEF_GDS FAIL' $(VIEW_BAD)/lef_gds.log
	@echo "check_lef_gds failed on the bad abstract, as it should"

# Hold the abstract to release 1.3's, which the top places: size, pins and pin shapes
# The reference holds the size and pins of release 1.3's abstract, which scripts/top_reference.py wrote.
VIEW_REFERENCE_LEF ?= reference/release_1_3/wels_rte_pins.lef

.PHONY: views-drop-in views-drop-in-bad

views-drop-in: $(VIEW_DIR)/wels_rte.lef $(VIEW_REFERENCE_LEF) scripts/compare_lef.py
	mkdir -p $(VIEW_WORK)/check
	$(VIEW_PYTHON) scripts/compare_lef.py --lef $(VIEW_DIR)/wels_rte.lef --reference $(VIEW_REFERENCE_LEF) \
	  > $(VIEW_WORK)/check/drop_in.log 2>&1 || true
	grep -E '^(Comparing|ok|MISS)' $(VIEW_WORK)/check/drop_in.log | head -20
	tail -1 $(VIEW_WORK)/check/drop_in.log
	tail -1 $(VIEW_WORK)/check/drop_in.log | grep -qx "LEF_SAME PASS"

# See the comparison fail on the bad abstract
views-drop-in-bad: $(VIEW_REFERENCE_LEF) tests/cases/views_bad.lef scripts/compare_lef.py
	mkdir -p $(VIEW_BAD)
	! $(VIEW_PYTHON) scripts/compare_lef.py --lef tests/cases/views_bad.lef --reference $(VIEW_REFERENCE_LEF) \
	  > $(VIEW_BAD)/drop_in.log 2>&1
	grep '^MISS: size 307.800 x 205.000 um' $(VIEW_BAD)/drop_in.log
	grep '^MISS: pin fc_rx_valid of the reference is missing' $(VIEW_BAD)/drop_in.log
	grep '^MISS: pin core_clk has' $(VIEW_BAD)/drop_in.log
	grep '^LEF_SAME FAIL' $(VIEW_BAD)/drop_in.log
	@echo "compare_lef failed on the bad abstract, as it should"
