# Power-up runs: commands of the two simulators, read by tests/powerup/powerup.mk

ifndef SIM_RUN_RANDOM
include tools/tools.mk
endif
VERILATOR ?= verilator
POWERUP_THREADS ?= 4

# event-driven: the chip starts from two-state random values
# $(1): file list, $(2): seed, $(3): plusargs
POWERUP_EVENT_RUN = $(call SIM_RUN_RANDOM,$(1),argentite_tb,argentite_chip,$(2)) -DFUNCTIONAL $(3)

# Verilator as sign-off builds the bench, with random start values of
# every variable, design and bench, drawn at run time
# $(1): file list, $(2): build folder
POWERUP_VERILATOR_BUILD = $(VERILATOR) --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL --x-initial unique --x-assign unique \
  -j $(POWERUP_THREADS) -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" --top-module argentite_tb -o bench \
  --Mdir $(2) -f $(1)
# $(1): build folder, $(2): seed, $(3): plusargs
POWERUP_VERILATOR_RUN = $(1)/bench +verilator+rand+reset+2 +verilator+seed+$(2) $(3)
