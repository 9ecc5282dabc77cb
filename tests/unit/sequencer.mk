# SEQUENCER UNIT BENCH
# Runs from the repository root. SIM_RUN comes from tools/tools.mk and names the simulator.

SEQUENCER_DIR ?= build/unit/sequencer
SEQUENCER_TOP := sequencer_tb
SEQUENCER_LANES := 1 2 3
SEQUENCER_SEEDS ?= 1 2 3 4
SEQUENCER_PROGRAMS := tests/cases/unit
SEQUENCER_FILES := tb/models/ICGx2_ASAP7_75t_L.v tb/models/fakeram_256x64.v rtl/clock_gate.v rtl/sram_ucode.v \
  rtl/seq_decode.v rtl/seq_arbiter.v rtl/seq_context.v rtl/sequencer.v tests/unit/sequencer_tb.sv

VERILATOR ?= verilator
SEQUENCER_VERILATOR_FLAGS := --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -j 4 -Irtl \
  --top-module $(SEQUENCER_TOP) --x-initial unique --x-assign unique

.PHONY: unit-sequencer unit-sequencer-sim unit-sequencer-programs sequencer-programs

# A run passes when it ends with UNIT PASS and reports no error.
sequencer_check = grep -qx 'UNIT PASS sequencer' $(1) && ! grep -q '^ERROR' $(1)
sequencer_lines = grep -E '^(ERROR|TEST|UNIT|sequencer_tb)' $(1)

# PROGRAMS
sequencer-programs:
	python3 tests/cases/unit/gen_sequencer.py

# The committed images must be what the generator writes today.
unit-sequencer-programs:
	mkdir -p $(SEQUENCER_DIR)/programs
	python3 tests/cases/unit/gen_sequencer.py $(SEQUENCER_DIR)/programs
	for image in $(SEQUENCER_DIR)/programs/sequencer_*.hex; do \
	  cmp $$image $(SEQUENCER_PROGRAMS)/$$(basename $$image) || exit 1; \
	done

# FILE LIST
$(SEQUENCER_DIR)/files.f: $(SEQUENCER_FILES) tests/unit/sequencer.mk
	mkdir -p $(SEQUENCER_DIR)
	printf '%s\n' +incdir+rtl $(SEQUENCER_FILES) > $@

# VERILATOR
# Registers start from random values, so a pass cannot rest on their initial state.
$(SEQUENCER_DIR)/lanes%/V$(SEQUENCER_TOP): $(SEQUENCER_FILES) rtl/h2c_defs.vh
	mkdir -p $(@D)
	$(VERILATOR) $(SEQUENCER_VERILATOR_FLAGS) -GLANES=$* -Mdir $(@D) $(SEQUENCER_FILES) \
	  > $(@D)/verilate.log 2>&1 || { tail -n 30 $(@D)/verilate.log; exit 1; }

unit-sequencer: unit-sequencer-programs $(SEQUENCER_LANES:%=$(SEQUENCER_DIR)/lanes%/V$(SEQUENCER_TOP))
	status=0; \
	for lanes in $(SEQUENCER_LANES); do for seed in $(SEQUENCER_SEEDS); do \
	  log=$(SEQUENCER_DIR)/lanes$$lanes/seed$$seed.log; \
	  ./$(SEQUENCER_DIR)/lanes$$lanes/V$(SEQUENCER_TOP) +seed=$$seed +programs=$(SEQUENCER_PROGRAMS) \
	    +verilator+rand+reset+2 +verilator+seed+$$seed > $$log 2>&1; \
	  $(call sequencer_lines,$$log) | grep -v '^TEST .* passed$$'; \
	  $(call sequencer_check,$$log) || status=1; \
	done; done; \
	exit $$status

# SIMULATOR
unit-sequencer-sim: unit-sequencer-programs $(SEQUENCER_DIR)/files.f
	$(if $(SIM_RUN),,$(error SIM_RUN is not set, tools/tools.mk names the simulator))
	status=0; \
	for lanes in $(SEQUENCER_LANES); do for seed in $(SEQUENCER_SEEDS); do \
	  log=$(SEQUENCER_DIR)/sim_lanes$${lanes}_seed$$seed.log; \
	  $(SIM_RUN) -f $(SEQUENCER_DIR)/files.f --top $(SEQUENCER_TOP) -GLANES=$$lanes \
	    +seed=$$seed +programs=$(SEQUENCER_PROGRAMS) > $$log 2>&1; \
	  $(call sequencer_lines,$$log) | grep -v '^TEST .* passed$$'; \
	  $(call sequencer_check,$$log) || status=1; \
	done; done; \
	exit $$status
