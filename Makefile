# Martin-DMD: RTL to GDS, hand-off views and sign-off
# the tools' own commands stand in tools/*.mk

THREADS ?= 4
BUILD   := build
SIGNOFF := signoff/dmd_chip.toml

RTL_FILES := $(shell python3 -c "import json;print(' '.join(json.load(open('design.json'))['files']))")

.PHONY: all check check-design check-model check-flow early-place signoff signoff-record clean

all: gds

include $(sort $(wildcard tools/*.mk))

# the test command: sources, bench, coverage, mutants, model, unit benches, flow through placement
check: check-design check-model unit check-flow

check-design:
	signoff run $(SIGNOFF) --only lock,design,bench,coverage,mutants

check-model:
	python3 -m pytest -q tests/test_model.py

check-flow: place eqcheck-synth eqcheck-place early-place check-floorplan check-floorplan-faults

# constraints and taps of the placed design in every mode and corner
early-place: $(PNR_DIR)/3_place.odb
	signoff run $(SIGNOFF) --early $(PNR_DIR)/3_place.def

# every level from a clean checkout to GDS, then the sign-off command and the own checks
signoff: final gds
	signoff run $(SIGNOFF)

signoff-record: final gds
	signoff run $(SIGNOFF) --record

clean:
	rm -rf $(BUILD)/syn $(BUILD)/pnr $(BUILD)/gds $(BUILD)/sim
