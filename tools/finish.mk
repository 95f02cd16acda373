FINISH_BUILD    = $(or $(BUILD),build)
FINISH_PYTHON  ?= $(or $(PYTHON_EXE),python3)
FINISH_THREADS ?= $(or $(THREADS),4)
FINISH_PDK      = $(PDK_ROOT)/ihp-sg13g2
FINISH_KLAYOUT  = PDK=ihp-sg13g2 KLAYOUT_PATH=$(FINISH_PDK)/libs.tech/klayout klayout -n sg13g2 -zz
FINISH_SCRIPTS  = $(FINISH_PDK)/libs.tech/klayout/tech/scripts
FINISH_PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2
FINISH_SRAMS    = RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist
FINISH_LEFS     = $(FINISH_PLATFORM)/lef/sg13g2_tech.lef $(FINISH_PLATFORM)/lef/sg13g2_stdcell.lef \
                  $(FINISH_PLATFORM)/lef/sg13g2_io.lef $(FINISH_PLATFORM)/lef/bondpad_70x70.lef \
                  $(foreach sram,$(FINISH_SRAMS),$(FINISH_PDK)/libs.ref/sg13g2_sram/lef/$(sram).lef)
FINISH_MODELS   = tb/sram_models.v $(FINISH_PDK)/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
                  $(FINISH_PDK)/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                  $(FINISH_PDK)/libs.ref/sg13g2_io/verilog/sg13g2_io.v
FINISH_SIM      = poppy sim -nospecify --timescale 1ns/1ps --threads $(FINISH_THREADS) --seed 1

.PHONY: gds density density-fault clock-report clock-report-faults hold-area hold-area-faults \
        scan-sim scan-sim-fault fourstate fourstate-rtl fourstate-netlist fourstate-fault finish-checks

# layout: the routed DEF streamed with the kit's cells, then seal ring and fill in the top cell
GDS_DEF ?= $(FINISH_BUILD)/pnr/final.def
GDS_DIR ?= $(FINISH_BUILD)/gds
GDS_WORK = $(GDS_DIR)/work

gds: $(GDS_DIR)/dmd_chip.gds

$(GDS_DIR)/dmd_chip.gds: $(GDS_DEF) flow/gds/stream.py flow/gds/fill.py
	@mkdir -p $(GDS_WORK)
	rm -f $@
	$(FINISH_PYTHON) flow/gds/stream.py --def $(GDS_DEF) --top dmd_chip --map $(FINISH_PLATFORM)/sg13g2.map \
	  $(addprefix --lef ,$(FINISH_LEFS)) \
	  --gds $(FINISH_PDK)/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
	  --gds $(FINISH_PDK)/libs.ref/sg13g2_io/gds/sg13g2_io.gds \
	  --gds $(FINISH_PLATFORM)/gds/bondpad_70x70.gds \
	  $(foreach sram,$(FINISH_SRAMS),--gds $(FINISH_PDK)/libs.ref/sg13g2_sram/gds/$(sram).gds) \
	  --out $(GDS_WORK)/streamed.gds --die $(GDS_WORK)/die.txt > $(GDS_WORK)/stream.log 2>&1 \
	  || { cat $(GDS_WORK)/stream.log; exit 1; }
	read left bottom width height < $(GDS_WORK)/die.txt \
	  && $(FINISH_KLAYOUT) -r $(FINISH_SCRIPTS)/sealring.py -rd width=$$width -rd height=$$height \
	     -rd offset_x=$$left -rd offset_y=$$bottom -rd input=$(GDS_WORK)/streamed.gds \
	     -rd output=$(GDS_WORK)/sealed.gds > $(GDS_WORK)/seal.log 2>&1 \
	  && test -s $(GDS_WORK)/sealed.gds || { tail -n 20 $(GDS_WORK)/seal.log; exit 1; }
	$(FINISH_PYTHON) flow/gds/fill.py --threads $(FINISH_THREADS) --top dmd_chip --out $(GDS_WORK)/fill.gds $(GDS_WORK)/sealed.gds \
	  > $(GDS_WORK)/fill.log 2>&1 || { cat $(GDS_WORK)/fill.log; exit 1; }
	$(FINISH_KLAYOUT) -r $(FINISH_SCRIPTS)/filler.py -rd output_file=$(GDS_WORK)/filled.gds -rd no_activ -rd no_metal \
	  $(GDS_WORK)/fill.gds > $(GDS_WORK)/top_metal_fill.log 2>&1 \
	  && test -s $(GDS_WORK)/filled.gds || { tail -n 20 $(GDS_WORK)/top_metal_fill.log; exit 1; }
	mv $(GDS_WORK)/filled.gds $@
	@cat $(GDS_WORK)/stream.log $(GDS_WORK)/fill.log

