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

PNR_COMMON := flow/config.tcl flow/parasitics.tcl

$(PNR_DIR)/1_floorplan.odb: flow/floorplan.tcl flow/pads.tcl $(PNR_COMMON) $(PNR_NETLIST)
	$(call pnr_stage,floorplan,1_floorplan)

$(PNR_DIR)/2_1_macros.odb: flow/macros.tcl $(PNR_COMMON) $(PNR_DIR)/1_floorplan.odb
	$(call pnr_stage,macros,2_1_macros)

$(PNR_DIR)/2_2_pdn.odb: flow/pdn.tcl $(PNR_COMMON) $(PNR_DIR)/2_1_macros.odb
	$(call pnr_stage,pdn,2_2_pdn)

$(PNR_DIR)/2_3_scan.odb: flow/scan.tcl $(PNR_COMMON) $(PNR_DIR)/2_2_pdn.odb
	$(call pnr_stage,scan,2_3_scan)

$(PNR_DIR)/3_place.odb: flow/place.tcl flow/stitch.tcl flow/clock_source.tcl flow/checks.tcl $(PNR_COMMON) $(PNR_DIR)/2_3_scan.odb \
                       $(PNR_SDC) $(wildcard constraints/*.sdc)
	$(call pnr_stage,place,3_place)

# picture from the DEF
$(PNR_DIR)/3_place.png: $(PNR_DIR)/3_place.odb flow/image.tcl
	PLATFORM_DIR=$(PNR_PLATFORM) RESULTS_DIR=$(PNR_DIR) NUM_CORES=$(PNR_THREADS) \
	  IMAGE_DEF=$(PNR_DIR)/3_place.def IMAGE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -exit flow/image.tcl > $(PNR_DIR)/3_place_image.log 2>&1 \
	  || { tail -n 20 $(PNR_DIR)/3_place_image.log; rm -f $@; exit 1; }

# Stages after placement are redone when the content of their inputs changes: each keeps the
# sha256 sums of its scripts, constraints and the database before it, and the file is
# rewritten only when a sum differs.
PNR_SCENES := flow/scenes.tcl $(sort $(wildcard constraints/*.sdc))
PNR_CTS_INPUTS := flow/cts.tcl flow/clock_source.tcl flow/clock_report.tcl $(PNR_SCENES) $(PNR_COMMON)
PNR_ROUTE_INPUTS := flow/route.tcl flow/routing.tcl $(PNR_SCENES) $(PNR_COMMON)
PNR_ECO_INPUTS := flow/eco.tcl flow/routing.tcl $(PNR_SCENES) $(PNR_COMMON)
PNR_FINAL_INPUTS := flow/final.tcl flow/routing.tcl $(PNR_COMMON)
PNR_REPORT_INPUTS := flow/report.tcl flow/clock_source.tcl flow/clock_report.tcl flow/routing.tcl $(PNR_SCENES) $(PNR_COMMON)

define pnr_stamp
	@mkdir -p $(PNR_DIR)
	@sha256sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: pnr-always
pnr-always:

$(PNR_DIR)/4_cts.sums: $(PNR_DIR)/3_place.odb pnr-always
	$(call pnr_stamp,$(PNR_CTS_INPUTS) $(PNR_DIR)/3_place.odb)

$(PNR_DIR)/4_cts.odb: $(PNR_DIR)/4_cts.sums
	$(call pnr_stage,cts,4_cts)

$(PNR_DIR)/5_route.sums: $(PNR_DIR)/4_cts.odb pnr-always
	$(call pnr_stamp,$(PNR_ROUTE_INPUTS) $(PNR_DIR)/4_cts.odb)

$(PNR_DIR)/5_route.odb: $(PNR_DIR)/5_route.sums
	$(call pnr_stage,route,5_route)

$(PNR_DIR)/6_eco.sums: $(PNR_DIR)/5_route.odb pnr-always
	$(call pnr_stamp,$(PNR_ECO_INPUTS) $(PNR_DIR)/5_route.odb)

$(PNR_DIR)/6_eco.odb: $(PNR_DIR)/6_eco.sums
	$(call pnr_stage,eco,6_eco)

$(PNR_DIR)/final.sums: $(PNR_DIR)/6_eco.odb pnr-always
	$(call pnr_stamp,$(PNR_FINAL_INPUTS) $(PNR_DIR)/6_eco.odb)

# the outputs stay when a check fails, so that they can be looked at
$(PNR_DIR)/final.odb: $(PNR_DIR)/final.sums
	@$(PNR_ENV) /usr/bin/time -f 'final %e s' -o $(PNR_DIR)/final.time \
	  laypnr -exit flow/final.tcl > $(PNR_DIR)/final.log 2>&1 \
	  || { tail -n 30 $(PNR_DIR)/final.log; rm -f $(PNR_DIR)/final.sums; exit 1; }

$(PNR_DIR)/final_report.sums: $(PNR_DIR)/final.odb pnr-always
	$(call pnr_stamp,$(PNR_REPORT_INPUTS) $(PNR_DIR)/final.odb)

# timing at each corner in a session of its own, on extracted parasitics
$(PNR_DIR)/final_slow.rpt $(PNR_DIR)/final_fast.rpt: $(PNR_DIR)/final_%.rpt: $(PNR_DIR)/final_report.sums
	@$(PNR_ENV) REPORT_STAGE=final REPORT_CORNER=$* /usr/bin/time -f 'final_$* %e s' -o $(PNR_DIR)/final_$*.time \
	  laypnr -exit flow/report.tcl > $(PNR_DIR)/final_$*.log 2>&1 \
	  || { grep '^check failed' $(PNR_DIR)/final_$*.log; touch -d @0 $@; exit 1; }

$(PNR_DIR)/final.png: $(PNR_DIR)/final.odb flow/image.tcl
	PLATFORM_DIR=$(PNR_PLATFORM) RESULTS_DIR=$(PNR_DIR) NUM_CORES=$(PNR_THREADS) \
	  IMAGE_DEF=$(PNR_DIR)/final.def IMAGE_PNG=$@ IMAGE_WIDTH=1000 QT_QPA_PLATFORM=offscreen \
	  openroad -exit flow/image.tcl > $(PNR_DIR)/final_image.log 2>&1 \
	  || { tail -n 20 $(PNR_DIR)/final_image.log; rm -f $@; exit 1; }

.PHONY: cts route eco final

cts: $(PNR_DIR)/4_cts.odb
	@cat $(PNR_DIR)/4_cts.time
	@sed -n '1,/^checks/p' $(PNR_DIR)/4_cts.rpt

route: $(PNR_DIR)/5_route.odb
	@cat $(PNR_DIR)/5_route.time
	@sed -n '1,/^Layer/p' $(PNR_DIR)/5_route.rpt

eco: $(PNR_DIR)/6_eco.odb
	@cat $(PNR_DIR)/6_eco.time
	@cat $(PNR_DIR)/6_eco.rpt

final: $(PNR_DIR)/final.odb $(PNR_DIR)/final.png $(PNR_DIR)/final_slow.rpt $(PNR_DIR)/final_fast.rpt
	@cat $(addprefix $(PNR_DIR)/,4_cts.time 5_route.time 6_eco.time final.time final_slow.time final_fast.time)
	@sed -n '1,/^checks/p' $(PNR_DIR)/final.rpt
	@for corner in slow fast; do sed -n '4,/^checks/p' $(PNR_DIR)/final_$$corner.rpt; done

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

# Every check of the stages after placement must fail on a bad input: tightened clock and
# hold targets at the tree, a slack limit that no global route meets, moved gates on the
# routed design, a broken scan chain, and a slew limit that every net breaks.
PNR_FAULT_DIR := $(PNR_DIR)/faults_pnr

define pnr_fault
	@rm -rf $(PNR_FAULT_DIR)/$(1) && mkdir -p $(PNR_FAULT_DIR)/$(1)/flow
	@cp flow/*.tcl $(PNR_FAULT_DIR)/$(1)/flow/
	@cp $(PNR_DIR)/$(2).odb $(PNR_FAULT_DIR)/$(1)/
	@cd $(PNR_FAULT_DIR)/$(1)/flow && $(3)
	@if $(PNR_ENV) RESULTS_DIR=$(PNR_FAULT_DIR)/$(1) FAULT_DIR=$(PNR_FAULT_DIR)/$(1) $(4) \
	    laypnr -exit $(PNR_FAULT_DIR)/$(1)/flow/$(5).tcl > $(PNR_FAULT_DIR)/$(1)/run.log 2>&1; then \
	  echo "$(1): the check passed a bad input"; exit 1; \
	fi
	@for expect in $(6); do \
	  grep -q "$$expect" $(PNR_FAULT_DIR)/$(1)/run.log || { echo "$(1): no '$$expect'"; tail -n 5 $(PNR_FAULT_DIR)/$(1)/run.log; exit 1; }; \
	done
	@echo "$(1): failed as it should ($$(grep -m1 -e '^check failed' -e '^route:' $(PNR_FAULT_DIR)/$(1)/run.log))"
endef

.PHONY: check-pnr-faults
check-pnr-faults: $(PNR_DIR)/3_place.odb $(PNR_DIR)/4_cts.odb $(PNR_DIR)/6_eco.odb $(PNR_DIR)/final.odb
	$(call pnr_fault,clock_targets,3_place,sed -i -e 's/^set skew_max .*/set skew_max 0.01/' \
	  -e 's/^set insertion_max .*/set insertion_max 0.5/' -e 's/^set hold_area_max .*/set hold_area_max 0.0/' config.tcl,,cts,\
	  'check failed: func_slow insertion' 'check failed: func_fast skew' 'check failed: hold cells take')
	$(call pnr_fault,route_judge,4_cts,sed -i 's/^set route_slack_limit .*/set route_slack_limit -50/' config.tcl,,route,\
	  'not met closely enough for detailed routing')
	$(call pnr_fault,router_drc,final,true,,drc_fault,'check failed: [0-9]* violations of the routing rules')
	$(call pnr_fault,scan_break,6_eco,sed -i '/^set block/a foreach inst [$$block getInsts] { if {[[$$inst getMaster] findMTerm SCD] ne "NULL"} { [$$inst findITerm SCD] disconnect; break } }' final.tcl,\
	  ,final,'check failed: chain [0-9]* reaches 0 scan inputs')
	$(call pnr_fault,stray_enable,6_eco,sed -i '/^set block/a foreach inst [$$block getInsts] { if {[[$$inst getMaster] findMTerm SCE] ne "NULL"} { [$$inst findITerm SCE] disconnect; [$$inst findITerm SCE] connect [[$$inst findITerm D] getNet]; break } }' final.tcl,\
	  ,final,'check failed: 1 scan enable pins are not driven from scan_en')
	$(call pnr_fault,slew_limit,final,sed -i '/define_scene .{mode}_.corner/a set_max_transition 0.02 [current_design]' report.tcl,\
	  REPORT_STAGE=final REPORT_CORNER=fast,report,'check failed: [0-9]* slew.* violations inside the chip')
