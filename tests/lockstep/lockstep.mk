# Lockstep comparison of release 1.3 and release 2.0

LOCKSTEP_MK := $(lastword $(MAKEFILE_LIST))

ifndef SIM_RUN
include tools/tools.mk
endif

PYTHON ?= python3
SHELL := /bin/bash
LOCKSTEP_DIR ?= build/lockstep
# Runs go side by side at one simulator thread each, because more threads
# did not make one run faster.
LOCKSTEP_JOBS ?= 3
LOCKSTEP_THREADS ?= 1
export LOCKSTEP_JOBS

# Release 2.0's RTL: the mainline's sources with the estimator's pause and
# REVISION 0x0400 taken out by a patch, checked against the sums of
# release 2.0's files
LOCKSTEP_MAIN_DESIGN ?= design.json
LOCKSTEP_RELEASE_20 := $(LOCKSTEP_DIR)/release-2.0
LOCKSTEP_RELEASE_20_PATCH := tests/lockstep/release-2.0.patch
LOCKSTEP_RELEASE_20_SUMS := tests/lockstep/release-2.0.sha256
LOCKSTEP_RELEASE_20_COMMIT := 4e8255e
LOCKSTEP_DESIGN ?= $(LOCKSTEP_RELEASE_20)/design.json
LOCKSTEP_TIMEOUT ?= 1200
export LOCKSTEP_TIMEOUT

# release 1.3's patched sources, which the release line writes
LOCKSTEP_LINE := release-1
LOCKSTEP_RELEASE_DESIGN := $(LOCKSTEP_LINE)/build/release-1.3/design.json

# The bench runs of the design file, all of them or three for the short
# form, each as its plusargs joined by commas. The testbench's runs
# link_reset, mute_fault and fb_reset check the estimator's pauses, which
# releases 1.3 and 2.0 lack, so they are left out, and release 2.0 reads
# REVISION 0x0300.
LOCKSTEP_RELEASE_MISSES := test=link_reset test=mute_fault test=fb_reset
LOCKSTEP_TESTS = $(shell $(PYTHON) -c 'import json; \
  misses = "$(LOCKSTEP_RELEASE_MISSES)".split(); \
  runs = [entry.replace("+revision=500", "+revision=300").split() \
    for entry in json.load(open("$(LOCKSTEP_MAIN_DESIGN)"))["bench"]["plusargs"]]; \
  print(" ".join(",".join(run) for run in runs if not any("+" + miss in run for miss in misses)))')
LOCKSTEP_SHORT_TESTS ?= +test=spi_edges,+revision=300 +test=bist,+revision=300 +test=chip_reset,+revision=300
LOCKSTEP_SCENARIOS := tests/cases/lockstep/scenarios.txt

# broken designs that the comparison must catch, one patch of rtl/ each
LOCKSTEP_BAD_CASES := tests/cases/lockstep/irq_enable_bit9.patch
LOCKSTEP_BAD_CASES += tests/cases/lockstep/ctrl_gate_no_bist.patch
LOCKSTEP_BAD_CASES += tests/cases/lockstep/capture_gate_armed.patch
LOCKSTEP_BAD_CASES += tests/cases/lockstep/mutant_91_hit_take_any_state.patch
LOCKSTEP_BAD_TESTS ?=

# Both chips share the kit's cells and macro cores. The macro wrappers of
# the sign-off configuration count their ports for the testbench's read
# faults, so release 1.3 gets a renamed copy that counts its own.
LOCKSTEP_KIT ?= $(or $(KIT),$(or $(PDK_ROOT),/opt/pdk)/ihp-sg13g2/libs.ref)
LOCKSTEP_CELLS := $(addprefix $(LOCKSTEP_KIT)/,sg13g2_stdcell/verilog/sg13g2_udp.v sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  sg13g2_io/verilog/sg13g2_io.v)
LOCKSTEP_MODELS = $(shell PDK_ROOT=$(or $(PDK_ROOT),/opt/pdk) $(PYTHON) -c 'import os, tomllib; \
  entries = tomllib.load(open("signoff/argentite.toml", "rb"))["macro"]; \
  print(" ".join(dict.fromkeys(os.path.expandvars(path) for entry in entries for path in entry["model"])))')
LOCKSTEP_WRAPPERS = $(filter tb/%,$(LOCKSTEP_MODELS))
LOCKSTEP_CORES = $(filter-out tb/%,$(LOCKSTEP_MODELS))
LOCKSTEP_BENCH = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(LOCKSTEP_DESIGN)"))["bench"]["files"]))')
LOCKSTEP_REDIRECT := --replace sram_faults::ports=r13_sram_faults::ports --replace sram_faults::strays=r13_sram_faults::strays

.PHONY: lockstep lockstep-short test-lockstep lockstep-bad lockstep-release-2.0 lockstep-release-record

