# simulation outside sign-off: unit benches on the kit's SRAM models, the
# top-level bench on the testbench's own SRAM models, both in Poppy
SIM_DIR    := $(or $(BUILD),build)/sim
SIM_KIT    := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SIM_MODELS := $(SIM_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(SIM_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
              $(SIM_KIT)/sg13g2_io/verilog/sg13g2_io.v $(abspath tb/sram_models.v)
UNIT_MODELS  := $(SIM_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(SIM_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                $(SIM_KIT)/sg13g2_io/verilog/sg13g2_io.v $(SIM_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                $(foreach m,512x32 512x64 256x16,$(SIM_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_$(m)_c2_bm_bist.v)
UNIT_BENCHES := $(basename $(notdir $(wildcard tests/unit/*_tb.sv)))
BENCH_TESTS  ?= workload

.PHONY: unit sim $(addprefix unit-,$(UNIT_BENCHES))

unit: $(addprefix unit-,$(UNIT_BENCHES))

# a bench passes when Poppy exits 0 and its last count shows no failure
$(addprefix unit-,$(UNIT_BENCHES)): unit-%:
	@mkdir -p $(SIM_DIR)/$*
	@cd $(SIM_DIR)/$* && timeout 900 poppy sim --threads 1 --timescale 1ns/1ps +define+FUNCTIONAL --seed 1 --top $* \
	  $(abspath tests/unit/$*.sv $(RTL_FILES)) $(UNIT_MODELS) > sim.log 2>&1 \
	  || { tail -n 20 sim.log; echo "$*: simulator failed"; exit 1; }
	@grep -E "[0-9]+ passed, 0 failed" $(SIM_DIR)/$*/sim.log | tail -n 1 | sed 's/^/$*: /' | grep . \
	  || { grep -E "passed|FAIL" $(SIM_DIR)/$*/sim.log | tail -n 5; echo "$*: failed"; exit 1; }

# the top-level bench, one run per test name
sim:
	@mkdir -p $(SIM_DIR)/top
	@for test in $(BENCH_TESTS); do \
	  (cd $(SIM_DIR)/top && ln -sfn $(abspath tests) tests && timeout 1800 poppy sim --timescale 1ns/1ps --seed 1 --top dmd_tb \
	    -f $(abspath tb/files.f) $(abspath $(RTL_FILES)) $(SIM_MODELS) +test=$$test +period_ns=8.68 > $$test.log 2>&1); \
	  tail -n 1 $(SIM_DIR)/top/$$test.log | grep -q "^BENCH PASS" && echo "$$test: BENCH PASS" \
	    || { echo "$$test: failed"; tail -n 5 $(SIM_DIR)/top/$$test.log; exit 1; }; \
	done

# the top-level bench on the RTL with the latency checks bound in, one target per run
SIM_TOP       = timeout 1800 poppy sim --threads 1 --timescale 1ns/1ps --seed 1 --top dmd_tb \
                -f $(abspath tb/files.f) $(abspath $(RTL_FILES)) $(SIM_MODELS) $(abspath tb/latency_checks.sv)
LATENCY_TESTS ?= workload resets pullin offbin pilot fifo symreset invalidwin bist contention

.PHONY: sim-latency sim-faults $(addprefix latency-,$(LATENCY_TESTS))

sim-latency: $(addprefix latency-,$(LATENCY_TESTS))

$(addprefix latency-,$(LATENCY_TESTS)): latency-%:
	@mkdir -p $(SIM_DIR)/latency/$*
	@cd $(SIM_DIR)/latency/$* && ln -sfn $(abspath tests) tests && $(SIM_TOP) +test=$* +period_ns=8.68 > sim.log 2>&1 \
	  || { grep -m 5 "ERROR" sim.log; echo "$*: failed"; exit 1; }
	@tail -n 1 $(SIM_DIR)/latency/$*/sim.log | grep -q "^BENCH PASS" || { echo "$*: no BENCH PASS"; exit 1; }
	@test $$(grep -c "ns latency check, " $(SIM_DIR)/latency/$*/sim.log) -eq 3 || { echo "$*: latency counts missing"; exit 1; }
	@grep "ns latency check, " $(SIM_DIR)/latency/$*/sim.log | sed 's/^.* ns latency check, /$*: /'

# testbench faults: each run must fail with the error that tests/bench/faults.txt gives
sim-faults:
	@mkdir -p $(SIM_DIR)/faults
	@grep -v '^#' tests/bench/faults.txt | while IFS='|' read -r name args says; do \
	  name=$$(echo $$name); says=$$(echo "$$says" | sed 's/^ *//; s/ *$$//'); \
	  mkdir -p $(SIM_DIR)/faults/$$name; \
	  if (cd $(SIM_DIR)/faults/$$name && ln -sfn $(abspath tests) tests && $(SIM_TOP) $$args +period_ns=8.68 > sim.log 2>&1); then \
	    echo "$$name: the bench passed"; exit 1; fi; \
	  grep -q "ERROR .*$$says" $(SIM_DIR)/faults/$$name/sim.log || { echo "$$name: failed without '$$says'"; exit 1; }; \
	  echo "$$name: $$(grep -m 1 "ERROR .*$$says" $(SIM_DIR)/faults/$$name/sim.log | sed 's/^.* ns ERROR //')"; \
	done

# unit bench faults: each line of tests/unit/faults/faults.txt applies its patch
# to a copy of rtl and tests, and the bench must fail with the given message
UNIT_FAULT_DIR := $(SIM_DIR)/unit_faults

.PHONY: unit-faults

unit-faults:
	@rm -rf $(UNIT_FAULT_DIR)
	@grep -v '^#' tests/unit/faults/faults.txt | while IFS='|' read -r name bench says; do \
	  name=$$(echo $$name); bench=$$(echo $$bench); says=$$(echo "$$says" | sed 's/^ *//; s/ *$$//'); \
	  run=$(abspath $(UNIT_FAULT_DIR))/$$name; \
	  if [ ! -f $$run/sim.log ]; then \
	    rm -rf $$run; mkdir -p $$run/tree; cp -r rtl tests $$run/tree/; \
	    (cd $$run/tree && patch -s -p1 < $(abspath tests/unit/faults)/$$name.patch) || { echo "$$name: patch failed"; exit 1; }; \
	    sources=$$(cd $$run/tree && realpath tests/unit/$$bench.sv $(RTL_FILES)); \
	    (cd $$run && timeout 900 poppy sim --threads 1 --timescale 1ns/1ps +define+FUNCTIONAL --seed 1 --top $$bench \
	      $$sources $(UNIT_MODELS) > sim.log 2>&1) && grep -qE "[0-9]+ passed, 0 failed" $$run/sim.log \
	      && { echo "$$name: $$bench passed"; rm -f $$run/sim.log; exit 1; }; \
	  fi; \
	  case "$$says" in \
	    assertion\ *) grep -q "/$${says#assertion }:[0-9]*: \[ProcAssertFail\]" $$run/sim.log ;; \
	    *) grep -q "FAIL at cycle [0-9]*: $$says" $$run/sim.log ;; \
	  esac || { echo "$$name: failed without '$$says'"; exit 1; }; \
	  echo "$$name: $$bench failed, $$says"; \
	done

# The resets run on the RTL with every SRAM array's reads of words never written since
# power-on counted. It reports and judges only the bench verdict and one line per array.
.PHONY: sram-reads

sram-reads:
	@mkdir -p $(SIM_DIR)/sram_reads
	@cd $(SIM_DIR)/sram_reads && ln -sfn $(abspath tests) tests && timeout 1800 poppy sim --threads 1 --timescale 1ns/1ps \
	  --seed 1 --top dmd_tb -f $(abspath tb/files.f) $(abspath $(RTL_FILES)) $(SIM_MODELS) \
	  $(abspath tests/fourstate/sram_read_check.sv) +test=resets +period_ns=8.68 > sim.log 2>&1 \
	  || { grep -m 5 "ERROR" sim.log; echo "sram-reads: the run failed"; exit 1; }
	@tail -n 20 $(SIM_DIR)/sram_reads/sim.log | grep -q "^BENCH PASS" || { echo "sram-reads: no BENCH PASS"; exit 1; }
	@arrays=$$(cat $(RTL_FILES) | grep -cE '^ *sram_(512x32|512x64|256x16) '); \
	  test $$(grep -c "^sram reads: " $(SIM_DIR)/sram_reads/sim.log) -eq $$arrays || { echo "sram-reads: $$arrays arrays, not all reported"; exit 1; }
	@sed -n 's/^sram reads: dmd_tb\.dut\.u_core\.\([a-z_0-9]*\)\.u_macro\.u_array\.u_read_check/\1:/p' $(SIM_DIR)/sram_reads/sim.log
