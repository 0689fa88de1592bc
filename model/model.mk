# Protocol models: make model, make model-selftest

MODEL_BUILD   ?= build/model
MODEL_THREADS ?= 8
MODEL_TIMEOUT ?= 300
MODEL_CC      ?= cc
MODEL_CFLAGS  ?= -std=c11 -O2 -mcx16
MODEL_NAMES   := message_level open_row_pipeline
MODEL_RUMUR   := rumur --deadlock-detection stuck
PYTHON        ?= python3

# Each broken variant: model, value of BROKEN, text that its counterexample must name
MODEL_BROKEN := \
    message_level:1:held.by.exactly.one \
    message_level:2:held.by.exactly.one \
    message_level:3:response.from.before.the.hclk.reset \
    message_level:4:kernel.grant.without.a.token \
    message_level:5:response.from.before.the.hclk.reset \
    open_row_pipeline:1:no.false.hit \
    open_row_pipeline:2:no.false.hit \
    open_row_pipeline:3:no.false.hit \
    open_row_pipeline:4:same-source.same-row.order

.PHONY: model model-selftest model-tool
.PRECIOUS: $(MODEL_BUILD)/%.c

model-tool:
	@command -v rumur > /dev/null 2>&1 || { echo "model: rumur not found; install the rumur package" >&2; exit 1; }

$(MODEL_BUILD)/%.c: model/%.m | model-tool
	@mkdir -p $(@D)
	$(MODEL_RUMUR) --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_BUILD)/%.bin: $(MODEL_BUILD)/%.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

# A run passes only on a clean exit that reports no error; a time-out fails.
model: $(MODEL_NAMES:%=$(MODEL_BUILD)/%.bin)
	@for name in $(MODEL_NAMES); do \
	    log=$(MODEL_BUILD)/$$name.log; \
	    echo "model: $$name, $$(date -u '+%Y-%m-%d %H:%M UTC')" > $$log; \
	    start=$$(date +%s); \
	    timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$$name.bin >> $$log 2>&1; status=$$?; \
	    echo "model: $$name took $$(( $$(date +%s) - start )) s, exit $$status" >> $$log; \
	    grep -A2 '^State Space Explored' $$log | tail -1; \
	    tail -1 $$log; \
	    if [ $$status -ne 0 ] || ! grep -q 'No error found' $$log; then \
	        echo "model: $$name FAILED, see $$log" >&2; exit 1; \
	    fi; \
	done

# Every broken variant must give its own counterexample. They run on one
# thread so that the trace is the shortest one.
model-selftest: model-tool
	@mkdir -p $(MODEL_BUILD)/selftest
	@for case in $(MODEL_BROKEN); do \
	    name=$${case%%:*}; rest=$${case#*:}; value=$${rest%%:*}; expect=$${rest#*:}; \
	    base=$(MODEL_BUILD)/selftest/$${name}_broken$$value; \
	    sed "s/^  BROKEN: 0;/  BROKEN: $$value;/" model/$$name.m > $$base.m; \
	    grep -q "^  BROKEN: $$value;" $$base.m || { echo "model-selftest: $$base.m has no BROKEN constant" >&2; exit 1; }; \
	    $(MODEL_RUMUR) --threads 1 --output $$base.c $$base.m > $$base.gen.log 2>&1 \
	        || { echo "model-selftest: $$base.m does not generate" >&2; exit 1; }; \
	    $(MODEL_CC) $(MODEL_CFLAGS) -o $$base.bin $$base.c -lpthread \
	        || { echo "model-selftest: $$base.c does not compile" >&2; exit 1; }; \
	    timeout $(MODEL_TIMEOUT) $$base.bin > $$base.log 2>&1; status=$$?; \
	    if [ $$status -eq 1 ] && grep -A3 'error trace for the error' $$base.log | grep -q "$$expect"; then \
	        echo "model-selftest: $$name BROKEN=$$value fails as expected, $$(( $$(grep -c "fired\." $$base.log) - 1 )) steps after reset"; \
	    else \
	        echo "model-selftest: $$name BROKEN=$$value exit $$status, expected a counterexample naming '$$expect'" >&2; exit 1; \
	    fi; \
	done
	$(PYTHON) model/huaraz_sch_model.py --selftest
