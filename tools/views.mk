VIEWS_DIR     ?= $(or $(BUILD),build)/views
VIEWS_WORK    ?= $(or $(BUILD),build)/viewswork
VIEWS_GDS     ?= $(GDS_DIR)/dmd_chip.gds
VIEWS_MODES   := func shift bist
VIEWS_CORNERS := slow typ fast
VIEWS_SPEF_CORNERS := slow typ fast
VIEWS_SIGNOFF_RUNS := $(foreach mode,$(VIEWS_MODES),$(mode)_slow $(mode)_fast)
VIEWS_SIGNOFF ?= $(or $(BUILD),build)/signoff/dmd_chip
VIEWS_MODELS  := $(foreach mode,$(VIEWS_MODES),$(VIEWS_CORNERS:%=$(mode)_%))

VIEWS_ENV = PLATFORM_DIR=$(PNR_PLATFORM) RESULTS_DIR=$(PNR_DIR) NUM_CORES=$(PNR_THREADS) SDC_FILE=$(PNR_SDC) \
            VIEWS_DIR=$(VIEWS_DIR) VIEWS_WORK=$(VIEWS_WORK) VIEWS_SIGNOFF=$(abspath $(VIEWS_SIGNOFF))/timing

VIEWS_SDC    := $(VIEWS_MODES:%=$(VIEWS_DIR)/dmd_chip_%.sdc)
VIEWS_LIBS   := $(VIEWS_MODELS:%=$(VIEWS_DIR)/dmd_chip_%.lib)
VIEWS_SPEF   := $(VIEWS_SPEF_CORNERS:%=$(VIEWS_DIR)/dmd_chip_%.spef)
VIEWS_FILES  := $(VIEWS_DIR)/dmd_chip.gds $(VIEWS_DIR)/dmd_chip.lef $(VIEWS_DIR)/dmd_chip.v $(VIEWS_SDC) $(VIEWS_LIBS) $(VIEWS_SPEF)
VIEWS_CHECKS := $(VIEWS_WORK)/check_abstract.rpt $(VIEWS_WORK)/check_block.rpt \
                $(VIEWS_MODELS:%=$(VIEWS_WORK)/check_model_%.rpt) $(VIEWS_SPEF_CORNERS:%=$(VIEWS_WORK)/check_timing_%.rpt) \
                $(VIEWS_SIGNOFF_RUNS:%=$(VIEWS_WORK)/check_signoff_%.rpt)
