# The register-by-register check of each clock-gated unit against release 1.1: eqcheck in mode
# strict, each library clock gate taken as the enable of its flip-flops. It settles a unit whose
# gating holds from any state where the paired registers agree; a unit that needs a fact about its
# inputs or has registers that differ on purpose ends unproved here, and the induction proofs of
# make gating-proofs stand in. tests/gating/units.yaml gives each unit's expected verdict
# (strict: proved or open); the target fails on any other verdict.
GATING_EQ_DIR  = $(GATING_DIR)/strict
GATING_EQ_KIT  = $(PDK_ROOT)/ihp-sg13g2/libs.ref
GATING_EQ_LIBS = $(GATING_EQ_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                 $(foreach size,512x32 512x64 256x16,$(GATING_EQ_KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_$(size)_c2_bm_bist_slow_1p08V_125C.lib)

.PHONY: gating-strict gating-strict-unit gating-strict-fault

gating-strict: gating-rtl
	@rm -rf $(GATING_EQ_DIR) && mkdir -p $(GATING_EQ_DIR)/results
	@echo $(GATING_UNITS) | tr ' ' '\n' | xargs -P $(GATING_JOBS) -I{} $(MAKE) --no-print-directory -s GATING_UNIT={} gating-strict-unit
	@status=0; for unit in $(GATING_UNITS); do \
	  expected=$$(python3 -c "import yaml; print(yaml.safe_load(open('tests/gating/units.yaml'))['$$unit'].get('strict', 'open'))"); \
	  verdict=$$(sed -n 's/.*Verdict: \([A-Z-]*\) (exit \([0-9]\)).*/\1 \2/p' $(GATING_EQ_DIR)/$$unit/run/eqcheck.out | tail -n 1); \
	  test -n "$$verdict" || verdict="NONE"; \
	  case "$$expected $$verdict" in \
	    "proved EQUIVALENT 0") echo "$$unit: proved register by register";; \
	    "open NOT-EQUIVALENT 1"|"open INCONCLUSIVE 2") echo "$$unit: open here ($$verdict), the induction proof stands in";; \
	    *) echo "$$unit: FAIL, expected $$expected, got $$verdict"; status=1;; esac; \
	done; exit $$status

GATING_UNIT ?=
GATING_EQ_UNIT = $(GATING_EQ_DIR)/$(GATING_UNIT)

gating-strict-unit:
	@mkdir -p $(GATING_EQ_UNIT)/run/in
	@python3 scripts/gating_proof.py golden-sources $(GATING_UNIT) $(GATING_DIR)/rtl_1_1 $(GATING_DIR)/rtl $(GATING_EQ_UNIT)/golden
	@gatesyn ref --top $(GATING_UNIT) $(addprefix --lib ,$(GATING_EQ_LIBS)) -o $(GATING_EQ_UNIT)/run/in/ref.v \
	  --findings $(GATING_EQ_UNIT)/run/in/ref.found $$(ls $(GATING_EQ_UNIT)/golden/*.v | grep -v '/dmd_c[a-z]*\.v$$') \
	  > $(GATING_EQ_UNIT)/ref.log 2>&1 || { echo "$(GATING_UNIT): reference failed"; exit 0; }
	@touch $(GATING_EQ_UNIT)/run/in/ref.v.boxes
	@gatesyn tools/gating_synth.tcl TOP=$(GATING_UNIT) OUT=$(GATING_EQ_UNIT)/run/in \
	  FILES="$$(ls $(abspath $(GATING_DIR))/rtl/*.v | grep -v '/dmd_c[a-z]*\.v$$' | tr '\n' ' ')" \
	  > $(GATING_EQ_UNIT)/synth.log 2>&1 || { echo "$(GATING_UNIT): synthesis failed"; exit 0; }
	@{ echo "input_paths:"; \
	   echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	   echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	   echo "verilog_design1_top: '$(GATING_UNIT)'"; \
	   echo "verilog_design2_top: '$(GATING_UNIT)'"; \
	   echo "liberty_files: [$$(echo $(GATING_EQ_LIBS) | sed "s/\([^ ]*\)/'\1'/g; s/ /, /g")]"; \
	   echo "coarse_cells: true"; \
	   echo "registers: paired"; \
	   echo "clock: [$$(grep -o 'input *wire *[a-z_]*\(clk\|sck\)\b' $(GATING_DIR)/rtl/$(GATING_UNIT).v | awk '{print "'"'"'" $$3 "'"'"'"}' | paste -sd, -)]"; \
	   echo "constants: {$$(grep -o 'input *wire *\(scan_en\|test_mode\)\b' $(GATING_DIR)/rtl/$(GATING_UNIT).v | awk '{print $$3 ": 0"}' | paste -sd, -)}"; \
	   echo "clock_gates: as_enables"; \
	   echo "control_rule: off"; \
	   echo "hints: ['in/stages']"; \
	   echo "budget_wall_s: 600"; \
	   echo "threads: 2"; \
	   echo "report_json: report.json"; \
	   echo "log_file: eqcheck.log"; } > $(GATING_EQ_UNIT)/run/job.yaml
	@cd $(GATING_EQ_UNIT)/run && timeout 900 eqcheck --config job.yaml > eqcheck.out 2>&1; true

# code_nco's faulty copy of tests/gating/units.yaml (its root gate without cn_valid) must be refuted
GATING_EQ_FAULT = $(GATING_DIR)/strict_fault

gating-strict-fault:
	@rm -rf $(GATING_EQ_FAULT) && mkdir -p $(GATING_EQ_FAULT)/rtl && cp $(GATING_RTL)/*.v $(GATING_EQ_FAULT)/rtl/
	@python3 -c "import yaml, pathlib; f = yaml.safe_load(open('tests/gating/units.yaml'))['code_nco']['fault']; \
	  p = pathlib.Path('$(GATING_EQ_FAULT)/rtl') / f['file']; t = p.read_text(); assert t.count(f['from']) == 1; \
	  p.write_text(t.replace(f['from'], f['to']))"
	@if $(MAKE) --no-print-directory -s gating-strict GATING_UNITS=code_nco GATING_RTL=$(GATING_EQ_FAULT)/rtl \
	    GATING_DIR=$(GATING_EQ_FAULT)/run > $(GATING_EQ_FAULT)/run.log 2>&1; then \
	  echo "code_nco fault: the register-by-register check passed"; exit 1; fi
	@grep -q "code_nco: FAIL, expected proved, got NOT-EQUIVALENT 1" $(GATING_EQ_FAULT)/run.log \
	  || { cat $(GATING_EQ_FAULT)/run.log; echo "code_nco fault: no difference found"; exit 1; }
	@echo "code_nco fault: $$(grep -m1 'Verdict' $(GATING_EQ_FAULT)/run/strict/code_nco/run/eqcheck.out | sed 's/.*Verdict: //' | cut -c1-120)"