# the kit's density rules; its runner exits 1 on any marker
density: $(GDS_DIR)/dmd_chip.gds
	rm -rf $(GDS_DIR)/density
	$(FINISH_PYTHON) $(FINISH_PDK)/libs.tech/klayout/tech/drc/run_drc.py --path=$< --topcell=dmd_chip \
	  --density_only --density_thr=$(FINISH_THREADS) --run_dir=$(GDS_DIR)/density > $(GDS_DIR)/density.log 2>&1; \
	  status=$$?; \
	  sed -n 's/.*: \([A-Za-z0-9]* *Density %.*\)/\1/p' $(GDS_DIR)/density.log; \
	  grep -h "Violated rules" $(GDS_DIR)/density.log; \
	  test $$(grep -c "Density %" $(GDS_DIR)/density.log) -ge 9 || { echo "density: no density table in $(GDS_DIR)/density.log"; exit 1; }; \
	  test $$status -eq 0 || { echo "density: FAIL (exit $$status)"; exit 1; }; \
	  echo "density: PASS"

# the seal-ringed layout before fill must break the density rules
density-fault: $(GDS_DIR)/dmd_chip.gds
	rm -rf $(GDS_DIR)/density_fault
	@if $(FINISH_PYTHON) $(FINISH_PDK)/libs.tech/klayout/tech/drc/run_drc.py --path=$(GDS_WORK)/sealed.gds \
	    --topcell=dmd_chip --density_only --density_thr=$(FINISH_THREADS) --run_dir=$(GDS_DIR)/density_fault \
	    > $(GDS_DIR)/density_fault.log 2>&1; then echo "unfilled: the density rules passed"; exit 1; fi; \
	grep -q "Violated rules" $(GDS_DIR)/density_fault.log || { echo "unfilled: failed without a rule"; exit 1; }; \
	echo "unfilled: $$(grep -h -m1 -o 'Violated rules.*' $(GDS_DIR)/density_fault.log)"

# clock tree: insertion and skew from the clk pin, every mode at the slow and fast corners
CLOCK_DEF       ?= $(FINISH_BUILD)/pnr/final.def
CLOCK_SPEF_SLOW ?= $(FINISH_BUILD)/pnr/final_slow.spef
CLOCK_SPEF_FAST ?= $(FINISH_BUILD)/pnr/final_fast.spef
CLOCK_DIR        = $(FINISH_BUILD)/finish/clock
CLOCK_REPORT     = PLATFORM_DIR=$(FINISH_PLATFORM) RESULTS_DIR=$(CLOCK_DIR) NUM_CORES=$(FINISH_THREADS) \
                   CLOCK_SPEF_SLOW=$(CLOCK_SPEF_SLOW) CLOCK_SPEF_FAST=$(CLOCK_SPEF_FAST) \
                   laypnr -exit scripts/clock_report.tcl

clock-report:
	@mkdir -p $(CLOCK_DIR)
	CLOCK_DEF=$(CLOCK_DEF) CLOCK_REPORT=$(CLOCK_DIR)/clock_report.txt $(CLOCK_REPORT)

