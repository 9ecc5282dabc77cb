# OWN CHECKS
# Targets that sign-off does not measure, on one layout database and the netlist written from it.
# CHECK_DB names the database, for example CHECK_DB=build/pnr/3_cts.odb before the layout is final. CHECK_SPEF
# defaults to the stage's own extraction beside it, where there is one.
# The database is never a prerequisite: a check must not start the layout flow, so a missing one fails.
CHECK_DIR ?= build/checks
CHECK_DB ?= $(PNR_DIR)/5_final.odb
CHECK_SPEF ?= $(wildcard $(basename $(CHECK_DB)).spef)
CHECK_THREADS ?= 4
CHECK_STAGE = $(basename $(notdir $(CHECK_DB)))
CHECK_NETLIST ?= $(CHECK_DIR)/$(CHECK_STAGE).v
CHECK_ENV = CHECK_DB=$(CHECK_DB) CHECK_DIR=$(CHECK_DIR) CHECK_SPEF=$(CHECK_SPEF) FLOW_THREADS=$(CHECK_THREADS) \
  $(if $(UTILIZATION_MAX),UTILIZATION_MAX=$(UTILIZATION_MAX)) \
  $(if $(CLOCK_SKEW_MAX),CLOCK_SKEW_MAX=$(CLOCK_SKEW_MAX)) $(if $(CLOCK_INSERTION_MAX),CLOCK_INSERTION_MAX=$(CLOCK_INSERTION_MAX))

# A level whose outline was fixed by another gives its ceiling of starting utilization in percent (for example
# UTILIZATION_MAX=70). Left empty, the cell and floorplan checks hold the settings' target within 0.5 points.
UTILIZATION_MAX ?=
# A level may hold its clock tree to goals tighter than the limits, in ps at any corner: skew among the flops of a
# clock (CLOCK_SKEW_MAX) and insertion at any flop or memory clock pin (CLOCK_INSERTION_MAX). Left empty, the clock
# check holds the limits of 60 and 380 ps.
CLOCK_SKEW_MAX ?=
CLOCK_INSERTION_MAX ?=

CHECKS := clock_check cell_check clock_arrival scan_sim xprop_sim

.PHONY: own_checks $(CHECKS)
own_checks $(CHECKS): THREADS = $(CHECK_THREADS)

# A check passes when its run ends well, prints a CHECK line and none of its CHECK lines fails
check_verdict = grep -q '^CHECK ' $(1) && ! grep -q '^CHECK .* FAIL$$' $(1) && test $(2) -eq 0

# Prints the result lines of a log, or a failing CHECK line when the run printed none
check_report = grep -E '^(CHECK |TIMING |TREE |SKEW |ARRIVAL |SCAN chain |XPROP [0-9]|[a-z_]+: )' $(1) || true; \
  grep -q '^CHECK ' $(1) || { tail -n 5 $(1); echo "CHECK $(2) no-result - FAIL"; }

own_checks:
	@failed=0; \
	for check in $(CHECKS); do \
	  echo "=== $$check on $(CHECK_DB)"; \
	  $(MAKE) --no-print-directory $$check || failed=$$((failed + 1)); \
	done; \
	echo "OWN CHECKS $$failed of $(words $(CHECKS)) failed on $(CHECK_DB)"; \
	test $$failed -eq 0

# LAYOUT CHECKS
$(CHECK_DIR):
	mkdir -p $@

clock_check cell_check clock_arrival: %: flow/checks/%.tcl | $(CHECK_DIR)
	@test -f $(CHECK_DB) || { echo "CHECK $* no-database $(CHECK_DB) FAIL"; exit 1; }
	@$(CHECK_ENV) $(call pnr_run,flow/checks/$*.tcl,$(CHECK_DIR)/$*.log) > $(CHECK_DIR)/$*.out 2>&1; status=$$?; \
	  $(call check_report,$(CHECK_DIR)/$*.out,$*); \
	  $(call check_verdict,$(CHECK_DIR)/$*.out,$$status)

clock_check clock_arrival: flow/checks/corners.tcl

# NETLIST AND CELL MODELS
# The kit models its cells in RVT only, and the LVT and SLVT cells share their logic, so the models are
# copied under those names into the build folder.
KIT_MODELS := $(addprefix $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_, \
  AO_RVT_TT_201020.v INVBUF_RVT_TT_201020.v OA_RVT_TT_201020.v SEQ_RVT_TT_220101.v SIMPLE_RVT_TT_201020.v)
