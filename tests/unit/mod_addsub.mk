# ADD/SUBTRACT UNIT BENCH
# Runs from the repository root. SIM_RUN comes from tools/tools.mk and names the simulator.

ADDSUB_DIR ?= build/unit/mod_addsub
ADDSUB_TOP := mod_addsub_tb
ADDSUB_VECTORS := tests/cases/unit/mod_addsub_vectors.hex
ADDSUB_FILES := tb/models/ICGx2_ASAP7_75t_L.v rtl/clock_gate.v rtl/mod_addsub.v tests/unit/mod_addsub_tb.sv
ADDSUB_SEED ?= 1

VERILATOR ?= verilator
ADDSUB_VERILATOR_FLAGS := --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -j 4 -Irtl \
  --top-module $(ADDSUB_TOP) --x-initial unique --x-assign unique
ADDSUB_BINARY := $(ADDSUB_DIR)/obj/V$(ADDSUB_TOP)

.PHONY: unit-mod-addsub unit-mod-addsub-sim unit-mod-addsub-vectors mod-addsub-vectors

# A run passes when it ends with UNIT PASS and reports no error.
addsub_check = grep -qx 'UNIT PASS mod_addsub' $(1) && ! grep -q '^ERROR' $(1)

# VECTORS
mod-addsub-vectors:
	python3 tests/cases/unit/mod_addsub_gen.py $(ADDSUB_VECTORS)

# The committed vectors must be what the generator writes today.
unit-mod-addsub-vectors:
	mkdir -p $(ADDSUB_DIR)
	python3 tests/cases/unit/mod_addsub_gen.py $(ADDSUB_DIR)/vectors.hex > /dev/null
	cmp $(ADDSUB_DIR)/vectors.hex $(ADDSUB_VECTORS)

# FILE LIST
$(ADDSUB_DIR)/files.f: $(ADDSUB_FILES) tests/unit/mod_addsub.mk
	mkdir -p $(ADDSUB_DIR)
	printf '%s\n' +incdir+rtl $(ADDSUB_FILES) > $@

# VERILATOR
# Registers start from random values, so a pass cannot rest on their initial state.
$(ADDSUB_BINARY): $(ADDSUB_FILES) rtl/h2c_defs.vh
	mkdir -p $(ADDSUB_DIR)
	$(VERILATOR) $(ADDSUB_VERILATOR_FLAGS) -Mdir $(ADDSUB_DIR)/obj $(ADDSUB_FILES) \
	  > $(ADDSUB_DIR)/verilate.log 2>&1 || { tail -n 30 $(ADDSUB_DIR)/verilate.log; exit 1; }

unit-mod-addsub: unit-mod-addsub-vectors $(ADDSUB_BINARY)
	./$(ADDSUB_BINARY) +vectors=$(ADDSUB_VECTORS) +verilator+rand+reset+2 +verilator+seed+$(ADDSUB_SEED) \
	  > $(ADDSUB_DIR)/verilator.log 2>&1; \
	  grep -E '^(ERROR|UNIT|[0-9]+ operations)' $(ADDSUB_DIR)/verilator.log; \
	  $(call addsub_check,$(ADDSUB_DIR)/verilator.log)

# SIMULATOR
unit-mod-addsub-sim: unit-mod-addsub-vectors $(ADDSUB_DIR)/files.f
	$(if $(SIM_RUN),,$(error SIM_RUN is not set, tools/tools.mk names the simulator))
	$(SIM_RUN) -f $(ADDSUB_DIR)/files.f --top $(ADDSUB_TOP) +vectors=$(ADDSUB_VECTORS) > $(ADDSUB_DIR)/sim.log 2>&1; \
	  grep -E '^(ERROR|UNIT|[0-9]+ operations)' $(ADDSUB_DIR)/sim.log; \
	  $(call addsub_check,$(ADDSUB_DIR)/sim.log)
