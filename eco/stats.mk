# Release 1.1: channel statistics, as an ECO on the routed 1.0 block
# The patches go onto copies under build/stats, the copy is synthesized by the 1.0 script with the new units kept
# apart, and flow/stats_eco.tcl brings those units into the routed 1.0 database.

STATS          := build/stats
STATS_LAYOUT   := $(STATS)/layout
STATS_UNITS    := huaraz_chq_stats.sv huaraz_config_stats.sv
STATS_DESIGN   := $(STATS)/design.json
STATS_NETLIST  := $(STATS)/synth/$(TOP).v
STATS_CHANGES  := $(STATS)/changes.tcl
STATS_START    := $(LAYOUT)/7_eco.odb

.PHONY: stats stats-copy stats-synth stats-eco stats-finish

stats: $(STATS_LAYOUT)/final.gds
stats-copy: $(STATS_DESIGN)
stats-synth: $(STATS_NETLIST)
stats-eco: $(STATS_LAYOUT)/7_eco.odb
stats-finish: $(STATS_LAYOUT)/final.def

# Patched copies
$(STATS)/copy.md5: FORCE
	$(call update_stamp,$@,$(wildcard rtl/*.sv rtl/macros/*.v tb/*.sv tb/units/*) eco/rtl.patch eco/tb.patch,)

$(STATS_DESIGN): $(STATS)/copy.md5 design.json eco/bench_runs.txt scripts/stats_design.py
	@rm -rf $(STATS)/rtl $(STATS)/tb
	@cp -r rtl tb $(STATS)/
	@patch -s -p1 -d $(STATS) < eco/rtl.patch
	@patch -s -p1 -d $(STATS) < eco/tb.patch
	@$(PYTHON) scripts/stats_design.py --design design.json --copy $(STATS) --units $(STATS_UNITS) \
	    --runs eco/bench_runs.txt -o $@
	@echo 'release 1.1 copy: $(STATS)'

# Synthesis of the copy
$(STATS)/synth/inputs.md5: $(STATS_DESIGN) FORCE
	$(call update_stamp,$@,$(STATS_DESIGN) $(shell find $(STATS)/rtl -name '*.sv' 2>/dev/null | sort) tools/synth.tcl tools/synth_stats.tcl $(SYNTH_SDC),$(shell $(SYNTH) --version))

$(STATS_NETLIST): $(STATS)/synth/inputs.md5
	@python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' $(STATS_DESIGN) > $(STATS)/synth/rtl.f
	@$(SYNTH) tools/synth_stats.tcl $(STATS)/synth/rtl.f $(SYNTH_SDC) $(STATS)/synth > $(STATS)/synth/synth.log 2>&1 \
	    || { rm -f $@; tail -20 $(STATS)/synth/synth.log; exit 1; }
	@cat $(STATS)/synth/cell_counts.txt

# The released flow writes its chain file and each stage's DEF and netlist beside the stage's database, and the
# change list and the ECO stage read them. Stated for the released layout folder only, so that the sub-make of the
# 1.1 checks, which points LAYOUT at the 1.1 folder, never takes them as a reason to run the flow there.
ifeq ($(LAYOUT),build/layout)
$(LAYOUT)/scan_chains.txt: $(LAYOUT)/3_scan.odb
	@test -s $@ || { echo "$@ is missing after the scan stage"; exit 1; }
$(LAYOUT)/7_eco.v $(LAYOUT)/7_eco.def: $(LAYOUT)/7_eco.odb
	@test -s $@ || { echo "$@ is missing after the ECO stage"; exit 1; }
endif

# Change list and ECO stage
$(STATS_CHANGES): $(STATS_NETLIST) $(LAYOUT)/7_eco.v flow/stats_changes.py
	$(PYTHON) flow/stats_changes.py --routed $(LAYOUT)/7_eco.v --liberty $(SYNTH_DIR)/liberty.txt \
	    --synthesis $(STATS_NETLIST) -o $@

$(STATS_LAYOUT)/7_eco.inputs: $(STATS_START) $(LAYOUT)/scan_chains.txt $(STATS_CHANGES) $(SETTINGS) flow/stats_eco.tcl $(FUNC_SDC) $(SHIFT_SDC) tools/layout.mk
$(STATS_LAYOUT)/8_finish.inputs: $(STATS_LAYOUT)/7_eco.odb $(SETTINGS) flow/finish.tcl tools/layout.mk

$(STATS_LAYOUT)/7_eco.odb: $(STATS_LAYOUT)/7_eco.inputs
	@rm -f $(STATS_LAYOUT)/7_eco_summary.txt
	LAYOUT_DIR=$(STATS_LAYOUT) STATS_START=$(STATS_START) STATS_CHANGES=$(STATS_CHANGES) STATS_CHAINS=$(LAYOUT)/scan_chains.txt \
	    $(call run_layout,flow/stats_eco.tcl,$(STATS_LAYOUT)/logs/7_eco.log)
	@cat $(STATS_LAYOUT)/7_eco_summary.txt

$(STATS_LAYOUT)/final.def: $(STATS_LAYOUT)/8_finish.inputs
	LAYOUT_DIR=$(STATS_LAYOUT) $(call run_layout,flow/finish.tcl,$(STATS_LAYOUT)/logs/8_finish.log)
	@cat $(STATS_LAYOUT)/8_finish_summary.txt

$(STATS_LAYOUT)/final.gds: $(STATS_LAYOUT)/final.def flow/gds.py
	$(KLAYOUT_PYTHON) flow/gds.py --def $< --views $(STATS_LAYOUT)/final_views.txt --out $@

$(STATS_LAYOUT)/%.inputs: FORCE
	@mkdir -p $(STATS_LAYOUT)/logs
	@{ md5sum $(filter-out FORCE,$^) && echo '$(PNR_VERSION)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "release 1.1 $* inputs changed"; fi

# Own checks of the 1.1 block, as on 1.0
# The 1.0 rules run on the 1.1 layout folder. The floorplan is 1.0's, and the placed view of the checks that read
# one is the ECO stage's database before fill.
STATS_MAKE = $(MAKE) -k LAYOUT=$(STATS_LAYOUT) DESIGN_JSON=$(STATS_DESIGN) SYNTH_NETLIST=$(STATS_NETLIST) \
    HANDOFF=$(STATS)/handoff HANDOFF_WORK=$(STATS)/handoff_work RESET_X_DIR=$(STATS)/reset_x \
    POWER_DIR=$(STATS)/power TARGETS_DIR=$(STATS)/targets CLOCK_STAGE=final POWER_STAGE=final TARGETS_STAGE=final \
    -o $(STATS_LAYOUT)/final.def -o $(STATS_LAYOUT)/final.gds -o $(STATS_NETLIST)

.PHONY: stats-handoff stats-checks signoff-stats check-scan-stats check-floorplan-stats

# The sub-make takes the finished 1.1 block as given (-o), so the views are written afresh whenever it changes.
stats-handoff: $(STATS)/handoff.done

$(STATS)/handoff.done: $(STATS_LAYOUT)/final.gds
	@rm -rf $(STATS)/handoff $(STATS)/handoff_work
	@cp $(LAYOUT)/1_floorplan.def $(STATS_LAYOUT)/1_floorplan.def
	$(STATS_MAKE) handoff
	@touch $@

# Worst path of each class on the 1.1 block, the classes of release 1.1 added
.PHONY: stats-report-paths
stats-report-paths: $(STATS_LAYOUT)/final.gds
	$(STATS_MAKE) report-paths PATHS_DIR=$(STATS)/paths PATHS_CLASSES=eco/stats_paths.tcl

check-scan-stats: $(STATS_LAYOUT)/final.def
	@$(call scan_shift,$(STATS_LAYOUT)/final.v,$(STATS_LAYOUT)/scan_chains.txt,$(STATS)/scan_shift)

# The signal layers of the routing are sign-off's to judge, so the check reads the ECO database without its wires.
check-floorplan-stats: $(STATS_LAYOUT)/final.def scripts/placed_view.py
	$(PYTHON) scripts/placed_view.py $(STATS_LAYOUT)/7_eco.def $(STATS_LAYOUT)/7_eco_placed.def
	$(PYTHON) scripts/check_floorplan.py --settings flow/settings.tcl \
	    --floorplan $(LAYOUT)/1_floorplan.def --placed $(STATS_LAYOUT)/7_eco_placed.def \
	    --chains $(STATS_LAYOUT)/scan_chains.txt --limits signoff/huaraz_sch.limits.toml

stats-checks: stats-handoff
	$(STATS_MAKE) check-clocks clock-trunk check-reset-x check-power check-targets check-handoff-sdc \
	    check-handoff-liberty; own=$$?; \
	$(MAKE) -k check-scan-stats check-floorplan-stats; test $$own -eq 0 -a $$? -eq 0

# SIGNOFF_STATS_ARGS=--record renews the change's rows of runs/signoff.csv.
SIGNOFF_STATS_ARGS ?=
signoff-stats: stats-handoff
	@mkdir -p build/signoff
	@signoff run signoff/huaraz_sch_stats.toml -j 4 $(SIGNOFF_STATS_ARGS) | tee build/signoff/huaraz_sch_stats.log; \
	    verdict=$${PIPESTATUS[0]}; $(MAKE) stats-checks; own=$$?; \
	    echo "release 1.1 sign-off exit $$verdict, own checks exit $$own"; test $$verdict -eq 0 -a $$own -eq 0

# Unit testbench of the counter unit, on the patched copy, in make bench-units and its self-test
STATS_UNIT_DIR := $(STATS)/units
stats_unit_list = printf '%s\n' $(1)/huaraz_pkg.sv $(1)/huaraz_chq_stats.sv $(BENCH_MODELS) \
    $(STATS)/tb/units/unit_tb_pkg.sv $(STATS)/tb/units/chq_stats_tb.sv > $(2)

.PHONY: bench-units-stats bench-units-stats-selftest
bench-units: bench-units-stats
bench-units-selftest: bench-units-stats-selftest

bench-units-stats: $(STATS_DESIGN) bench-lists
	@mkdir -p $(STATS_UNIT_DIR)
	@$(call stats_unit_list,$(STATS)/rtl,$(STATS_UNIT_DIR)/chq_stats.f)
	@log=$(STATS_UNIT_DIR)/chq_stats.log; \
	$(call sim_run,$(STATS_UNIT_DIR)/chq_stats.f,chq_stats_tb,$$log,+seed=$(UNIT_SEED) +period_ns=$$(cat $(BENCH_DIR)/period.txt)); \
	if $(call unit_passed,$$log); then echo "chq_stats (release 1.1) PASS"; else echo "chq_stats (release 1.1) FAIL"; tail -20 $$log; exit 1; fi

# Each case patches a copy of the release 1.1 RTL and must fail with the lines of its expect file
bench-units-stats-selftest: $(STATS_DESIGN) bench-lists
	@for case in tests/cases/stats_unit_chq_stats_*; do \
	    folder=$(STATS_UNIT_DIR)/selftest/$${case#tests/cases/}; \
	    rm -rf $$folder; mkdir -p $$folder; cp -r $(STATS)/rtl $$folder/; \
	    patch -s -p1 -d $$folder < $$case/rtl.patch || { echo "$$case: the patch does not apply"; exit 1; }; \
	    $(call stats_unit_list,$$folder/rtl,$$folder/files.f); \
	    log=$$folder/check.log; \
	    $(call sim_run,$$folder/files.f,chq_stats_tb,$$log,+seed=$(UNIT_SEED) +period_ns=$$(cat $(BENCH_DIR)/period.txt)); \
	    if $(call unit_passed,$$log); then echo "$$case: passed, but must fail"; exit 1; fi; \
	    $(call expect_lines,$$case,$$log); \
	    echo "$$case: chq_stats fails as expected: $$(grep -m1 -E -f $$case/expect $$log)"; \
	done
