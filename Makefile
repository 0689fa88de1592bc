SHELL := /bin/bash

include tools/tools.mk
include tools/layout.mk
include tools/sim.mk
include tools/power.mk
include model/model.mk

LAYOUT    := build/layout
HANDOFF   := build/handoff
NETLIST   ?= $(SYNTH_NETLIST)
FUNC_SDC  ?= constraints/func.sdc
SHIFT_SDC ?= constraints/shift.sdc
ECO_CHANGES ?= flow/eco_changes.tcl
SETTINGS  := flow/settings.tcl flow/helpers.tcl $(GRADE_INPUTS)
PYTHON    ?= python3
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)

export LAYOUT_DIR := $(LAYOUT)
export NETLIST FUNC_SDC SHIFT_SDC ECO_CHANGES

include eco/stats.mk
include grade/grade.mk
include eco/a1/a1.mk
include eco/b0/b0.mk

.DEFAULT_GOAL := all

.PHONY: ci
.PHONY: all floorplan pdn scan place cts route eco finish gds handoff signoff signoff-released picture doc-picture check-place check-place-selftest \
        check-floorplan check-floorplan-selftest check-clocks check-clocks-selftest FORCE

all: place

# Stage inputs
# A stage reruns when the checksum of its inputs changes, whatever their dates.
$(LAYOUT)/1_floorplan.inputs: $(NETLIST) $(SETTINGS) flow/floorplan.tcl flow/macros.tcl flow/pins.tcl tools/layout.mk
$(LAYOUT)/2_pdn.inputs: $(LAYOUT)/1_floorplan.odb $(SETTINGS) flow/pdn.tcl tools/layout.mk
$(LAYOUT)/3_scan.inputs: $(LAYOUT)/2_pdn.odb $(SETTINGS) flow/scan.tcl tools/layout.mk
$(LAYOUT)/4_place.inputs: $(LAYOUT)/3_scan.odb $(SETTINGS) flow/place.tcl flow/timing.tcl $(FUNC_SDC) $(SHIFT_SDC) tools/layout.mk
$(LAYOUT)/5_cts.inputs: $(LAYOUT)/4_place.odb $(SETTINGS) flow/cts.tcl flow/cts_repair.tcl $(FUNC_SDC) $(SHIFT_SDC) tools/layout.mk
$(LAYOUT)/6_route.inputs: $(LAYOUT)/5_cts.odb $(SETTINGS) flow/route.tcl $(FUNC_SDC) $(SHIFT_SDC) tools/layout.mk
$(LAYOUT)/7_eco.inputs: $(LAYOUT)/6_route.odb $(SETTINGS) flow/eco.tcl $(ECO_CHANGES) $(FUNC_SDC) $(SHIFT_SDC) tools/layout.mk
$(LAYOUT)/8_finish.inputs: $(LAYOUT)/7_eco.odb $(SETTINGS) flow/finish.tcl tools/layout.mk

$(LAYOUT)/%.inputs: FORCE
	@mkdir -p $(LAYOUT)/logs
	@{ md5sum $(filter-out FORCE,$^) && echo '$(PNR_VERSION)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$* inputs changed"; fi

# Stages
# Revision A1 has no stages of its own but its ECO (eco/a1/a1.mk), which starts from the finished grade.
ifneq ($(LAYOUT),$(A1_LAYOUT))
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

# The tree is built first, then balanced and timing repaired at both corners in a session of its own.
$(LAYOUT)/5_cts.odb: $(LAYOUT)/5_cts.inputs
	@rm -f $(LAYOUT)/5_cts_summary.txt
	$(call run_layout,flow/cts.tcl,$(LAYOUT)/logs/5_1_tree.log)
	$(call run_layout,flow/cts_repair.tcl,$(LAYOUT)/logs/5_cts.log)
	@cat $(LAYOUT)/5_cts_summary.txt

$(LAYOUT)/6_route.odb: $(LAYOUT)/6_route.inputs
	@rm -f $(LAYOUT)/6_route_summary.txt
	$(call run_layout,flow/route.tcl,$(LAYOUT)/logs/6_route.log)
	@cat $(LAYOUT)/6_route_summary.txt

# The last fixes on the routed block: the change list, then repair on extracted wires
$(LAYOUT)/7_eco.odb: $(LAYOUT)/7_eco.inputs
	@rm -f $(LAYOUT)/7_eco_summary.txt
	$(call run_layout,flow/eco.tcl,$(LAYOUT)/logs/7_eco.log)
	@cat $(LAYOUT)/7_eco_summary.txt

$(LAYOUT)/final.def: $(LAYOUT)/8_finish.inputs
	$(call run_layout,flow/finish.tcl,$(LAYOUT)/logs/8_finish.log)
	@cat $(LAYOUT)/8_finish_summary.txt
endif

$(LAYOUT)/final.gds: $(LAYOUT)/final.def flow/gds.py
	$(KLAYOUT_PYTHON) flow/gds.py --def $< --views $(LAYOUT)/final_views.txt --out $@

cts: $(LAYOUT)/5_cts.odb
route: $(LAYOUT)/6_route.odb
eco: $(LAYOUT)/7_eco.odb
finish: $(LAYOUT)/final.def $(LAYOUT)/final.png
gds: $(LAYOUT)/final.gds

# Hand-off views
# The timing model and the parasitics are written one corner to a session, because with both corners loaded the
# fast model takes the slow clock-to-output. The model's constraints leave out the board's driver, which would
# otherwise be counted into every arc through the clock port. Each mode's constraints are resolved at each corner,
# since the port budgets follow the clock arrival at the registers.
HANDOFF_WORK    ?= build/handoff_work
HANDOFF_CORNERS := ss ff
HANDOFF_MODES   := func shift
HANDOFF_CASES   := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(mode)_$(corner)))
HANDOFF_SPEF     = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(TOP)_$(corner).spef)
HANDOFF_VIEWS    = $(addprefix $(HANDOFF)/$(TOP),.gds .lef .v _scan_chains.txt \
                       $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner)_arcs.txt _$(corner).spef) \
                       $(foreach case,$(HANDOFF_CASES),_$(case).sdc))

