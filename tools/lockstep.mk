# the bench's runs on release 1.1's RTL and on the RTL under test, their output records compared
# cycle by cycle, in Poppy
LOCKSTEP_DIR  ?= $(BUILD)/lockstep
LOCKSTEP_REF  ?= d42df0d
LOCKSTEP_PATCH = tests/lockstep/repairs_1_1.patch
LOCKSTEP_RTL  ?= rtl
LOCKSTEP_ONLY ?=

# A simulation with --threads 1 still keeps a second thread busy with its output, so half as many
# simulations run at once as THREADS allows.
LOCKSTEP_JOBS ?= $(or $(filter-out 0,$(shell expr $(THREADS) / 2)),1)

LOCKSTEP_BIND ?= $(abspath tests/lockstep/port_monitor.sv)
LOCKSTEP_SIM   = timeout 600 poppy sim --threads 1 --build-threads 1 --timescale 1ns/1ps --seed 1 --top dmd_tb \
                 -f $(abspath tb/files.f) $(SIM_MODELS) $(LOCKSTEP_BIND) +period_ns=8.68

LOCKSTEP_NAMES = $(if $(wildcard $(LOCKSTEP_DIR)/runs.tsv),$(shell cut -f 1 $(LOCKSTEP_DIR)/runs.tsv))
LOCKSTEP_RUNS  = $(foreach side,reference checkout,$(addprefix $(LOCKSTEP_DIR)/$(side)/runs/,$(addsuffix /exit,$(LOCKSTEP_NAMES))))

.PHONY: lockstep lockstep-runs lockstep-fault lockstep-latency lockstep-gate-mutants lockstep-gate-mutants-fault

# The reference side is release 1.1's RTL, written into the build folder from git at run time with
# git show, so the checkout's rtl/ can change under it, and then patched with the lock control
# repairs. A patch that is empty or does not apply exactly stops the target. Both sides run the same
# bench, seed and plusargs. The bench drives its inputs from what it reads on the outputs, so while
# the records agree the two designs also see the same stimulus.
lockstep:
	@rm -rf $(LOCKSTEP_DIR) && mkdir -p $(LOCKSTEP_DIR)/reference $(LOCKSTEP_DIR)/checkout/rtl
	@python3 scripts/lockstep_compare.py runs design.json $(LOCKSTEP_ONLY) > $(LOCKSTEP_DIR)/runs.tsv
	@git show $(LOCKSTEP_REF):design.json > $(LOCKSTEP_DIR)/reference/design.json
	@for file in $$(python3 scripts/lockstep_compare.py files $(LOCKSTEP_DIR)/reference/design.json); do \
	  mkdir -p $(LOCKSTEP_DIR)/reference/$$(dirname $$file); \
	  git show $(LOCKSTEP_REF):$$file > $(LOCKSTEP_DIR)/reference/$$file || exit 1; \
	  echo $(abspath $(LOCKSTEP_DIR))/reference/$$file >> $(LOCKSTEP_DIR)/reference/rtl.f; done
	@test -s $(LOCKSTEP_PATCH) && patch -p1 -s -f --fuzz=0 --no-backup-if-mismatch -r - \
	  -d $(LOCKSTEP_DIR)/reference/rtl -i $(abspath $(LOCKSTEP_PATCH)) || \
	  { echo "lockstep: $(LOCKSTEP_PATCH) does not apply to $(LOCKSTEP_REF)"; exit 1; }
	@for file in $(RTL_FILES); do \
	  cp $(LOCKSTEP_RTL)/$$(basename $$file) $(LOCKSTEP_DIR)/checkout/rtl/ || exit 1; \
	  echo $(abspath $(LOCKSTEP_DIR))/checkout/rtl/$$(basename $$file) >> $(LOCKSTEP_DIR)/checkout/rtl.f; done
	@echo "reference: $(LOCKSTEP_REF) with $(LOCKSTEP_PATCH), checkout: $(LOCKSTEP_RTL), $$(wc -l < $(LOCKSTEP_DIR)/runs.tsv) runs"
	@$(MAKE) --no-print-directory -j $(LOCKSTEP_JOBS) lockstep-runs
	@status=0; python3 scripts/lockstep_compare.py compare $(LOCKSTEP_DIR) > $(LOCKSTEP_DIR)/compare.txt 2>&1 || status=1; \
	  cat $(LOCKSTEP_DIR)/compare.txt; exit $$status

