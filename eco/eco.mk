# START-SPACING ECO
# The change is made on a copy of the sources with the patches applied, and on the signed-off layout of release 1.1
# by a scripted stage. ECO_DIR, ECO_SRC and ECO_PATCH_NETLIST come from tools/tools.mk.
ECO_PATCHES := eco/loader_rtl.patch eco/tests.patch
ECO_PNR_DIR := $(ECO_DIR)/pnr
ECO_HANDOFF_DIR := $(ECO_DIR)/handoff
ECO_CHECK_DIR := $(abspath $(ECO_DIR))/checks
ECO_CONFIG := signoff/h2c-eco.toml
ECO_SOURCES := rtl tb tests model tools constraints flow Makefile design.json
ECO_SOURCE_FILES := $(shell find $(filter-out Makefile design.json,$(ECO_SOURCES)) -type f 2>/dev/null) Makefile design.json

.PHONY: eco-src eco-test eco-unit eco-bench eco-synth eco-layout eco-finish eco-views eco-signoff eco-own-checks \
        eco-equiv eco-route-check eco-full-message

# PATCHED SOURCES
eco-src: $(ECO_SRC)/.patched

$(ECO_SRC)/.patched: $(ECO_PATCHES) $(ECO_SOURCE_FILES) eco/eco.mk
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r $(ECO_SOURCES) $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch -s < $$patch || exit 1; done
	touch $@

# TESTS ON THE PATCHED RTL
# The copy builds in its own build folder
eco-test: $(ECO_SRC)/.patched
	$(MAKE) -C $(ECO_SRC) --no-print-directory test

eco-unit: $(ECO_SRC)/.patched
	$(MAKE) -C $(ECO_SRC) --no-print-directory unit

eco-bench: $(ECO_SRC)/.patched
	$(MAKE) -C $(ECO_SRC) --no-print-directory bench

eco-full-message: $(ECO_SRC)/.patched
	$(MAKE) -C $(ECO_SRC) --no-print-directory full-message

# What the change gains: one core reset in mid-message among 32 messages, on the patched RTL and on release 1.1's
# RTL with the same bench, which fails there because the first whole message after the reset waits a spacing
ECO_BEFORE_SRC := $(ECO_DIR)/src-before

$(ECO_BEFORE_SRC)/.patched: eco/tests.patch $(ECO_SOURCE_FILES) eco/eco.mk
	rm -rf $(ECO_BEFORE_SRC)
	mkdir -p $(ECO_BEFORE_SRC)
	cp -r $(ECO_SOURCES) $(ECO_BEFORE_SRC)/
	patch -d $(ECO_BEFORE_SRC) -p1 --no-backup-if-mismatch -s < eco/tests.patch
	touch $@

.PHONY: eco-full-message-reset
eco-full-message-reset: $(ECO_SRC)/.patched $(ECO_BEFORE_SRC)/.patched
	@echo "release 1.1 RTL:"; $(MAKE) -C $(ECO_BEFORE_SRC) --no-print-directory full-message-reset || true
	@echo "patched RTL:"; $(MAKE) -C $(ECO_SRC) --no-print-directory full-message-reset

# SYNTHESIS OF THE PATCHED RTL
# The reference for the equivalence of the ECO layout
eco-synth: $(ECO_SRC)/build/synth/h2c_engine.v

$(ECO_SRC)/build/synth/h2c_engine.v: $(ECO_SRC)/.patched
	$(MAKE) -C $(ECO_SRC) --no-print-directory synth THREADS=$(THREADS)

# LAYOUT
# The stage adds the patch to the release 1.1 database and routes what it changed, then the repair stage mends
# timing on the extracted wires. The later steps are the flow's own, run on the ECO folder, where the ECO's
# database and parasitics stand in for the change stage's.
ifneq ($(PNR_DIR),$(ECO_PNR_DIR))
ECO_ENV = PNR_DIR=$(ECO_PNR_DIR) ECO_BASE_DIR=$(PNR_DIR) ECO_PATCH_NETLIST=$(ECO_PATCH_NETLIST)
ECO_FLOW = $(MAKE) --no-print-directory PNR_DIR=$(ECO_PNR_DIR) HANDOFF_DIR=$(ECO_HANDOFF_DIR) \
  -o $(ECO_PNR_DIR)/4_route.odb -o $(ECO_PNR_DIR)/4_route.spef

