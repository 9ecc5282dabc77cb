# LOADER START SPACING BENCHES
# The spacing across drops and core resets in two-state simulation, and the loader's four-state start in the simulator

LOADER_SPACING_DIR ?= build/h-io/loader_spacing
LOADER_SPACING_FILES := tb/models/ICGx2_ASAP7_75t_L.v rtl/clock_gate.v rtl/loader_subtract.v rtl/loader.v
LOADER_SPACING_FLAGS := --binary --timing --assert -Wno-INITIALDLY -Wno-LATCH -Wno-WIDTHEXPAND -j 4 -Irtl \
  --top-module loader_spacing_tb --x-initial unique --x-assign unique

.PHONY: unit-loader-spacing unit-loader-spacing-sim

$(LOADER_SPACING_DIR)/obj/Vloader_spacing_tb: tests/unit/loader_spacing_tb.sv $(LOADER_SPACING_FILES) rtl/h2c_defs.vh
	mkdir -p $(LOADER_SPACING_DIR)
	$(VERILATOR) $(LOADER_SPACING_FLAGS) -Mdir $(@D) tests/unit/loader_spacing_tb.sv $(LOADER_SPACING_FILES) \
	  > $(LOADER_SPACING_DIR)/verilate.log 2>&1 || { tail -n 30 $(LOADER_SPACING_DIR)/verilate.log; exit 1; }

unit-loader-spacing: $(LOADER_SPACING_DIR)/obj/Vloader_spacing_tb
	./$< +verilator+rand+reset+2 +verilator+seed+1 > $(LOADER_SPACING_DIR)/run.log 2>&1; \
	  grep -E '^(pass|FAIL|ERROR|UNIT|[0-9]+ cycles)' $(LOADER_SPACING_DIR)/run.log; \
	  grep -qx 'UNIT PASS loader_spacing' $(LOADER_SPACING_DIR)/run.log

# The minimum core reset is 8 cycles; +reset_cycles=1 shows the check failing
unit-loader-spacing-sim:
	$(if $(SIM_RUN),,$(error SIM_RUN is not set, tools/tools.mk names the simulator))
	mkdir -p $(LOADER_SPACING_DIR)
	printf '%s\n' +incdir+rtl tests/unit/loader_xprop_tb.sv $(LOADER_SPACING_FILES) > $(LOADER_SPACING_DIR)/xprop.f
	$(SIM_RUN) -f $(LOADER_SPACING_DIR)/xprop.f --top loader_xprop_tb +reset_cycles=8 $(call sim_threads,4) \
	  > $(LOADER_SPACING_DIR)/xprop.log 2>&1; \
	  grep -E '^(reset|UNIT)' $(LOADER_SPACING_DIR)/xprop.log; \
	  grep -qx 'UNIT PASS loader_xprop' $(LOADER_SPACING_DIR)/xprop.log
