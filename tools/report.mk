REPORT_BUILD      = $(or $(BUILD),build)
REPORT_THREADS   ?= $(or $(THREADS),4)
TIMING_ODB       ?= $(REPORT_BUILD)/pnr/final.odb
TIMING_SPEF_SLOW ?= $(REPORT_BUILD)/pnr/final_slow.spef
TIMING_SPEF_FAST ?= $(REPORT_BUILD)/pnr/final_fast.spef
REPORT_INPUTS     = TIMING_ODB=$(TIMING_ODB) TIMING_SPEF_SLOW=$(TIMING_SPEF_SLOW) TIMING_SPEF_FAST=$(TIMING_SPEF_FAST) \
                    TIMING_CONSTRAINTS=constraints
REPORT_TIMING     = PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 NUM_CORES=$(REPORT_THREADS)

.PHONY: port-timing port-timing-faults sram-clock-report sram-clock-report-faults pinout pinout-fault

# worst setup and hold slack of each port group, every mode at the slow and fast corners
PORT_DIR    = $(REPORT_BUILD)/finish/ports
PORT_TIMING = $(REPORT_TIMING) RESULTS_DIR=$(PORT_DIR) laypnr -exit scripts/port_timing.tcl

port-timing:
	@mkdir -p $(PORT_DIR)
	$(REPORT_INPUTS) PORT_REPORT=$(PORT_DIR)/port_timing.txt PORT_RST=$(PORT_DIR)/port_timing.rst $(PORT_TIMING)

# constraints without the ADC budget leave a group untimed, and a missing SPEF stops the sessions
port-timing-faults:
	@mkdir -p $(PORT_DIR)/faults
	@if $(REPORT_INPUTS) TIMING_MODES=func TIMING_CONSTRAINTS=tests/report/no_adc_budget PORT_REPORT=$(PORT_DIR)/faults/no_adc_budget.txt \
	    PORT_RST=$(PORT_DIR)/faults/no_adc_budget.rst $(PORT_TIMING) > $(PORT_DIR)/faults/no_adc_budget.log 2>&1; then \
	  echo "no_adc_budget: the report passed untimed ADC inputs"; exit 1; fi; \
	grep -q "^FAIL func slow: ADC samples has no timed path" $(PORT_DIR)/faults/no_adc_budget.txt \
	  || { echo "no_adc_budget: no failure for the ADC group"; exit 1; }; \
	echo "no_adc_budget: $$(grep -m1 '^FAIL.*ADC' $(PORT_DIR)/faults/no_adc_budget.txt)"
	@if $(REPORT_INPUTS) TIMING_MODES=func TIMING_SPEF_FAST=$(PORT_DIR)/faults/none.spef \
	    PORT_REPORT=$(PORT_DIR)/faults/missing.txt PORT_RST=$(PORT_DIR)/faults/missing.rst \
	    $(PORT_TIMING) > $(PORT_DIR)/faults/missing.log 2>&1; then \
	  echo "missing: the report passed without parasitics"; exit 1; fi; \
	grep -q "missing input" $(PORT_DIR)/faults/missing.txt.func.fast.log || { echo "missing: no message"; exit 1; }; \
	echo "missing: $$(grep -m1 'missing input' $(PORT_DIR)/faults/missing.txt.func.fast.log)"

# each SRAM clock pin against the flops on its inputs and behind A_DOUT
SRAM_DIR          = $(REPORT_BUILD)/finish/sram_clock
SRAM_CLOCK_REPORT = $(REPORT_TIMING) RESULTS_DIR=$(SRAM_DIR) laypnr -exit scripts/sram_clock_report.tcl

sram-clock-report:
	@mkdir -p $(SRAM_DIR)
	$(REPORT_INPUTS) SRAM_REPORT=$(SRAM_DIR)/sram_clock_report.txt SRAM_RST=$(SRAM_DIR)/sram_clock_report.rst $(SRAM_CLOCK_REPORT)

