POWER_BUILD    = $(or $(BUILD),build)
POWER_DIR     ?= $(POWER_BUILD)/power
POWER_NETLIST ?= $(POWER_BUILD)/pnr/final.v
POWER_ODB     ?= $(POWER_BUILD)/pnr/final.odb
POWER_SPEF    ?= $(POWER_DIR)/final_typ.spef
POWER_SIGNOFF ?= $(POWER_BUILD)/signoff/dmd_chip/report.json
POWER_THREADS ?= $(or $(THREADS),4)
POWER_KIT      = $(PDK_ROOT)/ihp-sg13g2/libs.ref
POWER_LIBERTY  = $(foreach sram,512x32 512x64 256x16,--liberty $(POWER_KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_$(sram)_c2_bm_bist_typ_1p20V_25C.lib)
POWER_COMMIT   = $(shell git rev-parse --short HEAD)

# the workload run of the bench on the routed netlist, as sign-off runs it
POWER_SIM = timeout 1800 poppy sim -nospecify --timescale 1ns/1ps --threads $(POWER_THREADS) --seed 1 --top dmd_tb \
  -f $(abspath tb/files.f) $(abspath tb/sram_models.v) $(POWER_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(POWER_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(POWER_KIT)/sg13g2_io/verilog/sg13g2_io.v \
  $(abspath $(POWER_NETLIST)) +test=workload +period_ns=8.68 --activity-scope dmd_tb.dut
POWER_LAYOUT = PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 RESULTS_DIR=$(POWER_DIR) NUM_CORES=$(POWER_THREADS) \
  POWER_ODB=$(POWER_ODB) POWER_SPEF=$(POWER_SPEF) POWER_SCOPE=dmd_tb/dut

.PHONY: power-activity power-report power-grid power-report-fault sram-energy sram-energy-check sram-energy-fault

# whole run, then the run again from 1 us after lock rose, which must stay in TRACK to the end
power-activity:
	@mkdir -p $(POWER_DIR)/sim
	@cd $(POWER_DIR)/sim && ln -sfn $(abspath tests) tests && $(POWER_SIM) --activity workload.saif > workload.log 2>&1; \
	  tail -n 1 workload.log | grep -q "^BENCH PASS" || { tail -n 5 workload.log; echo "power: the workload run failed"; exit 1; }
	@start=$$(python3 scripts/power_window.py start $(POWER_DIR)/sim/workload.saif) || exit 1; \
	  echo "power: tracking window from $$start ps"; \
	  cd $(POWER_DIR)/sim && $(POWER_SIM) --activity tracking.saif --activity-from $$start > tracking.log 2>&1; \
	  tail -n 1 tracking.log | grep -q "^BENCH PASS" || { tail -n 5 tracking.log; echo "power: the tracking run failed"; exit 1; }
	python3 scripts/power_window.py check $(POWER_DIR)/sim/tracking.saif

# Sign-off's power corner is the typical one, at the extraction's nominal capacitance: the slow
# SPEF with its capacitance unit set back to 1 pF.
$(POWER_DIR)/final_typ.spef: $(POWER_BUILD)/pnr/final_slow.spef
	@mkdir -p $(POWER_DIR)
	sed '0,/^\*C_UNIT /s/^\*C_UNIT .*/*C_UNIT 1 PF/' $< > $@
	@grep -q '^\*C_UNIT 1 PF$$' $@ || { echo "power: no capacitance unit in $<"; rm -f $@; exit 1; }

# the timer's power by unit, clock network and SRAM, for both windows
power-report: power-activity $(POWER_SPEF)
	@for run in workload tracking; do \
	  mkdir -p $(POWER_DIR)/$$run; \
	  $(POWER_LAYOUT) POWER_SAIF=$(POWER_DIR)/sim/$$run.saif POWER_DIR=$(POWER_DIR)/$$run \
	    laypnr -exit scripts/power_report.tcl > $(POWER_DIR)/$$run/report.log 2>&1 \
	    || { tail -n 5 $(POWER_DIR)/$$run/report.log; echo "power: the $$run report failed"; exit 1; }; \
	  grep "^power:" $(POWER_DIR)/$$run/report.log; \
	  python3 scripts/power_table.py --dir $(POWER_DIR)/$$run --run "$$run, $(POWER_ODB) at commit $(POWER_COMMIT)" \
	    $(if $(POWER_SIGNOFF),$$([ $$run = workload ] && echo --signoff $(POWER_SIGNOFF))) $(POWER_LIBERTY) \
	    --out $(POWER_DIR)/$$run/power.rst || exit 1; \
	done
	$(MAKE) --no-print-directory power-grid

# static drop on VDD at the workload, with every SRAM at ten times its power, and at sign-off's
# instance powers beside sign-off's own figure
POWER_SIGNOFF_INSTANCES = $(if $(POWER_SIGNOFF),$(dir $(POWER_SIGNOFF))power/instances.tsv)
POWER_SIGNOFF_IR = python3 -c 'import json, sys; found = {name: entry["value"] for check in json.load(open(sys.argv[1]))["checks"].values() \
  for name, entry in check.get("figures", {}).items()}; print("sign-off  %.2f mW without the pads, worst drop %.3f mV" % (found["power_mw"] - found["pad_power_mw"], found["ir_drop_mv"]) \
  if "ir_drop_mv" in found else "sign-off  no ir figure in " + sys.argv[1])' $(POWER_SIGNOFF)
power-grid: $(POWER_SPEF)
	@mkdir -p $(POWER_DIR)/grid
	@$(POWER_LAYOUT) POWER_SAIF=$(POWER_DIR)/sim/workload.saif POWER_DIR=$(POWER_DIR)/grid POWER_SRAM_SCALE=10 \
	  POWER_SIGNOFF_INSTANCES=$(POWER_SIGNOFF_INSTANCES) laypnr -exit scripts/power_grid.tcl > $(POWER_DIR)/grid/grid.log 2>&1 \
	  || { tail -n 5 $(POWER_DIR)/grid/grid.log; echo "power: the grid analysis failed"; exit 1; }
	@cat $(POWER_DIR)/grid/ir.txt
	@$(if $(POWER_SIGNOFF),$(POWER_SIGNOFF_IR))

# a report cut short must stop the table, and the whole run is no tracking window
power-report-fault:
	@rm -rf $(POWER_DIR)/faults && mkdir -p $(POWER_DIR)/faults/truncated
	@cp $(POWER_DIR)/workload/*.rpt $(POWER_DIR)/workload/*.tsv $(POWER_DIR)/faults/truncated/
	@head -c $$(( $$(stat -c %s $(POWER_DIR)/workload/instances.rpt) / 2 )) $(POWER_DIR)/workload/instances.rpt \
	  > $(POWER_DIR)/faults/truncated/instances.rpt
	@if python3 scripts/power_table.py --dir $(POWER_DIR)/faults/truncated --run fault $(POWER_LIBERTY) \
	    --out $(POWER_DIR)/faults/truncated/power.rst > $(POWER_DIR)/faults/truncated.log 2>&1; then \
	  echo "truncated: the table passed half a report"; exit 1; fi; \
	grep -q -e "unread line" -e "lacks" $(POWER_DIR)/faults/truncated.log || { cat $(POWER_DIR)/faults/truncated.log; exit 1; }; \
	echo "truncated: $$(cat $(POWER_DIR)/faults/truncated.log)"
	@if python3 scripts/power_window.py check $(POWER_DIR)/sim/workload.saif > $(POWER_DIR)/faults/window.log 2>&1; then \
	  echo "window: the whole run passed as a tracking window"; exit 1; fi; \
	grep -q "not all in TRACK" $(POWER_DIR)/faults/window.log || { cat $(POWER_DIR)/faults/window.log; exit 1; }; \
	echo "window: $$(cat $(POWER_DIR)/faults/window.log)"

# SRAM access power from exact counts of the enables' states, for sign-off's [power] table
SRAM_ENERGY_DIR      = $(POWER_DIR)/sram
SRAM_ENERGY_SIGNOFF ?= $(dir $(POWER_SIGNOFF))power/instances.tsv
SRAM_ENERGY_RUN = python3 scripts/sram_energy.py --counts $(SRAM_ENERGY_DIR)/workload.log --signoff $(SRAM_ENERGY_SIGNOFF) $(POWER_LIBERTY) \
  --run "$(POWER_NETLIST) at commit $(POWER_COMMIT), timer figures of $(SRAM_ENERGY_SIGNOFF)"

$(SRAM_ENERGY_DIR)/workload.log: $(POWER_NETLIST) tests/power/sram_access_counts.sv
	@mkdir -p $(SRAM_ENERGY_DIR)
	@cd $(SRAM_ENERGY_DIR) && ln -sfn $(abspath tests) tests && $(POWER_SIM) $(abspath tests/power/sram_access_counts.sv) > workload.run.log 2>&1; \
	  grep -q "^BENCH PASS$$" workload.run.log || { tail -n 5 workload.run.log; echo "sram energy: the workload run failed"; exit 1; }
	@mv $(SRAM_ENERGY_DIR)/workload.run.log $@

# writes the [power] table of the sign-off configuration
sram-energy: $(SRAM_ENERGY_DIR)/workload.log
	$(SRAM_ENERGY_RUN) write --config $(SIGNOFF) --out $(SRAM_ENERGY_DIR)/sram_energy.txt

# the configured values within 5% of the derived ones
sram-energy-check: $(SRAM_ENERGY_DIR)/workload.log
	$(SRAM_ENERGY_RUN) check --config $(SIGNOFF) --out $(SRAM_ENERGY_DIR)/sram_energy_check.txt

# a value 8% high and a run without one macro's counts must each fail the check
sram-energy-fault: $(SRAM_ENERGY_DIR)/workload.log
	@rm -rf $(SRAM_ENERGY_DIR)/faults && mkdir -p $(SRAM_ENERGY_DIR)/faults
	@python3 -c "import re, sys; text, found = re.subn(r'(macro_mw\.RM_IHPSG13_1P_512x32_c2_bm_bist = )([0-9.]+)', \
	  lambda match: match.group(1) + f'{float(match.group(2)) * 1.08:.6f}', open(sys.argv[1]).read()); \
	  sys.exit('high: no macro_mw of the 512x32 macro in ' + sys.argv[1]) if found != 1 else open(sys.argv[2], 'w').write(text)" \
	  $(SIGNOFF) $(SRAM_ENERGY_DIR)/faults/high.toml
	@if $(SRAM_ENERGY_RUN) check --config $(SRAM_ENERGY_DIR)/faults/high.toml --out $(SRAM_ENERGY_DIR)/faults/high.txt > $(SRAM_ENERGY_DIR)/faults/high.log 2>&1; then \
	  echo "high: the check passed a value 8% high"; exit 1; fi; \
	grep -q "differs from the derived" $(SRAM_ENERGY_DIR)/faults/high.log || { cat $(SRAM_ENERGY_DIR)/faults/high.log; exit 1; }; \
	echo "high: $$(grep '^sram energy:' $(SRAM_ENERGY_DIR)/faults/high.log)"
	@grep -v "u_ram_pilot" $(SRAM_ENERGY_DIR)/workload.log > $(SRAM_ENERGY_DIR)/faults/no_pilot.log
	@if python3 scripts/sram_energy.py check --counts $(SRAM_ENERGY_DIR)/faults/no_pilot.log --signoff $(SRAM_ENERGY_SIGNOFF) $(POWER_LIBERTY) \
	    --config $(SIGNOFF) --out $(SRAM_ENERGY_DIR)/faults/no_pilot.txt > $(SRAM_ENERGY_DIR)/faults/no_pilot.check.log 2>&1; then \
	  echo "no_pilot: the check passed without the 256x16 macro's counts"; exit 1; fi; \
	grep -q "no counts for u_core.u_ram_pilot" $(SRAM_ENERGY_DIR)/faults/no_pilot.check.log || { cat $(SRAM_ENERGY_DIR)/faults/no_pilot.check.log; exit 1; }; \
	echo "no_pilot: $$(cat $(SRAM_ENERGY_DIR)/faults/no_pilot.check.log)"