eco-layout: $(ECO_PNR_DIR)/5_final.spef

# The ECO folder has no routed stage of its own, so the flow there is told to take it as made, and the ECO's
# stages depend on every script of the change stage, so that the flow never takes their place.
$(ECO_PNR_DIR)/5_patch.odb: $(PNR_DIR)/5_final.odb $(PNR_DIR)/5_final.spef $(ECO_PATCH_NETLIST) $(STAGE_SCRIPTS) \
                            flow/eco.tcl eco/settings.tcl eco/spacing.tcl
	mkdir -p $(ECO_PNR_DIR)
	$(ECO_ENV) $(call pnr_run,eco/spacing.tcl,$(ECO_PNR_DIR)/5_patch.log) > /dev/null 2>&1 \
	  || { tail -n 5 $(ECO_PNR_DIR)/5_patch.log; exit 1; }
	grep '^ECO' $(ECO_PNR_DIR)/5_patch.log

$(ECO_PNR_DIR)/5_patch.spef: $(ECO_PNR_DIR)/5_patch.odb flow/extract.tcl flow/settings.tcl
	$(call extract_run,$(ECO_PNR_DIR)/5_patch.def,$@,$(ECO_PNR_DIR)/5_patch_extract.log)

$(ECO_PNR_DIR)/5_final.odb: $(ECO_PNR_DIR)/5_patch.spef eco/repair.tcl eco/settings.tcl
	$(ECO_ENV) $(call pnr_run,eco/repair.tcl,$(ECO_PNR_DIR)/5_eco.log) > /dev/null 2>&1 \
	  || { tail -n 5 $(ECO_PNR_DIR)/5_eco.log; exit 1; }
	grep '^ECO' $(ECO_PNR_DIR)/5_eco.log

$(ECO_PNR_DIR)/5_final.spef: $(ECO_PNR_DIR)/5_final.odb flow/extract.tcl flow/settings.tcl
	$(call extract_run,$(ECO_PNR_DIR)/6_final.def,$@,$(ECO_PNR_DIR)/5_extract.log)

eco-finish: $(ECO_PNR_DIR)/5_final.spef
	$(ECO_FLOW) finish

eco-views: eco-finish
	$(ECO_FLOW) views

eco-views-commit: eco-views
	mkdir -p eco/views
	for view in $(COMMITTED_VIEWS); do cp $(ECO_HANDOFF_DIR)/$$view eco/views/ || exit 1; done

eco-view-check:
	$(ECO_FLOW) view_check

eco-route-check: $(ECO_PNR_DIR)/5_final.spef
	$(MAKE) --no-print-directory route_check ROUTE_CHECK_DB=$(ECO_PNR_DIR)/5_final.odb

# The layout netlist against the patched RTL, in the copy
eco-equiv: $(ECO_PNR_DIR)/5_final.odb $(ECO_SRC)/build/synth/h2c_engine.v
	$(MAKE) -C $(ECO_SRC) --no-print-directory equiv EQUIV_DB=$(abspath $(ECO_PNR_DIR))/5_final.odb

# SIGN-OFF
# The own checks run in the copy, whose RTL and tests are the patched ones. The clock-arrival check also writes its
# note into doc/, which the copy leaves out, so it gets a folder of its own there.
eco-own-checks:
	mkdir -p $(ECO_SRC)/doc
	$(MAKE) -C $(ECO_SRC) --no-print-directory own_checks CHECK_DB=$(abspath $(ECO_PNR_DIR))/5_final.odb \
	  CHECK_SPEF=$(abspath $(ECO_PNR_DIR))/5_final.spef CHECK_DIR=$(ECO_CHECK_DIR) HANDOFF_DIR=

# Beside the command and the own checks, the ECO's sign-off runs the route check and the equivalence that CI runs
# on the flow, since they would take CI past its time
eco-signoff: eco-views $(ECO_SRC)/build/synth/h2c_engine.v
	signoff run $(ECO_CONFIG) --out build/signoff-eco; echo $$? > build/signoff-eco.status
	failed=0; \
	for check in eco-own-checks eco-route-check eco-equiv; do \
	  $(MAKE) --no-print-directory $$check || failed=$$((failed + 1)); \
	done; \
	echo "ECO CHECKS $$failed of 3 failed"; \
	test $$failed -eq 0
	test "$$(cat build/signoff-eco.status)" -eq 0
endif
