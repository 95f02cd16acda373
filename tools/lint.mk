# RTL lint in Poppy's Verilator lint and in gatesyn's readings of the RTL
LINT_DIR     ?= $(or $(BUILD),build)/lint
LINT_SOURCES ?= $(RTL_FILES)
LINT_WAIVERS := tools/lint_waivers.tsv
LINT_KIT     := $(PDK_ROOT)/ihp-sg13g2/libs.ref
LINT_LIBERTY := $(LINT_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                $(LINT_KIT)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
                $(foreach m,512x32 512x64 256x16,$(LINT_KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_$(m)_c2_bm_bist_slow_1p08V_125C.lib)

.PHONY: lint lint-fault

# The kit's cells are read as port-only modules made from its Liberty files, which both lints take
# as boxes, so that only the RTL is judged. gatesyn's lint shows at most 20 warnings of one code
# and counts the rest in a note, which fails the check since those cannot be judged. Its reference
# writer then reads the RTL with the cells' functions from the Liberty files and lists every
# warning and unknown value in its findings, which are judged one by one.
lint:
	@mkdir -p $(LINT_DIR)
	@python3 scripts/liberty_stubs.py --liberty $(LINT_LIBERTY) --instances-in $(LINT_SOURCES) -o $(LINT_DIR)/kit_cells.v
	@status=0; \
	poppy verilate --lint-only -Wall --top-module dmd_chip $(LINT_SOURCES) $(LINT_DIR)/kit_cells.v \
	  > $(LINT_DIR)/simulator.log 2>&1; code=$$?; \
	python3 scripts/lint_filter.py --label simulator --log $(LINT_DIR)/simulator.log --exit $$code --ok-exits 0 1 \
	  --warning '^%Warning-(?P<rule>[A-Z0-9_]+): (?P<file>[^:]+):(?P<line>[0-9]+):([0-9]+:)? (?P<text>.*)' \
	  --error '^%Error' --context '^ *> (?P<source>.*)' --waivers $(LINT_WAIVERS) || status=1; \
	rm -f $(LINT_DIR)/cases.txt $(LINT_DIR)/findings.txt; \
	gatesyn lint --top dmd_chip --threads 1 --ours $(LINT_DIR)/kit_cells.v --empty-blackboxes --rules chip --portable \
	  --strict --known-constants --cases $(LINT_DIR)/cases.txt $(LINT_SOURCES) > $(LINT_DIR)/synthesis.log 2>&1; code=$$?; \
	python3 scripts/lint_filter.py --label synthesis --log $(LINT_DIR)/synthesis.log --exit $$code \
	  --warning '^Warning: \[(?P<rule>[^]]+)\] ((?P<file>[^ :]+):(?P<line>[0-9]+): )?(?P<text>.*)' \
	  --error '^ERROR|^Note: \[[^]]+\] [0-9]+ more like these' --waivers $(LINT_WAIVERS) || status=1; \
	python3 scripts/lint_filter.py --label synthesis-cases --log $(LINT_DIR)/cases.txt --exit $$code \
	  --warning '^(?P<text>.+?)( \((?P<file>[^():]+):(?P<line>[0-9]+)\))?$$' --waivers $(LINT_WAIVERS) || status=1; \
	gatesyn ref --top dmd_chip --threads 1 $(addprefix --lib ,$(LINT_LIBERTY)) -o $(LINT_DIR)/reference.v \
	  --findings $(LINT_DIR)/findings.txt $(LINT_SOURCES) > $(LINT_DIR)/reference.log 2>&1; code=$$?; \
	python3 scripts/lint_filter.py --label synthesis-read --log $(LINT_DIR)/findings.txt --exit $$code \
	  --warning '^(?!(wire|memory|module|file|box) )(?P<rule>[a-z_]+) ((?P<file>[^ :]+):(?P<line>[0-9]+): )?(?P<text>.*)' \
	  --waivers $(LINT_WAIVERS) || status=1; \
	exit $$status

# Each fault is a copy of lock_control.v with one defect put back, linted in place of the RTL file:
# the read past the end of divide_dividend, which synthesis must refuse to take as known, and the
# padding dropped from divide_padded, which the simulator's lint must find too narrow.
LINT_FAULT_DIR = $(LINT_DIR)/faults
LINT_FAULT_FILE = rtl/lock_control.v

lint-fault:
	@rm -rf $(LINT_FAULT_DIR)
	@for fault in read_past_end:synthesis:SV-276 narrow_padding:simulator:WIDTHEXPAND; do \
	  name=$${fault%%:*}; check=$$(echo $$fault | cut -d: -f2); rule=$${fault##*:}; folder=$(LINT_FAULT_DIR)/$$name; \
	  mkdir -p $$folder/rtl; \
	  case $$name in \
	    read_past_end) sed "s/divide_padded\[4'd9 - count\]/divide_dividend[4'd9 - count]/" $(LINT_FAULT_FILE) ;; \
	    narrow_padding) sed "s/divide_padded = {6'd0, divide_dividend}/divide_padded = divide_dividend/" $(LINT_FAULT_FILE) ;; \
	  esac > $$folder/rtl/lock_control.v; \
	  if cmp -s $(LINT_FAULT_FILE) $$folder/rtl/lock_control.v; then echo "$$name: the fault could not be put in"; exit 1; fi; \
	  sources="$(patsubst $(LINT_FAULT_FILE),$$folder/rtl/lock_control.v,$(LINT_SOURCES))"; \
	  if $(MAKE) --no-print-directory lint LINT_DIR=$$folder LINT_SOURCES="$$sources" > $$folder/lint.log 2>&1; then \
	    echo "$$name: the lint passed"; exit 1; fi; \
	  grep -q "^$$check: FAIL, $$folder/rtl/lock_control.v:[0-9]*: $$rule:" $$folder/lint.log \
	    || { echo "$$name: failed without $$rule from $$check"; tail -n 5 $$folder/lint.log; exit 1; }; \
	  echo "$$name: $$(grep -m 1 "^$$check: FAIL, $$folder/rtl/lock_control.v:[0-9]*: $$rule:" $$folder/lint.log)"; \
	done
