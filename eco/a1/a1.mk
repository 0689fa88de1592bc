# Grade 8000 revision A1: two reset values, as a metal-only change on the finished grade (revision A0)
# The patches go onto copies under build/a1 after those of the grade. The copy is synthesized by the grade's script
# only as the reference for equivalence; the layout is A0's final database with spare cells rewired.

A1          := build/a1
A1_LAYOUT   := $(A1)/layout
A1_DESIGN   := $(A1)/design.json
A1_SYNTH    := $(A1)/synth
A1_NETLIST  := $(A1_SYNTH)/$(TOP).v
A1_PATCHES  := $(GRADE_PATCHES) eco/a1/rtl.patch eco/a1/tb.patch
A1_RUNS     := eco/a1/bench_runs.txt
A1_START    := $(GRADE_LAYOUT)/final.odb
A1_CHANGES  := $(A1)/changes.tcl
A1_TOP_LAYER := M4

A1_MAKE = $(GRADE_ENV) $(MAKE) LAYOUT=$(A1_LAYOUT) DESIGN_JSON=$(A1_DESIGN) SYNTH_DIR=$(A1_SYNTH) \
    SYNTH_SCRIPT=tools/synth_8000.tcl NETLIST=$(A1_NETLIST) GRADE_INPUTS="grade/settings.tcl grade/grade.mk $(GRADE_STEPS)" \
    HANDOFF=$(A1)/handoff HANDOFF_WORK=$(A1)/handoff_work SCAN_DIR=$(A1)/scan_shift BENCH_DIR=$(A1)/bench \
    RESET_X_DIR=$(A1)/reset_x POWER_DIR=$(A1)/power TARGETS_DIR=$(A1)/targets EQ_DIR=$(A1)/equivalence \
    SCAN_NETLIST=$(A1_LAYOUT)/final.v

.PHONY: a1 a1-copy a1-synth a1-eco

a1: $(A1_DESIGN)
	@$(MAKE) grade
	@$(A1_MAKE) $(A1_LAYOUT)/final.gds
a1-copy: $(A1_DESIGN)
a1-eco: $(A1_DESIGN)
	@$(GRADE_MAKE) $(GRADE_LAYOUT)/final.def
	@$(A1_MAKE) $(A1_LAYOUT)/final.def

# Patched copies
$(A1)/copy.md5: FORCE
	$(call update_stamp,$@,$(wildcard rtl/*.sv rtl/macros/*.v tb/*.sv tb/units/*) $(A1_PATCHES) $(A1_RUNS) eco/a1/a1.mk,)

$(A1_DESIGN): $(A1)/copy.md5 design.json scripts/stats_design.py
	@rm -rf $(A1)/rtl $(A1)/tb
	@cp -r rtl tb $(A1)/
	@for patch in $(A1_PATCHES); do patch -s -p1 -d $(A1) < $$patch || exit 1; done
	@$(PYTHON) scripts/stats_design.py --design design.json --copy $(A1) --units $(STATS_UNITS) \
	    --runs $(A1_RUNS) --period mclk=$(GRADE_PERIOD_NS) --plusarg +period_ns=$(GRADE_PERIOD_NS) -o $@
	@echo 'revision A1 copy: $(A1)'

# Reference synthesis, for equivalence only
a1-synth: $(A1_DESIGN)
	@$(A1_MAKE) synth

# Every bench run on the A1 RTL
.PHONY: a1-bench
a1-bench: $(A1_DESIGN)
	@$(A1_MAKE) bench

# The ECO stage, in the sub-make whose layout folder is A1's
# A0's floorplan, placement and scan chains are copied in unchanged, for the own checks that read them.
ifeq ($(LAYOUT),$(A1_LAYOUT))
$(A1_CHANGES): $(GRADE_LAYOUT)/final.v $(A1_NETLIST) flow/a1_changes.py flow/stats_changes.py
	$(PYTHON) flow/a1_changes.py --routed $(GRADE_LAYOUT)/final.v --reference $(A1_NETLIST) \
	    --liberty $(A1_SYNTH)/liberty.txt -o $@

$(A1_LAYOUT)/a1_eco.inputs: $(A1_START) $(A1_CHANGES) $(SETTINGS) flow/a1_eco.tcl eco/a1/a1.mk $(FUNC_SDC) $(SHIFT_SDC) \
    tools/layout.mk

$(A1_LAYOUT)/final.def: $(A1_LAYOUT)/a1_eco.inputs
	@rm -f $(A1_LAYOUT)/a1_summary.txt
	A1_START=$(A1_START) A1_CHANGES=$(A1_CHANGES) A1_TOP_LAYER=$(A1_TOP_LAYER) \
	    $(call run_layout,flow/a1_eco.tcl,$(A1_LAYOUT)/logs/a1_eco.log)
	cp $(GRADE_LAYOUT)/final_views.txt $(A1_LAYOUT)/final_views.txt
	@cat $(A1_LAYOUT)/a1_summary.txt

$(A1_LAYOUT)/final.odb $(A1_LAYOUT)/final.v $(A1_LAYOUT)/a1_change_list.txt: $(A1_LAYOUT)/final.def
	@test -s $@ || { echo "$@ is missing after the ECO stage"; exit 1; }

A1_KEPT := $(addprefix $(A1_LAYOUT)/,1_floorplan.def 4_place.odb 4_place.def 4_place.v scan_chains.txt)
$(A1_KEPT): $(A1_LAYOUT)/%: $(GRADE_LAYOUT)/%
	@mkdir -p $(@D)
	cp $< $@

# Some checks read these files without naming them, so they come with the final views.
$(A1_LAYOUT)/final.def: | $(A1_KEPT)

# The ECO's change list, beside the spare list of the grade's rule
$(HANDOFF)/$(TOP)_a1_changes.txt: $(A1_LAYOUT)/a1_change_list.txt
	@mkdir -p $(HANDOFF)
	cp $< $@
endif

# Hand-off views, own checks and sign-off of A1
.PHONY: a1-handoff a1-checks signoff-a1 a1-equivalence

a1-handoff: $(A1_DESIGN)
	@$(MAKE) grade
	@$(A1_MAKE) handoff $(A1)/handoff/$(TOP)_spares.txt $(A1)/handoff/$(TOP)_a1_changes.txt

a1-checks: $(A1_DESIGN)
	@$(A1_MAKE) -k CLOCK_STAGE=final POWER_STAGE=final TARGETS_STAGE=final \
	    POWER_PLUSARGS=+period_ns=$(GRADE_PERIOD_NS) $(GRADE_CHECKS)

# Equivalence of the routed A1 netlist with the patched RTL, in two proofs: the reference synthesis against the
# RTL, then the routed netlist against that synthesis. The routed netlist is A0's synthesis with spares rewired, and
# straight against the RTL the checker found no pairing of its registers and gave no answer.
a1-equivalence: $(A1_DESIGN)
	@$(A1_MAKE) equivalence EQ_DIR=$(A1)/equivalence_synthesis
	@$(A1_MAKE) equivalence EQ_NETLIST=$(A1_LAYOUT)/final.v EQ_GOLDEN=$(A1_NETLIST)

# SIGNOFF_A1_ARGS=--record renews A1's rows of runs/signoff.csv.
SIGNOFF_A1_ARGS ?=
signoff-a1: a1-handoff
	@mkdir -p build/signoff
	@$(call signoff_and_checks,huaraz_sch_8000_a1,$(SIGNOFF_A1_ARGS),$(MAKE) a1-checks,revision A1 )
