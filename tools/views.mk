VIEWS_DIR     ?= $(or $(BUILD),build)/views
VIEWS_WORK    ?= $(or $(BUILD),build)/viewswork
VIEWS_GDS     ?= $(GDS_DIR)/dmd_chip.gds
VIEWS_MODES   := func shift bist
VIEWS_CORNERS := slow typ fast
VIEWS_SPEF_CORNERS := slow fast

VIEWS_ENV = PLATFORM_DIR=$(PNR_PLATFORM) RESULTS_DIR=$(PNR_DIR) NUM_CORES=$(PNR_THREADS) SDC_FILE=$(PNR_SDC) \
            VIEWS_DIR=$(VIEWS_DIR) VIEWS_WORK=$(VIEWS_WORK)

VIEWS_SDC    := $(VIEWS_MODES:%=$(VIEWS_DIR)/dmd_chip_%.sdc)
VIEWS_LIBS   := $(VIEWS_CORNERS:%=$(VIEWS_DIR)/dmd_chip_%.lib)
VIEWS_SPEF   := $(VIEWS_SPEF_CORNERS:%=$(VIEWS_DIR)/dmd_chip_%.spef)
VIEWS_FILES  := $(VIEWS_DIR)/dmd_chip.gds $(VIEWS_DIR)/dmd_chip.lef $(VIEWS_DIR)/dmd_chip.v $(VIEWS_SDC) $(VIEWS_LIBS) $(VIEWS_SPEF)
VIEWS_CHECKS := $(VIEWS_WORK)/check_block.rpt $(VIEWS_SPEF_CORNERS:%=$(VIEWS_WORK)/check_timing_%.rpt)
VIEWS_INPUTS := flow/views.tcl flow/config.tcl flow/routing.tcl $(PNR_DIR)/final.odb $(sort $(wildcard constraints/*.sdc))

# a failed session leaves none of its outputs behind
define views_session
	@mkdir -p $(VIEWS_DIR) $(VIEWS_WORK)
	@echo "$(1): views $(2)$(if $(3), $(3))"
	@rm -f $(5)
	@$(VIEWS_ENV) VIEWS_STEP=$(2) VIEWS_CORNER=$(3) $(1) -exit flow/views.tcl > $(4) 2>&1 \
	  || { tail -n 30 $(4); rm -f $(5); exit 1; }
	@for file in $(5); do test -s $$file || { echo "views: $(2) wrote no $$file"; exit 1; }; done
endef

$(VIEWS_DIR)/dmd_chip.gds: $(VIEWS_GDS)
	@mkdir -p $(VIEWS_DIR)
	cp $< $@

$(VIEWS_DIR)/dmd_chip.lef $(VIEWS_DIR)/dmd_chip.v $(VIEWS_SDC) &: $(VIEWS_INPUTS)
	$(call views_session,laypnr,abstract,,$(VIEWS_WORK)/abstract.log,$(VIEWS_DIR)/dmd_chip.lef $(VIEWS_DIR)/dmd_chip.v $(VIEWS_SDC))

# one corner a session, from the func constraints without the board's driving cell
$(VIEWS_DIR)/dmd_chip_%.lib $(VIEWS_WORK)/dmd_chip_%.spef.timing: $(VIEWS_INPUTS)
	$(call views_session,laypnr,model,$*,$(VIEWS_WORK)/model_$*.log,$(VIEWS_DIR)/dmd_chip_$*.lib $(VIEWS_WORK)/dmd_chip_$*.spef.timing)

.SECONDARY: $(VIEWS_CORNERS:%=$(VIEWS_WORK)/dmd_chip_%.spef.timing)

# the extraction of the model's session, without the port nets, as the flow times them
$(VIEWS_SPEF): $(VIEWS_DIR)/dmd_chip_%.spef: $(VIEWS_WORK)/dmd_chip_%.spef.timing
	cp $< $@

# read-back checks, whose report is kept after a failure and redone next time
$(VIEWS_WORK)/check_block.rpt: $(VIEWS_DIR)/dmd_chip.lef $(VIEWS_LIBS) $(VIEWS_DIR)/dmd_chip.v $(VIEWS_DIR)/dmd_chip_func.sdc \
                               $(PNR_DIR)/final.def flow/views.tcl
	@$(VIEWS_ENV) VIEWS_STEP=check_block openroad -no_splash -exit flow/views.tcl > $(VIEWS_WORK)/check_block.log 2>&1 \
	  || { grep '^check failed' $(VIEWS_WORK)/check_block.log || tail -n 20 $(VIEWS_WORK)/check_block.log; touch -d @0 $@; exit 1; }

$(VIEWS_WORK)/check_timing_%.rpt: $(VIEWS_DIR)/dmd_chip.v $(VIEWS_DIR)/dmd_chip_%.spef $(VIEWS_SDC) flow/views.tcl
	@$(VIEWS_ENV) VIEWS_STEP=check_timing VIEWS_CORNER=$* openroad -no_splash -exit flow/views.tcl > $(VIEWS_WORK)/check_timing_$*.log 2>&1 \
	  || { grep '^check failed' $(VIEWS_WORK)/check_timing_$*.log || tail -n 20 $(VIEWS_WORK)/check_timing_$*.log; touch -d @0 $@; exit 1; }

.PHONY: views views-faults

views: $(VIEWS_FILES) $(VIEWS_CHECKS)
	@ls -l $(VIEWS_FILES)
	@for report in $(VIEWS_CHECKS); do echo "$$report:"; cat $$report; done

# Every read-back check must fail on a bad view: a pin taken out of the abstract, the slow
# model standing in for the fast one, a net renamed in the parasitics and a clock
# uncertainty dropped from the func constraints.
VIEWS_FAULT_DIR := $(VIEWS_WORK)/faults

define views_fault
	@rm -rf $(VIEWS_FAULT_DIR)/$(1) && mkdir -p $(VIEWS_FAULT_DIR)/$(1)/views
	@for file in $(abspath $(VIEWS_FILES)); do ln -s $$file $(VIEWS_FAULT_DIR)/$(1)/views/; done
	@rm $(VIEWS_FAULT_DIR)/$(1)/views/$(2)
	@$(3) > $(VIEWS_FAULT_DIR)/$(1)/views/$(2)
	@! cmp -s $(VIEWS_DIR)/$(2) $(VIEWS_FAULT_DIR)/$(1)/views/$(2) || { echo "$(1): the edit changed nothing"; exit 1; }
	@if $(VIEWS_ENV) VIEWS_DIR=$(VIEWS_FAULT_DIR)/$(1)/views VIEWS_WORK=$(VIEWS_FAULT_DIR)/$(1) $(4) \
	    openroad -no_splash -exit flow/views.tcl > $(VIEWS_FAULT_DIR)/$(1)/run.log 2>&1; then \
	  echo "$(1): the check passed a bad view"; exit 1; \
	fi
	@grep -q "^check failed: .*$(5)" $(VIEWS_FAULT_DIR)/$(1)/run.log \
	  || { echo "$(1): no '$(5)'"; tail -n 5 $(VIEWS_FAULT_DIR)/$(1)/run.log; exit 1; }
	@echo "$(1): failed as it should ($$(grep -m1 '^check failed' $(VIEWS_FAULT_DIR)/$(1)/run.log))"
endef

views-faults: $(VIEWS_FILES) $(PNR_DIR)/final.def
	$(call views_fault,lef_pin,dmd_chip.lef,awk '/^  PIN sym_valid$$/ {skip = 1} !skip; /^  END sym_valid$$/ {skip = 0}' $(VIEWS_DIR)/dmd_chip.lef,\
	  VIEWS_STEP=check_block,the pins of dmd_chip.lef differ)
	$(call views_fault,mixed_corners,dmd_chip_fast.lib,sed 's/^library (dmd_chip_slow)/library (dmd_chip_fast)/' $(VIEWS_DIR)/dmd_chip_slow.lib,\
	  VIEWS_STEP=check_block,clock-to-output does not fall)
	$(call views_fault,renamed_net,dmd_chip_slow.spef,awk '!done && /^\*1 / {$$0 = $$0 "_renamed"; done = 1} 1' $(VIEWS_DIR)/dmd_chip_slow.spef,\
	  VIEWS_STEP=check_timing VIEWS_CORNER=slow,messages reading dmd_chip_slow.spef)
	$(call views_fault,dropped_uncertainty,dmd_chip_func.sdc,sed '/^set_clock_uncertainty -setup .* clk$$/d' $(VIEWS_DIR)/dmd_chip_func.sdc,\
	  VIEWS_STEP=check_timing VIEWS_CORNER=slow,dmd_chip_func.sdc times otherwise)