CELL_MODELS := $(CHECK_DIR)/cells/asap7_cells.v
MACRO_MODELS := tb/models/fakeregfile_128x64.v tb/models/fakeram_256x64.v tb/models/fakeram7_128x64.v

$(CELL_MODELS): $(KIT_MODELS)
	mkdir -p $(@D)
	for vt in L SL; do sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $(KIT_MODELS) || exit 1; done > $@

# Written again whenever the database is newer, which the recipe tests itself for the reason above
.PHONY: check_netlist
check_netlist: | $(CHECK_DIR)
	@test -f $(CHECK_NETLIST) -o -f $(CHECK_DB) || { echo "CHECK netlist no-database $(CHECK_DB) FAIL"; exit 1; }
	@if [ $(CHECK_NETLIST) = $(CHECK_DIR)/$(CHECK_STAGE).v ] && \
	    { [ ! -f $(CHECK_NETLIST) ] || [ $(CHECK_DB) -nt $(CHECK_NETLIST) ] || [ flow/checks/netlist.tcl -nt $(CHECK_NETLIST) ]; }; then \
	  echo "NETLIST $(CHECK_NETLIST) from $(CHECK_DB)"; \
	  $(CHECK_ENV) CHECK_NETLIST=$(CHECK_NETLIST) $(call pnr_run,flow/checks/netlist.tcl,$(CHECK_DIR)/$(CHECK_STAGE)_netlist.log) \
	    > /dev/null 2>&1 || { tail -n 5 $(CHECK_DIR)/$(CHECK_STAGE)_netlist.log; rm -f $(CHECK_NETLIST); exit 1; }; \
	fi

# SIMULATIONS
SIM_THREAD_OPTIONS = $(call sim_threads,$(CHECK_THREADS))
SCAN_DIR = $(CHECK_DIR)/scan
XPROP_DIR = $(CHECK_DIR)/xprop

scan_sim: check_netlist $(CELL_MODELS) tests/scan/scan_tb.sv tests/scan/chains.py
	@mkdir -p $(SCAN_DIR)
	@python3 tests/scan/chains.py $(CHECK_NETLIST) $(SCAN_DIR)/chains.txt > $(SCAN_DIR)/chains.log 2>&1; status=$$?; \
	  cat $(SCAN_DIR)/chains.log; test $$status -eq 0 || { echo "CHECK scan_chains no-chains - FAIL"; exit 1; }
	@printf '%s\n' tests/scan/scan_tb.sv $(CHECK_NETLIST) $(CELL_MODELS) $(MACRO_MODELS) > $(SCAN_DIR)/scan.f
	@$(SIM_RUN) -f $(SCAN_DIR)/scan.f --top scan_tb +chains=$(SCAN_DIR)/chains.txt $(SIM_THREAD_OPTIONS) \
	  > $(SCAN_DIR)/scan.log 2>&1; status=$$?; \
	  $(call check_report,$(SCAN_DIR)/scan.log,scan_chains); \
	  $(call check_verdict,$(SCAN_DIR)/scan.log,$$status)

xprop_sim: check_netlist $(CELL_MODELS) tests/xprop/xprop_tb.sv $(wildcard rtl/*.v rtl/*.vh) $(wildcard tb/models/*.v)
	@mkdir -p $(XPROP_DIR)
	@printf '%s\n' tests/xprop/xprop_tb.sv +incdir+rtl $(sort $(wildcard rtl/*.v tb/models/*.v)) > $(XPROP_DIR)/rtl.f
	@printf '%s\n' tests/xprop/xprop_tb.sv $(CHECK_NETLIST) $(CELL_MODELS) $(MACRO_MODELS) > $(XPROP_DIR)/netlist.f
	@failed=0; \
	for view in rtl netlist; do \
	  $(SIM_RUN) -f $(XPROP_DIR)/$$view.f --top xprop_tb +view=$$view $(SIM_THREAD_OPTIONS) \
	    > $(XPROP_DIR)/$$view.log 2>&1; status=$$?; \
	  $(call check_report,$(XPROP_DIR)/$$view.log,xprop_$$view); \
	  $(call check_verdict,$(XPROP_DIR)/$$view.log,$$status) || failed=$$((failed + 1)); \
	done; \
	test $$failed -eq 0
