# TOOLS
SYNTH_TOOL := gatesyn
PNR_TOOL := laypnr
SIM_TOOL := poppy
EQUIV_TOOL := eqcheck

THREADS ?= 8
LANES ?= 2
SYNTH_DIR ?= build/synth
PNR_DIR ?= build/pnr

export SYNTH_DIR PNR_DIR
export FLOW_THREADS := $(THREADS)

# Runs a layout script with its log: $(call pnr_run,SCRIPT,LOG)
pnr_run = $(PNR_TOOL) -threads $(THREADS) -no_splash -exit -log $(2) $(1)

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