# a placed design has no tree, and a missing design must stop the report
clock-report-faults:
	@mkdir -p $(CLOCK_DIR)/faults
	@if CLOCK_DEF=$(FINISH_BUILD)/pnr/3_place.def CLOCK_REPORT=$(CLOCK_DIR)/faults/no_tree.txt \
	    $(CLOCK_REPORT) > $(CLOCK_DIR)/faults/no_tree.log 2>&1; then \
	  echo "no_tree: the report passed a design without a clock tree"; exit 1; fi; \
	grep -q "^FAIL .*insertion" $(CLOCK_DIR)/faults/no_tree.txt || { echo "no_tree: no insertion failure"; exit 1; }; \
	echo "no_tree: $$(grep -m1 '^FAIL' $(CLOCK_DIR)/faults/no_tree.txt)"
	@if CLOCK_DEF=$(CLOCK_DIR)/faults/none.def CLOCK_REPORT=$(CLOCK_DIR)/faults/missing.txt \
	    $(CLOCK_REPORT) > $(CLOCK_DIR)/faults/missing.log 2>&1; then \
	  echo "missing: the report passed without a design"; exit 1; fi; \
	grep -q "missing input" $(CLOCK_DIR)/faults/missing.log || { echo "missing: no message"; exit 1; }; \
	echo "missing: $$(grep -m1 'missing input' $(CLOCK_DIR)/faults/missing.log)"

# hold buffers against the standard-cell area, and utilization from floorplan to final
HOLD_START_DEF ?= $(FINISH_BUILD)/pnr/2_3_scan.def
HOLD_FINAL_DEF ?= $(FINISH_BUILD)/pnr/final.def
HOLD_DIR        = $(FINISH_BUILD)/finish/hold
HOLD_AREA       = python3 scripts/hold_area.py $(addprefix --lef ,$(FINISH_LEFS)) --hold-name 'hold*'

hold-area:
	@mkdir -p $(HOLD_DIR)
	$(HOLD_AREA) --start-def $(HOLD_START_DEF) --final-def $(HOLD_FINAL_DEF) --report $(HOLD_DIR)/hold_area.txt

hold-area-faults:
	@mkdir -p $(HOLD_DIR)/faults
	sed -f tests/hold/buffers_as_hold.sed $(HOLD_FINAL_DEF) > $(HOLD_DIR)/faults/buffers_as_hold.def
	@! cmp -s $(HOLD_FINAL_DEF) $(HOLD_DIR)/faults/buffers_as_hold.def || { echo "buffers_as_hold: the edit changed nothing"; exit 1; }
	@if $(HOLD_AREA) --start-def $(HOLD_START_DEF) --final-def $(HOLD_DIR)/faults/buffers_as_hold.def \
	    > $(HOLD_DIR)/faults/buffers_as_hold.log 2>&1; then echo "buffers_as_hold: the check passed"; exit 1; fi; \
	grep -q "^FAIL" $(HOLD_DIR)/faults/buffers_as_hold.log || { echo "buffers_as_hold: no failure line"; exit 1; }; \
	echo "buffers_as_hold: $$(grep -m1 '^FAIL' $(HOLD_DIR)/faults/buffers_as_hold.log)"
	@if $(HOLD_AREA) --start-def $(HOLD_DIR)/faults/none.def --final-def $(HOLD_FINAL_DEF) \
	    > $(HOLD_DIR)/faults/missing.log 2>&1; then echo "missing: the check passed"; exit 1; fi; \
	echo "missing: $$(grep -m1 'missing input' $(HOLD_DIR)/faults/missing.log)"

# scan shift at 25 MHz through every chain of the stitched netlist
SCAN_NETLIST ?= $(FINISH_BUILD)/pnr/final.v
SCAN_CHAINS  ?= $(FINISH_BUILD)/pnr/3_place.chains
SCAN_DIR      = $(FINISH_BUILD)/finish/scan
SCAN_SIM      = SIMULATE="$(FINISH_SIM) --top scan_shift_tb -f" scripts/scan_shift_sim.sh

