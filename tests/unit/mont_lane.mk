# MONTGOMERY LANE UNIT BENCH
# Runs from the repository root. SIM_RUN comes from tools/tools.mk and names the simulator.

LANE_DIR ?= build/unit/mont_lane
LANE_TOP := mont_lane_tb
LANE_VECTORS := tests/cases/unit/mont_lane_vectors.hex
LANE_FILES := tb/models/ICGx2_ASAP7_75t_L.v rtl/clock_gate.v rtl/mont_mul64.v rtl/mont_slot.v rtl/mont_lane.v \
  tests/unit/mont_lane_tb.sv
LANE_SEED ?= 1

VERILATOR ?= verilator
LANE_VERILATOR_FLAGS := --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -j 4 -Irtl --top-module $(LANE_TOP)
LANE_BINARY := $(LANE_DIR)/obj/V$(LANE_TOP)

.PHONY: unit-mont-lane unit-mont-lane-sim unit-mont-lane-vectors mont-lane-vectors

# A run passes when it ends with UNIT PASS and reports no error.
lane_check = grep -qx 'UNIT PASS mont_lane' $(1) && ! grep -q '^ERROR' $(1)

# VECTORS
mont-lane-vectors:
	python3 tests/cases/unit/gen_mont_lane.py $(LANE_VECTORS)

# The committed vectors must be what the generator writes from the model today.
unit-mont-lane-vectors:
	mkdir -p $(LANE_DIR)
	python3 tests/cases/unit/gen_mont_lane.py $(LANE_DIR)/vectors.hex
	cmp $(LANE_DIR)/vectors.hex $(LANE_VECTORS)

# FILE LIST
$(LANE_DIR)/files.f: $(LANE_FILES) tests/unit/mont_lane.mk
	mkdir -p $(LANE_DIR)
	printf '%s\n' +incdir+rtl $(LANE_FILES) > $@

# VERILATOR
# Registers start from random values, so a pass cannot rest on their initial state.
$(LANE_BINARY): $(LANE_FILES) rtl/h2c_defs.vh
	mkdir -p $(LANE_DIR)
	$(VERILATOR) $(LANE_VERILATOR_FLAGS) --x-initial unique --x-assign unique -Mdir $(LANE_DIR)/obj $(LANE_FILES) \
	  > $(LANE_DIR)/verilate.log 2>&1 || { tail -n 30 $(LANE_DIR)/verilate.log; exit 1; }

unit-mont-lane: unit-mont-lane-vectors $(LANE_BINARY)
	./$(LANE_BINARY) +vectors=$(LANE_VECTORS) +verilator+rand+reset+2 +verilator+seed+$(LANE_SEED) \
	  > $(LANE_DIR)/verilator.log 2>&1; \
	  grep -E '^(ERROR|FIGURE|UNIT|vectors|reset|refill|digit|coverage)' $(LANE_DIR)/verilator.log; \
	  $(call lane_check,$(LANE_DIR)/verilator.log)

# SIMULATOR
unit-mont-lane-sim: unit-mont-lane-vectors $(LANE_DIR)/files.f
	$(if $(SIM_RUN),,$(error SIM_RUN is not set, tools/tools.mk names the simulator))
	$(SIM_RUN) -f $(LANE_DIR)/files.f --top $(LANE_TOP) +vectors=$(LANE_VECTORS) > $(LANE_DIR)/sim.log 2>&1; \
	  grep -E '^(ERROR|FIGURE|UNIT|vectors|reset|refill|digit|coverage)' $(LANE_DIR)/sim.log; \
	  $(call lane_check,$(LANE_DIR)/sim.log)
