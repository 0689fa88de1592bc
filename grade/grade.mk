# Grade 8000: the function of release 1.1 with mclk at 1.0 GHz, laid out afresh in the outline of release 1.1
# The patches go onto copies under build/g8000, and the 1.0 rules and flow scripts build the copy in its own folders,
# with the settings below and those of grade/settings.tcl.

GRADE          := build/g8000
GRADE_LAYOUT   := $(GRADE)/layout
GRADE_DESIGN   := $(GRADE)/design.json
GRADE_SYNTH    := $(GRADE)/synth
GRADE_NETLIST  := $(GRADE_SYNTH)/$(TOP).v

# Grade settings
# The clock in ps, for the constraints, and in ns, for the design description and the testbench. SLVT is priced
# lower in synthesis than in 1.0 (0.2), and scan_en is timed in shift.
GRADE_PERIOD_PS  := 1000.0
GRADE_PERIOD_NS  := 1.0
GRADE_LEAK_PRICE := 0.04
GRADE_SCAN_EN    := 1
GRADE_STEPS      := flow/spares.tcl flow/root_holds.tcl
GRADE_PATCHES    := eco/rtl.patch eco/tb.patch $(wildcard grade/rtl.patch)

GRADE_ENV = MCLK_PERIOD=$(GRADE_PERIOD_PS) SCAN_EN_TIMED=$(GRADE_SCAN_EN) SYNTH_LEAK_PRICE=$(GRADE_LEAK_PRICE) \
    GRADE_SETTINGS=grade/settings.tcl

GRADE_MAKE = $(GRADE_ENV) $(MAKE) LAYOUT=$(GRADE_LAYOUT) DESIGN_JSON=$(GRADE_DESIGN) SYNTH_DIR=$(GRADE_SYNTH) \
    SYNTH_SCRIPT=tools/synth_8000.tcl NETLIST=$(GRADE_NETLIST) GRADE_INPUTS="grade/settings.tcl grade/grade.mk $(GRADE_STEPS)" \
    HANDOFF=$(GRADE)/handoff HANDOFF_WORK=$(GRADE)/handoff_work SCAN_DIR=$(GRADE)/scan_shift \
    RESET_X_DIR=$(GRADE)/reset_x POWER_DIR=$(GRADE)/power TARGETS_DIR=$(GRADE)/targets EQ_DIR=$(GRADE)/equivalence

.PHONY: grade grade-copy grade-synth grade-place grade-place-paths

grade-copy: $(GRADE_DESIGN)

# Patched copies
$(GRADE)/copy.md5: FORCE
	$(call update_stamp,$@,$(wildcard rtl/*.sv rtl/macros/*.v tb/*.sv tb/units/*) $(GRADE_PATCHES) grade/grade.mk,)

$(GRADE_DESIGN): $(GRADE)/copy.md5 design.json eco/bench_runs.txt scripts/stats_design.py
	@rm -rf $(GRADE)/rtl $(GRADE)/tb
	@cp -r rtl tb $(GRADE)/
	@for patch in $(GRADE_PATCHES); do patch -s -p1 -d $(GRADE) < $$patch || exit 1; done
	@$(PYTHON) scripts/stats_design.py --design design.json --copy $(GRADE) --units $(STATS_UNITS) \
	    --runs eco/bench_runs.txt --period mclk=$(GRADE_PERIOD_NS) --plusarg +period_ns=$(GRADE_PERIOD_NS) -o $@
	@echo 'grade 8000 copy: $(GRADE)'

grade-synth: $(GRADE_DESIGN)
	@$(GRADE_MAKE) synth

grade-place: $(GRADE_DESIGN)
	@$(GRADE_MAKE) place

grade: $(GRADE_DESIGN)
	@$(GRADE_MAKE) gds

# Worst path of each class at placement, SS, with ideal clocks, the classes of release 1.1 added
grade-place-paths: grade-place
	@$(GRADE_MAKE) PATHS_DIR=$(GRADE)/place_paths PATHS_STAGE=4_place PATHS_CLASSES=grade/paths.tcl \
	    $(GRADE)/place_paths/paths_by_class.txt

# Spare list
# Written beside the other hand-off views of the block in LAYOUT, for the grade's sub-make.
$(HANDOFF)/$(TOP)_spares.txt: $(LAYOUT)/final.def scripts/spare_list.py scripts/targets.py
	@mkdir -p $(HANDOFF)
	$(PYTHON) scripts/spare_list.py --def $< --netlist $(LAYOUT)/final.v --out $@

# Hand-off views, own checks and sign-off of the grade
.PHONY: grade-handoff grade-checks signoff-grade

GRADE_CHECKS := check-clocks clock-trunk check-scan check-reset-x check-power check-targets check-floorplan \
    check-handoff-sdc check-handoff-liberty

# From the project's own folders, make handoff writes the views of every release.
ifeq ($(LAYOUT),build/layout)
handoff: stats-handoff grade-handoff
endif

grade-handoff: $(GRADE_DESIGN)
	@$(GRADE_MAKE) handoff $(GRADE)/handoff/$(TOP)_spares.txt

grade-checks: $(GRADE_DESIGN)
	@$(GRADE_MAKE) -k CLOCK_STAGE=final POWER_STAGE=final TARGETS_STAGE=final \
	    POWER_PLUSARGS=+period_ns=$(GRADE_PERIOD_NS) $(GRADE_CHECKS)

# SIGNOFF_GRADE_ARGS=--record renews the grade's rows of runs/signoff.csv.
SIGNOFF_GRADE_ARGS ?=
# The frozen table starts from the routed 1.1 block, which the ECO stage writes beside its database.
signoff-grade: grade-handoff $(STATS_LAYOUT)/7_eco.odb
	@mkdir -p build/signoff
	@$(call signoff_and_checks,huaraz_sch_8000,$(SIGNOFF_GRADE_ARGS),$(MAKE) grade-checks,grade 8000 )

# Worst path of each class on the routed grade, the classes of release 1.1 added
.PHONY: grade-report-paths grade-pictures
grade-report-paths: $(GRADE_DESIGN)
	@$(GRADE_MAKE) report-paths PATHS_DIR=$(GRADE)/paths PATHS_CLASSES=grade/paths.tcl

# Layout and clock pictures of the routed grade, beside those of 1.0
grade-pictures: $(GRADE_DESIGN)
	@$(GRADE_MAKE) $(GRADE_LAYOUT)/final.png $(GRADE_LAYOUT)/final_clocks.png
	convert $(GRADE_LAYOUT)/final.png -resize 360x -colors 64 doc/layout_8000.png
	convert $(GRADE_LAYOUT)/final_clocks.png -draw "$$(cat $(GRADE_LAYOUT)/final_clocks.mvg)" -colors 64 -strip \
	    doc/clock_tree_8000.png
