# LAYOUT
FLOW_SCRIPTS := flow/settings.tcl flow/load.tcl $(wildcard flow/level_settings.tcl)

STAGE_SCRIPTS := $(FLOW_SCRIPTS) flow/modes.tcl flow/report.tcl constraints/h2c_func.sdc constraints/h2c_shift.sdc
PLATFORM := $(FLOW_HOME)/platforms/asap7
HANDOFF_DIR ?= build/handoff

.PHONY: floorplan place cts route eco finish views route_check floorplan_check
floorplan: $(PNR_DIR)/1_floorplan.odb
place: $(PNR_DIR)/2_place.odb
cts: $(PNR_DIR)/3_cts.odb
route: $(PNR_DIR)/4_route.spef
eco: $(PNR_DIR)/5_final.spef
finish: $(PNR_DIR)/6_final.gds $(PNR_DIR)/6_final_timing.rpt $(PNR_DIR)/6_final_corners.log

# Parasitics come from the open extractor, reading the stage's DEF as sign-off does, because the router's own
# extraction left hold at FF 2.7 ps better than sign-off's: $(call extract_run,DEF,SPEF,LOG)
extract_run = DEF_FILE=$(1) SPEF_FILE=$(2) openroad -no_splash -exit -threads $(THREADS) -log $(3) flow/extract.tcl \
  > /dev/null 2>&1 || { tail -5 $(3); exit 1; }

$(PNR_DIR)/1_floorplan.odb: $(SYNTH_DIR)/h2c_engine.v constraints/h2c_func.sdc $(FLOW_SCRIPTS) \
                            flow/floorplan.tcl flow/pins.tcl flow/pdn.tcl flow/scan_swap.tcl
	mkdir -p $(PNR_DIR)
	$(call pnr_run,flow/floorplan.tcl,$(PNR_DIR)/1_floorplan.log)

$(PNR_DIR)/2_place.odb: $(PNR_DIR)/1_floorplan.odb $(FLOW_SCRIPTS) flow/place.tcl flow/scan_stitch.tcl flow/spares.tcl \
                        flow/spare_areas.tcl flow/spare_enable.tcl
	$(call pnr_run,flow/place.tcl,$(PNR_DIR)/2_place.log)
	QT_QPA_PLATFORM=offscreen openroad -no_splash -exit -threads $(THREADS) \
	  -log $(PNR_DIR)/2_place_image.log flow/image.tcl

$(PNR_DIR)/3_cts.odb: $(PNR_DIR)/2_place.odb $(STAGE_SCRIPTS) flow/cts.tcl flow/clock_tree.tcl flow/clock_lead.tcl \
                      flow/spare_areas.tcl
	$(call pnr_run,flow/cts.tcl,$(PNR_DIR)/3_cts.log)

$(PNR_DIR)/4_route.odb: $(PNR_DIR)/3_cts.odb $(STAGE_SCRIPTS) flow/route.tcl
	$(call pnr_run,flow/route.tcl,$(PNR_DIR)/4_route.log)

$(PNR_DIR)/4_route.spef: $(PNR_DIR)/4_route.odb flow/extract.tcl flow/settings.tcl
	$(call extract_run,$(PNR_DIR)/4_route.def,$@,$(PNR_DIR)/4_extract.log)

# The change stage writes the final database and DEF
$(PNR_DIR)/5_final.odb: $(PNR_DIR)/4_route.odb $(PNR_DIR)/4_route.spef $(STAGE_SCRIPTS) flow/eco.tcl flow/clock_taps.tcl
	$(call pnr_run,flow/eco.tcl,$(PNR_DIR)/5_eco.log)

$(PNR_DIR)/5_final.spef: $(PNR_DIR)/5_final.odb flow/extract.tcl flow/settings.tcl
	$(call extract_run,$(PNR_DIR)/6_final.def,$@,$(PNR_DIR)/5_extract.log)

$(PNR_DIR)/6_final_timing.rpt: $(PNR_DIR)/5_final.spef $(STAGE_SCRIPTS) flow/final_report.tcl
	$(call pnr_run,flow/final_report.tcl,$(PNR_DIR)/6_report.log)