scan-sim:
	$(SCAN_SIM) $(SCAN_NETLIST) $(SCAN_CHAINS) $(SCAN_DIR)/shift $(FINISH_MODELS) tests/scan/bondpad_70x70.v

scan-sim-fault:
	@mkdir -p $(SCAN_DIR)/cut_link
	sed -f tests/scan/cut_link.sed $(SCAN_NETLIST) > $(SCAN_DIR)/cut_link/netlist.v
	@! cmp -s $(SCAN_NETLIST) $(SCAN_DIR)/cut_link/netlist.v || { echo "cut_link: the edit changed nothing"; exit 1; }
	@if $(SCAN_SIM) $(SCAN_DIR)/cut_link/netlist.v $(SCAN_CHAINS) $(SCAN_DIR)/cut_link $(FINISH_MODELS) \
	    tests/scan/bondpad_70x70.v > $(SCAN_DIR)/cut_link/run.log 2>&1; then \
	  echo "cut_link: the shift passed a cut chain"; exit 1; fi; \
	grep -q "mismatches" $(SCAN_DIR)/cut_link/run.log || { echo "cut_link: failed without a mismatch"; tail -n 5 $(SCAN_DIR)/cut_link/run.log; exit 1; }; \
	echo "cut_link: $$(grep -m1 'FAIL,' $(SCAN_DIR)/cut_link/run.log)"

# four states: no control output unknown after reset, on the RTL and the synthesized netlist
FOURSTATE_NETLIST ?= $(FINISH_BUILD)/syn/dmd_chip.v
FOURSTATE_DIR      = $(FINISH_BUILD)/finish/fourstate
FOURSTATE          = SIMULATE="$(FINISH_SIM) --top fourstate_tb -f" tests/fourstate/run.sh

fourstate: fourstate-rtl fourstate-netlist

fourstate-rtl:
	$(FOURSTATE) $(FOURSTATE_DIR)/rtl $(RTL_FILES) $(FINISH_MODELS)

fourstate-netlist:
	$(FOURSTATE) $(FOURSTATE_DIR)/netlist $(FOURSTATE_NETLIST) $(FINISH_MODELS)

fourstate-fault:
	@mkdir -p $(FOURSTATE_DIR)/divider_without_reset
	sed -f tests/fourstate/divider_without_reset.sed $(FOURSTATE_NETLIST) > $(FOURSTATE_DIR)/divider_without_reset/netlist.v
	@! cmp -s $(FOURSTATE_NETLIST) $(FOURSTATE_DIR)/divider_without_reset/netlist.v \
	  || { echo "divider_without_reset: the edit changed nothing"; exit 1; }
	@if $(FOURSTATE) $(FOURSTATE_DIR)/divider_without_reset $(FOURSTATE_DIR)/divider_without_reset/netlist.v \
	    $(FINISH_MODELS) > $(FOURSTATE_DIR)/divider_without_reset/run.log 2>&1; then \
	  echo "divider_without_reset: the check passed"; exit 1; fi; \
	grep -q "sym_clk is x" $(FOURSTATE_DIR)/divider_without_reset/run.log || { echo "divider_without_reset: no unknown sym_clk"; exit 1; }; \
	echo "divider_without_reset: $$(grep -m1 'FAIL,' $(FOURSTATE_DIR)/divider_without_reset/run.log)"

finish-checks: clock-report hold-area scan-sim fourstate density

# The resets run on the synthesized netlist from unknown flops, with the enable of every clock
# gate cell checked from the first release of rst_n. The SRAM arrays start from random content,
# as on silicon, because the run searches before it loads the code memory.
RESETS_NETLIST ?= $(FINISH_BUILD)/syn/dmd_chip.v
RESETS_DIR      = $(FINISH_BUILD)/finish/netlist_resets
RESETS_RUN      = tests/fourstate/resets_run.sh
RESETS_SRAMS    = --two-state=random:1 --two-state-module dmd_tb_sram_array
RESETS_LIBERTY  = $(FINISH_PDK)/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
TRACE_NET      ?= lock

