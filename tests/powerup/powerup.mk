# Power-up runs

# Every run of the bench reads all registers first after reset (power_on
# in tb/argentite_tb.sv). These runs start the chip from random values in
# both simulators, whose commands are in tools/powerup.mk.

include tools/powerup.mk

PYTHON ?= python3
TEST_BUILD ?= build/verify
POWERUP_DESIGN ?= design.json
POWERUP_DIR ?= $(TEST_BUILD)/powerup
POWERUP_SEEDS ?= 1 2 3 4 5 6
# the design file's run spi_edges, with its other plusargs (+revision)
POWERUP_RUN ?= $(shell $(PYTHON) -c 'import json; \
  print(next(entry for entry in json.load(open("$(POWERUP_DESIGN)"))["bench"]["plusargs"] \
    if "+test=spi_edges" in entry.split()))')
POWERUP_PERIOD := +period_ns=10
POWERUP_TIMEOUT ?= 600
POWERUP_KIT ?= $(or $(KIT),$(or $(PDK_ROOT),/opt/pdk)/ihp-sg13g2/libs.ref)

# the design's and bench's files, the kit cells the RTL instantiates, and
# the macros' models: the kit's cores in the bench's wrappers
POWERUP_FILES = $(shell $(PYTHON) -c 'import json; d = json.load(open("$(POWERUP_DESIGN)")); \
  print(" ".join(d["files"] + d["bench"]["files"]))')
POWERUP_MODELS = tests/powerup/cells.sv \
  $(POWERUP_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(POWERUP_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $(dir $(lastword $(POWERUP_FILES)))sram_models.sv

.PHONY: powerup test-powerup

powerup: THREADS = $(POWERUP_THREADS)

# One line per seed and simulator, PASS when the run exits 0 with BENCH
# PASS as its last verdict and no error; a build that fails fails every
# seed of its simulator. Exit 1 on any failure.
powerup:
	@mkdir -p $(POWERUP_DIR)
	@printf '%s\n' $(POWERUP_MODELS) $(POWERUP_FILES) > $(POWERUP_DIR)/files.f
	@for file in $$(cat $(POWERUP_DIR)/files.f); do test -s $$file || { echo "powerup: no $$file"; exit 1; }; done
	@echo "powerup: $(POWERUP_DESIGN), run $(POWERUP_RUN), seeds $(POWERUP_SEEDS), logs in $(POWERUP_DIR)"
	@passed=0; failed=0; \
	judge() { \
	  if [ $$1 = 0 ] && ! grep -qE 'BENCH FAIL|%Error|^ERROR' $$3 && [ "$$(grep '^BENCH' $$3 | tail -n 1)" = "BENCH PASS" ]; then \
	    echo "powerup: $$2: PASS"; passed=$$((passed + 1)); \
	  else \
	    grep -E 'check failed|%Error|^ERROR' $$3 | head -n 3 | sed 's/^/  /'; \
	    verdict=$$(grep '^BENCH' $$3 | tail -n 1); \
	    echo "powerup: $$2: FAIL (exit $$1, $${verdict:-no verdict}, $$3)"; failed=$$((failed + 1)); \
	  fi; \
	}; \
	for seed in $(POWERUP_SEEDS); do \
	  echo "powerup: event-driven, two-state random start, seed $$seed"; \
	  log=$(POWERUP_DIR)/event-seed$$seed.log; \
	  timeout $(POWERUP_TIMEOUT) $(call POWERUP_EVENT_RUN,$(POWERUP_DIR)/files.f,$$seed,$(POWERUP_RUN) $(POWERUP_PERIOD)) \
	    > $$log 2>&1; judge $$? "event-driven seed $$seed" $$log; \
	done; \
	echo "powerup: Verilator, building in $(POWERUP_DIR)/verilator"; \
	if $(call POWERUP_VERILATOR_BUILD,$(POWERUP_DIR)/files.f,$(POWERUP_DIR)/verilator) \
	  > $(POWERUP_DIR)/verilator-build.log 2>&1; then \
	  for seed in $(POWERUP_SEEDS); do \
	    echo "powerup: Verilator, random start, seed $$seed"; \
	    log=$(POWERUP_DIR)/verilator-seed$$seed.log; \
	    timeout $(POWERUP_TIMEOUT) $(call POWERUP_VERILATOR_RUN,$(POWERUP_DIR)/verilator,$$seed,$(POWERUP_RUN) $(POWERUP_PERIOD)) \
	      > $$log 2>&1; judge $$? "Verilator seed $$seed" $$log; \
	  done; \
	else \
	  tail -n 20 $(POWERUP_DIR)/verilator-build.log; \
	  for seed in $(POWERUP_SEEDS); do \
	    echo "powerup: Verilator seed $$seed: FAIL (no build, $(POWERUP_DIR)/verilator-build.log)"; failed=$$((failed + 1)); \
	  done; \
	fi; \
	echo "powerup: $$passed passed, $$failed failed"; \
	test $$failed = 0 && test $$passed -gt 0

# The runs must fail on a bench whose reset has no falling edge, as
# release 1.3's bench had: the first frames then read 0.
POWERUP_BAD := $(TEST_BUILD)/powerup-bad
test-powerup:
	@rm -rf $(POWERUP_BAD) && mkdir -p $(POWERUP_BAD)
	@cp -r tb $(POWERUP_BAD)/tb
	@patch -s -p1 -d $(POWERUP_BAD) < tests/cases/powerup/no_reset_edge.patch
	@$(PYTHON) -c 'import json, sys; d = json.load(open("design.json")); \
	  d["bench"]["files"] = ["$(POWERUP_BAD)/" + name for name in d["bench"]["files"]]; \
	  json.dump(d, open("$(POWERUP_BAD)/design.json", "w"), indent=2)'
	@echo "test-powerup: bench with rst_n low from time 0 (tests/cases/powerup/no_reset_edge.patch)"
	@if $(MAKE) --no-print-directory -f tests/powerup/powerup.mk POWERUP_DESIGN=$(POWERUP_BAD)/design.json \
	  POWERUP_DIR=$(POWERUP_BAD)/runs POWERUP_SEEDS="1 2" powerup > $(POWERUP_BAD)/log 2>&1; then \
	  grep '^powerup:' $(POWERUP_BAD)/log; echo "test-powerup: passed, FAIL"; exit 1; \
	else grep -E '^powerup: .*(PASS|FAIL)' $(POWERUP_BAD)/log; echo "test-powerup: FAIL as it must, PASS"; fi