$(PNR_DIR)/6_final_corners.log: $(PNR_DIR)/5_final.spef $(FLOW_SCRIPTS) constraints/h2c_func.sdc constraints/h2c_shift.sdc \
                                flow/corner_report.tcl
	rm -f $@
	for mode in func shift; do \
	  for corner in slow fast; do \
	    REPORT_MODE=$$mode REPORT_CORNER=$$corner $(call pnr_run,flow/corner_report.tcl,$(PNR_DIR)/6_report_$${mode}_$$corner.log) \
	      > /dev/null 2>&1 || { tail -n 5 $(PNR_DIR)/6_report_$${mode}_$$corner.log; exit 1; }; \
	    grep '^CORNER ' $(PNR_DIR)/6_report_$${mode}_$$corner.log >> $@; \
	  done; \
	done
	cat $@

# GDS
# The memories have no layout of their own and stay empty cells
GDS_LEFS := $(PLATFORM)/lef/asap7_tech_1x_201209.lef \
  $(addprefix $(PLATFORM)/lef/,asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef \
    fakeregfile_128x64.lef fakeram_256x64.lef fakeram7_128x64.lef)
GDS_CELLS := $(addprefix $(PLATFORM)/gds/,asap7sc7p5t_28_L_220121a.gds asap7sc7p5t_28_SL_220121a.gds asap7sc7p5t_28_R_220121a.gds)

$(PNR_DIR)/6_final.gds: $(PNR_DIR)/5_final.odb flow/gds.py
	klayout -zz -r flow/gds.py -rd def_file=$(PNR_DIR)/6_final.def -rd gds_file=$@ \
	  -rd tech_file=$(PLATFORM)/KLayout/asap7.lyt -rd "lef_files=$(GDS_LEFS)" -rd "cell_files=$(GDS_CELLS)" \
	  -rd 'allow_empty=fake.*' > $(PNR_DIR)/6_gds.log 2>&1 || { tail -5 $(PNR_DIR)/6_gds.log; exit 1; }
	tail -1 $(PNR_DIR)/6_gds.log
	QT_QPA_PLATFORM=offscreen IMAGE_STAGE=6_final IMAGE_NAME=final IMAGE_ROUTING=1 \
	  openroad -no_splash -exit -threads $(THREADS) -log $(PNR_DIR)/6_final_image.log flow/image.tcl

# HAND-OFF VIEWS
# One session writes the abstract, the pin and scan tables, the netlist, the constraints and the parasitics, one a
# corner writes each timing model, and one with every corner the port clock latencies. The clock-arrival check
# then hands off its table.
VIEW_CORNERS := slow typical fast
# The supply note takes the power of this sign-off level from the run table
POWER_LEVEL ?= h2c
VIEW_ENV = HANDOFF_DIR=$(HANDOFF_DIR) CHECK_DB=$(PNR_DIR)/5_final.odb CHECK_SPEF=$(PNR_DIR)/5_final.spef \
  CHECK_DIR=$(HANDOFF_DIR)/checks POWER_LEVEL=$(POWER_LEVEL)
# Runs a view script quietly, showing its result lines or the end of its log: $(call view_run,SCRIPT,LOG)
view_run = $(call pnr_run,$(1),$(2)) > /dev/null 2>&1 || { tail -n 5 $(2); exit 1; }; grep -E '^(VIEWS|PORT CLOCK) ' $(2) || true