VIEWS_INPUTS := flow/views.tcl flow/config.tcl flow/routing.tcl flow/parasitics.tcl $(PNR_DIR)/final.odb $(sort $(wildcard constraints/*.sdc))

# mode and corner of a stem such as func_slow
views_mode   = $(word 1,$(subst _, ,$(1)))
views_corner = $(word 2,$(subst _, ,$(1)))

# a failed session leaves none of its outputs behind
define views_session
	@mkdir -p $(VIEWS_DIR) $(VIEWS_WORK)
	@echo "$(1): views $(2)"
	@rm -f $(5)
	@$(VIEWS_ENV) VIEWS_STEP=$(2) $(3) /usr/bin/time -f '$(2) $(3) %e s' -o $(4).time $(1) -exit flow/views.tcl > $(4) 2>&1 \
	  || { tail -n 30 $(4); rm -f $(5); exit 1; }
	@for file in $(5); do test -s $$file || { echo "views: $(2) wrote no $$file"; exit 1; }; done
endef

$(VIEWS_DIR)/dmd_chip.gds: $(VIEWS_GDS)
	@mkdir -p $(VIEWS_DIR)
	cp $< $@

$(VIEWS_DIR)/dmd_chip.lef $(VIEWS_DIR)/dmd_chip.v $(VIEWS_SDC) &: $(VIEWS_INPUTS)
	$(call views_session,laypnr,abstract,,$(VIEWS_WORK)/abstract.log,$(VIEWS_DIR)/dmd_chip.lef $(VIEWS_DIR)/dmd_chip.v $(VIEWS_SDC))

# one mode and corner a session, from the mode's constraints without the board's driving cell,
# on the delivered parasitics
$(VIEWS_LIBS): $(VIEWS_DIR)/dmd_chip_%.lib: $(VIEWS_INPUTS) $(VIEWS_SPEF)
	$(call views_session,laypnr,model,VIEWS_MODE=$(call views_mode,$*) VIEWS_CORNER=$(call views_corner,$*),$(VIEWS_WORK)/model_$*.log,$@)

# sign-off's extraction, with the port nets joined to their pads and no wire
$(VIEWS_SPEF): $(VIEWS_DIR)/dmd_chip_%.spef: $(VIEWS_INPUTS) flow/extract.tcl
	$(call views_session,laypnr,parasitics,VIEWS_CORNER=$*,$(VIEWS_WORK)/parasitics_$*.log,$@)

# the parasitics as release 1.3 delivered them, for the fault of the sign-off comparison
$(VIEWS_WORK)/release_1_3_slow.spef: $(VIEWS_INPUTS)
	$(call views_session,laypnr,parasitics_release_1_3,VIEWS_CORNER=slow VIEWS_SPEF_OUT=$(abspath $@),$(VIEWS_WORK)/release_1_3_slow.log,$@)

# read-back checks, whose report is kept after a failure and redone next time
define views_check
	@$(VIEWS_ENV) VIEWS_STEP=$(1) $(2) /usr/bin/time -f '$(1) $(2) %e s' -o $(3).time openroad -no_splash -exit flow/views.tcl > $(3) 2>&1 \
	  || { grep '^check failed' $(3) || tail -n 20 $(3); touch -d @0 $@; exit 1; }
endef

$(VIEWS_WORK)/check_abstract.rpt: $(VIEWS_DIR)/dmd_chip.lef $(VIEWS_DIR)/dmd_chip.v $(PNR_DIR)/final.def flow/views.tcl
	$(call views_check,check_abstract,,$(VIEWS_WORK)/check_abstract.log)

$(VIEWS_WORK)/check_block.rpt: $(VIEWS_DIR)/dmd_chip.lef $(VIEWS_LIBS) $(VIEWS_DIR)/dmd_chip.v $(VIEWS_DIR)/dmd_chip_func.sdc flow/views.tcl
	$(call views_check,check_block,,$(VIEWS_WORK)/check_block.log)

# flat timing of the ports on the netlist and parasitics, against which each model is judged
$(VIEWS_WORK)/ports_%_flat.txt: $(VIEWS_DIR)/dmd_chip.v $(VIEWS_SPEF) $(VIEWS_INPUTS)
	@mkdir -p $(VIEWS_WORK)
	@rm -f $@
	@$(VIEWS_ENV) VIEWS_STEP=port_timing VIEWS_MODE=$(call views_mode,$*) VIEWS_CORNER=$(call views_corner,$*) \
	  /usr/bin/time -f 'port_timing $* %e s' -o $(VIEWS_WORK)/port_timing_$*.log.time \
	  openroad -no_splash -exit flow/views.tcl > $(VIEWS_WORK)/port_timing_$*.log 2>&1 \
	  || { tail -n 20 $(VIEWS_WORK)/port_timing_$*.log; rm -f $@; exit 1; }

.SECONDARY: $(VIEWS_MODELS:%=$(VIEWS_WORK)/ports_%_flat.txt)

$(VIEWS_WORK)/check_model_%.rpt: $(VIEWS_DIR)/dmd_chip_%.lib $(VIEWS_WORK)/ports_%_flat.txt $(VIEWS_DIR)/dmd_chip.lef flow/views.tcl
	$(call views_check,check_model,VIEWS_MODE=$(call views_mode,$*) VIEWS_CORNER=$(call views_corner,$*),$(VIEWS_WORK)/check_model_$*.log)

$(VIEWS_WORK)/check_timing_%.rpt: $(VIEWS_DIR)/dmd_chip.v $(VIEWS_DIR)/dmd_chip_%.spef $(VIEWS_SDC) flow/views.tcl
	$(call views_check,check_timing,VIEWS_CORNER=$*,$(VIEWS_WORK)/check_timing_$*.log)

# the delivered views timed as sign-off times the same build, one mode and corner a session
$(VIEWS_WORK)/check_signoff_%.rpt: $(VIEWS_DIR)/dmd_chip.v $(VIEWS_SPEF) $(VIEWS_SDC) flow/views.tcl $(VIEWS_SIGNOFF)/report.json
	$(call views_check,check_signoff,VIEWS_MODE=$(call views_mode,$*) VIEWS_CORNER=$(call views_corner,$*),$(VIEWS_WORK)/check_signoff_$*.log)

.PHONY: views views-faults

views: $(VIEWS_FILES) $(VIEWS_CHECKS)
	@ls -l $(VIEWS_FILES)
	@cat $(VIEWS_WORK)/*.time
	@for report in $(VIEWS_CHECKS); do echo "$$report:"; cat $$report; done

# Every read-back check must fail on a bad view: pins under the obstructions as the abstract
# writer leaves them, a pin taken out of the abstract, the slow model standing in for the
# fast one, the shift model standing in for func, a net renamed and a port net dropped in the
# parasitics, a clock uncertainty and an output delay dropped from the func constraints, and
# the parasitics of release 1.3, whose port nets carry the pad metal, against sign-off.
VIEWS_FAULT_DIR := $(VIEWS_WORK)/faults

define views_fault
	@rm -rf $(VIEWS_FAULT_DIR)/$(1) && mkdir -p $(VIEWS_FAULT_DIR)/$(1)/views
	@for file in $(abspath $(VIEWS_FILES)); do ln -s $$file $(VIEWS_FAULT_DIR)/$(1)/views/; done
	@for file in $(abspath $(wildcard $(VIEWS_WORK)/ports_*_flat.txt $(VIEWS_WORK)/ports_*_shared.txt)); do ln -s $$file $(VIEWS_FAULT_DIR)/$(1)/; done
	@rm $(VIEWS_FAULT_DIR)/$(1)/views/$(2)
	@$(3) > $(VIEWS_FAULT_DIR)/$(1)/views/$(2)
	@! cmp -s $(VIEWS_DIR)/$(2) $(VIEWS_FAULT_DIR)/$(1)/views/$(2) || { echo "$(1): the edit changed nothing"; exit 1; }
	@if $(VIEWS_ENV) VIEWS_DIR=$(VIEWS_FAULT_DIR)/$(1)/views VIEWS_WORK=$(VIEWS_FAULT_DIR)/$(1) $(4) \
	    openroad -no_splash -exit flow/views.tcl > $(VIEWS_FAULT_DIR)/$(1)/run.log 2>&1; then \
	  echo "$(1): the check passed a bad view"; exit 1; \
	fi
	@grep -q "^check failed: .*$(5)" $(VIEWS_FAULT_DIR)/$(1)/run.log \
	  || { echo "$(1): no '$(5)'"; tail -n 5 $(VIEWS_FAULT_DIR)/$(1)/run.log; exit 1; }
	@echo "$(1): failed as it should ($$(grep -m1 "^check failed: .*$(5)" $(VIEWS_FAULT_DIR)/$(1)/run.log))"
endef

views-faults: $(VIEWS_FILES) $(VIEWS_CHECKS) $(PNR_DIR)/final.def $(VIEWS_WORK)/release_1_3_slow.spef
	$(call views_fault,covered_pins,dmd_chip.lef,cat $(VIEWS_WORK)/dmd_chip_abstract.lef,\
	  VIEWS_STEP=check_abstract,pins of dmd_chip.lef lie under an obstruction)
	$(call views_fault,removed_pin,dmd_chip.lef,awk -f tests/views/removed_pin.awk $(VIEWS_DIR)/dmd_chip.lef,\
	  VIEWS_STEP=check_abstract,the pins of dmd_chip.lef differ)
	$(call views_fault,mixed_corners,dmd_chip_func_fast.lib,sed -f tests/views/mixed_corners.sed $(VIEWS_DIR)/dmd_chip_func_slow.lib,\
	  VIEWS_STEP=check_block,func min clock-to-output does not fall)
	$(call views_fault,mixed_modes,dmd_chip_func_slow.lib,sed -f tests/views/mixed_modes.sed $(VIEWS_DIR)/dmd_chip_shift_slow.lib,\
	  VIEWS_STEP=check_model VIEWS_MODE=func VIEWS_CORNER=slow,slack .* in dmd_chip_func_slow.lib)
	$(call views_fault,scan_arcs_held,dmd_chip_func_slow.lib,sed -f tests/views/mixed_modes.sed $(VIEWS_DIR)/dmd_chip_shift_slow.lib,\
	  VIEWS_STEP=check_block,clock to output arcs into scan outputs that test_mode holds low)
	$(call views_fault,renamed_net,dmd_chip_slow.spef,awk -f tests/views/renamed_net.awk $(VIEWS_DIR)/dmd_chip_slow.spef,\
	  VIEWS_STEP=check_timing VIEWS_CORNER=slow,messages reading dmd_chip_slow.spef)
	$(call views_fault,dropped_port_net,dmd_chip_slow.spef,awk -f tests/views/dropped_port_net.awk $(VIEWS_DIR)/dmd_chip_slow.spef,\
	  VIEWS_STEP=check_timing VIEWS_CORNER=slow,dmd_chip_slow.spef leaves 1 drivers without parasitics)
	$(call views_fault,dropped_uncertainty,dmd_chip_func.sdc,sed -f tests/views/dropped_uncertainty.sed $(VIEWS_DIR)/dmd_chip_func.sdc,\
	  VIEWS_STEP=check_timing VIEWS_CORNER=slow,dmd_chip_func.sdc times otherwise)
	$(call views_fault,unconstrained_status,dmd_chip_func.sdc,sed -f tests/views/unconstrained_status.sed $(VIEWS_DIR)/dmd_chip_func.sdc,\
	  VIEWS_STEP=check_timing VIEWS_CORNER=slow,dmd_chip_func.sdc leaves 1 outputs unconstrained)
	$(call views_fault,release_1_3_spef,dmd_chip_slow.spef,cat $(VIEWS_WORK)/release_1_3_slow.spef,\
	  VIEWS_STEP=check_signoff VIEWS_MODE=func VIEWS_CORNER=slow,endpoints beyond .* of sign-off)
