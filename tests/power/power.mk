# Power analysis of release 1.3, and release 2.0 against it

PYTHON ?= python3
PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
THREADS := 4
SEED ?= 1

include tools/tools.mk

# macros as sign-off runs the testbench: its wrappers around the kit's cores
KIT_MODELS := -v $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
  -v $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  -v $(KIT)/sg13g2_io/verilog/sg13g2_io.v \
  -v $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  -v $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

LINE := release-1
SOURCE := $(LINE)/build/release-1.3/src
DUTY_DIR := build/power
RELEASE_RTL = $(addprefix $(LINE)/,$(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(SOURCE)/../design.json"))["files"]))'))
BENCH := $(SOURCE)/tb/sram_models.sv $(SOURCE)/tb/spi_host.sv $(SOURCE)/tb/link_source.sv $(SOURCE)/tb/pa_adc_model.sv $(SOURCE)/tb/argentite_tb.sv
HARNESS := tests/power/duty_counter.sv tests/power/duty_tb.sv

.PHONY: duty duty-checks test-duty breakdown test-breakdown release-source breakdown-2 compare

release-source:
	@$(MAKE) -C $(LINE) --no-print-directory release-1.3-src

$(DUTY_DIR)/files.f: release-source
	@mkdir -p $(DUTY_DIR)
	@printf '%s\n' $(RELEASE_RTL) $(KIT_MODELS) $(BENCH) $(HARNESS) > $@

# the bench opens its vectors from the project root
duty: $(DUTY_DIR)/files.f
	@echo "duty: workload on release 1.3's RTL, seed $(SEED)"
	@$(call SIM_RUN,$<,duty_tb,-DFUNCTIONAL --seed $(SEED) +test=workload +period_ns=10) > $(DUTY_DIR)/workload.log 2>&1; \
	  status=$$?; grep -E '^(BENCH|FIGURE)' $(DUTY_DIR)/workload.log; test $$status -eq 0
	@$(PYTHON) scripts/power_duty.py $(DUTY_DIR)/workload.log --out $(DUTY_DIR)/duty.tsv

# The workload runs no BIST, capture readback or host table access, so the
# enables' other terms are held to the bench's own tests of them.
ENABLE_TESTS := bist capture update collisions

duty-checks: $(DUTY_DIR)/files.f
	@for test in $(ENABLE_TESTS); do \
	  echo "duty: enables on test=$$test"; \
	  $(call SIM_RUN,$<,duty_tb,-DFUNCTIONAL --seed $(SEED) +test=$$test +period_ns=10) > $(DUTY_DIR)/$$test.log 2>&1; \
	  $(PYTHON) scripts/power_duty.py $(DUTY_DIR)/$$test.log --out $(DUTY_DIR)/$$test.tsv > $(DUTY_DIR)/$$test.verdict; \
	  status=$$?; tail -n 2 $(DUTY_DIR)/$$test.verdict; test $$status -eq 0 || exit 1; \
	done

# each bad case leaves one term out of an enable
BAD_CASES := drop_clear drop_ctrl_bist

test-duty: $(DUTY_DIR)/files.f
	@for case in $(BAD_CASES); do \
	  echo "duty: bad case tests/cases/power/$$case.args"; \
	  $(call SIM_RUN,$<,duty_tb,-DFUNCTIONAL --seed $(SEED) +period_ns=10 $$(cat tests/cases/power/$$case.args)) \
	    > $(DUTY_DIR)/$$case.log 2>&1; \
	  $(PYTHON) scripts/power_duty.py $(DUTY_DIR)/$$case.log --out $(DUTY_DIR)/$$case.tsv > $(DUTY_DIR)/$$case.verdict 2>&1; \
	  status=$$?; tail -n 2 $(DUTY_DIR)/$$case.verdict; \
	  if [ $$status -eq 0 ]; then \
	    echo "duty: $$case passed, FAIL"; exit 1; \
	  else echo "duty: $$case failed as it must, PASS"; fi; \
	done

# release 1.3's sign-off power run and final layout, as make signoff-1 leaves them
POWER_RUN ?= $(LINE)/build/signoff/argentite-1.3
FINAL_DIR ?= $(LINE)/build/release-1.3/flow/final
TYPICAL_LIBS := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(KIT)/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib

breakdown: duty
	@$(PYTHON) scripts/power_breakdown.py --run $(POWER_RUN) --netlist $(FINAL_DIR)/argentite_chip.v \
	  --def $(FINAL_DIR)/argentite_chip.def --liberty $(TYPICAL_LIBS) --duty $(DUTY_DIR)/duty.tsv \
	  --out $(DUTY_DIR)/breakdown

# the breakdown must stop on a table line it cannot read
BAD_RUN := $(DUTY_DIR)/bad_run

test-breakdown:
	@rm -rf $(BAD_RUN) && mkdir -p $(BAD_RUN)/power $(BAD_RUN)/activity
	@cp $(POWER_RUN)/report.json $(BAD_RUN)/
	@cp $(POWER_RUN)/power/clocks.log $(BAD_RUN)/power/
	@ln -s $(abspath $(POWER_RUN))/activity/activity.tcl $(BAD_RUN)/activity/activity.tcl
	@sed '1000s/\t[^\t]*$$//' $(POWER_RUN)/power/instances.tsv > $(BAD_RUN)/power/instances.tsv
	@echo "breakdown: bad case, line 1000 of instances.tsv cut short"
	@if $(PYTHON) scripts/power_breakdown.py --run $(BAD_RUN) --netlist $(FINAL_DIR)/argentite_chip.v \
	  --def $(FINAL_DIR)/argentite_chip.def --liberty $(TYPICAL_LIBS) --out $(BAD_RUN)/out > $(BAD_RUN)/log 2>&1; then \
	  tail -n 3 $(BAD_RUN)/log; echo "breakdown: a cut line passed, FAIL"; exit 1; \
	else tail -n 1 $(BAD_RUN)/log; echo "breakdown: a cut line failed as it must, PASS"; fi

# Release 2.0's layout, by the same breakdown and with release 1.3's
# duties for the group kinds, against release 1.3's, measure by measure
POWER_RUN_2 ?= build/signoff/argentite
FINAL_DIR_2 ?= build/flow/final
COMPARE_DIR ?= build/power-2

breakdown-2: duty
	@$(PYTHON) scripts/power_breakdown.py --run $(POWER_RUN_2) --netlist $(FINAL_DIR_2)/argentite_chip.v \
	  --def $(FINAL_DIR_2)/argentite_chip.def --liberty $(TYPICAL_LIBS) --duty $(DUTY_DIR)/duty.tsv \
	  --out $(COMPARE_DIR)/breakdown

compare: breakdown breakdown-2
	@$(PYTHON) scripts/power_compare.py $(DUTY_DIR)/breakdown $(COMPARE_DIR)/breakdown --out $(COMPARE_DIR)/compare

