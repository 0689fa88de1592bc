include tools/tools.mk
include tools/layout.mk

LAYOUT    := build/layout
NETLIST   ?= $(SYNTH_NETLIST)
FUNC_SDC  ?= constraints/func.sdc
SHIFT_SDC ?= constraints/shift.sdc
SETTINGS  := flow/settings.tcl flow/helpers.tcl
PYTHON    ?= python3

export LAYOUT_DIR := $(LAYOUT)
export NETLIST FUNC_SDC SHIFT_SDC

.DEFAULT_GOAL := all

.PHONY: ci
.PHONY: all floorplan pdn scan place cts route finish gds signoff picture check-place check-place-selftest \
        check-floorplan check-floorplan-selftest FORCE

all: place

# Stage inputs
# A stage reruns when the checksum of its inputs changes, whatever their dates.
$(LAYOUT)/1_floorplan.inputs: $(NETLIST) $(SETTINGS) flow/floorplan.tcl flow/macros.tcl flow/pins.tcl tools/layout.mk
$(LAYOUT)/2_pdn.inputs: $(LAYOUT)/1_floorplan.odb $(SETTINGS) flow/pdn.tcl tools/layout.mk
$(LAYOUT)/3_scan.inputs: $(LAYOUT)/2_pdn.odb $(SETTINGS) flow/scan.tcl tools/layout.mk
$(LAYOUT)/4_place.inputs: $(LAYOUT)/3_scan.odb $(SETTINGS) flow/place.tcl flow/timing.tcl $(FUNC_SDC) $(SHIFT_SDC) tools/layout.mk

$(LAYOUT)/%.inputs: FORCE
	@mkdir -p $(LAYOUT)/logs
	@{ md5sum $(filter-out FORCE,$^) && echo '$(PNR_VERSION)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$* inputs changed"; fi

# Stages
$(LAYOUT)/1_floorplan.odb: $(LAYOUT)/1_floorplan.inputs
	$(call run_layout,flow/floorplan.tcl,$(LAYOUT)/logs/1_floorplan.log)

$(LAYOUT)/2_pdn.odb: $(LAYOUT)/2_pdn.inputs
	$(call run_layout,flow/pdn.tcl,$(LAYOUT)/logs/2_pdn.log)

$(LAYOUT)/3_scan.odb: $(LAYOUT)/3_scan.inputs
	$(call run_layout,flow/scan.tcl,$(LAYOUT)/logs/3_scan.log)

$(LAYOUT)/4_place.odb: $(LAYOUT)/4_place.inputs
	$(call run_layout,flow/place.tcl,$(LAYOUT)/logs/4_place.log)
	MODE=func SDC=$(FUNC_SDC) $(call run_layout,flow/timing.tcl,$(LAYOUT)/logs/4_place_func.log)
	MODE=shift SDC=$(SHIFT_SDC) $(call run_layout,flow/timing.tcl,$(LAYOUT)/logs/4_place_shift.log)
	@cat $(LAYOUT)/place_summary.txt

floorplan: $(LAYOUT)/1_floorplan.odb
pdn: $(LAYOUT)/2_pdn.odb
scan: $(LAYOUT)/3_scan.odb
place: $(LAYOUT)/4_place.odb

# Landing check, as CI runs it
ci:
	scripts/ci.sh

# Later stages
cts route finish gds signoff:

# Checks and pictures
check-floorplan: $(LAYOUT)/4_place.odb
	$(PYTHON) scripts/check_floorplan.py --settings flow/settings.tcl \
	    --floorplan $(LAYOUT)/1_floorplan.def --placed $(LAYOUT)/4_place.def \
	    --chains $(LAYOUT)/scan_chains.txt --limits signoff/huaraz_sch.limits.toml

# Each case must fail, and with the line in its expect file
check-floorplan-selftest:
	@mkdir -p $(LAYOUT)/logs
	@for case in tests/cases/floorplan_*; do \
	    log=$(LAYOUT)/logs/selftest_$$(basename $$case).log; \
	    if $(PYTHON) scripts/check_floorplan.py --settings $$case/settings.tcl \
	        --floorplan $$case/placed.def --placed $$case/placed.def \
	        --chains $$case/scan_chains.txt > $$log 2>&1; then \
	        echo "$$case: passed, but must fail"; exit 1; \
	    elif grep -qxF -f $$case/expect $$log; then \
	        echo "$$case: fails as expected: $$(cat $$case/expect)"; \
	    else \
	        echo "$$case: fails, but not as expected"; cat $$log; exit 1; \
	    fi; \
	done

# Constraints, macros and supplies of the placed block
check-place: $(LAYOUT)/4_place.odb
	$(call check_placed,$(LAYOUT)/logs/check_place.log)

# The check must fail on a constraint that matches nothing and on an unplaced block
check-place-selftest: $(LAYOUT)/4_place.odb
	@if CHECK_FUNC_SDC=tests/cases/place_unmatched_constraint/func.sdc \
	    $(call check_placed,$(LAYOUT)/logs/selftest_place_sdc.log) > /dev/null; \
	    then echo "unmatched constraint: passed, but must fail"; exit 1; fi
	@grep -q "no_such_port' not found" $(LAYOUT)/logs/selftest_place_sdc.log
	@echo "unmatched constraint: fails as expected"
	@if CHECK_DB=$(LAYOUT)/1_floorplan.odb \
	    $(call check_placed,$(LAYOUT)/logs/selftest_place_db.log) > /dev/null; \
	    then echo "unplaced block: passed, but must fail"; exit 1; fi
	@grep -q "FAIL: placement" $(LAYOUT)/logs/selftest_place_db.log
	@echo "unplaced block: fails as expected"

picture: $(LAYOUT)/4_place.png

$(LAYOUT)/4_place.png: $(LAYOUT)/4_place.odb flow/picture.tcl
	DEF=$(LAYOUT)/4_place.def IMAGE=$@ $(call run_picture,flow/picture.tcl,$(LAYOUT)/logs/picture.log)
