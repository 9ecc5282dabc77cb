# REGISTER PORT UNIT BENCH
# Runs from the repository root. SIM_RUN comes from tools/tools.mk and names the simulator.
# The bench comes first in the file list, so that its time scale holds for the RTL too.

REG_PORT_DIR ?= build/h-io/reg_port
REG_PORT_TOP := reg_port_tb
REG_PORT_FILES := tests/unit/reg_port_tb.sv rtl/sync_2ff.v rtl/reset_sync.v rtl/reg_port_registers.v rtl/reg_port.v
REG_PORT_LANES := 1 2 3
REG_PORT_SEEDS ?= 1 2 3 4

VERILATOR ?= verilator
REG_PORT_VERILATOR_FLAGS := --binary --timing --assert -Wno-INITIALDLY -Wno-ZERODLY -j 4 -Irtl \
  --top-module $(REG_PORT_TOP) --x-initial unique --x-assign unique

.PHONY: unit-reg-port unit-reg-port-sim

# A run passes when it ends with UNIT PASS and reports no error.
reg_port_check = grep -qx 'UNIT PASS reg_port' $(1) && ! grep -q '^ERROR' $(1)
reg_port_lines = grep -E '^(ERROR|FAIL|UNIT|reg_port:|[0-9]+ accesses)' $(1)

# FILE LIST
$(REG_PORT_DIR)/files.f: $(REG_PORT_FILES) tests/unit/reg_port.mk
	mkdir -p $(REG_PORT_DIR)
	printf '%s\n' +incdir+rtl $(REG_PORT_FILES) > $@

# VERILATOR
# Registers start from random values, so the bench's first resets must bring the port to order.
$(REG_PORT_DIR)/lanes%/V$(REG_PORT_TOP): $(REG_PORT_FILES)
	mkdir -p $(@D)
	$(VERILATOR) $(REG_PORT_VERILATOR_FLAGS) -GLANES=$* -Mdir $(@D) $(REG_PORT_FILES) \
	  > $(@D)/verilate.log 2>&1 || { tail -n 30 $(@D)/verilate.log; exit 1; }

unit-reg-port: $(REG_PORT_LANES:%=$(REG_PORT_DIR)/lanes%/V$(REG_PORT_TOP))
	status=0; \
	for lanes in $(REG_PORT_LANES); do for seed in $(REG_PORT_SEEDS); do \
	  log=$(REG_PORT_DIR)/lanes$$lanes/seed$$seed.log; \
	  ./$(REG_PORT_DIR)/lanes$$lanes/V$(REG_PORT_TOP) +seed=$$seed +verilator+rand+reset+2 +verilator+seed+$$seed \
	    > $$log 2>&1; \
	  $(call reg_port_lines,$$log); \
	  $(call reg_port_check,$$log) || status=1; \
	done; done; \
	exit $$status

# SIMULATOR
unit-reg-port-sim: $(REG_PORT_DIR)/files.f
	$(if $(SIM_RUN),,$(error SIM_RUN is not set, tools/tools.mk names the simulator))
	status=0; \
	for lanes in $(REG_PORT_LANES); do for seed in $(REG_PORT_SEEDS); do \
	  log=$(REG_PORT_DIR)/sim_lanes$${lanes}_seed$$seed.log; \
	  $(SIM_RUN) -f $(REG_PORT_DIR)/files.f --top $(REG_PORT_TOP) -GLANES=$$lanes +seed=$$seed > $$log 2>&1; \
	  $(call reg_port_lines,$$log); \
	  $(call reg_port_check,$$log) || status=1; \
	done; done; \
	exit $$status
