# Martin-DMD: RTL to GDS, hand-off views and sign-off
# the tools' own commands stand in tools/*.mk

THREADS ?= 4
BUILD   := build
SIGNOFF := signoff/dmd_chip.toml

RTL_FILES := $(shell python3 -c "import json;print(' '.join(json.load(open('design.json'))['files']))")

.PHONY: all check check-design check-model check-flow early-place signoff signoff-record slack-correlation slack-correlation-fault \
  mutant-proofs mutant-proofs-fault clean

all: gds

include $(sort $(wildcard tools/*.mk))

# the test command: sources, bench, coverage, mutants, model, unit benches, flow through placement
check: check-design check-model unit check-flow

check-design:
	signoff run $(SIGNOFF) --only lock,design,bench,coverage,mutants

check-model:
	python3 -m pytest -q tests/test_model.py

check-flow: place equivalence-synth equivalence-place early-place check-floorplan check-floorplan-faults

# constraints and taps of the placed design in every mode and corner
early-place: $(PNR_DIR)/3_place.odb
	signoff run $(SIGNOFF) --early $(PNR_DIR)/3_place.def

# Every level from a clean checkout to GDS, then the sign-off command and the project's own
# checks of what the command does not measure. All of them run, and the target fails when any
# of them fails.
SIGNOFF_OUT    = $(BUILD)/signoff/dmd_chip
SIGNOFF_CORES ?= $(THREADS)
PROJECT_CHECKS := slack-correlation clock-report sram-clock-report hold-area scan-sim fourstate

signoff: final gds
	@status=0; \
	signoff run $(SIGNOFF) -D build=$(BUILD) -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT) $(SIGNOFF_FLAGS) || status=1; \
	for check in $(PROJECT_CHECKS); do \
	  if $(MAKE) --no-print-directory BUILD=$(BUILD) $$check > $(BUILD)/$$check.log 2>&1; then \
	    echo "$$check: pass"; \
	  else \
	    echo "$$check: FAIL, see $(BUILD)/$$check.log"; status=1; \
	  fi; \
	done; \
	exit $$status

# the flow's worst slack against sign-off's, mode by mode, from the last sign-off run
slack-correlation:
	@mkdir -p $(BUILD)/finish
	python3 scripts/slack_correlation.py --flow-slow $(BUILD)/pnr/final_slow.rpt --flow-fast $(BUILD)/pnr/final_fast.rpt \
	  --signoff $(SIGNOFF_OUT)/report.json --run $(BUILD) | tee $(BUILD)/finish/slack_correlation.txt

# a sign-off report without slack items must stop it
slack-correlation-fault:
	@mkdir -p $(BUILD)/finish/faults
	@echo '{"checks": {}}' > $(BUILD)/finish/faults/no_slack.json
	@if python3 scripts/slack_correlation.py --flow-slow $(BUILD)/pnr/final_slow.rpt --flow-fast $(BUILD)/pnr/final_fast.rpt \
	    --signoff $(BUILD)/finish/faults/no_slack.json --run fault > $(BUILD)/finish/faults/no_slack.log 2>&1; then \
	  echo "no_slack: the table passed without sign-off's figures"; exit 1; fi; \
	echo "no_slack: $$(cat $(BUILD)/finish/faults/no_slack.log)"

# the mutation survivors against the RTL, mutated copies made from the patches in tests/mutants
mutant-proofs:
	python3 tests/mutants/proofs.py proofs --out $(BUILD)/mutants --jobs $(THREADS)

# killed or wrong mutants, and the survivors without their constant or rule, must fail those proofs
mutant-proofs-fault:
	python3 tests/mutants/proofs.py faults --out $(BUILD)/mutants --jobs $(THREADS)

signoff-record:
	$(MAKE) signoff SIGNOFF_FLAGS=--record

clean:
	rm -rf $(BUILD)/syn $(BUILD)/pnr $(BUILD)/gds $(BUILD)/sim
