MUTANT_EQ_DIR := $(or $(BUILD),build)/mutants/equivalence
MUTANT_SURVIVORS := cap_i_without_reset select_valid_tracking_stuck

.PHONY: mutant-equivalence

# Each survivor's synthesized netlist against the unmutated RTL, from reset
# in function mode. The checker has given no answer for either survivor, and
# the target fails until it proves them. It takes no assumption on inputs,
# so lock control's rule can only reach it with the whole chip.
mutant-equivalence:
	@status=0; \
	for survivor in $(MUTANT_SURVIVORS); do \
	  $(MAKE) --no-print-directory mutant-equivalence-$$survivor || status=1; \
	done; \
	exit $$status

mutant-equivalence-%: tests/mutants/%.patch
	rm -rf $(MUTANT_EQ_DIR)/$*
	mkdir -p $(MUTANT_EQ_DIR)/$*/tree
	cp -r rtl $(MUTANT_EQ_DIR)/$*/tree/rtl
	patch -s -p1 -d $(MUTANT_EQ_DIR)/$*/tree < $<
	printf '$(MUTANT_EQ_DIR)/$*/tree/%s\n' $(SYN_FILES) > $(MUTANT_EQ_DIR)/$*/files.f
	printf '%s\n' $(SYN_FILES) > $(MUTANT_EQ_DIR)/$*/rtl_files.f
	gatesyn tools/synth.tcl OUT=$(MUTANT_EQ_DIR)/$*/syn FILES=$(MUTANT_EQ_DIR)/$*/files.f \
	  > $(MUTANT_EQ_DIR)/$*/synth.log 2>&1 || { tail -n 20 $(MUTANT_EQ_DIR)/$*/synth.log; exit 1; }
	job=$$(tclsh tools/mutant_job.tcl NETLIST=$(MUTANT_EQ_DIR)/$*/syn/dmd_chip.v STAGES=$(MUTANT_EQ_DIR)/$*/syn/stages \
	    FILES=$(MUTANT_EQ_DIR)/$*/rtl_files.f JOB=$(MUTANT_EQ_DIR)/$*/eqcheck) \
	  && cd $$job && eqcheck --config job.yaml > eqcheck.out 2>&1; \
	status=$$?; grep -h "Verdict" $$job/eqcheck.out; \
	echo "$*: eqcheck exit $$status"; exit $$status
