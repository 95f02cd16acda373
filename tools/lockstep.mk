# the bench's runs on release 1.1's RTL and on the RTL under test, their output records compared
# cycle by cycle, in Poppy
LOCKSTEP_DIR  ?= $(BUILD)/lockstep
LOCKSTEP_REF  ?= d42df0d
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

.PHONY: lockstep lockstep-runs lockstep-fault lockstep-latency lockstep-gate-mutants

# The reference side is release 1.1's RTL, written into the build folder from git at run time with
# git show, so the checkout's rtl/ can change under it. Both sides run the same bench, seed and
# plusargs. The bench drives its inputs from what it reads on the outputs, so while the records
# agree the two designs also see the same stimulus.
lockstep:
	@rm -rf $(LOCKSTEP_DIR) && mkdir -p $(LOCKSTEP_DIR)/reference $(LOCKSTEP_DIR)/checkout/rtl
	@python3 scripts/lockstep_compare.py runs design.json $(LOCKSTEP_ONLY) > $(LOCKSTEP_DIR)/runs.tsv
	@git show $(LOCKSTEP_REF):design.json > $(LOCKSTEP_DIR)/reference/design.json
	@for file in $$(python3 scripts/lockstep_compare.py files $(LOCKSTEP_DIR)/reference/design.json); do \
	  mkdir -p $(LOCKSTEP_DIR)/reference/$$(dirname $$file); \
	  git show $(LOCKSTEP_REF):$$file > $(LOCKSTEP_DIR)/reference/$$file || exit 1; \
	  echo $(abspath $(LOCKSTEP_DIR))/reference/$$file >> $(LOCKSTEP_DIR)/reference/rtl.f; done
	@for file in $(RTL_FILES); do \
	  cp $(LOCKSTEP_RTL)/$$(basename $$file) $(LOCKSTEP_DIR)/checkout/rtl/ || exit 1; \
	  echo $(abspath $(LOCKSTEP_DIR))/checkout/rtl/$$(basename $$file) >> $(LOCKSTEP_DIR)/checkout/rtl.f; done
	@echo "reference: $(LOCKSTEP_REF), checkout: $(LOCKSTEP_RTL), $$(wc -l < $(LOCKSTEP_DIR)/runs.tsv) runs"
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
# and the enable without each of its OR terms. Each is compared on LOCKSTEP_MUTANT_RUNS, and the
# target fails while any mutant shows no difference.
LOCKSTEP_MUTANT_DIR   = $(BUILD)/lockstep-mutants
LOCKSTEP_MUTANT_RUNS ?= workload
LOCKSTEP_MUTANTS     ?=

lockstep-gate-mutants:
	@rm -rf $(LOCKSTEP_MUTANT_DIR)
	@python3 scripts/lockstep_gate_mutants.py --reference $(LOCKSTEP_REF) --rtl $(LOCKSTEP_RTL) --out $(LOCKSTEP_MUTANT_DIR)
	@missed=0; while read -r name change; do \
	  if [ -n "$(LOCKSTEP_MUTANTS)" ] && ! echo " $(LOCKSTEP_MUTANTS) " | grep -q " $$name "; then continue; fi; \
	  folder=$(LOCKSTEP_MUTANT_DIR)/$$name; \
	  if $(MAKE) --no-print-directory lockstep LOCKSTEP_RTL=$$folder LOCKSTEP_DIR=$$folder.run \
	      LOCKSTEP_ONLY="$(LOCKSTEP_MUTANT_RUNS)" < /dev/null > $$folder.log 2>&1; then \
	    echo "$$name, $$change: no difference"; missed=$$((missed + 1)); \
	  elif grep -q " first difference at cycle " $$folder.log; then \
	    echo "$$name, $$change: caught in $$(grep -m 1 ' first difference at cycle ' $$folder.log | \
	      sed -E 's/^([^ ]+) .* first difference at cycle ([0-9]+) [^,]*, port ([^:]+):.*/\1 at cycle \2 on \3/')"; \
	  else \
	    echo "$$name, $$change: failed without a difference"; missed=$$((missed + 1)); \
	  fi; \
	done < $(LOCKSTEP_MUTANT_DIR)/mutants.tsv; \
	echo "mutants without a difference: $$missed"; test $$missed -eq 0
