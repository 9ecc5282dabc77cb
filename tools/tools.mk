# TOOLS
SYNTH_TOOL := gatesyn
PNR_TOOL := laypnr
SIM_TOOL := poppy
EQUIV_TOOL := eqcheck

THREADS ?= 8
LANES ?= 2
SYNTH_DIR ?= build/synth
PNR_DIR ?= build/pnr
ECO_DIR ?= build/eco
ECO_SRC := $(ECO_DIR)/src
ECO_PATCH_NETLIST := $(ECO_DIR)/patch/loader_spacing_patch.v

export SYNTH_DIR PNR_DIR
export FLOW_THREADS := $(THREADS)

# Runs a layout script with its log: $(call pnr_run,SCRIPT,LOG)
pnr_run = $(PNR_TOOL) -threads $(THREADS) -no_splash -exit -log $(2) $(1)

# SIMULATION
# Four-state runs, and runs from a random two-state start of the engine's registers
SIM_RUN := $(SIM_TOOL) sim
SIM_RANDOM_START = --two-state=random:$(BENCH_SEED) --two-state-module h2c_engine
# Thread options of a simulator run: $(call sim_threads,N)
sim_threads = --threads $(1) --build-threads $(1)

# SYNTHESIS
RTL_SOURCES := $(wildcard rtl/*.v rtl/*.vh)

.PHONY: synth
synth: $(SYNTH_DIR)/h2c_engine.v

$(SYNTH_DIR)/h2c_engine.v: tools/synth.tcl constraints/h2c_func.sdc $(RTL_SOURCES)
	mkdir -p $(SYNTH_DIR)
	rm -rf $(SYNTH_DIR)/stages
	$(SYNTH_TOOL) tools/synth.tcl $(SYNTH_DIR) $(LANES) $(THREADS) > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -E 'FLOW-04[0-6]' $(SYNTH_DIR)/synth.log || true
	tools/cell_mix.sh $(SYNTH_DIR)/synth_cells.txt | tee $(SYNTH_DIR)/cell_mix.txt

# The logic of the start-spacing ECO, mapped alone for the layout stage to place
$(ECO_PATCH_NETLIST): tools/synth_patch.tcl eco/loader_spacing_patch.v eco/loader_spacing_patch.sdc
	mkdir -p $(@D)
	$(SYNTH_TOOL) tools/synth_patch.tcl $@ eco/loader_spacing_patch.v eco/loader_spacing_patch.sdc loader_spacing_patch \
	  > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	grep -E 'FLOW-04[0-6]' $(@D)/synth.log || true

# EQUIVALENCE
# The checker refuses paths through links and inputs in its working folder, so it runs in the real
# synthesis folder with copies of its inputs one level below.
EQUIV_DIR = $(realpath $(SYNTH_DIR))/equiv
SS_LIBS = $(foreach vt,LVT SLVT,$(addprefix $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_, \
            SEQ_$(vt)_SS_nldm_220123.lib INVBUF_$(vt)_SS_nldm_220122.lib.gz SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
            AO_$(vt)_SS_nldm_211120.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz)) \
          $(addprefix $(FLOW_HOME)/platforms/asap7/lib/NLDM/,fakeregfile_128x64.lib fakeram_256x64.lib fakeram7_128x64.lib)
comma := ,

.PHONY: equiv_synth
equiv_synth: $(SYNTH_DIR)/h2c_engine.v
	rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
	cp $(SYNTH_DIR)/reference.v $(SYNTH_DIR)/reference.v.boxes $(EQUIV_DIR)/in/
	cp $(SYNTH_DIR)/h2c_engine.v $(EQUIV_DIR)/in/netlist.v
	cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/in/stages
	printf '%s\n' "input_paths:" \
	  "  - ['in/reference.v', 'in/reference.v.boxes']" \
	  "  - ['in/netlist.v', 'in/reference.v.boxes']" \
	  "verilog_design1_top: 'h2c_engine'" "verilog_design2_top: 'h2c_engine'" \
	  "liberty_files: [$(subst $() ,$(comma) ,$(foreach lib,$(SS_LIBS),'$(lib)'))]" \
	  "mode: replace" "golden_x: free" "coarse_cells: true" \
	  "clock: ['clk', 'reg_clk']" "control_rule: off" \
	  "hints: ['in/stages']" "threads: $(THREADS)" "budget_wall_s: 1800" \
	  "report_json: 'report.json'" > $(EQUIV_DIR)/job.yaml
	cd $(EQUIV_DIR) && $(EQUIV_TOOL) --config job.yaml > equiv.log 2>&1 || { tail -5 equiv.log; exit 1; }
	grep Verdict $(EQUIV_DIR)/equiv.log

# The layout netlist against the RTL, in two proofs: the synthesized netlist against the RTL's reference
# (equiv_synth), then the layout netlist against the synthesized one, with scan held off, the scan outputs
# taken off both sides and both resets named. A direct proof of the routed netlist against the RTL ran out of
# its 30 minutes; the two steps take about two. The clock tree clones clock gates, which the second proof allows.
EQUIV_DB ?= $(PNR_DIR)/6_final.odb
EQUIV_LAYOUT_DIR = $(or $(realpath build),$(abspath build))/equiv-layout

.PHONY: equiv
equiv: $(EQUIV_DB) equiv_synth
	rm -rf $(EQUIV_LAYOUT_DIR) && mkdir -p $(EQUIV_LAYOUT_DIR)/in
	CHECK_DB=$(EQUIV_DB) CHECK_NETLIST=$(EQUIV_LAYOUT_DIR)/in/layout.v \
	  $(call pnr_run,flow/checks/netlist.tcl,$(EQUIV_LAYOUT_DIR)/netlist.log) > /dev/null
	python3 tools/strip_scan_out.py $(EQUIV_LAYOUT_DIR)/in/layout.v $(EQUIV_LAYOUT_DIR)/in/netlist.v
	python3 tools/strip_scan_out.py $(SYNTH_DIR)/h2c_engine.v $(EQUIV_LAYOUT_DIR)/in/synth.v
	printf '%s\n' "input_paths:" "  - ['in/synth.v']" "  - ['in/netlist.v']" \
	  "verilog_design1_top: 'h2c_engine'" "verilog_design2_top: 'h2c_engine'" \
	  "liberty_files: [$(subst $() ,$(comma) ,$(foreach lib,$(SS_LIBS) $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz,'$(lib)'))]" \
	  "mode: replace" "golden_x: free" "cloned_gates: allow" \
	  "clock: ['clk', 'reg_clk']" "control_rule: off" "constants: {scan_en: 0}" \
	  "reset: {rst_n: 0, reg_rst_n: 0}" "reset_cycles: 4" \
	  "threads: $(THREADS)" "budget_wall_s: 1800" \
	  "report_json: 'report.json'" > $(EQUIV_LAYOUT_DIR)/job.yaml
	cd $(EQUIV_LAYOUT_DIR) && $(EQUIV_TOOL) --config job.yaml > equiv.log 2>&1 || { grep Verdict equiv.log; exit 1; }
	grep Verdict $(EQUIV_LAYOUT_DIR)/equiv.log
