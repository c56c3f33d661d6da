# Tool commands; the Makefile speaks only of these variables

SYNTH ?= gatesyn
PNR ?= laypnr
SIM ?= poppy
EQUIV ?= eqcheck

# synthesis of one level by tools/synth.tcl, from the SYNTH_* variables
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_RUN = $(SYNTH) $(SYNTH_SCRIPT)
SYNTH_EFFORT ?= medium
SYNTH_CACHE ?= build/synth_cache

# one layout stage: $(PNR_RUN) SCRIPT
PNR_RUN = $(PNR) -exit -no_init -no_splash -threads $(THREADS)

# layout hooks sourced by flow/lib through PNR_HOOKS
PNR_HOOKS := tools/hooks

export SYNTH_EFFORT SYNTH_CACHE PNR_HOOKS

# flat timing of a hierarchy: $(TIMER_RUN) SCRIPT, one session a mode and
# corner, linked against the cells' abstracts as well as their Liberty
TIMER_RUN = $(PNR) -exit -no_init -no_splash -threads
TIMER_LEFS = $(TECH_LEF) $(CELL_LEFS)