# Write release 2.0's sources from the mainline's and check each file's sum.
lockstep-release-2.0:
	@test -s $(LOCKSTEP_RELEASE_20_PATCH) && test -s $(LOCKSTEP_RELEASE_20_SUMS) \
	  || { echo "lockstep: no $(LOCKSTEP_RELEASE_20_PATCH) or $(LOCKSTEP_RELEASE_20_SUMS)"; exit 1; }
	@rm -rf $(LOCKSTEP_RELEASE_20) && mkdir -p $(LOCKSTEP_RELEASE_20)
	@$(PYTHON) -c 'import json, os, shutil; design = json.load(open("$(LOCKSTEP_MAIN_DESIGN)")); \
	  [os.makedirs(os.path.dirname("$(LOCKSTEP_RELEASE_20)/" + name), exist_ok=True) for name in design["files"]]; \
	  [shutil.copy(name, "$(LOCKSTEP_RELEASE_20)/" + name) for name in design["files"]]; \
	  design["files"] = ["$(LOCKSTEP_RELEASE_20)/" + name for name in design["files"]]; \
	  json.dump(design, open("$(LOCKSTEP_RELEASE_20)/design.json", "w"), indent=2)'
	@patch -s -f -p1 -d $(LOCKSTEP_RELEASE_20) --no-backup-if-mismatch -r - < $(LOCKSTEP_RELEASE_20_PATCH) \
	  || { echo "lockstep: $(LOCKSTEP_RELEASE_20_PATCH) does not apply to the mainline's sources"; exit 1; }
	@cd $(LOCKSTEP_RELEASE_20) && grep -v '^#' $(CURDIR)/$(LOCKSTEP_RELEASE_20_SUMS) | sha256sum --quiet --strict -c - \
	  || { echo "lockstep: release 2.0's copy differs from $(LOCKSTEP_RELEASE_20_SUMS)"; exit 1; }
	@test "$$(grep -vc '^#' $(LOCKSTEP_RELEASE_20_SUMS))" = "$$($(PYTHON) -c 'import json; \
	  print(len(json.load(open("$(LOCKSTEP_MAIN_DESIGN)"))["files"]))')" \
	  || { echo "lockstep: $(LOCKSTEP_RELEASE_20_SUMS) does not list every source"; exit 1; }
	@echo "lockstep: release 2.0's sources written in $(LOCKSTEP_RELEASE_20), equal to commit $(LOCKSTEP_RELEASE_20_COMMIT)"

# Write the sums of release 2.0's sources from its commit, and the patch
# that takes the mainline's sources back to them (needs git).
lockstep-release-record:
	@{ echo "# sha256 of release 2.0's sources at commit $(LOCKSTEP_RELEASE_20_COMMIT)," \
	  "written by make lockstep-release-record"; \
	  for name in $$($(PYTHON) -c 'import json; print(" ".join(json.load(open("$(LOCKSTEP_MAIN_DESIGN)"))["files"]))'); do \
	    git show $(LOCKSTEP_RELEASE_20_COMMIT):$$name | sha256sum | sed "s|-$$|$$name|"; done; } > $(LOCKSTEP_RELEASE_20_SUMS)
	@rm -rf $(LOCKSTEP_DIR)/record && mkdir -p $(LOCKSTEP_DIR)/record/a $(LOCKSTEP_DIR)/record/b
	@{ echo "# the mainline's sources back to release 2.0 (commit $(LOCKSTEP_RELEASE_20_COMMIT))," \
	  "written by make lockstep-release-record"; \
	  for name in $$(git diff --name-only $(LOCKSTEP_RELEASE_20_COMMIT) -- \
	      $$($(PYTHON) -c 'import json; print(" ".join(json.load(open("$(LOCKSTEP_MAIN_DESIGN)"))["files"]))')); do \
	    mkdir -p $(LOCKSTEP_DIR)/record/a/$$(dirname $$name) $(LOCKSTEP_DIR)/record/b/$$(dirname $$name); \
	    cp $$name $(LOCKSTEP_DIR)/record/a/$$name; \
	    git show $(LOCKSTEP_RELEASE_20_COMMIT):$$name > $(LOCKSTEP_DIR)/record/b/$$name; \
	    (cd $(LOCKSTEP_DIR)/record && diff -u --label a/$$name --label b/$$name a/$$name b/$$name); \
	  done; true; } > $(LOCKSTEP_RELEASE_20_PATCH)
	@echo "lockstep: wrote $(LOCKSTEP_RELEASE_20_SUMS) and $(LOCKSTEP_RELEASE_20_PATCH)"

lockstep lockstep-short test-lockstep lockstep-bad: THREADS = $(LOCKSTEP_THREADS)