mode_sdc = $(if $(filter func,$(1)),$(FUNC_SDC),$(SHIFT_SDC))
case_mode = $(word 1,$(subst _, ,$(1)))
case_corner = $(word 2,$(subst _, ,$(1)))

$(HANDOFF_WORK)/views.sdc: $(FUNC_SDC)
	@mkdir -p $(HANDOFF_WORK)/logs
	grep -v '^set_driving_cell' $< > $@

.PRECIOUS: $(HANDOFF_WORK)/written_%.lib $(HANDOFF_WORK)/trace_%.txt

$(HANDOFF_WORK)/written_%.lib $(HANDOFF)/$(TOP)_%.spef: $(LAYOUT)/final.def $(HANDOFF_WORK)/views.sdc flow/views.tcl
	@mkdir -p $(HANDOFF)
	VIEW=$* VIEWS_SDC=$(HANDOFF_WORK)/views.sdc HANDOFF_DIR=$(HANDOFF) VIEW_LIBERTY=$(HANDOFF_WORK)/written_$*.lib \
	    $(call run_layout,flow/views.tcl,$(HANDOFF_WORK)/logs/views_$*.log)

# $(call port_timing,SETTINGS,LOG): a table of the worst paths at every port, rise and fall
port_timing = mkdir -p $(dir $(2)) && $(1) $(call run_script,scripts/handoff/port_timing.tcl,$(2))

# The block's own port timing as the model states it: derates in, no clock uncertainty, and the traces of the hold
# tables listed in scripts/handoff/traced_holds.txt. The model writer leaves out the full adders' carry-to-sum arc, so
# setup arcs whose worst path runs through one come out short; they are raised to the block's figure. It times the
# early delay through an AO32x1 shorter than the timer, so hold arcs whose worst path runs through one come out long;
# such a table is lowered only where it is listed and its trace holds. The moved and kept tables go with the model.
HOLD_TRACES      := scripts/handoff/traced_holds.txt
HOLD_TRACE_SLEWS := 0 20 80 160

$(HANDOFF_WORK)/model_%.txt $(HANDOFF_WORK)/trace_%.txt: $(LAYOUT)/final.def $(HANDOFF_WORK)/views.sdc \
        scripts/handoff/port_timing.tcl $(HOLD_TRACES)
	@rm -f $(HANDOFF_WORK)/model_$*.txt $(HANDOFF_WORK)/trace_$*.txt
	@$(call port_timing,PORT_CORNER=$* PORT_DB=$(LAYOUT)/final.odb PORT_SDC=$(HANDOFF_WORK)/views.sdc \
	    PORT_REPORT=$(HANDOFF_WORK)/model_$*.txt PORT_NOMINAL_REPORT=$(HANDOFF_WORK)/model_$*_nominal.txt \
	    PORT_TRACE_LIST=$(HOLD_TRACES) PORT_TRACE_REPORT=$(HANDOFF_WORK)/trace_$*.txt \
	    PORT_TRACE_SLEWS="$(HOLD_TRACE_SLEWS)",$(HANDOFF_WORK)/logs/model_$*.log) \
	    || { tail -20 $(HANDOFF_WORK)/logs/model_$*.log; exit 1; }

adjust_arcs = $(PYTHON) scripts/handoff/adjust_arcs.py --listed $(HOLD_TRACES)

$(HANDOFF)/$(TOP)_%.lib: $(HANDOFF_WORK)/written_%.lib $(HANDOFF_WORK)/model_%.txt $(HANDOFF_WORK)/trace_%.txt \
        $(HOLD_TRACES) scripts/handoff/adjust_arcs.py scripts/handoff/liberty.py scripts/handoff/ports.py
	@rm -f $@ $(HANDOFF)/$(TOP)_$*_arcs.txt
	$(adjust_arcs) --corner $* --liberty $< --table $(HANDOFF_WORK)/model_$*.txt \
	    --traces $(HANDOFF_WORK)/trace_$*.txt --out $@ --moved $(HANDOFF)/$(TOP)_$*_arcs.txt

$(HANDOFF)/$(TOP)_%_arcs.txt: $(HANDOFF)/$(TOP)_%.lib
	@test -f $@

$(HANDOFF)/$(TOP)_func_%.sdc: $(HANDOFF)/$(TOP)_%.spef $(FUNC_SDC) flow/views_sdc.tcl
	VIEW_CORNER=$* VIEW_SPEF=$< MODE_SDC=$(FUNC_SDC) VIEW_SDC=$@ \
	    $(call run_layout,flow/views_sdc.tcl,$(HANDOFF_WORK)/logs/views_func_$*.log)

$(HANDOFF)/$(TOP)_shift_%.sdc: $(HANDOFF)/$(TOP)_%.spef $(SHIFT_SDC) flow/views_sdc.tcl
	VIEW_CORNER=$* VIEW_SPEF=$< MODE_SDC=$(SHIFT_SDC) VIEW_SDC=$@ \
	    $(call run_layout,flow/views_sdc.tcl,$(HANDOFF_WORK)/logs/views_shift_$*.log)

# The abstract must carry both supplies on M8 and M9 and a pin for every port.
$(HANDOFF)/$(TOP).lef: $(LAYOUT)/final.def flow/views.tcl scripts/handoff/check_lef.py
	@mkdir -p $(HANDOFF) $(HANDOFF_WORK)/logs
	VIEW=lef HANDOFF_DIR=$(HANDOFF) $(call run_layout,flow/views.tcl,$(HANDOFF_WORK)/logs/views_lef.log)
	$(PYTHON) scripts/handoff/check_lef.py --lef $@ --def $(LAYOUT)/final.def --netlist $(LAYOUT)/final.v \
	    || { rm -f $@; exit 1; }