.PHONY: netlist-resets netlist-resets-fault netlist-resets-trace

netlist-resets: $(RESETS_NETLIST)
	SIMULATE="$(FINISH_SIM) $(RESETS_SRAMS) --top dmd_tb -f" $(RESETS_RUN) $(RESETS_DIR)/run $(RESETS_NETLIST) $(FINISH_MODELS)

# lock control's multiplier count without its reset leaves its clock gate enable unknown
netlist-resets-fault: $(RESETS_NETLIST)
	@mkdir -p $(RESETS_DIR)/scale_count_without_reset
	sed -f tests/fourstate/scale_count_without_reset.sed $(RESETS_NETLIST) > $(RESETS_DIR)/scale_count_without_reset/netlist.v
	@! cmp -s $(RESETS_NETLIST) $(RESETS_DIR)/scale_count_without_reset/netlist.v \
	  || { echo "scale_count_without_reset: the edit changed nothing"; exit 1; }
	@if SIMULATE="$(FINISH_SIM) $(RESETS_SRAMS) --top dmd_tb -f" $(RESETS_RUN) $(RESETS_DIR)/scale_count_without_reset \
	    $(RESETS_DIR)/scale_count_without_reset/netlist.v $(FINISH_MODELS) +gate_check_stop \
	    > $(RESETS_DIR)/scale_count_without_reset/run.log 2>&1; then \
	  echo "scale_count_without_reset: the check passed"; exit 1; fi; \
	grep -q "u_scale_gate.* enable is x" $(RESETS_DIR)/scale_count_without_reset/run.log \
	  || { echo "scale_count_without_reset: no unknown enable at the scale gate"; exit 1; }; \
	echo "scale_count_without_reset: $$(grep -m1 'enable is x' $(RESETS_DIR)/scale_count_without_reset/run.log)"

# the same run with the SRAM arrays unknown, which must fail, and its first unknown output
# traced back through a value dump to the register that first held it
netlist-resets-trace: $(RESETS_NETLIST)
	@mkdir -p $(RESETS_DIR)/trace
	@if SIMULATE="$(FINISH_SIM) -vcd dump.vcd --top dmd_tb -f" $(RESETS_RUN) $(RESETS_DIR)/trace $(RESETS_NETLIST) \
	    $(FINISH_MODELS) > $(RESETS_DIR)/trace/run.log 2>&1; then \
	  echo "trace: the run from unknown SRAM content passed, nothing to trace"; exit 1; fi
	@time_ns=$$(sed -n 's/^\([0-9.]*\) ns ERROR unknown output.*/\1/p' $(RESETS_DIR)/trace/sim.log | head -n 1); \
	test -n "$$time_ns" || { echo "trace: no unknown output in $(RESETS_DIR)/trace/sim.log"; tail -n 5 $(RESETS_DIR)/trace/run.log; exit 1; }; \
	echo "trace: $(TRACE_NET) from $$time_ns ns"; \
	python3 scripts/x_trace.py --vcd $(RESETS_DIR)/trace/dump.vcd --netlist $(RESETS_NETLIST) \
	  --cells $(filter %stdcell.v %io.v %sram_models.v,$(FINISH_MODELS)) --liberty $(RESETS_LIBERTY) \
	  --scope dmd_tb.dut --net $(TRACE_NET) --time $$(awk -v ns=$$time_ns 'BEGIN { printf "%d", ns * 1000 + 0.5 }') \
	  > $(RESETS_DIR)/trace/trace.txt || { cat $(RESETS_DIR)/trace/trace.txt; exit 1; }; \
	grep -v " sg13g2_[a-z0-9]*_[0-9]  *_[0-9]*_/" $(RESETS_DIR)/trace/trace.txt
