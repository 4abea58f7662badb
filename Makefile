# Argentite-EXC build

PDK_ROOT ?= /opt/pdk
export PDK_ROOT

YOSYS ?= yosys
STA ?= sta
OPENROAD ?= openroad
PYTHON ?= python3

BUILD := build/flow

.PHONY: all east-strip

all: east-strip

# RF DAC east strip timed alone
east-strip:
	OUT=$(CURDIR)/$(BUILD)/east_strip YOSYS=$(YOSYS) STA=$(STA) flow/east_strip/sweep.sh
	$(PYTHON) flow/east_strip/summary.py $(BUILD)/east_strip/window.txt
