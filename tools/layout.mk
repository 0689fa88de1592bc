# Place and route with laypnr, pictures with OpenROAD's own renderer
PNR         ?= laypnr
PNR_THREADS ?= 8
OPENROAD    ?= openroad

PNR_VERSION := $(shell $(PNR) -version 2>/dev/null)

export LAYOUT_THREADS := $(PNR_THREADS)
# The tool's own steps, which flow/helpers.tcl sources for every layout script
export LAYOUT_STEPS := tools/layout_steps.tcl

# $(call run_layout,SCRIPT,LOG) stops make on a failure; run_script only gives the exit status
run_script  = $(PNR) -exit $(1) > $(2) 2>&1
run_layout  = $(PNR) -exit $(1) > $(2) 2>&1 || { tail -40 $(2); exit 1; }

# laypnr writes no picture and OpenROAD can't read its .odb, so the picture starts from the DEF
run_picture = QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -no_splash -exit $(1) > $(2) 2>&1 || { tail -40 $(2); exit 1; }

# $(call check_placed,LOG): the placed-design check; a constraint that matches nothing fails it as well
check_placed = $(PNR) -exit flow/check_place.tcl > $(1) 2>&1 \
    && ! grep -E 'not found\.|does nothing' $(1) \
    || { grep -E 'FAIL:|not found\.|does nothing' $(1) | head -20; echo 'placed-design check failed'; false; }