$(HANDOFF)/$(TOP).gds: $(LAYOUT)/final.gds
	@mkdir -p $(HANDOFF)
	cp $< $@

$(HANDOFF)/$(TOP).v: $(LAYOUT)/final.def
	@mkdir -p $(HANDOFF)
	cp $(LAYOUT)/final.v $@

$(HANDOFF)/$(TOP)_scan_chains.txt: $(HANDOFF)/$(TOP).v $(LAYOUT)/scan_chains.txt flow/scan_chains.py
	$(PYTHON) flow/scan_chains.py --chains $(LAYOUT)/scan_chains.txt --netlist $< --out $@

handoff: $(HANDOFF_VIEWS)
	@ls -l $(HANDOFF)

# Every result from a clean checkout, the full sign-off and the project's own checks
# The own checks run even when sign-off fails, and the target fails if either did.
# Release 1.0, then release 1.1 (eco/stats.mk), then grade 8000 (grade/grade.mk), then its revision A1
# (eco/a1/a1.mk), then its revision B0 (eco/b0/b0.mk). SIGNOFF_ARGS=--record renews the 1.0 rows of
# runs/signoff.csv, SIGNOFF_STATS_ARGS those of 1.1, SIGNOFF_GRADE_ARGS those of the grade, SIGNOFF_A1_ARGS those of
# A1 and SIGNOFF_B0_ARGS those of B0. The own checks read the finished blocks.
SIGNOFF_ARGS ?=
signoff:
	@$(MAKE) signoff-released; released=$$?; $(MAKE) signoff-stats; stats=$$?; $(MAKE) signoff-grade; grade=$$?; \
	    $(MAKE) signoff-a1; a1=$$?; $(MAKE) signoff-b0; b0=$$?; \
	    echo "release 1.0 exit $$released, release 1.1 exit $$stats, grade 8000 exit $$grade, revision A1 exit $$a1," \
	        "revision B0 exit $$b0"; \
	    test $$released -eq 0 -a $$stats -eq 0 -a $$grade -eq 0 -a $$a1 -eq 0 -a $$b0 -eq 0

# $(call signoff_and_checks,CONFIGURATION,ARGUMENTS,OWN CHECKS,LABEL): sign-off of signoff/CONFIGURATION.toml, then
# the own checks, which run even when sign-off fails
signoff_and_checks = signoff run signoff/$(1).toml -j 4 $(2) | tee build/signoff/$(1).log; verdict=$${PIPESTATUS[0]}; \
    $(3); own=$$?; echo "$(4)sign-off exit $$verdict, own checks exit $$own"; test $$verdict -eq 0 -a $$own -eq 0

signoff-released: $(LAYOUT)/final.gds $(HANDOFF_VIEWS)
	@mkdir -p build/signoff
	@$(call signoff_and_checks,huaraz_sch,$(SIGNOFF_ARGS),$(MAKE) -k CLOCK_STAGE=final POWER_STAGE=final \
	    TARGETS_STAGE=final check-clocks clock-trunk check-scan check-reset-x check-power check-targets check-floorplan \
	    check-handoff-sdc check-handoff-liberty,)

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

# Clock tree figures against the targets, on the tree or the routed block
CLOCK_STAGE ?= 5_cts

check-clocks: $(LAYOUT)/$(CLOCK_STAGE).odb
	CLOCK_DB=$< CLOCK_REPORT=$(LAYOUT)/clock_report.txt \
	    $(call run_layout,scripts/clock_report.tcl,$(LAYOUT)/logs/check_clocks.log)
	@cat $(LAYOUT)/clock_report.txt

# A gate band that no gate can meet must fail the check, on that line, and so must each leaf gate case, whose
# edit script puts a leaf gate in a wrong place before the check
check-clocks-selftest: $(LAYOUT)/$(CLOCK_STAGE).odb
	@mkdir -p $(LAYOUT)/logs
	@log=$(LAYOUT)/logs/selftest_clocks.log; \
	if GATE_ARRIVAL="0 1" CLOCK_DB=$< CLOCK_REPORT=$(LAYOUT)/clock_selftest.txt \
	    $(call run_script,scripts/clock_report.tcl,$$log); then \
	    echo "gate band 0 to 1 ps: passed, but must fail"; exit 1; \
	elif grep -qE '^FAIL [a-z0-9]+ gate is reached at [0-9.]+ ps, outside 0 to 1 ps$$' $$log; then \
	    echo "gate band 0 to 1 ps: fails as expected: $$(grep -m1 '^FAIL' $$log)"; \
	else \
	    echo "gate band 0 to 1 ps: fails, but not as expected"; tail -20 $$log; exit 1; \
	fi
	@for case in tests/cases/clocks_leaf_*; do \
	    name=$$(basename $$case); \
	    log=$(LAYOUT)/logs/selftest_$$name.log; \
	    if CLOCK_EDIT=$$case/edit.tcl CLOCK_DB=$< CLOCK_REPORT=$(LAYOUT)/clock_selftest_$$name.txt \
	        $(call run_script,scripts/clock_report.tcl,$$log); then \
	        echo "$$case: passed, but must fail"; exit 1; fi; \
	    $(call expect_lines,$$case,$$log); \
	    echo "$$case: fails as expected: $$(grep -m1 -E -f $$case/expect $$log)"; \
	done

# Trunk, branches, trees and SRAM clock pins of the routed block at SS and FF, one corner to a session
.PHONY: clock-trunk clock-trunk-selftest clock-picture

