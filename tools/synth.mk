SYN_DIR   := $(or $(BUILD),build)/syn
SYN_FILES := $(or $(RTL_FILES),$(wildcard rtl/*.v))
SYN_SWEEP := 96 112 128 144 160
EQ_NETLIST ?= $(or $(PNR_DIR),build/pnr)/3_place.v

.PHONY: synth synth-sweep equivalence-synth equivalence-place

synth: $(SYN_DIR)/dmd_chip.v

# MF_TAPS given on the command line or in the environment overrides the RTL
# default of the core; a value set in a makefile does not.
SYN_TAPS := $(if $(filter command line environment,$(origin MF_TAPS)),$(MF_TAPS))

$(SYN_DIR)/dmd_chip.v: $(SYN_FILES) $(wildcard constraints/*.sdc) tools/synth.tcl
	mkdir -p $(SYN_DIR)
	rm -f $@
	printf '%s\n' $(SYN_FILES) > $(SYN_DIR)/files.f
	gatesyn tools/synth.tcl OUT=$(SYN_DIR) FILES=$(SYN_DIR)/files.f $(if $(SYN_TAPS),MF_TAPS=$(SYN_TAPS)) \
	  > $(SYN_DIR)/synth.log 2>&1 || { tail -n 20 $(SYN_DIR)/synth.log; exit 1; }
	grep -h "FLOW-040" $(SYN_DIR)/synth.log

# one synthesis for each accepted MF_TAPS, for the cell count record
synth-sweep:
	mkdir -p $(SYN_DIR)
	printf '%s\n' $(SYN_FILES) > $(SYN_DIR)/files.f
	for taps in $(SYN_SWEEP); do \
	  mkdir -p $(SYN_DIR)/taps_$$taps; \
	  gatesyn tools/synth.tcl OUT=$(SYN_DIR)/taps_$$taps FILES=$(SYN_DIR)/files.f MF_TAPS=$$taps \
	    > $(SYN_DIR)/taps_$$taps/synth.log 2>&1 || { tail -n 20 $(SYN_DIR)/taps_$$taps/synth.log; exit 1; }; \
	done
	for taps in $(SYN_SWEEP); do \
	  awk -v taps=$$taps '$$2 ~ /^[0-9.]+$$/ && $$3 ~ /^sg13g2_/ && $$3 !~ /^sg13g2_IOPad/ { cells += $$1; area += $$2 } \
	    $$3 ~ /^sg13g2_(buf|tie)/ { spare += $$1 } \
	    END { printf "MF_TAPS %d  cells %d  without buffers and ties %d  area %.0f um2\n", taps, cells, cells - spare, area }' \
	    $(SYN_DIR)/taps_$$taps/cells.rpt; \
	done | tee $(SYN_DIR)/sweep.txt

# The checker refuses paths through a link, so it runs in the real folder
# that the generator prints.
equivalence-synth: $(SYN_DIR)/dmd_chip.v
	job=$$(tclsh tools/eqcheck_job.tcl NETLIST=$(SYN_DIR)/dmd_chip.v SYN=$(SYN_DIR) JOB=$(SYN_DIR)/eqcheck FILES=$(SYN_DIR)/files.f) \
	  && cd $$job && eqcheck --config job.yaml

# The last netlist of the flow (scan stitched, scan_en held 0, scan outputs
# removed) is proved equal to the synthesized one register by register, which
# the RTL proof above makes a proof against the RTL.
equivalence-place: $(EQ_NETLIST) equivalence-synth
	job=$$(tclsh tools/eqcheck_job.tcl NETLIST=$(EQ_NETLIST) GOLDEN=$(SYN_DIR)/dmd_chip.v JOB=$(SYN_DIR)/eqcheck_place SCAN=1) \
	  && cd $$job && eqcheck --config job.yaml