# Write the renamed release 1.3 copy and the file lists of both tops.
# $(1): folder, $(2): design file of the mainline
define lockstep_prepare
	@mkdir -p $(1)
	@$(MAKE) -C $(LOCKSTEP_LINE) --no-print-directory release-1.3-src > $(1)/release-1.3-src.log 2>&1 \
	  || { tail -n 5 $(1)/release-1.3-src.log; echo "lockstep: release 1.3's sources were not written"; exit 1; }
	@test -n "$(LOCKSTEP_WRAPPERS)" && test -n "$(LOCKSTEP_CORES)" \
	  || { echo "lockstep: no macro models in signoff/argentite.toml"; exit 1; }
	@test -n "$(LOCKSTEP_BENCH)" || { echo "lockstep: no bench files in $(LOCKSTEP_DESIGN)"; exit 1; }
	@main=$$($(PYTHON) -c 'import json; print(" ".join(json.load(open("$(2)"))["files"]))') \
	  && release=$$($(PYTHON) -c 'import json; \
	    print(" ".join("$(LOCKSTEP_LINE)/" + name for name in json.load(open("$(LOCKSTEP_RELEASE_DESIGN)"))["files"]))') \
	  && test -n "$$main" && test -n "$$release" \
	  && rm -rf $(1)/release-1.3 \
	  && $(PYTHON) tests/lockstep/rename.py --prefix r13_ --out $(1)/release-1.3 $(LOCKSTEP_REDIRECT) \
	    $$(printf -- '--other %s ' $$main) $$release $(LOCKSTEP_WRAPPERS) > $(1)/release-1.3.f \
	  && { printf '%s\n' $$main $(LOCKSTEP_BENCH) $(LOCKSTEP_WRAPPERS); \
	    printf -- '-v %s\n' $(LOCKSTEP_CELLS) $(LOCKSTEP_CORES); cat $(1)/release-1.3.f; \
	    printf '%s\n' tests/lockstep/r13_sram_faults.sv tests/lockstep/lockstep_compare.sv; } > $(1)/common.f \
	  || { echo "lockstep: file lists not written"; exit 1; }
	@for file in $$(sed 's/^-v //' $(1)/common.f); do test -s $$file || { echo "lockstep: no $$file"; exit 1; }; done
	@{ cat $(1)/common.f; echo tests/lockstep/lockstep_bench.sv; } > $(1)/bench.f
	@{ cat $(1)/common.f; echo tests/lockstep/lockstep_driver.sv; } > $(1)/driver.f
	@echo "lockstep: mainline from $(2), release 1.3 renamed in $(1)/release-1.3"
endef

# One line per run: the bench runs given, then every scenario.
# $(1): folder, $(2): bench plusargs
define lockstep_runs
	@test -s $(LOCKSTEP_SCENARIOS) || { echo "lockstep: no $(LOCKSTEP_SCENARIOS)"; exit 1; }
	@rm -f $(1)/runs.txt
	@for test in $(2); do \
	  name=$${test%%,*}; \
	  echo "bench-$${name#+test=} bench $(call SIM_RUN,$(1)/bench.f,lockstep_bench,-DFUNCTIONAL) $${test//,/ }"; \
	done > $(1)/runs.txt
	@grep -v '^#' $(LOCKSTEP_SCENARIOS) | while read -r name plusargs; do \
	  test -z "$$name" || echo "$$name scenario $(call SIM_RUN,$(1)/driver.f,lockstep_driver,-DFUNCTIONAL) $$plusargs"; \
	done >> $(1)/runs.txt
	@echo "lockstep: $$(wc -l < $(1)/runs.txt) runs, logs in $(1)/logs"
endef

# every bench run and every scenario
lockstep: lockstep-release-2.0
	@test -n "$(LOCKSTEP_TESTS)" || { echo "lockstep: no bench runs in $(LOCKSTEP_DESIGN)"; exit 1; }
	$(call lockstep_prepare,$(LOCKSTEP_DIR)/full,$(LOCKSTEP_DESIGN))
	$(call lockstep_runs,$(LOCKSTEP_DIR)/full,$(LOCKSTEP_TESTS))
	@tests/lockstep/run.sh match $(LOCKSTEP_DIR)/full/runs.txt $(LOCKSTEP_DIR)/full/logs lockstep

# the scenarios and three bench runs, for CI
lockstep-short: lockstep-release-2.0
	$(call lockstep_prepare,$(LOCKSTEP_DIR)/short,$(LOCKSTEP_DESIGN))
	$(call lockstep_runs,$(LOCKSTEP_DIR)/short,$(LOCKSTEP_SHORT_TESTS))
	@tests/lockstep/run.sh match $(LOCKSTEP_DIR)/short/runs.txt $(LOCKSTEP_DIR)/short/logs lockstep-short

