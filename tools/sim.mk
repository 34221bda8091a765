# Simulator commands for the testbench runs (Poppy).

SIM := poppy
SIM_CACHE := $(BUILD)/bench/sim-cache

# $(call sim_run,FILE_LIST,TOP,SEED,EXTRA_OPTIONS,PLUSARGS)
sim_run = $(SIM) sim -f $(1) --top $(2) --seed $(3) --timescale 1ns/1ps --threads 1 --cache $(SIM_CACHE) $(4) $(5)

# random start state of the design under test, seeded
sim_random_start = --two-state=random:$(1) --two-state-module srr_top

# start state of all ones in the design under test
sim_ones_start = --two-state=1 --two-state-module srr_top

# lines that the simulator itself prints, left out when a log is judged
SIM_LOG_NOTE := ^poppy: 