lockstep-runs: $(LOCKSTEP_RUNS)

# a bench failure is left to the comparison, which reads the exit code and the log
$(LOCKSTEP_DIR)/%/exit:
	@mkdir -p $(@D)
	@cd $(@D) && ln -sfn $(abspath tests) tests && \
	  $(LOCKSTEP_SIM) -f ../../rtl.f $$(awk -F '\t' '$$1 == "$(notdir $*)" { print $$2 }' ../../../runs.tsv) \
	  > sim.log 2>&1; echo $$? > exit

# Each fault is a copy of the RTL under test with one function change made by its sed script, and
# must make the workload run differ from release 1.1: sym_data[0] inverted while sym_valid is high,
# and the enable of the code generator's output clock gate one cycle late.
LOCKSTEP_FAULT_DIR = $(BUILD)/lockstep-fault
LOCKSTEP_FAULTS   := symbol_bit_inverted:dmd_chip.v enable_one_cycle_late:code_generator.v

lockstep-fault:
	@rm -rf $(LOCKSTEP_FAULT_DIR)
	@for fault in $(LOCKSTEP_FAULTS); do \
	  name=$${fault%%:*}; file=$${fault#*:}; folder=$(LOCKSTEP_FAULT_DIR)/$$name; \
	  mkdir -p $$folder/rtl && cp $(LOCKSTEP_RTL)/*.v $$folder/rtl/ && \
	  sed -i -f tests/lockstep/$$name.sed $$folder/rtl/$$file || exit 1; \
	  if cmp -s $(LOCKSTEP_RTL)/$$file $$folder/rtl/$$file; then echo "$$name: the RTL copy is unchanged"; exit 1; fi; \
	  if $(MAKE) --no-print-directory lockstep LOCKSTEP_RTL=$$folder/rtl LOCKSTEP_DIR=$$folder/run LOCKSTEP_ONLY=workload \
	      > $$folder/lockstep.log 2>&1; then echo "$$name: the comparison passed"; exit 1; fi; \
	  grep -q "^workload .* first difference at cycle " $$folder/lockstep.log || \
	    { tail -n 5 $$folder/lockstep.log; echo "$$name: failed without a difference in the records"; exit 1; }; \
	  echo "$$name: $$(grep -o 'first difference.*' $$folder/lockstep.log)"; \
	done

# the latency checks' runs with tb/latency_checks.sv bound into both sides, each log with its three counts
LOCKSTEP_LATENCY_DIR = $(BUILD)/lockstep-latency

lockstep-latency:
	@$(MAKE) --no-print-directory lockstep LOCKSTEP_DIR=$(LOCKSTEP_LATENCY_DIR) LOCKSTEP_ONLY="$(LATENCY_TESTS)" \
	  LOCKSTEP_BIND="$(LOCKSTEP_BIND) $(abspath tb/latency_checks.sv)"
	@for log in $(LOCKSTEP_LATENCY_DIR)/*/runs/*/sim.log; do \
	  test $$(grep -c "ns latency check, " $$log) -eq 3 || { echo "$$log: latency counts missing"; exit 1; }; done
	@echo "latency counts: $$(ls $(LOCKSTEP_LATENCY_DIR)/*/runs/*/sim.log | wc -l) logs with three each"

# Mutants of every clock gate whose enable is new against release 1.1: the enable one cycle late,
# and the enable without each of its OR terms. A mutant is settled when the comparison shows a
# difference on LOCKSTEP_MUTANT_RUNS, when a unit bench that instantiates its unit or the core fails
# on it, when the comparison shows a difference on all the bench's runs, or when
# LOCKSTEP_MUTANT_PROOFS lists it as proved, in that order. The target fails while any mutant is
# unsettled.
LOCKSTEP_MUTANT_DIR    ?= $(BUILD)/lockstep-mutants
LOCKSTEP_MUTANT_RUNS   ?= workload
LOCKSTEP_MUTANTS       ?=
LOCKSTEP_MUTANT_PROOFS ?=
LOCKSTEP_UNIT_SIM       = timeout 900 poppy sim --threads 1 --timescale 1ns/1ps +define+FUNCTIONAL --seed 1

# A unit bench catches a mutant only when Poppy exits non-zero with a failed check, a failure count
# or a failed assertion in its log. Any other failure, a compile error for one, leaves the mutant
# unsettled and is reported.
lockstep-gate-mutants:
	@rm -rf $(LOCKSTEP_MUTANT_DIR)
	@python3 scripts/lockstep_gate_mutants.py --reference $(LOCKSTEP_REF) --rtl $(LOCKSTEP_RTL) \
	  --out $(LOCKSTEP_MUTANT_DIR) --benches tests/unit
	@total=0; unsettled=0; began=$$(date +%s); \
	while IFS='	' read -r name change benches; do \
	  if [ -n "$(LOCKSTEP_MUTANTS)" ] && ! echo " $(LOCKSTEP_MUTANTS) " | grep -q " $$name "; then continue; fi; \
	  total=$$((total + 1)); folder=$(abspath $(LOCKSTEP_MUTANT_DIR))/$$name; start=$$(date +%s); how=""; \
	  if ! $(MAKE) --no-print-directory lockstep LOCKSTEP_RTL=$$folder LOCKSTEP_DIR=$$folder.run \
	      LOCKSTEP_ONLY="$(LOCKSTEP_MUTANT_RUNS)" < /dev/null > $$folder.log 2>&1 && \
	      grep -q " first difference at cycle " $$folder.log; then \
	    how="lockstep, $$(grep -m 1 ' first difference at cycle ' $$folder.log | \
	      sed -E 's/^([^ ]+) .* first difference at cycle ([0-9]+) [^,]*, port ([^:]+):.*/\1 at cycle \2 on \3/')"; \
	  fi; \
	  for bench in $$benches; do \
	    if [ -n "$$how" ] || [ "$$bench" = "-" ]; then break; fi; \
	    mkdir -p $$folder.unit/$$bench; log=$$folder.unit/$$bench/sim.log; \
	    sources=$$(for file in $(notdir $(RTL_FILES)); do echo $$folder/$$file; done); \
	    (cd $$folder.unit/$$bench && $(LOCKSTEP_UNIT_SIM) --top $$bench $(abspath tests/unit)/$$bench.sv $$sources \
	      $(UNIT_MODELS) > sim.log 2>&1); status=$$?; \
	    if [ $$status -eq 0 ] && grep -qE "[0-9]+ passed, 0 failed" $$log; then continue; fi; \
	    if [ $$status -ne 0 ] && grep -qE "^FAIL|[0-9]+ passed, [1-9][0-9]* failed" $$log; then \
	      how="$$bench, $$(grep -m 1 '^FAIL' $$log | sed 's/^FAIL at cycle \([0-9]*\): /cycle \1, /; s/^FAIL:* *//')"; \
	    elif [ $$status -ne 0 ] && grep -q "\[ProcAssertFail\]" $$log; then \
	      how="$$bench, assertion $$(grep -m 1 '\[ProcAssertFail\]' $$log | sed -E 's|^.*/([^/]+:[0-9]+): .*|\1|')"; \
	    else \
	      echo "$$name: $$bench could not run on the mutant (exit $$status), see $$log"; \
	    fi; \
	  done; \
	  if [ -z "$$how" ] && [ -n "$(LOCKSTEP_MUTANT_RUNS)" ]; then \
	    if ! $(MAKE) --no-print-directory lockstep LOCKSTEP_RTL=$$folder LOCKSTEP_DIR=$$folder.all \
	        LOCKSTEP_ONLY= < /dev/null > $$folder.all.log 2>&1 && \
	        grep -q " first difference at cycle " $$folder.all.log; then \
	      how="lockstep, $$(grep -m 1 ' first difference at cycle ' $$folder.all.log | \
	        sed -E 's/^([^ ]+) .* first difference at cycle ([0-9]+) [^,]*, port ([^:]+):.*/\1 at cycle \2 on \3/')"; \
	    fi; \
	  fi; \
	  if [ -z "$$how" ] && [ -f "$(LOCKSTEP_MUTANT_PROOFS)" ]; then \
	    result=$$(awk -F '\t' -v name=$$name '$$1 == name { print $$2 }' $(LOCKSTEP_MUTANT_PROOFS) | tail -n 1); \
	    case "$$result" in proved|"proved under "*) how="proof, $$result equal";; \
	      *) how="unsettled, proof $${result:-not listed}";; esac; \
	  elif [ -z "$$how" ]; then \
	    how="unsettled, no proof results$(if $(LOCKSTEP_MUTANT_PROOFS), in $(LOCKSTEP_MUTANT_PROOFS))"; \
	  fi; \
	  case "$$how" in unsettled*) unsettled=$$((unsettled + 1));; esac; \
	  echo "$$name, $$change: $$how ($$(( $$(date +%s) - start )) s)"; \
	done < $(LOCKSTEP_MUTANT_DIR)/mutants.tsv; \
	echo "$$total mutants, $$unsettled unsettled, $$(( $$(date +%s) - began )) s"; test $$total -gt 0 && test $$unsettled -eq 0