# One bad case: LOCKSTEP_PATCH applied to a copy of the mainline's sources
# in its own rtl/, which must show a mismatch in at least one run. The
# patch ignores whitespace, so that a case written before the gates still
# applies where they moved its line into a block of its own.
LOCKSTEP_BAD_DIR = $(LOCKSTEP_DIR)/bad/$(notdir $(basename $(LOCKSTEP_PATCH)))
lockstep-bad: $(if $(LOCKSTEP_BAD_COPY_READY),,lockstep-release-2.0)
	@test -s "$(LOCKSTEP_PATCH)" || { echo "lockstep: no patch '$(LOCKSTEP_PATCH)'"; exit 1; }
	@rm -rf $(LOCKSTEP_BAD_DIR) && mkdir -p $(LOCKSTEP_BAD_DIR)
	@$(PYTHON) -c 'import json, os, shutil; design = json.load(open("$(LOCKSTEP_DESIGN)")); \
	  copies = ["$(LOCKSTEP_BAD_DIR)/rtl/" + os.path.basename(name) for name in design["files"]]; \
	  os.makedirs("$(LOCKSTEP_BAD_DIR)/rtl"); [shutil.copy(name, copy) for name, copy in zip(design["files"], copies)]; \
	  design["files"] = copies; json.dump(design, open("$(LOCKSTEP_BAD_DIR)/design.json", "w"), indent=2)'
	@patch -s -f -l -p1 -d $(LOCKSTEP_BAD_DIR) --no-backup-if-mismatch -r - < $(LOCKSTEP_PATCH) \
	  || { echo "lockstep: $(LOCKSTEP_PATCH) does not apply to the sources of $(LOCKSTEP_DESIGN)"; exit 1; }
	$(call lockstep_prepare,$(LOCKSTEP_BAD_DIR),$(LOCKSTEP_BAD_DIR)/design.json)
	$(call lockstep_runs,$(LOCKSTEP_BAD_DIR),$(LOCKSTEP_BAD_TESTS))
	@tests/lockstep/run.sh mismatch $(LOCKSTEP_BAD_DIR)/runs.txt $(LOCKSTEP_BAD_DIR)/logs \
	  "test-lockstep $(notdir $(LOCKSTEP_PATCH))"

# Every bad case must be caught. The renaming must also refuse a copy that
# names a module only the mainline declares, which would bind to it.
LOCKSTEP_GUARD := $(LOCKSTEP_DIR)/bad/rename
test-lockstep: lockstep-release-2.0
	@status=0; caught=0; \
	for patch in $(LOCKSTEP_BAD_CASES); do \
	  echo "test-lockstep: $$patch"; \
	  if $(MAKE) --no-print-directory -f $(LOCKSTEP_MK) lockstep-bad LOCKSTEP_PATCH=$$patch LOCKSTEP_BAD_COPY_READY=1; then \
	    caught=$$((caught + 1)); else status=1; fi; \
	done; \
	echo "test-lockstep: release 1.3's copy without rtl/sync_2ff.sv"; \
	rm -rf $(LOCKSTEP_GUARD) && mkdir -p $(LOCKSTEP_GUARD); \
	$(MAKE) -C $(LOCKSTEP_LINE) --no-print-directory release-1.3-src > $(LOCKSTEP_GUARD)/release-1.3-src.log 2>&1 \
	  || { tail -n 5 $(LOCKSTEP_GUARD)/release-1.3-src.log; echo "test-lockstep: release 1.3's sources were not written"; exit 1; }; \
	main=$$($(PYTHON) -c 'import json; print(" ".join(json.load(open("$(LOCKSTEP_DESIGN)"))["files"]))'); \
	release=$$($(PYTHON) -c 'import json; print(" ".join("$(LOCKSTEP_LINE)/" + name \
	  for name in json.load(open("$(LOCKSTEP_RELEASE_DESIGN)"))["files"] if not name.endswith("/sync_2ff.sv")))'); \
	if $(PYTHON) tests/lockstep/rename.py --prefix r13_ --out $(LOCKSTEP_GUARD)/release-1.3 \
	  $$(printf -- '--other %s ' $$main) $$release > $(LOCKSTEP_GUARD)/rename.log 2>&1; then \
	  echo "test-lockstep: renaming passed, FAIL"; status=1; \
	elif grep -q "which only the other design declares" $(LOCKSTEP_GUARD)/rename.log; then \
	  sed 's/^/  /' $(LOCKSTEP_GUARD)/rename.log | tail -n 1; echo "test-lockstep: renaming FAIL as it must, PASS"; \
	  caught=$$((caught + 1)); \
	else tail -n 3 $(LOCKSTEP_GUARD)/rename.log; echo "test-lockstep: renaming failed for another reason, FAIL"; status=1; fi; \
	echo "test-lockstep: $$caught of $(words $(LOCKSTEP_BAD_CASES) guard) bad cases caught"; \
	exit $$status
