# Martin-DMD: RTL to GDS, hand-off views and sign-off
# the tools' own commands stand in tools/*.mk

THREADS ?= 4
BUILD   := build
SIGNOFF := signoff/dmd_chip.toml

RTL_FILES := $(shell python3 -c "import json;print(' '.join(json.load(open('design.json'))['files']))")

.PHONY: all check check-design check-model check-flow early-place signoff signoff-record slack-correlation slack-correlation-fault \
        density-margin density-margin-fault mutant-proofs mutant-proofs-fault doc-check doc-check-fault clean

all: gds

include $(sort $(wildcard tools/*.mk))

# the test command: RTL lint and documents with their faults, sources, bench, coverage, mutants
# and the survivors' proofs, model, unit benches and their faults, the outputs against release
# 1.1, flow through placement
check: lint lint-fault doc-check doc-check-fault check-design mutant-proofs check-model unit unit-faults lockstep \
       gating-proofs gating-proofs-fault gating-facts gating-facts-fault gating-strict gating-strict-fault check-flow

check-design:
	signoff run $(SIGNOFF) --only lock,design,bench,coverage,mutants

check-model:
	python3 -m pytest -q tests/test_model.py

# every document built with docutils, failing on any warning or error
DOC_FILES     := README.rst doc runs flow/README.rst tools/README.rst
DOC_FAULT_DIR  = $(BUILD)/doc-check-fault

doc-check:
	@python3 scripts/doc_check.py $(DOC_FILES)

# a copy of the README with a title underline of three characters, and one of the specification
# with an absolute value left unescaped, must each fail with their report
doc-check-fault:
	@rm -rf $(DOC_FAULT_DIR) && mkdir -p $(DOC_FAULT_DIR)
	@sed '2s/^=*$$/===/' README.rst > $(DOC_FAULT_DIR)/README.rst
	@sed 's/largest \\|a_c\\|/largest |a_c|/' doc/specification.rst > $(DOC_FAULT_DIR)/specification.rst
	@for fault in "README.rst|2: INFO: Possible title underline, too short" \
	    "doc/specification.rst|[0-9]*: ERROR: Undefined substitution referenced: \"a_c\""; do \
	  source=$${fault%%|*}; copy=$(DOC_FAULT_DIR)/$$(basename $$source); says="$$copy:$${fault#*|}"; \
	  if cmp -s $$source $$copy; then echo "$$source: the fault could not be put in"; exit 1; fi; \
	  if python3 scripts/doc_check.py $$copy > $$copy.log 2>&1; then echo "$$source: the check passed"; exit 1; fi; \
	  grep -m 1 "^$$says" $$copy.log || { echo "$$source: failed without '$$says'"; exit 1; }; \
	done

check-flow: place equivalence-synth equivalence-place early-place check-floorplan check-floorplan-faults

# constraints and taps of the placed design in every mode and corner
early-place: $(PNR_DIR)/3_place.odb
	signoff run $(SIGNOFF) --early $(PNR_DIR)/3_place.def

# Every level from a clean checkout to GDS, then the sign-off command and the project's own
# checks of what the command does not measure. All of them run, and the target fails when any
# of them fails.
SIGNOFF_OUT    = $(BUILD)/signoff/dmd_chip
SIGNOFF_CORES ?= $(THREADS)
PROJECT_CHECKS := slack-correlation clock-report sram-clock-report hold-area scan-sim fourstate density-margin gate-enable-timing sram-energy-check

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
CORRELATION_INPUTS = --flow-slow $(BUILD)/pnr/final_slow.rpt --flow-fast $(BUILD)/pnr/final_fast.rpt \
  --flow-endpoints-slow $(BUILD)/pnr/final_slow_endpoints.tsv --flow-endpoints-fast $(BUILD)/pnr/final_fast_endpoints.tsv \
  --accepted tests/correlation/accepted.tsv

slack-correlation:
	@mkdir -p $(BUILD)/finish
	@status=0; python3 scripts/slack_correlation.py $(CORRELATION_INPUTS) --signoff $(SIGNOFF_OUT)/report.json \
	  --signoff-timing $(SIGNOFF_OUT)/timing --run $(BUILD) > $(BUILD)/finish/slack_correlation.txt 2>&1 || status=1; \
	cat $(BUILD)/finish/slack_correlation.txt; exit $$status

# A sign-off report without slack items, sign-off's endpoint slacks moved by 0.06 ns, and a
# flow report without endpoints must each stop it.
CORRELATION_FAULTS = $(BUILD)/finish/faults
slack-correlation-fault:
	@mkdir -p $(CORRELATION_FAULTS)
	@echo '{"checks": {}}' > $(CORRELATION_FAULTS)/no_slack.json
	@if python3 scripts/slack_correlation.py $(CORRELATION_INPUTS) --signoff $(CORRELATION_FAULTS)/no_slack.json \
	    --signoff-timing $(SIGNOFF_OUT)/timing --run fault > $(CORRELATION_FAULTS)/no_slack.log 2>&1; then \
	  echo "no_slack: the table passed without sign-off's figures"; exit 1; fi; \
	echo "no_slack: $$(tail -n 1 $(CORRELATION_FAULTS)/no_slack.log)"
	@rm -rf $(CORRELATION_FAULTS)/moved && mkdir -p $(CORRELATION_FAULTS)/moved
	@for folder in $(SIGNOFF_OUT)/timing/*/*/; do \
	  mode=$$(basename $$(dirname $$folder)); corner=$$(basename $$folder); mkdir -p $(CORRELATION_FAULTS)/moved/$$mode/$$corner; \
	  awk -F'\t' -v OFS='\t' '$$1 == "slack" && $$6 ~ /\/(D|SCD)$$/ { $$5 = $$5 + 0.06 } { print }' $$folder/sta.tsv \
	    > $(CORRELATION_FAULTS)/moved/$$mode/$$corner/sta.tsv; done
	@if python3 scripts/slack_correlation.py $(CORRELATION_INPUTS) --signoff $(SIGNOFF_OUT)/report.json \
	    --signoff-timing $(CORRELATION_FAULTS)/moved --run fault > $(CORRELATION_FAULTS)/moved.log 2>&1; then \
	  echo "moved: the table passed with sign-off's endpoints 0.06 ns apart"; exit 1; fi; \
	echo "moved: $$(grep "rows apart" $(CORRELATION_FAULTS)/moved.log)"
	@: > $(CORRELATION_FAULTS)/no_endpoints.tsv
	@if python3 scripts/slack_correlation.py --flow-slow $(BUILD)/pnr/final_slow.rpt --flow-fast $(BUILD)/pnr/final_fast.rpt \
	    --flow-endpoints-slow $(CORRELATION_FAULTS)/no_endpoints.tsv --flow-endpoints-fast $(BUILD)/pnr/final_fast_endpoints.tsv \
	    --accepted tests/correlation/accepted.tsv --signoff $(SIGNOFF_OUT)/report.json --signoff-timing $(SIGNOFF_OUT)/timing --run fault > $(CORRELATION_FAULTS)/no_endpoints.log 2>&1; then \
	  echo "no_endpoints: the table passed without the flow's endpoints"; exit 1; fi; \
	echo "no_endpoints: $$(tail -n 1 $(CORRELATION_FAULTS)/no_endpoints.log)"

# every layer's density, globally and in each 800 um window, 3 points inside the kit's bounds
density-margin: $(GDS_DIR)/dmd_chip.gds
	@status=0; $(FINISH_PYTHON) flow/gds/density_report.py --top dmd_chip --threads $(THREADS) $< \
	  > $(GDS_DIR)/density_margin.txt 2>&1 || status=1; cat $(GDS_DIR)/density_margin.txt; exit $$status

# the layout before fill must miss the margin
density-margin-fault: $(GDS_DIR)/dmd_chip.gds
	@if $(FINISH_PYTHON) flow/gds/density_report.py --top dmd_chip --threads $(THREADS) $(GDS_WORK)/sealed.gds \
	    > $(GDS_DIR)/density_margin_fault.txt 2>&1; then echo "unfilled: the margin held"; exit 1; fi; \
	echo "unfilled: $$(tail -n 1 $(GDS_DIR)/density_margin_fault.txt)"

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

# Each unit with a root clock gate against the same unit of release 1.1, by induction from reset
# (scripts/gating_proof.py, settings in tests/gating/units.yaml). The 1.1 RTL is written from git
# and patched with the lock control repairs, and a patch that is empty or does not apply exactly
# stops the target.
GATING_DIR   ?= $(BUILD)/gating
GATING_REF   ?= d42df0d
GATING_PATCH  = tests/lockstep/repairs_1_1.patch
GATING_RTL   ?= rtl
GATING_JOBS  ?= $(or $(filter-out 0,$(shell expr $(THREADS) / 2)),1)
GATING_UNITS ?= $(shell python3 -c "import yaml; print(' '.join(yaml.safe_load(open('tests/gating/units.yaml'))))")

.PHONY: gating-proofs gating-rtl gating-proofs-fault

gating-rtl:
	@rm -rf $(GATING_DIR)/rtl_1_1 $(GATING_DIR)/rtl && mkdir -p $(GATING_DIR)/rtl_1_1 $(GATING_DIR)/rtl
	@for file in $$(git show $(GATING_REF):design.json | python3 -c "import json, sys; print(' '.join(json.load(sys.stdin)['files']))"); do \
	  git show $(GATING_REF):$$file > $(GATING_DIR)/rtl_1_1/$$(basename $$file) || exit 1; done
	@test -s $(GATING_PATCH) && patch -p1 -s -f --fuzz=0 --no-backup-if-mismatch -r - \
	  -d $(GATING_DIR)/rtl_1_1 -i $(abspath $(GATING_PATCH)) || \
	  { echo "gating: $(GATING_PATCH) does not apply to $(GATING_REF)"; exit 1; }
	@cp $(GATING_RTL)/*.v $(GATING_DIR)/rtl/

gating-proofs: gating-rtl
	@rm -rf $(GATING_DIR)/results && mkdir -p $(GATING_DIR)/results
	@echo $(GATING_UNITS) | tr ' ' '\n' | xargs -P $(GATING_JOBS) -I{} sh -c \
	  'python3 scripts/gating_proof.py {} --gold $(GATING_DIR)/rtl_1_1 --gate $(GATING_DIR)/rtl --out $(GATING_DIR)/{} \
	   > $(GATING_DIR)/results/{}.txt 2>&1; echo "exit $$?" >> $(GATING_DIR)/results/{}.txt'
	@status=0; for unit in $(GATING_UNITS); do \
	  grep -v "^  " $(GATING_DIR)/results/$$unit.txt | grep -v "^exit" | tail -n 1; \
	  grep -q "^exit 0$$" $(GATING_DIR)/results/$$unit.txt || status=1; done; \
	echo "$$(grep -l '^exit 0$$' $(GATING_DIR)/results/*.txt | wc -l) of $(words $(GATING_UNITS)) units proved"; exit $$status

# each unit's faulty copy (tests/gating/units.yaml, a gate without a term that it needs) must be refuted
gating-proofs-fault: gating-rtl
	@rm -rf $(GATING_DIR)/faults && mkdir -p $(GATING_DIR)/faults/results
	@echo $(GATING_UNITS) | tr ' ' '\n' | xargs -P $(GATING_JOBS) -I{} sh -c \
	  'python3 scripts/gating_proof.py {} --fault --gold $(GATING_DIR)/rtl_1_1 --gate $(GATING_DIR)/rtl --out $(GATING_DIR)/faults/{} \
	   > $(GATING_DIR)/faults/results/{}.txt 2>&1; echo "exit $$?" >> $(GATING_DIR)/faults/results/{}.txt'
	@status=0; for unit in $(GATING_UNITS); do \
	  grep -v "^  " $(GATING_DIR)/faults/results/$$unit.txt | grep -v "^exit" | tail -n 1; \
	  grep -q "^exit 0$$" $(GATING_DIR)/faults/results/$$unit.txt || status=1; done; exit $$status

# gating proofs of the root gate mutants, each proved equal, or differing from reset
# the search units' mutants, and the other units' mutants that neither a comparison nor a unit bench catches
GATING_MUTANT_UNITS ?= doppler_combiner integrator matched_filter peak_search \
  code_generator.u_unit_gate.without2 code_generator.u_unit_gate.without3 code_generator.u_unit_gate.without4 \
  code_memory.u_unit_gate.without3 code_memory.u_unit_gate.without4 correlators.u_unit_gate.without3 \
  lock_control.u_unit_gate.without1 lock_control.u_unit_gate.without8 lock_control.u_unit_gate.without12 \
  lock_control.u_unit_gate.without14 memory_bist.u_unit_gate.without2 pilot_memory.u_unit_gate.without2 \
  register_file.u_unit_gate.without8
# the matched filter's mutants need more than the proofs' 600 s to reach their first difference
GATING_MUTANT_TIMEOUT ?= 1200

.PHONY: gating-mutants

gating-mutants: gating-rtl
	python3 scripts/gating_mutants.py $(GATING_MUTANT_UNITS) --gold $(GATING_DIR)/rtl_1_1 --rtl $(GATING_RTL) \
	  --reference $(GATING_REF) --out $(GATING_DIR)/mutants --table $(GATING_DIR)/mutants.tsv --jobs $(GATING_JOBS) \
	  --timeout $(GATING_MUTANT_TIMEOUT)

# facts about the units' inputs that the gating proofs assume, proved on the driving units of the
# RTL under test (tests/gating/facts); each fact's faulty copy must be refuted
GATING_FACTS ?= $(shell python3 -c "import yaml; print(' '.join(yaml.safe_load(open('tests/gating/facts/facts.yaml'))))")

.PHONY: gating-facts gating-facts-fault

gating-facts gating-facts-fault: gating-rtl
	@rm -rf $(GATING_DIR)/$@ && mkdir -p $(GATING_DIR)/$@/results
	@echo $(GATING_FACTS) | tr ' ' '\n' | xargs -P $(GATING_JOBS) -I{} sh -c \
	  'python3 scripts/gating_fact.py {} $(if $(filter %-fault,$@),--fault) --rtl $(GATING_DIR)/rtl --out $(GATING_DIR)/$@/{} \
	   > $(GATING_DIR)/$@/results/{}.txt 2>&1; echo "exit $$?" >> $(GATING_DIR)/$@/results/{}.txt'
	@status=0; for fact in $(GATING_FACTS); do \
	  grep -v "^  " $(GATING_DIR)/$@/results/$$fact.txt | grep -v "^exit" | tail -n 1; \
	  grep -q "^exit 0$$" $(GATING_DIR)/$@/results/$$fact.txt || status=1; done; exit $$status