# One mutant that no run or unit bench catches, judged three times: listed as proved it passes,
# listed as undecided or with the proof results file missing it must fail.
LOCKSTEP_PROOF_FAULT_DIR = $(BUILD)/lockstep-mutants-fault
LOCKSTEP_PROOF_MUTANT   ?= memory_bist.u_unit_gate.without2

lockstep-gate-mutants-fault:
	@rm -rf $(LOCKSTEP_PROOF_FAULT_DIR) && mkdir -p $(LOCKSTEP_PROOF_FAULT_DIR)
	@printf '%s\tproved\n' $(LOCKSTEP_PROOF_MUTANT) > $(LOCKSTEP_PROOF_FAULT_DIR)/proved.tsv
	@printf '%s\tundecided\n' $(LOCKSTEP_PROOF_MUTANT) > $(LOCKSTEP_PROOF_FAULT_DIR)/undecided.tsv
	@for proofs in proved undecided missing; do \
	  if $(MAKE) --no-print-directory lockstep-gate-mutants LOCKSTEP_MUTANTS=$(LOCKSTEP_PROOF_MUTANT) \
	      LOCKSTEP_MUTANT_DIR=$(LOCKSTEP_PROOF_FAULT_DIR)/$$proofs LOCKSTEP_MUTANT_PROOFS=$(abspath $(LOCKSTEP_PROOF_FAULT_DIR))/$$proofs.tsv \
	      > $(LOCKSTEP_PROOF_FAULT_DIR)/$$proofs.log 2>&1; then verdict=passed; else verdict=failed; fi; \
	  echo "$$proofs: $$verdict, $$(grep '^$(LOCKSTEP_PROOF_MUTANT),' $(LOCKSTEP_PROOF_FAULT_DIR)/$$proofs.log | sed 's/^[^:]*: //')"; \
	  case $$proofs-$$verdict in proved-passed|undecided-failed|missing-failed) ;; *) exit 1;; esac; \
	  grep -q "^$(LOCKSTEP_PROOF_MUTANT), .*: $$(case $$proofs in proved) echo proof, proved;; undecided) echo unsettled, proof undecided;; \
	    missing) echo unsettled, no proof results;; esac)" $(LOCKSTEP_PROOF_FAULT_DIR)/$$proofs.log || exit 1; \
	done