views: $(PNR_DIR)/6_final.gds $(PNR_DIR)/5_final.spef flow/views.tcl flow/timing_model.tcl $(wildcard flow/views/*.tcl)
	mkdir -p $(HANDOFF_DIR)
	@$(VIEW_ENV) $(call view_run,flow/views.tcl,$(HANDOFF_DIR)/views.log)
	@for corner in $(VIEW_CORNERS); do \
	  echo "timing model at $$corner"; \
	  VIEW_CORNER=$$corner $(VIEW_ENV) $(call view_run,flow/timing_model.tcl,$(HANDOFF_DIR)/timing_model_$$corner.log); \
	done
	@$(VIEW_ENV) $(call view_run,flow/views/port_clocks.tcl,$(HANDOFF_DIR)/port_clocks.log)
	@HANDOFF_DIR=$(HANDOFF_DIR) $(MAKE) --no-print-directory clock_arrival CHECK_THREADS=$(THREADS) \
	  CHECK_DB=$(PNR_DIR)/5_final.odb CHECK_SPEF=$(PNR_DIR)/5_final.spef CHECK_DIR=$(HANDOFF_DIR)/checks
	cp $(PNR_DIR)/6_final.gds $(HANDOFF_DIR)/h2c_engine.gds
	ls -l $(HANDOFF_DIR)

# The abstract and the timing models are committed as generated views, which sign-off holds to a rebuild
COMMITTED_VIEWS := h2c_engine.lef h2c_engine_ss.lib h2c_engine_tt.lib h2c_engine_ff.lib
.PHONY: views_commit view_check
views_commit:
	mkdir -p views
	for view in $(COMMITTED_VIEWS); do cp $(HANDOFF_DIR)/$$view views/ || exit 1; done

# The port slacks through each timing model against those of the routed block with its parasitics, at SS and FF.
# MODEL_DIR names other models to check against the same layout.
VIEW_CHECK_DIR ?= $(HANDOFF_DIR)/model_check
MODEL_DIR ?= $(HANDOFF_DIR)
MODEL_TOLERANCE := 2.0
view_check:
	@test -f $(PNR_DIR)/5_final.odb || { echo "CHECK model_ports no-database $(PNR_DIR)/5_final.odb FAIL"; exit 1; }
	@mkdir -p $(VIEW_CHECK_DIR)
	@for corner in slow fast; do \
	  for view in routed model; do \
	    CHECK_VIEW=$$view VIEW_CORNER=$$corner HANDOFF_DIR=$(HANDOFF_DIR) MODEL_DIR=$(MODEL_DIR) VIEW_CHECK_DIR=$(VIEW_CHECK_DIR) \
	      $(call pnr_run,flow/views/model_check.tcl,$(VIEW_CHECK_DIR)/$${view}_$$corner.log) > /dev/null 2>&1 \
	      || { tail -n 5 $(VIEW_CHECK_DIR)/$${view}_$$corner.log; echo "CHECK model_ports no-result - FAIL"; exit 1; }; \
	  done; \
	done
	@tclsh flow/views/model_compare.tcl $(VIEW_CHECK_DIR) $(MODEL_TOLERANCE) ss ff > $(VIEW_CHECK_DIR)/compare.log; \
	  status=$$?; cat $(VIEW_CHECK_DIR)/compare.log; exit $$status

# SIGN-OFF
# Release 1.1's layout is built as far as the GDS and the hand-off views, then judged by the sign-off command, the own
# checks, the route check and the equivalence proofs of the final layout, as the other levels are. make signoff runs
# it after them. Each check runs even when one before it failed.
.PHONY: h2c-signoff
h2c-signoff: $(PNR_DIR)/6_final.gds $(PNR_DIR)/6_final_timing.rpt $(PNR_DIR)/6_final_corners.log views
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) --out build/signoff-full; echo $$? > build/signoff-full.status
	failed=0; \
	$(MAKE) --no-print-directory own_checks CHECK_DB=$(PNR_DIR)/5_final.odb CHECK_SPEF=$(PNR_DIR)/5_final.spef \
	  || failed=$$((failed + 1)); \
	$(MAKE) --no-print-directory route_check ROUTE_CHECK_DB=$(PNR_DIR)/5_final.odb || failed=$$((failed + 1)); \
	$(MAKE) --no-print-directory equiv EQUIV_DB=$(PNR_DIR)/5_final.odb || failed=$$((failed + 1)); \
	echo "H2C CHECKS $$failed of 3 failed"; \
	test $$failed -eq 0
	test "$$(cat build/signoff-full.status)" -eq 0

# CHECKS
# Router violations, unrouted nets and negative slack at SS and FF fail unless signoff/pending lists them
ROUTE_CHECK_DB ?= $(PNR_DIR)/4_route.odb
route_check: $(ROUTE_CHECK_DB) $(basename $(ROUTE_CHECK_DB)).spef flow/route_check.tcl signoff/pending
	ROUTE_CHECK_DB=$(ROUTE_CHECK_DB) $(call pnr_run,flow/route_check.tcl,$(PNR_DIR)/route_check.log)

# On the placed layout unless FLOORPLAN_STAGE names another, such as 5_final
FLOORPLAN_STAGE ?= 2_place
FLOORPLAN_CHECK_LOG ?= $(PNR_DIR)/floorplan_check_$(FLOORPLAN_STAGE).log
floorplan_check: $(PNR_DIR)/$(FLOORPLAN_STAGE).odb
	CHECK_STAGE=$(FLOORPLAN_STAGE) $(if $(UTILIZATION_MAX),UTILIZATION_MAX=$(UTILIZATION_MAX) )$(call pnr_run,flow/checks/floorplan_check.tcl,$(FLOORPLAN_CHECK_LOG))