clock-trunk: $(LAYOUT)/final.odb
	@mkdir -p $(LAYOUT)/logs
	@for corner in ss ff; do \
	    CLOCK_DB=$< CLOCK_CORNER=$$corner CLOCK_FIGURES=$(LAYOUT)/clock_trunk_$$corner.txt \
	        $(call run_layout,scripts/clock_trunk.tcl,$(LAYOUT)/logs/clock_trunk_$$corner.log); \
	done
	@$(PYTHON) scripts/clock_trunk.py $(LAYOUT)/clock_trunk_ss.txt $(LAYOUT)/clock_trunk_ff.txt \
	    > $(LAYOUT)/clock_trunk.txt; status=$$?; cat $(LAYOUT)/clock_trunk.txt; exit $$status

# Each case edits copies of the last figures of both corners
clock-trunk-selftest:
	@test -f $(LAYOUT)/clock_trunk_ff.txt || { echo "no figures in $(LAYOUT): run make clock-trunk first"; exit 1; }
	@for case in tests/cases/clock_trunk_*; do \
	    folder=$(LAYOUT)/selftest/$$(basename $$case); \
	    mkdir -p $$folder; \
	    for corner in ss ff; do \
	        sed -f $$case/figures.sed $(LAYOUT)/clock_trunk_$$corner.txt > $$folder/$$corner.txt; done; \
	    if cmp -s $$folder/ss.txt $(LAYOUT)/clock_trunk_ss.txt; then echo "$$case: the edit changes nothing"; exit 1; fi; \
	    log=$$folder/check.log; \
	    if $(PYTHON) scripts/clock_trunk.py $$folder/ss.txt $$folder/ff.txt > $$log 2>&1; then \
	        echo "$$case: passed, but must fail"; exit 1; fi; \
	    $(call expect_lines,$$case,$$log); \
	    echo "$$case: fails as expected: $$(grep -m1 FAIL $$log)"; \
	done

# Scan shift and four-state reset in the simulator
.PHONY: check-scan check-scan-selftest check-reset-x check-reset-x-selftest

SCAN_DIR     ?= build/scan_shift
RESET_X_DIR  ?= build/reset_x
CELL_MODELS   = $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v) \
                $(FLOW_HOME)/platforms/asap7/verilog/stdcell/empty.v
