# REGISTER FILE UNIT BENCH
# Runs from the repository root. SIM_RUN comes from tools/tools.mk and names the simulator.

REG_FILE_DIR ?= build/unit/reg_file
REG_FILE_TOP := reg_file_tb
REG_FILE_CASES := tests/cases/unit
REG_FILE_LANES := 1 2 3
REG_FILE_FILES := tb/models/ICGx2_ASAP7_75t_L.v tb/models/fakeregfile_128x64.v tb/models/fakeram7_128x64.v \
  rtl/clock_gate.v rtl/sram_regfile.v rtl/sram_const.v rtl/reg_file.v tests/unit/reg_file_tb.sv
REG_FILE_SEED ?= 1

VERILATOR ?= verilator
REG_FILE_VERILATOR_FLAGS := --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -j 4 -Irtl \
  --top-module $(REG_FILE_TOP) --x-initial unique --x-assign unique

.PHONY: unit-reg-file unit-reg-file-sim unit-reg-file-vectors reg-file-vectors

reg_file_vectors = +stimulus=$(REG_FILE_CASES)/reg_file_lanes$(1)_stimulus.hex \
  +expected=$(REG_FILE_CASES)/reg_file_lanes$(1)_expected.hex +values=$(REG_FILE_CASES)/reg_file_values.hex

# A run passes when it ends with UNIT PASS and reports no error.
reg_file_check = grep -qx 'UNIT PASS reg_file' $(1) && ! grep -q '^ERROR' $(1)

# VECTORS
reg-file-vectors:
	python3 tests/cases/unit/reg_file_gen.py $(REG_FILE_CASES)

# The committed vectors must be what the generator writes today.
unit-reg-file-vectors:
	mkdir -p $(REG_FILE_DIR)/vectors
	python3 tests/cases/unit/reg_file_gen.py $(REG_FILE_DIR)/vectors > /dev/null
	for file in $(REG_FILE_DIR)/vectors/*.hex; do cmp $$file $(REG_FILE_CASES)/$$(basename $$file) || exit 1; done

# FILE LIST
$(REG_FILE_DIR)/files.f: $(REG_FILE_FILES) tests/unit/reg_file.mk
	mkdir -p $(REG_FILE_DIR)
	printf '%s\n' +incdir+rtl $(REG_FILE_FILES) > $@

# VERILATOR
# One build a lane count. Registers start from random values, so a pass cannot rest on their initial state.
$(REG_FILE_DIR)/lanes%/V$(REG_FILE_TOP): $(REG_FILE_FILES) rtl/h2c_defs.vh
	mkdir -p $(REG_FILE_DIR)/lanes$*
	$(VERILATOR) $(REG_FILE_VERILATOR_FLAGS) -GLANES=$* -Mdir $(REG_FILE_DIR)/lanes$* $(REG_FILE_FILES) \
	  > $(REG_FILE_DIR)/lanes$*/verilate.log 2>&1 || { tail -n 30 $(REG_FILE_DIR)/lanes$*/verilate.log; exit 1; }

unit-reg-file: unit-reg-file-vectors $(foreach lanes,$(REG_FILE_LANES),$(REG_FILE_DIR)/lanes$(lanes)/V$(REG_FILE_TOP))
	for lanes in $(REG_FILE_LANES); do \
	  log=$(REG_FILE_DIR)/lanes$$lanes/verilator.log; \
	  ./$(REG_FILE_DIR)/lanes$$lanes/V$(REG_FILE_TOP) $(call reg_file_vectors,$${lanes}) \
	    +verilator+rand+reset+2 +verilator+seed+$(REG_FILE_SEED) > $$log 2>&1; \
	  grep -E '^(ERROR|LANES|UNIT)' $$log; \
	  $(call reg_file_check,$$log) || exit 1; \
	done

# SIMULATOR
unit-reg-file-sim: unit-reg-file-vectors $(REG_FILE_DIR)/files.f
	$(if $(SIM_RUN),,$(error SIM_RUN is not set, tools/tools.mk names the simulator))
	for lanes in $(REG_FILE_LANES); do \
	  log=$(REG_FILE_DIR)/sim_lanes$$lanes.log; \
	  $(SIM_RUN) -f $(REG_FILE_DIR)/files.f --top $(REG_FILE_TOP) -GLANES=$$lanes $(call reg_file_vectors,$${lanes}) \
	    > $$log 2>&1; \
	  grep -E '^(ERROR|LANES|UNIT)' $$log; \
	  $(call reg_file_check,$$log) || exit 1; \
	done
