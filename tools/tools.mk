# Tools of the flow and the rules that call synthesis and equivalence

SYNTH ?= /usr/local/bin/gatesyn
PNR   ?= /usr/local/bin/laypnr
SIM   ?= /usr/local/bin/poppy
EQ    ?= /usr/local/bin/eqcheck

TOP         ?= huaraz_sch
DESIGN_JSON ?= design.json
RTL_FILES    = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON) 2>/dev/null)

# Checksum stamps
# A stamp is rewritten only when the checksums of its inputs change, so a stage reruns on new content and never on
# a new date alone. Arguments: stamp, files, further words (settings and tool versions).
define update_stamp
	@mkdir -p $(dir $(1))
	@test -n "$(strip $(2))"
	@{ md5sum $(2) && echo '$(3)'; } > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); echo "changed: $(1)"; fi
endef

.PHONY: FORCE synth equivalence
FORCE:

# Synthesis
SYNTH_DIR     ?= build/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v
SYNTH_SDC     ?= constraints/func.sdc
SYNTH_SCRIPT  ?= tools/synth.tcl

synth: $(SYNTH_NETLIST)

$(SYNTH_DIR)/inputs.md5: FORCE
	@test -f $(DESIGN_JSON) || { echo "$(DESIGN_JSON) is missing, so there is no RTL list"; exit 1; }
	$(call update_stamp,$@,$(DESIGN_JSON) $(RTL_FILES) $(sort tools/synth.tcl $(SYNTH_SCRIPT)) $(SYNTH_SDC),$(shell $(SYNTH) --version))

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.md5
	@printf '%s\n' $(RTL_FILES) > $(SYNTH_DIR)/rtl.f
	@echo 'synthesis: $(SYNTH_NETLIST)'
	@$(SYNTH) $(SYNTH_SCRIPT) $(SYNTH_DIR)/rtl.f $(SYNTH_SDC) $(SYNTH_DIR) > $(SYNTH_DIR)/synth.log 2>&1 \
	    || { rm -f $@; tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -E 'FLOW-040|PROOF-001' $(SYNTH_DIR)/synth.log
	@cat $(SYNTH_DIR)/cell_counts.txt

# Equivalence of the last netlist with the RTL
# The checker refuses paths through the link that build/ is, so it runs in the real folder with its inputs below.
# Scan outputs are taken off the reference and off a copy of the netlist, because the RTL ties them low and the
# stitched chains drive them. Two clocks need control_rule off, so glitches and crossings are left to other checks.
# Where the reference holds x (a read past the end of an array, say), golden_x turns to dont_care, so that any
# value of the netlist passes there; the findings file names each such place.
# EQ_GOLDEN names a netlist to compare with instead of the RTL, for a netlist that a metal change made from another.
EQ_NETLIST ?= $(SYNTH_NETLIST)
EQ_GOLDEN  ?=
EQ_DIR     ?= build/equivalence
EQ_GOLDEN_X ?= auto
EQ_WALL_S  ?= 3600
EQ_JOB     := $(EQ_DIR)/job.yaml
EQ_HERE    := $(patsubst build/%,%,$(EQ_DIR))

equivalence: $(EQ_DIR)/pass

# $(call scan_out_off,NETLIST,COPY): a copy of the netlist with the scan outputs turned into wires
scan_out_off = perl -0pe 's/(module\s+$(TOP)\s*\()(.*?)(\);)/$$1 . join(",", grep { !m{^\s*scan_out\s*$$} } split(m{,}, $$2)) . $$3/se;' \
    -e 's/^(\s*)output(\s[^;]*?\bscan_out\s*;)/$$1wire$$2/m' $(1) > $(2)

$(EQ_DIR)/inputs.md5: $(EQ_NETLIST) FORCE
	$(call update_stamp,$@,$(EQ_NETLIST) $(EQ_GOLDEN) $(DESIGN_JSON) $(RTL_FILES) $(SYNTH_DIR)/liberty.txt tools/tools.mk,$(shell $(EQ) --version) $(EQ_GOLDEN_X) $(EQ_WALL_S))

$(EQ_DIR)/pass: $(EQ_DIR)/inputs.md5
	@rm -f $@
	@echo 'reference: $(EQ_DIR)/reference.v'
	@$(SYNTH) ref --top $(TOP) $(addprefix --lib ,$(shell cat $(SYNTH_DIR)/liberty.txt)) --remove-port scan_out \
	    -o $(EQ_DIR)/reference.v --findings $(EQ_DIR)/reference.findings $(RTL_FILES) > $(EQ_DIR)/reference.log 2>&1 \
	    || { tail -20 $(EQ_DIR)/reference.log; exit 1; }
	@$(call scan_out_off,$(EQ_NETLIST),$(EQ_DIR)/netlist.v)
	@$(if $(EQ_GOLDEN),$(call scan_out_off,$(EQ_GOLDEN),$(EQ_DIR)/golden.v) && echo 'golden: $(EQ_GOLDEN)',:)
	@golden_x=$(EQ_GOLDEN_X); \
	if [ $$golden_x = auto ]; then \
	    golden_x=free; \
	    grep -qE '^(x|undriven|full_case|parallel_case) ' $(EQ_DIR)/reference.findings && golden_x=dont_care; \
	fi; \
	echo "golden_x: $$golden_x"; \
	{ echo "input_paths:"; \
	  echo "  - ['$(EQ_HERE)/$(if $(EQ_GOLDEN),golden.v,reference.v)', '$(EQ_HERE)/reference.v.boxes']"; \
	  echo "  - ['$(EQ_HERE)/netlist.v', '$(EQ_HERE)/reference.v.boxes']"; \
	  echo "verilog_design1_top: '$(TOP)'"; \
	  echo "verilog_design2_top: '$(TOP)'"; \
	  echo "liberty_files: [$$(sed "s/.*/'&'/" $(SYNTH_DIR)/liberty.txt | paste -sd,)]"; \
	  echo "mode: replace"; \
	  echo "golden_x: $$golden_x"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['mclk', 'hclk']"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['$(patsubst build/%,%,$(SYNTH_DIR))/stages']"; \
	  echo "threads: 8"; \
	  echo "budget_wall_s: $(EQ_WALL_S)"; \
	  echo "report_json: '$(EQ_HERE)/report.json'"; \
	  echo "log_file: '$(EQ_HERE)/eqcheck.log'"; } > $(EQ_JOB)
	@echo 'eqcheck: $(EQ_NETLIST)'
	@cd $$(readlink -f build) && $(EQ) --config $(EQ_HERE)/job.yaml > $(EQ_HERE)/eqcheck.out 2>&1; \
	    status=$$?; grep -h 'Verdict' $(EQ_HERE)/eqcheck.out; \
	    if [ $$status -ne 0 ]; then echo "eqcheck: exit $$status, not equivalent or no answer"; exit 1; fi
	@touch $@
