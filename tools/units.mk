# Unit testbench commands, read by tests/units/units.mk

VERILATOR ?= verilator
UNIT_THREADS ?= 4

# Verilator build of one bench, with assertions on and the kit's models
# as libraries, whose own warnings tests/units/kit.vlt silences
# $(1): top module, $(2): build folder, $(3): sources, $(4): kit models,
# $(5): parameters as NAME=VALUE
UNIT_BUILD = $(VERILATOR) --binary --timing --timescale 1ns/1ps --assert -Wno-ZERODLY -Wno-SPECIFYIGN \
  -DFUNCTIONAL -j $(UNIT_THREADS) -Itests/units tests/units/kit.vlt $(addprefix -v ,$(4)) \
  $(addprefix -G,$(5)) --top-module $(1) --Mdir $(2) -o sim $(3)

# $(1): build folder, $(2): plusargs
UNIT_RUN = $(1)/sim $(2)
