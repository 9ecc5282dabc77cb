# UNLOADER UNIT BENCH
# Runs from the repository root. SIM_RUN comes from tools/tools.mk and names the simulator.
# The bench comes first in the file list, so that its time scale holds for the RTL too.

UNLOADER_DIR ?= build/h-io/unloader
UNLOADER_TOP := unloader_tb
UNLOADER_FILES := tests/unit/unloader_tb.sv tb/models/ICGx2_ASAP7_75t_L.v rtl/clock_gate.v rtl/unloader_order.v \
  rtl/unloader.v
UNLOADER_SEEDS ?= 1 2 3 4

VERILATOR ?= verilator
UNLOADER_VERILATOR_FLAGS := --binary --timing --assert -Wno-INITIALDLY -Wno-LATCH -j 4 -Irtl \
  --top-module $(UNLOADER_TOP) --x-initial unique --x-assign unique

.PHONY: unit-unloader unit-unloader-sim

# A run passes when it ends with UNIT PASS and reports no error.
unloader_check = grep -qx 'UNIT PASS unloader' $(1) && ! grep -q '^ERROR' $(1)
unloader_lines = grep -E '^(ERROR|FAIL|UNIT|unloader:|[0-9]+ cycles)' $(1)

# FILE LIST
$(UNLOADER_DIR)/files.f: $(UNLOADER_FILES) tests/unit/unloader.mk
	mkdir -p $(UNLOADER_DIR)
	printf '%s\n' +incdir+rtl $(UNLOADER_FILES) > $@

# VERILATOR
# Registers start from random values, so a pass cannot rest on their initial state.
$(UNLOADER_DIR)/obj/V$(UNLOADER_TOP): $(UNLOADER_FILES) rtl/h2c_defs.vh
	mkdir -p $(UNLOADER_DIR)
	$(VERILATOR) $(UNLOADER_VERILATOR_FLAGS) -Mdir $(@D) $(UNLOADER_FILES) \
	  > $(UNLOADER_DIR)/verilate.log 2>&1 || { tail -n 30 $(UNLOADER_DIR)/verilate.log; exit 1; }

unit-unloader: $(UNLOADER_DIR)/obj/V$(UNLOADER_TOP)
	status=0; \
	for seed in $(UNLOADER_SEEDS); do \
	  log=$(UNLOADER_DIR)/seed$$seed.log; \
	  ./$(UNLOADER_DIR)/obj/V$(UNLOADER_TOP) +seed=$$seed +verilator+rand+reset+2 +verilator+seed+$$seed \
	    > $$log 2>&1; \
	  $(call unloader_lines,$$log); \
	  $(call unloader_check,$$log) || status=1; \
	done; \
	exit $$status

# SIMULATOR
unit-unloader-sim: $(UNLOADER_DIR)/files.f
	$(if $(SIM_RUN),,$(error SIM_RUN is not set, tools/tools.mk names the simulator))
	status=0; \
	for seed in $(UNLOADER_SEEDS); do \
	  log=$(UNLOADER_DIR)/sim_seed$$seed.log; \
	  $(SIM_RUN) -f $(UNLOADER_DIR)/files.f --top $(UNLOADER_TOP) +seed=$$seed > $$log 2>&1; \
	  $(call unloader_lines,$$log); \
	  $(call unloader_check,$$log) || status=1; \
	done; \
	exit $$status
