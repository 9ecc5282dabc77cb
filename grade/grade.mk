# THE 1.4 GHZ GRADE
# The block's sources with the grade's changes on top, built and laid out in a copy of their own, which keeps its own
# build folder. The sources themselves are never touched.
GRADE_DIR ?= build/grade
GRADE_SRC := $(GRADE_DIR)/src
GRADE_SOURCES := rtl tb tests model tools constraints flow Makefile design.json
GRADE_SOURCE_FILES := $(shell find $(filter-out Makefile design.json,$(GRADE_SOURCES)) -type f 2>/dev/null) Makefile design.json
GRADE_PATCHES := $(sort $(wildcard grade/*.patch))
GRADE_FILES := $(shell find grade/constraints grade/flow grade/rtl grade/tests -type f 2>/dev/null)
GRADE_CONFIG := signoff/h2c1400.toml
GRADE_BUILD := $(GRADE_DIR)/build
GRADE_PNR_DIR := $(GRADE_BUILD)/pnr
GRADE_HANDOFF_DIR := $(GRADE_BUILD)/handoff
GRADE_MAKE = $(MAKE) -C $(GRADE_SRC) --no-print-directory THREADS=$(THREADS)

.PHONY: grade-src grade-test grade-unit grade-bench grade-bench-sim grade-full-message grade-synth grade-place grade-route \
        grade-finish grade-views grade-views-commit grade-view-check grade-signoff grade-own-checks grade-equiv \
        grade-route-check grade-floorplan-check grade-island-check grade-early grade-trace grade-trunk-image

# PATCHED SOURCES
# The grade's patches first, then the grade's whole files over the copy's. The pending list and the
# run table go along for the route check and the strap currents of the views. The tree is put together aside and
# copied over the last one by content, so that a file keeps its date unless it changed and the copy's flow redoes
# only the stages whose inputs changed. The copy's build folder lies beside it. Each call puts its tree together in a
# folder of its own, so that two calls side by side do not share one. The copy's doc/ holds the tables that its
# views write, and is left as it is.
GRADE_STAGE := $(GRADE_DIR)/next

grade-src: $(GRADE_SRC)/.patched

# Put together on every call, so that a file taken out of the sources also leaves the copy; the copy by content
# keeps that cheap and leaves unchanged files as they were
.PHONY: $(GRADE_SRC)/.patched
$(GRADE_SRC)/.patched: $(GRADE_PATCHES) $(GRADE_FILES) $(GRADE_SOURCE_FILES) signoff/pending runs/signoff.csv grade/grade.mk
	mkdir -p $(GRADE_DIR)/build $(GRADE_SRC)
	stage=$$(mktemp -d $(GRADE_STAGE).XXXXXX) && \
	mkdir -p $$stage/doc $$stage/signoff $$stage/runs && \
	cp -r $(GRADE_SOURCES) $$stage/ && \
	cp signoff/pending $$stage/signoff/ && \
	cp runs/signoff.csv $$stage/runs/ && \
	for patch in $(GRADE_PATCHES); do patch -d $$stage -p1 --no-backup-if-mismatch -s < $$patch || exit 1; done && \
	for file in $(patsubst grade/%,%,$(GRADE_FILES)); do \
	  mkdir -p $$stage/$$(dirname $$file) && cp grade/$$file $$stage/$$file || exit 1; \
	done && \
	rsync -rc --delete --exclude /build --exclude /.patched --exclude /doc $$stage/ $(GRADE_SRC)/ && \
	rm -rf $$stage
	mkdir -p $(GRADE_SRC)/doc
	ln -sfn ../build $(GRADE_SRC)/build
	touch $@

# TESTS ON THE GRADE'S RTL
# The bench is the block's, run at the grade's period
GRADE_BENCH = BENCH_PERIOD=+period_ns=0.714

grade-test: $(GRADE_SRC)/.patched
	$(GRADE_MAKE) test $(GRADE_BENCH)

grade-unit: $(GRADE_SRC)/.patched
	$(GRADE_MAKE) unit

grade-bench: $(GRADE_SRC)/.patched
	$(GRADE_MAKE) bench $(GRADE_BENCH)

grade-bench-sim: $(GRADE_SRC)/.patched
	$(GRADE_MAKE) bench-sim $(GRADE_BENCH)

grade-full-message: $(GRADE_SRC)/.patched
	$(GRADE_MAKE) full-message $(GRADE_BENCH)

# LAYOUT
# The copy runs the released flow on its own build folder, with the grade's constraints and settings. Its stages
# are those of the released flow, so `make -C build/grade/src place` and the like work there too.
grade-synth: $(GRADE_SRC)/.patched
	$(GRADE_MAKE) synth

grade-place: $(GRADE_SRC)/.patched
	$(GRADE_MAKE) place

grade-route: $(GRADE_SRC)/.patched
	$(GRADE_MAKE) route

grade-finish: $(GRADE_SRC)/.patched
	$(GRADE_MAKE) finish

# Worst setup slack at SS by unit, with each unit's worst path, on a stage's database: make grade-units STAGE=2_place
STAGE ?= 2_place
.PHONY: grade-units
grade-units: $(GRADE_SRC)/.patched
	cd $(GRADE_SRC) && UNIT_STAGE=$(STAGE) $(call pnr_run,flow/unit_slack.tcl,build/pnr/$(STAGE)_units.log) > /dev/null 2>&1 \
	  || { tail -n 5 build/pnr/$(STAGE)_units.log; exit 1; }
	grep '^UNIT' $(GRADE_PNR_DIR)/$(STAGE)_units.log

# HAND-OFF VIEWS
# Written in the copy into build/grade/build/handoff; the abstract and the timing models are committed in grade/views
# The copy is no repository, so its clock-arrival note is told the last commit that changed a source of the layout
GRADE_LAYOUT_SOURCES := rtl constraints flow tools design.json grade/constraints grade/flow grade/rtl grade/design.json \
  $(GRADE_PATCHES) ':(exclude)flow/trace' ':(exclude)flow/checks' ':(exclude)flow/views'
GRADE_SOURCE_COMMIT = $(shell git log -1 --format=%h -- $(GRADE_LAYOUT_SOURCES) 2>/dev/null)
grade-views: $(GRADE_SRC)/.patched
	SOURCE_COMMIT=$(GRADE_SOURCE_COMMIT) $(GRADE_MAKE) views POWER_LEVEL=h2c1400

# The tables that the views write into the copy's doc/ are kept in grade/doc for the integration notes
GRADE_TABLES := handoff_clocks.rst handoff_scan.rst handoff_supply.rst clock_arrival.rst
grade-views-commit: grade-views
	mkdir -p grade/views grade/doc
	for view in $(COMMITTED_VIEWS); do cp $(GRADE_HANDOFF_DIR)/$$view grade/views/ || exit 1; done
	for table in $(GRADE_TABLES); do cp $(GRADE_SRC)/doc/$$table grade/doc/ || exit 1; done

# The spare islands over the macros of the final layout, committed as doc/spares.png
.PHONY: grade-spare-image
grade-spare-image: $(GRADE_SRC)/.patched
	cd $(GRADE_SRC) && QT_QPA_PLATFORM=offscreen IMAGE_STAGE=6_final IMAGE_NAME=spares IMAGE_HIGHLIGHT='spare_*' \
	  openroad -no_splash -exit -threads $(THREADS) -log build/pnr/spares_image.log flow/image.tcl > /dev/null 2>&1 \
	  || { tail -n 5 build/pnr/spares_image.log; exit 1; }
	cp $(GRADE_PNR_DIR)/spares.png doc/spares.png

# The designed clock trunk and its taps over the floorplan of the final layout, committed as doc/clock_trunk.png
.PHONY: grade-trunk-image
grade-trunk-image: $(GRADE_SRC)/.patched
	cd $(GRADE_SRC) && QT_QPA_PLATFORM=offscreen IMAGE_STAGE=6_final IMAGE_NAME=clock_trunk \
	  IMAGE_HIGHLIGHT='clk_trunk_* clk_tap_*' IMAGE_NET_HIGHLIGHT='clk_trunk_*' \
	  openroad -no_splash -exit -threads $(THREADS) -log build/pnr/clock_trunk_image.log flow/image.tcl > /dev/null 2>&1 \
	  || { tail -n 5 build/pnr/clock_trunk_image.log; exit 1; }
	cp $(GRADE_PNR_DIR)/clock_trunk.png doc/clock_trunk.png

grade-view-check: $(GRADE_SRC)/.patched
	$(GRADE_MAKE) view_check

# CHECKS
# The own checks run in the copy with the grade's utilization limit of at most 70%
GRADE_UTILIZATION_MAX := 70
# From release 2.2 the grade's clock check holds the designed tree's goals: skew among flops at most 40 ps and
# insertion not above release 2.1's 342.1 ps
GRADE_CLOCK_GOALS := CLOCK_SKEW_MAX=40 CLOCK_INSERTION_MAX=342.1
grade-own-checks: $(GRADE_SRC)/.patched
	$(GRADE_MAKE) own_checks UTILIZATION_MAX=$(GRADE_UTILIZATION_MAX) $(GRADE_CLOCK_GOALS) CHECK_DB=build/pnr/5_final.odb \
	  CHECK_SPEF=build/pnr/5_final.spef HANDOFF_DIR=

grade-route-check: $(GRADE_SRC)/.patched
	$(GRADE_MAKE) route_check ROUTE_CHECK_DB=$(ROUTE_CHECK_STAGE)

grade-floorplan-check: $(GRADE_SRC)/.patched
	$(GRADE_MAKE) floorplan_check UTILIZATION_MAX=$(GRADE_UTILIZATION_MAX)

# The same check on the final layout, where the spare islands must stand as placed
grade-island-check: $(GRADE_SRC)/.patched
	$(GRADE_MAKE) floorplan_check UTILIZATION_MAX=$(GRADE_UTILIZATION_MAX) FLOORPLAN_STAGE=5_final

grade-equiv: $(GRADE_SRC)/.patched
	$(GRADE_MAKE) equiv EQUIV_DB=$(EQUIV_STAGE)

ROUTE_CHECK_STAGE ?= build/pnr/5_final.odb
EQUIV_STAGE ?= build/pnr/5_final.odb

grade-early: $(GRADE_SRC)/.patched
	$(GRADE_MAKE) place
	signoff run $(GRADE_CONFIG) --early $(GRADE_PNR_DIR)/2_place.def --out build/signoff-grade-early

# SIGN-OFF
# The frozen table holds the grade to the 1.2 GHz layout
grade-signoff: grade-views | $(PNR_DIR)/6_final.def
	signoff run $(GRADE_CONFIG) $(SIGNOFF_FLAGS) --out build/signoff-grade; echo $$? > build/signoff-grade.status
	failed=0; \
	for check in grade-own-checks grade-island-check grade-route-check grade-equiv; do \
	  $(MAKE) --no-print-directory $$check || failed=$$((failed + 1)); \
	done; \
	echo "GRADE CHECKS $$failed of 4 failed"; \
	test $$failed -eq 0
	test "$$(cat build/signoff-grade.status)" -eq 0


# SKEW AND OVERFLOW TRACES
# Read the final layout: each flop's clock arrival at SS with its tree path (runs/skew-1.rst), and the global router's
# overflow against the spare islands (runs/congestion-3.rst). The netlist is the one that the own checks write.
GRADE_TRACE_DIR := $(GRADE_BUILD)/trace
grade-trace: $(GRADE_SRC)/.patched
	mkdir -p $(GRADE_TRACE_DIR)
	cd $(GRADE_SRC) && TRACE_DB=build/pnr/5_final.odb TRACE_SPEF=build/pnr/5_final.spef TRACE_CSV=build/trace/flops.csv \
	  TRACE_TREE_CSV=build/trace/tree.csv $(call pnr_run,flow/trace/skew.tcl,build/trace/skew.log) > /dev/null 2>&1 \
	  || { tail -n 5 $(GRADE_TRACE_DIR)/skew.log; exit 1; }
	python3 flow/trace/skew.py $(GRADE_TRACE_DIR)/flops.csv $(GRADE_TRACE_DIR)/tree.csv 330
	cd $(GRADE_SRC) && TRACE_DB=build/pnr/5_final.odb $(call pnr_run,flow/trace/clock_cells.tcl,build/trace/clock_cells.log) \
	  > /dev/null 2>&1 || { tail -n 5 $(GRADE_TRACE_DIR)/clock_cells.log; exit 1; }
	grep '^CLOCK CELLS' $(GRADE_TRACE_DIR)/clock_cells.log
	python3 flow/trace/congestion.py $(GRADE_PNR_DIR)/4_congestion.rpt $(GRADE_PNR_DIR)/6_final.def \
	  $(GRADE_BUILD)/checks/5_final.v
