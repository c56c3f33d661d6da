# The simulator Poppy

SIM_SEED ?= 1

# Four states from x, no cell timing
SIM_OPTIONS = --seed $(SIM_SEED) --threads $(THREADS) -nospecify

# $(call sim_files,LIST,CELLS,FILES)
sim_files = mkdir -p $(dir $(1)); { echo "-v $(2)"; printf '%s\n' $(3); } > $(1)

# $(call sim_run,LIST,TOP,LOG)
sim_run = $(SIM) sim -f $(1) --top $(2) $(SIM_OPTIONS) > $(3) 2>&1

# $(call sim_run_bounded,LIST,TOP,LOG,SECONDS,PLUSARGS) as sim_run, with
# plusargs, builds held to THREADS, and the run ended after SECONDS of wall time
sim_run_bounded = timeout --kill-after=30 $(4) $(SIM) sim -f $(1) --top $(2) $(SIM_OPTIONS) \
  --build-threads $(THREADS) $(5) > $(3) 2>&1
