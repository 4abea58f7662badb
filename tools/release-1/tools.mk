# Tool commands

GATESYN ?= gatesyn
LAYPNR ?= laypnr
POPPY ?= poppy
EQCHECK ?= eqcheck
THREADS ?= 8

# synthesis: run the script with the variables that the Makefile exports
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_RUN = $(GATESYN) $(SYNTH_SCRIPT)

# reference for the equivalence check, written from the RTL
# $(1): output file, $(2): ports to leave out, $(3): sources
EQ_REFERENCE = $(GATESYN) ref --top $(TOP) $(foreach lib,$(SYNTH_LIBS),--lib $(lib)) \
  --all-boxes --threads $(THREADS) -o $(1) $(foreach port,$(2),--remove-port $(port)) $(3)
EQ_RUN = $(EQCHECK) --config
EQ_JOB := tools/eqcheck_job.py
EQ_NETLIST := tools/eqcheck_netlist.py

# layout: procedures for the router's own steps, read by flow/setup.tcl
PNR_HOOKS := tools/pnr_hooks.tcl
export PNR_HOOKS

# layout: one Tcl stage of OpenROAD commands
# $(1): stage script, $(2): log file
PNR_RUN = $(LAYPNR) -no_init -no_splash -threads $(THREADS) -exit -log $(2) $(1)
# the same at a pinned thread count, $(1), for the ECO's stages
PNR_RUN_AT = $(LAYPNR) -no_init -no_splash -threads $(1) -exit -log $(3) $(2)
# the same for the project's test scripts, which add the log and script
PNR_COMMAND := $(LAYPNR) -no_init -no_splash -exit
export PNR_COMMAND

# simulator: four-state run of a file list
# $(1): file list, $(2): top module, $(3): further words (seed, plusargs)
SIM_RUN = $(POPPY) sim -f $(1) --top $(2) --threads $(THREADS) $(3)
# two-state run from random start values of one module
# $(1): file list, $(2): top, $(3): module to start at random, $(4): seed
SIM_RUN_RANDOM = $(POPPY) sim -f $(1) --top $(2) --threads $(THREADS) \
  --two-state=random:$(4) --two-state-module $(3)
# netlist run with the kit's cell models and no delays
SIM_NETLIST_FLAGS := -nospecify
