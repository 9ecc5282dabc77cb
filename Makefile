# Chamaeleon-H2C

.DEFAULT_GOAL := test

include tools/tools.mk
include tb/bench.mk
include flow/flow.mk
include $(wildcard flow/checks/checks.mk)
include $(sort $(wildcard tests/unit/*.mk))

SIGNOFF_CONFIG := signoff/h2c.toml
UNIT_BENCHES := mont-lane sequencer reg-file mod-addsub loader loader-spacing unloader reg-port

.PHONY: test model-test unit unit-sim ucode signoff-function signoff-early

# FUNCTION
test: model-test unit bench

model-test:
	python3 -m unittest discover -s model -p 'test_*.py'

unit: $(addprefix unit-,$(UNIT_BENCHES))

unit-sim: $(addsuffix -sim,$(addprefix unit-,$(UNIT_BENCHES)))

ucode:
	python3 -m model.ucode.workload
	python3 -m model.ucode.h2c_program
	python3 tests/cases/ucode/gen_vectors.py

signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff-function

# SIGN-OFF BEFORE ROUTING
signoff-early: $(PNR_DIR)/2_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(PNR_DIR)/2_place.def --out build/signoff-early
include $(wildcard signoff/releases.mk)
include $(wildcard grade/grade.mk)
include $(wildcard signoff/signoff.mk)
