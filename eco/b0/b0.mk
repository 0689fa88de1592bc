# Grade 8000 revision B0: A1's function with leaf clock gates on chosen register banks, on a new base layout
# The patches go onto copies under build/b0 after those of A1. The grade's rules and flow scripts build the copy in
# its own folders, with eco/b0/settings.tcl over the grade's settings.

B0          := build/b0
B0_LAYOUT   := $(B0)/layout
B0_DESIGN   := $(B0)/design.json
B0_SYNTH    := $(B0)/synth
B0_NETLIST  := $(B0_SYNTH)/$(TOP).v
B0_PATCHES  := $(A1_PATCHES) eco/b0/rtl.patch $(wildcard eco/b0/tb.patch)
B0_RUNS     := eco/b0/bench_runs.txt
B0_UNITS    := $(STATS_UNITS) huaraz_leaf_gate.sv
B0_STEPS    := $(GRADE_STEPS) eco/b0/settings.tcl

B0_ENV = MCLK_PERIOD=$(GRADE_PERIOD_PS) SCAN_EN_TIMED=$(GRADE_SCAN_EN) SYNTH_LEAK_PRICE=$(GRADE_LEAK_PRICE) SRAM_CHECK_DERATE=1 \
    GRADE_SETTINGS=eco/b0/settings.tcl

B0_MAKE = $(B0_ENV) $(MAKE) LAYOUT=$(B0_LAYOUT) DESIGN_JSON=$(B0_DESIGN) SYNTH_DIR=$(B0_SYNTH) \
    SYNTH_SCRIPT=tools/synth_8000.tcl NETLIST=$(B0_NETLIST) \
    GRADE_INPUTS="grade/settings.tcl grade/grade.mk eco/b0/b0.mk $(B0_STEPS)" \
    HANDOFF=$(B0)/handoff HANDOFF_WORK=$(B0)/handoff_work SCAN_DIR=$(B0)/scan_shift BENCH_DIR=$(B0)/bench \
    RESET_X_DIR=$(B0)/reset_x POWER_DIR=$(B0)/power TARGETS_DIR=$(B0)/targets EQ_DIR=$(B0)/equivalence

.PHONY: b0 b0-copy b0-synth b0-place b0-cts b0-bench

b0-copy: $(B0_DESIGN)

# Patched copies
$(B0)/copy.md5: FORCE
	$(call update_stamp,$@,$(wildcard rtl/*.sv rtl/macros/*.v tb/*.sv tb/units/*) $(B0_PATCHES) $(B0_RUNS) eco/b0/b0.mk,)

$(B0_DESIGN): $(B0)/copy.md5 design.json scripts/stats_design.py
	@rm -rf $(B0)/rtl $(B0)/tb
	@cp -r rtl tb $(B0)/
	@for patch in $(B0_PATCHES); do patch -s -p1 -d $(B0) < $$patch || exit 1; done
	@$(PYTHON) scripts/stats_design.py --design design.json --copy $(B0) --units $(B0_UNITS) \
	    --runs $(B0_RUNS) --period mclk=$(GRADE_PERIOD_NS) --plusarg +period_ns=$(GRADE_PERIOD_NS) -o $@
	@echo 'revision B0 copy: $(B0)'

b0-synth: $(B0_DESIGN)
	@$(B0_MAKE) synth

b0-place: $(B0_DESIGN)
	@$(B0_MAKE) place

b0-cts: $(B0_DESIGN)
	@$(B0_MAKE) cts

b0: $(B0_DESIGN)
	@$(B0_MAKE) gds

# Every bench run on the B0 RTL
b0-bench: $(B0_DESIGN)
	@$(B0_MAKE) bench

# The power check on B0's latest stage, with its idle ratio: placement parasitics until the block is routed
B0_POWER_STAGE ?= $(if $(wildcard $(B0_LAYOUT)/final.odb),final,4_place)
.PHONY: b0-power
b0-power: $(B0_DESIGN)
	@$(B0_MAKE) POWER_STAGE=$(B0_POWER_STAGE) POWER_PLUSARGS=+period_ns=$(GRADE_PERIOD_NS) check-power

include eco/b0/measure.mk

# Equivalence with the patched RTL: the synthesized netlist, and the routed one as the release asks
.PHONY: b0-equivalence b0-equivalence-synthesis
b0-equivalence-synthesis: $(B0_DESIGN)
	@$(B0_MAKE) equivalence EQ_DIR=$(B0)/equivalence_synthesis

b0-equivalence: $(B0_DESIGN)
	@$(B0_MAKE) equivalence EQ_NETLIST=$(B0_LAYOUT)/final.v

# Hand-off views, own checks and sign-off of B0
# The power split of the own check goes with the views, beside the spare list of the grade's rule.
.PHONY: b0-handoff b0-checks signoff-b0 b0-pictures

ifeq ($(LAYOUT),$(B0_LAYOUT))
$(HANDOFF)/$(TOP)_power.txt: $(LAYOUT)/final.def
	@mkdir -p $(POWER_DIR)
	@$(MAKE) POWER_STAGE=final POWER_PLUSARGS=+period_ns=$(GRADE_PERIOD_NS) check-power > $(POWER_DIR)/check.txt \
	    || { cat $(POWER_DIR)/check.txt; exit 1; }
	@mkdir -p $(HANDOFF)
	grep -vE '^make' $(POWER_DIR)/check.txt > $@
endif

b0-handoff: $(B0_DESIGN)
	@$(B0_MAKE) handoff $(B0)/handoff/$(TOP)_spares.txt $(B0)/handoff/$(TOP)_power.txt

# The grade's checks, and the scan shift once more on the routed netlist besides the placed one
b0-checks: $(B0_DESIGN)
	@$(B0_MAKE) -k CLOCK_STAGE=final POWER_STAGE=final TARGETS_STAGE=final \
	    POWER_PLUSARGS=+period_ns=$(GRADE_PERIOD_NS) $(GRADE_CHECKS); checks=$$?; \
	    $(B0_MAKE) check-scan SCAN_NETLIST=$(B0_LAYOUT)/final.v SCAN_DIR=$(B0)/scan_shift_routed; routed=$$?; \
	    echo "B0 own checks exit $$checks, routed scan shift exit $$routed"; test $$checks -eq 0 -a $$routed -eq 0

# SIGNOFF_B0_ARGS=--record renews B0's rows of runs/signoff.csv. The frozen slot is A1's final DEF.
SIGNOFF_B0_ARGS ?=
signoff-b0: b0-handoff
	@$(MAKE) grade-copy
	@$(MAKE) a1-eco
	@mkdir -p build/signoff
	@$(call signoff_and_checks,huaraz_sch_8000_b0,$(SIGNOFF_B0_ARGS),$(MAKE) b0-checks,revision B0 )

# Layout and clock pictures of the routed B0
b0-pictures: $(B0_DESIGN)
	@$(B0_MAKE) $(B0_LAYOUT)/final.png $(B0_LAYOUT)/final_clocks.png
	convert $(B0_LAYOUT)/final.png -resize 360x -colors 64 doc/layout_8000_b0.png
	convert $(B0_LAYOUT)/final_clocks.png -draw "$$(cat $(B0_LAYOUT)/final_clocks.mvg)" -colors 64 -strip \
	    doc/clock_tree_8000_b0.png