# a SPEF with every tenth net cut out, and no SPEF at all
sram-clock-report-faults:
	@mkdir -p $(SRAM_DIR)/faults
	awk -f tests/report/cut_nets.awk $(TIMING_SPEF_SLOW) > $(SRAM_DIR)/faults/cut_nets.spef
	@test $$(grep -c '^\*D_NET' $(SRAM_DIR)/faults/cut_nets.spef) -lt $$(grep -c '^\*D_NET' $(TIMING_SPEF_SLOW)) \
	  || { echo "cut_nets: the edit removed no net"; exit 1; }
	@if $(REPORT_INPUTS) TIMING_MODES=func TIMING_SPEF_SLOW=$(SRAM_DIR)/faults/cut_nets.spef SRAM_REPORT=$(SRAM_DIR)/faults/cut_nets.txt \
	    SRAM_RST=$(SRAM_DIR)/faults/cut_nets.rst $(SRAM_CLOCK_REPORT) > $(SRAM_DIR)/faults/cut_nets.log 2>&1; then \
	  echo "cut_nets: the report passed a SPEF without every net"; exit 1; fi; \
	grep -q "nets without parasitics" $(SRAM_DIR)/faults/cut_nets.txt.func.slow.log \
	  || { echo "cut_nets: no message on the missing nets"; exit 1; }; \
	echo "cut_nets: $$(grep -m1 'nets without parasitics' $(SRAM_DIR)/faults/cut_nets.txt.func.slow.log)"
	@if $(REPORT_INPUTS) TIMING_MODES=func TIMING_SPEF_FAST=$(SRAM_DIR)/faults/none.spef SRAM_REPORT=$(SRAM_DIR)/faults/missing.txt \
	    SRAM_RST=$(SRAM_DIR)/faults/missing.rst $(SRAM_CLOCK_REPORT) > $(SRAM_DIR)/faults/missing.log 2>&1; then \
	  echo "missing: the report passed without parasitics"; exit 1; fi; \
	grep -q "missing input" $(SRAM_DIR)/faults/missing.txt.func.fast.log || { echo "missing: no message"; exit 1; }; \
	echo "missing: $$(grep -m1 'missing input' $(SRAM_DIR)/faults/missing.txt.func.fast.log)"

# pinout table from the RTL, the pad ring and the constraints, against the one in the interface document
PINOUT_DIR = $(REPORT_BUILD)/finish/pinout

pinout:
	@mkdir -p $(PINOUT_DIR)
	tclsh scripts/pinout.tcl $(PINOUT_DIR)/pinout.rst doc/interface.rst

# a later ADC budget must make the document's table stale
pinout-fault:
	@mkdir -p $(PINOUT_DIR)/faults
	@if PINOUT_CONSTRAINTS=tests/report/adc_late tclsh scripts/pinout.tcl $(PINOUT_DIR)/faults/adc_late.rst doc/interface.rst \
	    > $(PINOUT_DIR)/faults/adc_late.log 2>&1; then echo "adc_late: the table passed a changed budget"; exit 1; fi; \
	grep -q "differs" $(PINOUT_DIR)/faults/adc_late.log || { echo "adc_late: no difference found"; cat $(PINOUT_DIR)/faults/adc_late.log; exit 1; }; \
	grep -q "15.0" $(PINOUT_DIR)/faults/adc_late.rst || { echo "adc_late: the budget did not reach the table"; exit 1; }; \
	echo "adc_late: $$(cat $(PINOUT_DIR)/faults/adc_late.log)"

# setup and hold of every clock gate's enable, preset and clear arcs on, func and bist
GATE_DIR    = $(REPORT_BUILD)/finish/gates
GATE_TIMING = $(REPORT_TIMING) RESULTS_DIR=$(GATE_DIR) laypnr -exit scripts/gate_enable_timing.tcl

.PHONY: gate-enable-timing gate-enable-timing-fault

gate-enable-timing:
	@mkdir -p $(GATE_DIR)
	$(REPORT_INPUTS) GATE_REPORT=$(GATE_DIR)/gate_enable_timing.txt $(GATE_TIMING)

# an uncertainty beyond every enable's slack must fail the report
gate-enable-timing-fault:
	@mkdir -p $(GATE_DIR)/faults
	@if $(REPORT_INPUTS) TIMING_MODES=func TIMING_CONSTRAINTS=tests/report/gate_late GATE_REPORT=$(GATE_DIR)/faults/gate_late.txt \
	    $(GATE_TIMING) > $(GATE_DIR)/faults/gate_late.log 2>&1; then \
	  echo "gate_late: the report passed"; exit 1; fi; \
	grep -q "^FAIL func slow: setup slack" $(GATE_DIR)/faults/gate_late.txt || { echo "gate_late: no setup failure"; exit 1; }; \
	echo "gate_late: $$(grep -m1 '^FAIL func slow: setup' $(GATE_DIR)/faults/gate_late.txt)"
