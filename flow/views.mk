# Hand-off views: GDS, LEF, Liberty and SPEF for each corner, netlist, SDC
VIEW_DIR ?= build/views
.PHONY: views

views: $(FLOW_DIR)/$(FINAL).odb $(FLOW_DIR)/wels_rte.gds flow/views.tcl
	mkdir -p $(VIEW_DIR)
	for corner in slow typical fast; do \
	  FLOW_DIR=$(FLOW_DIR) VIEW_DIR=$(VIEW_DIR) VIEW_CORNER=$$corner VIEW_DB=$(FINAL).odb SDC_FILE=$(FLOW_SDC) \
	    $(PNR) flow/views.tcl > $(VIEW_DIR)/views_$$corner.log 2>&1 || exit 1; \
	  tail -1 $(VIEW_DIR)/views_$$corner.log; \
	done
	cp $(FLOW_DIR)/wels_rte.gds constraints/func.sdc constraints/shift.sdc $(VIEW_DIR)/
