# Gate-level runs of the testbench for the power check, in the simulator

POWER_SIM_THREADS ?= 8
POWER_PLUSARGS    ?=

# $(call power_sim,FILE LIST,RUN,FOLDER): one bench run in its wrapper, which dumps the block's nets to RUN.vcd.
# The compiled model is kept in FOLDER/cache, so the second run skips the build.
power_sim = $(SIM) sim -f $(1) --top power_top --timescale 1ns/1ps --threads $(POWER_SIM_THREADS) \
    --build-threads $(POWER_SIM_THREADS) --cache $(3)/cache -nospecify +test=$(2) +vcd=$(3)/$(2).vcd $(POWER_PLUSARGS) \
    > $(3)/$(2).log 2>&1 || echo "simulator exit status $$?" >> $(3)/$(2).log
