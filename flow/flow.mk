# LAYOUT
FLOW_SCRIPTS := flow/settings.tcl flow/load.tcl

.PHONY: floorplan place floorplan_check
floorplan: $(PNR_DIR)/1_floorplan.odb
place: $(PNR_DIR)/2_place.odb

$(PNR_DIR)/1_floorplan.odb: $(SYNTH_DIR)/h2c_engine.v constraints/h2c_func.sdc $(FLOW_SCRIPTS) \
                            flow/floorplan.tcl flow/pdn.tcl flow/scan_swap.tcl
	mkdir -p $(PNR_DIR)
	$(call pnr_run,flow/floorplan.tcl,$(PNR_DIR)/1_floorplan.log)

$(PNR_DIR)/2_place.odb: $(PNR_DIR)/1_floorplan.odb $(FLOW_SCRIPTS) flow/place.tcl flow/scan_stitch.tcl
	$(call pnr_run,flow/place.tcl,$(PNR_DIR)/2_place.log)
	QT_QPA_PLATFORM=offscreen openroad -no_splash -exit -threads $(THREADS) \
	  -log $(PNR_DIR)/2_place_image.log flow/image.tcl

# CHECKS
floorplan_check: $(PNR_DIR)/2_place.odb
	$(call pnr_run,flow/checks/floorplan_check.tcl,$(PNR_DIR)/floorplan_check.log)
