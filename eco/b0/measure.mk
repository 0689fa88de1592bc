# Revision B0: measurement of A1 as built, which chooses the register banks that get leaf clock gates, and the
# worst paths of B0 by class
# Included from eco/b0/b0.mk. Nothing here rebuilds A1 or the grade: the layout rules of A1's sub-make are held off
# with -o, so the power check and the timing query read A1's final files as they are.
#
#   make a1-power      the power check with its regions on A1's final database, into build/a1/power
#   make b0-measure    the bank table, build/b0/measure/banks.txt (needs make a1-power first)

B0_MEASURE   := build/b0/measure
A1_FINAL     := $(A1_LAYOUT)/final.def $(A1_LAYOUT)/final.odb $(A1_LAYOUT)/final.v
A1_HOLD      := $(foreach file,$(A1_FINAL) $(A1_LAYOUT)/a1_eco.inputs,-o $(file))
BANKS_SCRIPT := scripts/power/banks.py
BANK_COUNTER := scripts/power/bank_duty.sv
BANK_SLACK   := scripts/power/bank_slack.tcl

.PHONY: a1-power a1-power-selftest b0-measure b0-banks b0-bank-duty b0-bank-slack

# The check as A1's own checks run it (a1-checks), with the released workload run and plusargs
a1-power:
	@test -s $(A1_LAYOUT)/final.odb || { echo "$(A1_LAYOUT)/final.odb is missing: A1 is not built"; exit 1; }
	@$(A1_MAKE) $(A1_HOLD) POWER_STAGE=final POWER_PLUSARGS=+period_ns=$(GRADE_PERIOD_NS) check-power

a1-power-selftest:
	@$(A1_MAKE) $(A1_HOLD) check-power-selftest

# 1. Banks: registers of the five gated regions that share one load enable, from Yosys on A1's patched RTL, named as
#    in A1's routed netlist; also the flattened design for the duty run and the register list for the timing query
$(B0_MEASURE)/banks.json: $(BANKS_SCRIPT) $(A1_LAYOUT)/final.v
	@mkdir -p $(B0_MEASURE)
	$(PYTHON) $(BANKS_SCRIPT) find --design $(A1_DESIGN) --netlist $(A1_LAYOUT)/final.v --work $(B0_MEASURE) -o $@

# 2. Duty of each bank's enable in the workload window: the released workload run (its test and plusargs as in A1's
#    design.json) on the flattened design with a tap on each enable, in a wrapper beside the unchanged testbench
$(B0_MEASURE)/duty.txt: $(B0_MEASURE)/banks.json $(BANKS_SCRIPT) $(BANK_COUNTER)
	$(PYTHON) $(BANKS_SCRIPT) duty --design $(A1_DESIGN) --banks $< --work $(B0_MEASURE) --sim $(SIM) \
	    --wrapper $(BANK_COUNTER) --plusargs "+test=workload +period_ns=$(GRADE_PERIOD_NS)" -o $@

# 3. Worst setup slack at SS, func mode, at each bank register's D pin in A1's routed database, with port registers
#    and SRAM feeders
$(B0_MEASURE)/slack.txt: $(B0_MEASURE)/banks.json $(BANK_SLACK) scripts/clock_procs.tcl $(A1_LAYOUT)/final.odb
	$(GRADE_ENV) BANK_PINS=$(B0_MEASURE)/bank_pins.txt BANK_SLACK_OUT=$@.new POWER_DB=$(A1_LAYOUT)/final.odb \
	    $(call run_layout,$(BANK_SLACK),$(B0_MEASURE)/slack.log)
	@tail -1 $(B0_MEASURE)/slack.log
	mv $@.new $@

# 4. The table: width, duty, clock-pin share at full load, slack, and the choice by the plan's rules, with the
#    estimate; the power check's per-register figures come from make a1-power
$(B0_MEASURE)/banks.txt: $(B0_MEASURE)/banks.json $(B0_MEASURE)/duty.txt $(B0_MEASURE)/slack.txt $(BANKS_SCRIPT) \
    $(A1)/power/workload_cells.txt $(A1)/power/idle.json $(A1)/power/workload.json
	$(PYTHON) $(BANKS_SCRIPT) table --banks $< --duty $(B0_MEASURE)/duty.txt --slack $(B0_MEASURE)/slack.txt \
	    --cells $(A1)/power/workload_cells.txt --power $(A1)/power -o $@

b0-bank-duty: $(B0_MEASURE)/duty.txt
b0-bank-slack: $(B0_MEASURE)/slack.txt
b0-banks b0-measure: $(B0_MEASURE)/banks.txt
	@sed -n '/^# summary/,$$p' $<

# Enable paths of the open-row banks whose D-pin bound is under 100 ps, timed from the enable's own registers
B0_LOW_BANKS := chq0 16 chq0 17 chq0 18 chq0 19 chq0 22 chq0 27 chq0 28 chq1 19 chq1 21 chq1 24
.PHONY: b0-enable-slack
b0-enable-slack:
	$(GRADE_ENV) POWER_DB=$(A1_LAYOUT)/final.odb ENABLE_ENTRIES="$(B0_LOW_BANKS)" \
	    $(call run_layout,scripts/power/enable_slack.tcl,$(B0_MEASURE)/enable_slack.log)
	@grep -E 'entry|enable' $(B0_MEASURE)/enable_slack.log

# Worst path of each class, the leaf-gate enables among them, at placement (ideal clocks) and on the routed block
.PHONY: b0-place-paths b0-report-paths
b0-place-paths: $(B0_DESIGN)
	@$(B0_MAKE) PATHS_DIR=$(B0)/place_paths PATHS_STAGE=4_place PATHS_CLASSES=eco/b0/paths.tcl \
	    $(B0)/place_paths/paths_by_class.txt

b0-report-paths: $(B0_DESIGN)
	@$(B0_MAKE) report-paths PATHS_DIR=$(B0)/paths PATHS_CLASSES=eco/b0/paths.tcl
