# LOADER UNIT BENCH
# Runs from the repository root. SIM_RUN comes from tools/tools.mk and names the simulator.
# The bench comes first in the file list, so that its time scale holds for the RTL too.

LOADER_DIR ?= build/h-io/loader
LOADER_TOP := loader_tb
LOADER_VECTORS := tests/cases/unit/loader_strings.hex
LOADER_FILES := tests/unit/loader_tb.sv tb/models/ICGx2_ASAP7_75t_L.v rtl/clock_gate.v rtl/loader_subtract.v rtl/loader.v
LOADER_SEEDS ?= 1 2 3

VERILATOR ?= verilator
LOADER_VERILATOR_FLAGS := --binary --timing --assert -Wno-INITIALDLY -Wno-LATCH -j 4 -Irtl \
  --top-module $(LOADER_TOP) --x-initial unique --x-assign unique

.PHONY: unit-loader unit-loader-sim unit-loader-vectors loader-vectors

# A run passes when it ends with UNIT PASS and reports no error.
loader_check = grep -qx 'UNIT PASS loader' $(1) && ! grep -q '^ERROR' $(1)
loader_lines = grep -E '^(ERROR|FAIL|UNIT|loader:|[0-9]+ cycles)' $(1)

# VECTORS
loader-vectors:
	python3 tests/cases/unit/gen_loader_vectors.py $(LOADER_VECTORS)

# The committed vectors must be what the generator writes today.
unit-loader-vectors:
	mkdir -p $(LOADER_DIR)
	python3 tests/cases/unit/gen_loader_vectors.py $(LOADER_DIR)/strings.hex
	cmp $(LOADER_DIR)/strings.hex $(LOADER_VECTORS)

# FILE LIST
$(LOADER_DIR)/files.f: $(LOADER_FILES) tests/unit/loader.mk
	mkdir -p $(LOADER_DIR)
	printf '%s\n' +incdir+rtl $(LOADER_FILES) > $@

# VERILATOR
# Registers start from random values, so a pass cannot rest on their initial state.
$(LOADER_DIR)/obj/V$(LOADER_TOP): $(LOADER_FILES) rtl/h2c_defs.vh
	mkdir -p $(LOADER_DIR)
	$(VERILATOR) $(LOADER_VERILATOR_FLAGS) -Mdir $(@D) $(LOADER_FILES) \
	  > $(LOADER_DIR)/verilate.log 2>&1 || { tail -n 30 $(LOADER_DIR)/verilate.log; exit 1; }

unit-loader: unit-loader-vectors $(LOADER_DIR)/obj/V$(LOADER_TOP)
	status=0; \
	for seed in $(LOADER_SEEDS); do \
	  log=$(LOADER_DIR)/seed$$seed.log; \
	  ./$(LOADER_DIR)/obj/V$(LOADER_TOP) +seed=$$seed +vectors=$(LOADER_VECTORS) \
	    +verilator+rand+reset+2 +verilator+seed+$$seed > $$log 2>&1; \
	  $(call loader_lines,$$log); \
	  $(call loader_check,$$log) || status=1; \
	done; \
	exit $$status

# SIMULATOR
unit-loader-sim: unit-loader-vectors $(LOADER_DIR)/files.f
	$(if $(SIM_RUN),,$(error SIM_RUN is not set, tools/tools.mk names the simulator))
	status=0; \
	for seed in $(LOADER_SEEDS); do \
	  log=$(LOADER_DIR)/sim_seed$$seed.log; \
	  $(SIM_RUN) -f $(LOADER_DIR)/files.f --top $(LOADER_TOP) +seed=$$seed +vectors=$(LOADER_VECTORS) > $$log 2>&1; \
	  $(call loader_lines,$$log); \
	  $(call loader_check,$$log) || status=1; \
	done; \
	exit $$status
