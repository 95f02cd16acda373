PNR_DIR      ?= $(or $(BUILD),build)/pnr
PNR_NETLIST  ?= $(or $(BUILD),build)/syn/dmd_chip.v
PNR_SDC      ?= constraints/dmd_chip_func.sdc
PNR_THREADS  ?= $(or $(THREADS),4)
PNR_PLATFORM ?= $(FLOW_HOME)/platforms/ihp-sg13g2
PNR_SRAM_LEF := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef

PNR_ENV = PLATFORM_DIR=$(PNR_PLATFORM) RESULTS_DIR=$(PNR_DIR) NUM_CORES=$(PNR_THREADS) \
          SYNTH_NETLIST_FILES=$(PNR_NETLIST) SDC_FILE=$(PNR_SDC)

# a failed stage leaves no database behind
define pnr_stage
	@mkdir -p $(PNR_DIR)
	@echo "laypnr: $(1) -> $@"
	@$(PNR_ENV) /usr/bin/time -f '$(2) %e s' -o $(PNR_DIR)/$(2).time \
	  laypnr -exit flow/$(1).tcl > $(PNR_DIR)/$(2).log 2>&1 \
	  || { tail -n 30 $(PNR_DIR)/$(2).log; rm -f $@; exit 1; }
endef

PNR_COMMON := flow/config.tcl

$(PNR_DIR)/1_floorplan.odb: flow/floorplan.tcl flow/pads.tcl $(PNR_COMMON) $(PNR_NETLIST)
	$(call pnr_stage,floorplan,1_floorplan)

$(PNR_DIR)/2_1_macros.odb: flow/macros.tcl $(PNR_COMMON) $(PNR_DIR)/1_floorplan.odb
	$(call pnr_stage,macros,2_1_macros)

$(PNR_DIR)/2_2_pdn.odb: flow/pdn.tcl $(PNR_COMMON) $(PNR_DIR)/2_1_macros.odb
	$(call pnr_stage,pdn,2_2_pdn)

$(PNR_DIR)/2_3_scan.odb: flow/scan.tcl $(PNR_COMMON) $(PNR_DIR)/2_2_pdn.odb
	$(call pnr_stage,scan,2_3_scan)

$(PNR_DIR)/3_place.odb: flow/place.tcl flow/stitch.tcl flow/checks.tcl $(PNR_COMMON) $(PNR_DIR)/2_3_scan.odb \
                       $(PNR_SDC) $(wildcard constraints/*.sdc)
	$(call pnr_stage,place,3_place)

# picture from the DEF
$(PNR_DIR)/3_place.png: $(PNR_DIR)/3_place.odb flow/image.tcl
	PLATFORM_DIR=$(PNR_PLATFORM) RESULTS_DIR=$(PNR_DIR) NUM_CORES=$(PNR_THREADS) \
	  IMAGE_DEF=$(PNR_DIR)/3_place.def IMAGE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -exit flow/image.tcl > $(PNR_DIR)/3_place_image.log 2>&1 \
	  || { tail -n 20 $(PNR_DIR)/3_place_image.log; rm -f $@; exit 1; }

.PHONY: place pnr-floorplan pnr-macros pnr-pdn pnr-scan check-floorplan check-floorplan-faults

pnr-floorplan: $(PNR_DIR)/1_floorplan.odb
pnr-macros: $(PNR_DIR)/2_1_macros.odb
pnr-pdn: $(PNR_DIR)/2_2_pdn.odb
pnr-scan: $(PNR_DIR)/2_3_scan.odb
place: $(PNR_DIR)/3_place.odb $(PNR_DIR)/3_place.png
	@cat $(addprefix $(PNR_DIR)/,1_floorplan.time 2_1_macros.time 2_2_pdn.time 2_3_scan.time 3_place.time)
	@sed -n '1,5p;/^checks/,$$p' $(PNR_DIR)/3_place.rpt

PNR_CHECK = python3 scripts/check_floorplan.py --rtl rtl/dmd_chip.v --start-def $(PNR_DIR)/2_3_scan.def \
  --lef $(PNR_PLATFORM)/lef/sg13g2_tech.lef --lef $(PNR_PLATFORM)/lef/sg13g2_stdcell.lef \
  --lef $(PNR_PLATFORM)/lef/sg13g2_io.lef --lef $(PNR_PLATFORM)/lef/bondpad_70x70.lef \
  --lef $(PNR_SRAM_LEF)/RM_IHPSG13_1P_512x32_c2_bm_bist.lef \
  --lef $(PNR_SRAM_LEF)/RM_IHPSG13_1P_512x64_c2_bm_bist.lef \
  --lef $(PNR_SRAM_LEF)/RM_IHPSG13_1P_256x16_c2_bm_bist.lef

check-floorplan: $(PNR_DIR)/3_place.odb
	$(PNR_CHECK) --def $(PNR_DIR)/3_place.def --settings flow/config.tcl

# every fault must make its check fail
PNR_PLACE_FAULTS := unmatched_constraint unconstrained_endpoint illegal_macro open_supply open_sram_grid

check-floorplan-faults: $(PNR_DIR)/3_place.odb
	@mkdir -p $(PNR_DIR)/faults
	@sed -f tests/floorplan/wrong_orientation.sed $(PNR_DIR)/3_place.def > $(PNR_DIR)/faults/wrong_orientation.def
	@sed -f tests/floorplan/signal_above_metal5.sed flow/config.tcl > $(PNR_DIR)/faults/signal_above_metal5.tcl
	@for fault in wrong_orientation signal_above_metal5; do \
	  expect=$$(sed -n 's/^# expect: //p' tests/floorplan/$$fault.sed); \
	  if [ $$fault = wrong_orientation ]; then \
	    args="--def $(PNR_DIR)/faults/$$fault.def --settings flow/config.tcl"; \
	  else \
	    args="--def $(PNR_DIR)/3_place.def --settings $(PNR_DIR)/faults/$$fault.tcl"; \
	  fi; \
	  if $(PNR_CHECK) $$args > $(PNR_DIR)/faults/$$fault.log 2>&1; then \
	    echo "$$fault: the checker passed a bad input"; exit 1; \
	  fi; \
	  grep -q "^$$expect" $(PNR_DIR)/faults/$$fault.log || { echo "$$fault: no '$$expect'"; exit 1; }; \
	  echo "$$fault: failed as it should ($$expect)"; \
	done
	@for fault in $(PNR_PLACE_FAULTS); do \
	  if $(PNR_ENV) PLACE_FAULT=$$fault laypnr -exit tests/floorplan/place_fault.tcl \
	      > $(PNR_DIR)/faults/place_$$fault.log 2>&1; then \
	    echo "$$fault: the placement checks passed a bad design"; exit 1; \
	  fi; \
	  grep -q "^check failed" $(PNR_DIR)/faults/place_$$fault.log \
	    || { echo "$$fault: no check failed"; tail -n 5 $(PNR_DIR)/faults/place_$$fault.log; exit 1; }; \
	  echo "$$fault: $$(grep -m1 '^check failed' $(PNR_DIR)/faults/place_$$fault.log)"; \
	done