MACRO_MODELS  = $(wildcard rtl/macros/*.v)
RTL_MODELS    = $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v $(MACRO_MODELS)

# The kit has simulation models for RVT only, and its other flavours have the same function.
rvt_netlist = sed -E 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g' $(1) > $(2)

# $(call expect_lines,CASE,LOG): each line of the case's expect file is an extended regular expression that the log holds
expect_lines = while read -r line; do \
        grep -qE "$$line" $(2) || { echo "$(1): fails, but without '$$line'"; cat $(2); exit 1; }; \
    done < $(1)/expect

# $(call scan_shift,NETLIST,CHAIN REPORT,FOLDER)
scan_shift = mkdir -p $(3) && $(call rvt_netlist,$(1),$(3)/netlist.v) \
    && $(PYTHON) scripts/scan_shift/scan_shift.py prepare --netlist $(3)/netlist.v --chains $(2) --out $(3) \
    && printf '%s\n' $(CELL_MODELS) $(MACRO_MODELS) $(3)/netlist.v $(3)/scan_shift_size.sv \
        scripts/scan_shift/scan_shift_tb.sv > $(3)/files.f \
    && { $(call sim_run,$(3)/files.f,scan_shift_tb,$(3)/shift.log,+patterns=$(3)/patterns.txt); \
        $(PYTHON) scripts/scan_shift/scan_shift.py judge --netlist $(3)/netlist.v --chains $(2) --out $(3); }

SCAN_NETLIST ?= $(LAYOUT)/4_place.v
check-scan: $(LAYOUT)/4_place.odb
	@$(call scan_shift,$(SCAN_NETLIST),$(LAYOUT)/scan_chains.txt,$(SCAN_DIR))

# Each case edits a copy of the chain report or of the placed netlist
check-scan-selftest: $(LAYOUT)/4_place.odb
	@for case in tests/cases/scan_*; do \
	    folder=$(SCAN_DIR)/selftest/$$(basename $$case); \
	    mkdir -p $$folder; \
	    chains=$(LAYOUT)/scan_chains.txt; \
	    netlist=$(LAYOUT)/4_place.v; \
	    if [ -f $$case/chains.awk ]; then \
	        chains=$$folder/scan_chains.txt; awk -f $$case/chains.awk $(LAYOUT)/scan_chains.txt > $$chains; fi; \
	    if [ -f $$case/netlist.sed ]; then \
	        netlist=$$folder/placed.v; sed -f $$case/netlist.sed $(LAYOUT)/4_place.v > $$netlist; fi; \
	    if cmp -s $$chains $(LAYOUT)/scan_chains.txt && cmp -s $$netlist $(LAYOUT)/4_place.v; then \
	        echo "$$case: the edit changes nothing"; exit 1; fi; \
	    log=$$folder/check.log; \
	    if ( $(call scan_shift,$$netlist,$$chains,$$folder) ) > $$log 2>&1; then \
	        echo "$$case: passed, but must fail"; exit 1; fi; \
	    $(call expect_lines,$$case,$$log); \
	    echo "$$case: fails as expected: $$(grep -m1 FAIL $$log)"; \
	done

# $(call reset_x_rtl,RTL FILES,FOLDER): the run on the RTL, named rtl
reset_x_rtl = mkdir -p $(2) && printf '%s\n' $(1) $(RTL_MODELS) scripts/reset_x/reset_x_tb.sv > $(2)/rtl.f \
    && { $(call sim_run,$(2)/rtl.f,reset_x_tb,$(2)/rtl.log,); }

check-reset-x: $(SYNTH_NETLIST)
	@$(call reset_x_rtl,$(RTL_FILES),$(RESET_X_DIR))
	@$(call rvt_netlist,$(SYNTH_NETLIST),$(RESET_X_DIR)/netlist.v)
	@printf '%s\n' $(CELL_MODELS) $(MACRO_MODELS) $(filter %_pkg.sv,$(RTL_FILES)) $(RESET_X_DIR)/netlist.v \
	    scripts/reset_x/reset_x_tb.sv > $(RESET_X_DIR)/synth.f
	@$(call sim_run,$(RESET_X_DIR)/synth.f,reset_x_tb,$(RESET_X_DIR)/synth.log,)
	@$(PYTHON) scripts/reset_x/reset_x.py $(RESET_X_DIR)/rtl.log $(RESET_X_DIR)/synth.log

# Each case patches a copy of the RTL
check-reset-x-selftest:
	@for case in tests/cases/reset_x_*; do \
	    folder=$(RESET_X_DIR)/selftest/$$(basename $$case); \
	    rm -rf $$folder; mkdir -p $$folder; cp -r rtl $$folder/; \
	    patch -s -p1 -d $$folder < $$case/rtl.patch || { echo "$$case: the patch does not apply"; exit 1; }; \
	    log=$$folder/check.log; \
	    if ( $(call reset_x_rtl,$(addprefix $$folder/,$(RTL_FILES)),$$folder) \
	        && $(PYTHON) scripts/reset_x/reset_x.py $$folder/rtl.log ) > $$log 2>&1; then \
	        echo "$$case: passed, but must fail"; exit 1; fi; \
	    $(call expect_lines,$$case,$$log); \
	    echo "$$case: fails as expected: $$(grep -m1 FAIL $$log)"; \
	done

# Each case patches a copy of the RTL, and the unit testbench that its name starts with must fail on it
.PHONY: bench-units-selftest

bench-units-selftest: bench-lists
	@for case in tests/cases/unit_*; do \
	    name=$${case#tests/cases/unit_}; \
	    bench=; \
	    for unit in $(UNIT_BENCHES); do \
	        case $$name in $$unit|$${unit}_*) bench=$$unit;; esac; \
	    done; \
	    test -n "$$bench" || { echo "$$case: no unit testbench matches the name"; exit 1; }; \
	    folder=$(UNIT_DIR)/selftest/$$name; \
	    rm -rf $$folder; mkdir -p $$folder; cp -r rtl $$folder/; \
	    patch -s -p1 -d $$folder < $$case/rtl.patch || { echo "$$case: the patch does not apply"; exit 1; }; \
	    $(call unit_list,$$folder/rtl,$${bench},$$folder/files.f); \
	    log=$$folder/check.log; \
	    $(call sim_run,$$folder/files.f,$${bench}_tb,$$log,+seed=$(UNIT_SEED) +period_ns=$$(cat $(BENCH_DIR)/period.txt)); \
	    if $(call unit_passed,$$log); then echo "$$case: passed, but must fail"; exit 1; fi; \
	    $(call expect_lines,$$case,$$log); \
	    echo "$$case: $$bench fails as expected: $$(grep -m1 -E -f $$case/expect $$log)"; \
	done

# Idle power against full load, from the idle and workload runs of the testbench on the layout netlist
.PHONY: check-power check-power-selftest check-targets check-targets-selftest

POWER_DIR   ?= build/power
POWER_LIMIT ?= 15
BENCH_FILES  = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' $(DESIGN_JSON))

# Until the block is finished, the placed database stands in, with placement parasitics.
POWER_STAGE ?= $(if $(wildcard $(LAYOUT)/final.odb),final,4_place)
POWER_PARASITICS ?= $(if $(filter 4_place,$(POWER_STAGE)),placement,extracted)

# $(call stage_goal,STAGE): the file whose rule builds that stage
stage_goal = $(if $(filter final,$(1)),$(LAYOUT)/final.def,$(LAYOUT)/$(1).odb)

check-power: $(call stage_goal,$(POWER_STAGE))
	@$(if $(filter final,$(POWER_STAGE)),,echo "note: $(LAYOUT)/$(POWER_STAGE).odb stands in for the routed block")
	@mkdir -p $(POWER_DIR)
	@$(call rvt_netlist,$(LAYOUT)/$(POWER_STAGE).v,$(POWER_DIR)/netlist.v)
	@printf '%s\n' $(CELL_MODELS) $(MACRO_MODELS) $(POWER_DIR)/netlist.v $(BENCH_FILES) scripts/power/power_top.sv \
	    > $(POWER_DIR)/files.f
	@rm -f $(POWER_DIR)/*.json*
	@for run in idle workload; do \
	    start=$$(date +%s); \
	    $(call power_sim,$(POWER_DIR)/files.f,$$run,$(POWER_DIR)); \
	    echo "simulation of $$run: $$(( $$(date +%s) - start )) s"; \
	    window=$$($(PYTHON) scripts/power/power.py window $(POWER_DIR) --run $$run) || { echo "$$window"; exit 1; }; \
	    set -- $$window; \
	    start=$$(date +%s); \
	    POWER_DB=$(LAYOUT)/$(POWER_STAGE).odb POWER_PARASITICS=$(POWER_PARASITICS) POWER_FROM=$$1 POWER_TO=$$2 \
	        POWER_ACTIVITY=$(POWER_DIR)/$$run.vcd POWER_REPORT=$(POWER_DIR)/$$run.json \
	        $(call run_layout,scripts/power/power.tcl,$(POWER_DIR)/$${run}_power.log); \
	    echo "analysis of $$run: $$(( $$(date +%s) - start )) s"; \
	done
	@$(PYTHON) scripts/power/power.py judge $(POWER_DIR) --limit $(POWER_LIMIT) \
	    --basis "$(LAYOUT)/$(POWER_STAGE).odb with $(POWER_PARASITICS) parasitics"

# Each case replaces or removes files of a copy of the last results
check-power-selftest:
	@test -f $(POWER_DIR)/workload.json || { echo "no results in $(POWER_DIR): run make check-power first"; exit 1; }
	@for case in tests/cases/power_*; do \
	    folder=$(POWER_DIR)/selftest/$$(basename $$case); \
	    rm -rf $$folder; mkdir -p $$folder; \
	    cp $(POWER_DIR)/*.log $(POWER_DIR)/*.json $(POWER_DIR)/*.json.annotation $$folder/; \
	    find $$case -maxdepth 1 -type f ! -name expect ! -name remove -exec cp {} $$folder/ \; ; \
	    if [ -f $$case/remove ]; then (cd $$folder && rm $$(cat $(CURDIR)/$$case/remove)); fi; \
	    log=$$folder/check.log; \
	    if $(PYTHON) scripts/power/power.py judge $$folder --limit $(POWER_LIMIT) > $$log 2>&1; then \
	        echo "$$case: passed, but must fail"; exit 1; fi; \
	    $(call expect_lines,$$case,$$log); \
	    echo "$$case: fails as expected: $$(grep -m1 FAIL $$log)"; \
	done

# SLVT share, utilization and scan chains of the finished block
TARGETS_DIR   ?= build/targets
TARGETS_STAGE ?= $(if $(wildcard $(LAYOUT)/final.def),final,4_place)
TARGETS_SLVT_LIMIT ?= 35

# $(call targets,FLOORPLAN DEF,FINAL DEF,FINAL NETLIST,CHAIN REPORT)
targets = $(PYTHON) scripts/targets.py --settings flow/settings.tcl --floorplan $(1) --final $(2) --netlist $(3) \
    --chains $(4) --slvt-limit $(TARGETS_SLVT_LIMIT)

check-targets: $(call stage_goal,$(TARGETS_STAGE))
	@$(if $(filter final,$(TARGETS_STAGE)),,echo "note: $(LAYOUT)/$(TARGETS_STAGE).def stands in for the routed block")
	@$(call targets,$(LAYOUT)/1_floorplan.def,$(LAYOUT)/$(TARGETS_STAGE).def,$(LAYOUT)/$(TARGETS_STAGE).v,$(LAYOUT)/scan_chains.txt)

# Each case replaces one or two inputs
check-targets-selftest: $(call stage_goal,$(TARGETS_STAGE))
	@mkdir -p $(TARGETS_DIR)
	@for case in tests/cases/targets_*; do \
	    input() { if [ -f $$case/$$1 ]; then echo $$case/$$1; else echo $$2; fi; }; \
	    floorplan=$$(input floorplan.def $(LAYOUT)/1_floorplan.def); \
	    final=$$(input final.def $(LAYOUT)/$(TARGETS_STAGE).def); \
	    netlist=$$(input netlist.v $(LAYOUT)/$(TARGETS_STAGE).v); \
	    chains=$$(input scan_chains.txt $(LAYOUT)/scan_chains.txt); \
	    log=$(TARGETS_DIR)/selftest_$$(basename $$case).log; \
	    if $(call targets,$$floorplan,$$final,$$netlist,$$chains) > $$log 2>&1; then \
	        echo "$$case: passed, but must fail"; exit 1; fi; \
	    $(call expect_lines,$$case,$$log); \
	    echo "$$case: fails as expected: $$(grep -m1 -f $$case/expect -E $$log)"; \
	done

# Hand-off constraints against the mode's own on the routed block, by port group, mode and corner
.PHONY: handoff-selftest check-handoff-sdc check-handoff-sdc-selftest check-handoff-liberty check-handoff-liberty-selftest

$(HANDOFF_WORK)/block_%.txt: $(LAYOUT)/final.def $(FUNC_SDC) $(SHIFT_SDC) scripts/handoff/port_timing.tcl
	@rm -f $@
	@$(call port_timing,PORT_CORNER=$(call case_corner,$*) PORT_DB=$(LAYOUT)/final.odb \
	    PORT_SDC=$(call mode_sdc,$(call case_mode,$*)) PORT_REPORT=$@,$(HANDOFF_WORK)/logs/block_$*.log) \
	    || { tail -20 $(HANDOFF_WORK)/logs/block_$*.log; exit 1; }

$(HANDOFF_WORK)/handoff_%.txt: $(HANDOFF)/$(TOP)_%.sdc $(HANDOFF)/$(TOP).v $(HANDOFF_SPEF) scripts/handoff/port_timing.tcl
	@rm -f $@
	@$(call port_timing,PORT_CORNER=$(call case_corner,$*) PORT_NETLIST=$(HANDOFF)/$(TOP).v \
	    PORT_SPEF=$(HANDOFF)/$(TOP)_$(call case_corner,$*).spef PORT_SDC=$< PORT_REPORT=$@,$(HANDOFF_WORK)/logs/handoff_$*.log) \
	    || { tail -20 $(HANDOFF_WORK)/logs/handoff_$*.log; exit 1; }

check_sdc = $(PYTHON) scripts/handoff/check_sdc.py

check-handoff-sdc: $(foreach case,$(HANDOFF_CASES),$(HANDOFF_WORK)/block_$(case).txt $(HANDOFF_WORK)/handoff_$(case).txt)
	@$(check_sdc) $(foreach case,$(HANDOFF_CASES),--case $(case) $(HANDOFF_WORK)/block_$(case).txt \
	    $(HANDOFF_WORK)/handoff_$(case).txt $(HANDOFF_WORK)/logs/handoff_$(case).log)

# Each case edits a copy of the functional constraints at SS
check-handoff-sdc-selftest: $(HANDOFF_WORK)/block_func_ss.txt $(HANDOFF)/$(TOP)_func_ss.sdc $(HANDOFF)/$(TOP).v $(HANDOFF_SPEF)
	@for case in tests/cases/handoff_sdc_*; do \
	    folder=$(HANDOFF_WORK)/selftest/$$(basename $$case); \
	    rm -rf $$folder; mkdir -p $$folder; \
	    sed -f $$case/edit.sed $(HANDOFF)/$(TOP)_func_ss.sdc > $$folder/func_ss.sdc; \
	    if cmp -s $$folder/func_ss.sdc $(HANDOFF)/$(TOP)_func_ss.sdc; then echo "$$case: the edit changes nothing"; exit 1; fi; \
	    log=$$folder/check.log; \
	    if ( $(call port_timing,PORT_CORNER=ss PORT_NETLIST=$(HANDOFF)/$(TOP).v PORT_SPEF=$(HANDOFF)/$(TOP)_ss.spef \
	            PORT_SDC=$$folder/func_ss.sdc PORT_REPORT=$$folder/handoff.txt,$$folder/session.log); \
	        $(check_sdc) --case func_ss $(HANDOFF_WORK)/block_func_ss.txt $$folder/handoff.txt $$folder/session.log ) \
	        > $$log 2>&1; then \
	        echo "$$case: passed, but must fail"; exit 1; fi; \
	    $(call expect_lines,$$case,$$log); \
	    echo "$$case: fails as expected: $$(grep -m1 FAIL $$log)"; \
	done

# Liberty models against the routed block with its own extraction, by port group, edge and corner
check_liberty = $(PYTHON) scripts/handoff/check_liberty.py --sdc $(HANDOFF_WORK)/views.sdc

check-handoff-liberty: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(TOP)_$(corner).lib $(HANDOFF_WORK)/model_$(corner).txt)
	@$(check_liberty) $(foreach corner,$(HANDOFF_CORNERS),--case $(corner) $(HANDOFF)/$(TOP)_$(corner).lib \
	    $(HANDOFF_WORK)/model_$(corner).txt $(HANDOFF_WORK)/model_$(corner)_nominal.txt)

# Each case edits a copy of the SS model, as handed off for the check, or copies of the model as written and of the
# hold traces, for the step that moves its setup and hold arcs. A handoff_adjust case must stop the step; a
# handoff_keep case must pass it with a hold table kept at the writer's figure.
check-handoff-liberty-selftest: $(HANDOFF)/$(TOP)_ss.lib $(HANDOFF_WORK)/written_ss.lib $(HANDOFF_WORK)/model_ss.txt \
        $(HANDOFF_WORK)/trace_ss.txt
	@for case in tests/cases/handoff_liberty_*; do \
	    folder=$(HANDOFF_WORK)/selftest/$$(basename $$case); \
	    rm -rf $$folder; mkdir -p $$folder; \
	    awk -f $$case/edit.awk $(HANDOFF)/$(TOP)_ss.lib > $$folder/model.lib; \
	    if cmp -s $$folder/model.lib $(HANDOFF)/$(TOP)_ss.lib; then echo "$$case: the edit changes nothing"; exit 1; fi; \
	    log=$$folder/check.log; \
	    if $(check_liberty) --case ss $$folder/model.lib $(HANDOFF_WORK)/model_ss.txt \
	        $(HANDOFF_WORK)/model_ss_nominal.txt > $$log 2>&1; then \
	        echo "$$case: passed, but must fail"; exit 1; fi; \
	    $(call expect_lines,$$case,$$log); \
	    echo "$$case: fails as expected: $$(grep -m1 FAIL $$log)"; \
	done
	@for case in tests/cases/handoff_adjust_* tests/cases/handoff_keep_*; do \
	    folder=$(HANDOFF_WORK)/selftest/$$(basename $$case); \
	    rm -rf $$folder; mkdir -p $$folder; \
	    cp $(HANDOFF_WORK)/written_ss.lib $$folder/written.lib; cp $(HANDOFF_WORK)/trace_ss.txt $$folder/trace.txt; \
	    if [ -f $$case/edit.awk ]; then awk -f $$case/edit.awk $(HANDOFF_WORK)/written_ss.lib > $$folder/written.lib; fi; \
	    if [ -f $$case/trace.awk ]; then awk -f $$case/trace.awk $(HANDOFF_WORK)/trace_ss.txt > $$folder/trace.txt; fi; \
	    if cmp -s $$folder/written.lib $(HANDOFF_WORK)/written_ss.lib && cmp -s $$folder/trace.txt $(HANDOFF_WORK)/trace_ss.txt; \
	        then echo "$$case: the edit changes nothing"; exit 1; fi; \
	    log=$$folder/adjust.log; \
	    $(adjust_arcs) --corner ss --liberty $$folder/written.lib --table $(HANDOFF_WORK)/model_ss.txt \
	        --traces $$folder/trace.txt --out $$folder/model.lib --moved $$folder/arcs.txt > $$log 2>&1; status=$$?; \
	    case $$case in \
	    *handoff_keep_*) \
	        if [ $$status -ne 0 ]; then echo "$$case: failed, but must pass"; cat $$log; exit 1; fi; \
	        $(call expect_lines,$$case,$$log); \
	        echo "$$case: passes and keeps as expected: $$(grep -m1 '^kept' $$log)";; \
	    *) \
	        if [ $$status -eq 0 ]; then echo "$$case: passed, but must fail"; exit 1; fi; \
	        if [ -e $$folder/model.lib ]; then echo "$$case: failed, but wrote a model"; exit 1; fi; \
	        $(call expect_lines,$$case,$$log); \
	        echo "$$case: fails as expected: $$(grep -m1 FAIL $$log)";; \
	    esac; \
	done

# The abstract and scan chain checks of make handoff, each case on an edited copy of its input
handoff-selftest: $(HANDOFF)/$(TOP).lef $(HANDOFF)/$(TOP).v
	@for case in tests/cases/handoff_lef_* tests/cases/handoff_scan_*; do \
	    folder=$(HANDOFF_WORK)/selftest/$$(basename $$case); \
	    rm -rf $$folder; mkdir -p $$folder; \
	    log=$$folder/check.log; \
	    if [ -f $$case/lef.awk ]; then \
	        awk -f $$case/lef.awk $(HANDOFF)/$(TOP).lef > $$folder/edited; original=$(HANDOFF)/$(TOP).lef; \
	        check="scripts/handoff/check_lef.py --lef $$folder/edited --def $(LAYOUT)/final.def --netlist $(HANDOFF)/$(TOP).v"; \
	    else \
	        awk -f $$case/chains.awk $(LAYOUT)/scan_chains.txt > $$folder/edited; original=$(LAYOUT)/scan_chains.txt; \
	        check="flow/scan_chains.py --chains $$folder/edited --netlist $(HANDOFF)/$(TOP).v --out $$folder/scan_chains.txt"; \
	    fi; \
	    if cmp -s $$folder/edited $$original; then echo "$$case: the edit changes nothing"; exit 1; fi; \
	    if $(PYTHON) $$check > $$log 2>&1; then echo "$$case: passed, but must fail"; exit 1; fi; \
	    $(call expect_lines,$$case,$$log); \
	    echo "$$case: fails as expected: $$(grep -m1 FAIL $$log)"; \
	done

picture: $(LAYOUT)/4_place.png

$(LAYOUT)/4_place.png: $(LAYOUT)/4_place.odb flow/picture.tcl
	DEF=$(LAYOUT)/4_place.def IMAGE=$@ $(call run_picture,flow/picture.tcl,$(LAYOUT)/logs/picture.log)

$(LAYOUT)/final.png: $(LAYOUT)/final.def flow/picture.tcl
	DEF=$< IMAGE=$@ $(call run_picture,flow/picture.tcl,$(LAYOUT)/logs/final_picture.log)

# The README's picture: the routed block, reduced (ImageMagick)
doc-picture: $(LAYOUT)/final.png
	convert $< -resize 360x -colors 64 doc/layout.png

# The clock nets of the routed block, with the trunk and its branches marked (ImageMagick)
# The marks go in as a string, because ImageMagick's security policy here refuses to read them from a file (@FILE).
clock-picture: $(LAYOUT)/final_clocks.png
	convert $< -draw "$$(cat $(LAYOUT)/final_clocks.mvg)" -colors 64 -strip doc/clock_tree.png

$(LAYOUT)/final_clocks.png: $(LAYOUT)/final.def flow/clock_picture.tcl
	DEF=$< IMAGE=$@ MARKS=$(LAYOUT)/final_clocks.mvg \
	    $(call run_picture,flow/clock_picture.tcl,$(LAYOUT)/logs/clock_picture.log)

# Worst path by class on the routed block: setup at SS and hold at FF in both modes, one session each, with the hold
# buffers and the SRAM clock margins. PATHS_SPEF times a SPEF written elsewhere instead of the flow's extraction.
.PHONY: report-paths report-paths-selftest

PATHS_DIR      ?= $(LAYOUT)
PATHS_THREADS  ?= 4
PATHS_SPEF     ?=
PATHS_CLASSES  ?=
PATHS_STAGE    ?= final
PATHS_SESSIONS  = func_ss shift_ss func_ff shift_ff

# $(call paths_session,SESSION,PART,LOG,EXTRA CLASSES)
paths_session = LAYOUT_THREADS=$(PATHS_THREADS) PATHS_STAGE=$(PATHS_STAGE) PATHS_DB=$(LAYOUT)/$(PATHS_STAGE).odb \
    PATHS_SPEF=$(PATHS_SPEF) \
    PATHS_MODE=$(word 1,$(subst _, ,$(1))) PATHS_CORNER=$(word 2,$(subst _, ,$(1))) PATHS_PART=$(2) \
    PATHS_EXTRA_CLASSES=$(4) $(call run_script,scripts/paths_by_class.tcl,$(3))

$(PATHS_DIR)/paths_%.tsv: $(call stage_goal,$(PATHS_STAGE)) scripts/paths_by_class.tcl $(SETTINGS) $(FUNC_SDC) $(SHIFT_SDC) \
        $(PATHS_CLASSES)
	@mkdir -p $(PATHS_DIR)
	@$(call paths_session,$*,$@,$(PATHS_DIR)/paths_$*.log,$(PATHS_CLASSES)) \
	    || { tail -20 $(PATHS_DIR)/paths_$*.log; exit 1; }

$(PATHS_DIR)/paths_by_class.txt: $(foreach session,$(PATHS_SESSIONS),$(PATHS_DIR)/paths_$(session).tsv) \
        scripts/paths_by_class.py
	@$(PYTHON) scripts/paths_by_class.py $(PATHS_DIR) --out $@

report-paths: $(PATHS_DIR)/paths_by_class.txt

# A case with classes.tcl adds classes to one session; any other case removes or replaces parts of a copy of the
# last results, which make report-paths leaves.
report-paths-selftest: $(LAYOUT)/final.def
	@for case in tests/cases/paths_*; do \
	    folder=$(PATHS_DIR)/selftest/$$(basename $$case); \
	    rm -rf $$folder; mkdir -p $$folder; \
	    log=$$folder/check.log; \
	    if [ -f $$case/classes.tcl ]; then \
	        run() { $(call paths_session,func_ss,$$folder/paths_func_ss.tsv,$$log,$$case/classes.tcl); }; \
	    else \
	        test -f $(PATHS_DIR)/paths_func_ss.tsv || { echo "no results in $(PATHS_DIR): run make report-paths first"; exit 1; }; \
	        cp $(PATHS_DIR)/paths_*.tsv $$folder/; \
	        find $$case -maxdepth 1 -type f ! -name expect ! -name remove -exec cp {} $$folder/ \; ; \
	        if [ -f $$case/remove ]; then (cd $$folder && rm $$(cat $(CURDIR)/$$case/remove)); fi; \
	        run() { $(PYTHON) scripts/paths_by_class.py $$folder --out $$folder/paths_by_class.txt > $$log 2>&1; }; \
	    fi; \
	    if run; then echo "$$case: passed, but must fail"; exit 1; fi; \
	    $(call expect_lines,$$case,$$log); \
	    echo "$$case: fails as expected: $$(grep -m1 FAIL $$log)"; \
	done
