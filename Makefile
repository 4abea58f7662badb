# Argentite-EXC build

PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT FLOW_HOME

YOSYS ?= yosys
STA ?= sta
OPENROAD ?= openroad
SIGNOFF ?= signoff
PYTHON ?= python3
SHELL := /bin/bash

include tools/tools.mk

TOP := argentite_chip
BUILD := build/flow
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref

# sources: design.json once it lists them, else every RTL file
RTL_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
ifeq ($(strip $(RTL_FILES)),)
RTL_FILES := $(sort $(wildcard rtl/*.sv))
endif

# kit views, slow corner
MACROS := RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist \
  RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_2P_1024x32_c2_bm_bist
TECH_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
# the cells' Liberty of the flow platform, which layout and sign-off read too
SYNTH_LIBS := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(KIT)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
  $(foreach macro,$(MACROS),$(KIT)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)

export TOP TECH_LEF SYNTH_LIBS RTL_FILES THREADS
export KIT MACROS

.PHONY: all ci function synth floorplan place cts route early equivalence check-floorplan picture pictures final gds signoff own-checks leaf-hold test-leaf-hold gating-report test-gating-report \
  test-check-floorplan test-place-checks east-strip clean FORCE

all: place

.DELETE_ON_ERROR:

ci: function powerup test-powerup lockstep-short test-lockstep units test-units synth place equivalence early check-floorplan \
  test-check-floorplan test-place-checks test-releases function-1.3 function-1.4

# sign-off's function checks: lock, design, testbench, mutants and coverage
function:
	$(SIGNOFF) run signoff/argentite.toml --only lock,design,bench,mutants,coverage --out build/signoff/function

# Write the hash of a stage's inputs, and touch the stamp only when it
# changes, so that stages follow content rather than dates.
# $(1): stamp, $(2): files, $(3): settings
define stamp
	@mkdir -p $(dir $(1))
	@{ sha256sum $(2); echo '$(3)'; } | sha256sum > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); echo "stamp: $(1) changed"; fi
endef

# synthesis
SYNTH_DIR := $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v
SYNTH_INPUTS := $(RTL_FILES) $(SYNTH_SCRIPT) constraints/func.sdc tools/tools.mk

$(SYNTH_DIR)/inputs.sha: $(SYNTH_INPUTS) FORCE
	$(call stamp,$@,$(SYNTH_INPUTS),$(SYNTH_LIBS) $(TECH_LEF) $(THREADS))

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha
	@echo "synth: $(words $(RTL_FILES)) sources"
	SYNTH_DIR=$(SYNTH_DIR) SYNTH_SDC=constraints/func.sdc SIGNOFF_SDC_DIR=/opt/signoff \
	  $(SYNTH_RUN) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -30 $(SYNTH_DIR)/synth.log; exit 1; }
	$(PYTHON) scripts/count_cells.py $(SYNTH_NETLIST) > $(SYNTH_DIR)/units.txt
	@cat $(SYNTH_DIR)/units.txt

synth: $(SYNTH_NETLIST)

# layout stages: each reads the one before from its database
FLOW_COMMON := flow/setup.tcl constraints/func.sdc tools/tools.mk tools/pnr_hooks.tcl

# $(1): stage, $(2): its inputs
define stage
$(BUILD)/$(1)/inputs.sha: $(2) $(FLOW_COMMON) FORCE
	$$(call stamp,$$@,$(2) $(FLOW_COMMON),$(THREADS))

$(BUILD)/$(1)/$(TOP).def: $(BUILD)/$(1)/inputs.sha
	@echo "flow: $(1)"
	@rm -f $(BUILD)/$(1)/$(TOP).def
	STAGE=$(1) BUILD=$(BUILD) $$(call PNR_RUN,flow/$(1).tcl,$(BUILD)/$(1)/$(1).log) > /dev/null 2>&1 \
	  || { tail -40 $(BUILD)/$(1)/$(1).log; exit 1; }
	@test -s $$@ || { echo "flow: $(1) wrote no DEF"; exit 1; }

$(1): $(BUILD)/$(1)/$(TOP).def
endef

$(eval $(call stage,floorplan,$(SYNTH_NETLIST) flow/floorplan.tcl flow/pads.tcl flow/macros.tcl flow/rfdac.tcl flow/scan_swap.tcl flow/grid.tcl))
$(eval $(call stage,place,$(BUILD)/floorplan/$(TOP).def flow/place.tcl flow/scan_stitch.tcl flow/spares.tcl flow/place_checks.tcl))
$(eval $(call stage,cts,$(BUILD)/place/$(TOP).def flow/cts.tcl))
$(eval $(call stage,route,$(BUILD)/cts/$(TOP).def flow/route.tcl))
$(eval $(call stage,droute,$(BUILD)/route/$(TOP).def flow/droute.tcl))
$(eval $(call stage,eco_skew,$(BUILD)/droute/$(TOP).def flow/eco_skew.tcl))
$(eval $(call stage,eco,$(BUILD)/eco_skew/$(TOP).def flow/eco.tcl flow/hold.tcl))
$(eval $(call stage,eco_shift_fast,$(BUILD)/eco/$(TOP).def flow/eco_shift_fast.tcl flow/hold.tcl constraints/shift.sdc))
$(eval $(call stage,eco_shift_slow,$(BUILD)/eco_shift_fast/$(TOP).def flow/eco_shift_slow.tcl flow/hold.tcl constraints/shift.sdc))
$(eval $(call stage,eco_setup,$(BUILD)/eco_shift_slow/$(TOP).def flow/eco_setup.tcl))

$(eval $(call stage,final,$(BUILD)/eco_setup/$(TOP).def flow/final.tcl))

final: $(BUILD)/final/$(TOP).def

# GDS: cells, pads and macros streamed in, then the seal ring, the kit's
# top metal fill and the own fill of Activ, GatPoly and Metal1 to Metal5,
# all in the top cell
FINAL := $(BUILD)/final
GDS := $(FINAL)/$(TOP).gds
KLAYOUT ?= klayout
KLAYOUT_KIT := PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
KIT_SCRIPTS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/scripts

FILL_PARTS := activ Metal1 Metal2 Metal3 Metal4 Metal5

$(GDS): $(FINAL)/$(TOP).def flow/gds.py flow/fill.py flow/fill_merge.py
	@rm -f $@
	$(KLAYOUT) -zz -r flow/gds.py -rd def=$(FINAL)/$(TOP).def -rd output=$(FINAL)/streamed.gds \
	  > $(FINAL)/gds.log 2>&1 || { tail -20 $(FINAL)/gds.log; exit 1; }
	side=$$(sed -n 's/^DIEAREA ( 0 0 ) ( \([0-9]*\) .*/\1/p' $(FINAL)/$(TOP).def); \
	$(KLAYOUT_KIT) $(KLAYOUT) -n sg13g2 -zz -r $(KIT_SCRIPTS)/sealring.py \
	  -rd width=$$((side / 1000)) -rd height=$$((side / 1000)) \
	  -rd input=$(FINAL)/streamed.gds -rd output=$(FINAL)/sealed.gds \
	  > $(FINAL)/sealring.log 2>&1 || { tail -20 $(FINAL)/sealring.log; exit 1; }
	$(KLAYOUT_KIT) $(KLAYOUT) -n sg13g2 -zz -r $(KIT_SCRIPTS)/filler.py -rd no_activ -rd no_metal \
	  -rd output_file=$(FINAL)/topfilled.gds $(FINAL)/sealed.gds > $(FINAL)/topfill.log 2>&1 \
	  || { tail -20 $(FINAL)/topfill.log; exit 1; }
	@pids=""; for part in $(FILL_PARTS); do \
	  $(KLAYOUT) -b -r flow/fill.py -rd input=$(FINAL)/sealed.gds -rd part=$$part \
	    -rd output=$(FINAL)/fill_$$part.gds > $(FINAL)/fill_$$part.log 2>&1 & pids="$$pids $$!"; \
	done; status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	for part in $(FILL_PARTS); do grep "^fill:" $(FINAL)/fill_$$part.log | tail -1; done; \
	test $$status -eq 0 || { echo "gds: a fill part failed"; exit 1; }
	$(KLAYOUT) -b -r flow/fill_merge.py -rd input=$(FINAL)/topfilled.gds \
	  -rd parts="$(foreach part,$(FILL_PARTS),$(FINAL)/fill_$(part).gds)" -rd output=$@ \
	  > $(FINAL)/fill_merge.log 2>&1 || { tail -20 $(FINAL)/fill_merge.log; exit 1; }
	@test -s $@ || { echo "gds: no $@"; exit 1; }

gds: $(GDS)

# small picture of the placed design
picture: $(BUILD)/place/$(TOP).def
	DEF=$(BUILD)/place/$(TOP).def IMAGE=runs/placed.png RESOLUTION=5.0 QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -exit scripts/draw.tcl > $(BUILD)/place/picture.log 2>&1 \
	  || { tail -20 $(BUILD)/place/picture.log; exit 1; }

# picture of the final layout
pictures: $(FINAL)/$(TOP).def
	DEF=$(FINAL)/$(TOP).def IMAGE=runs/routed.png RESOLUTION=5.0 QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -exit scripts/draw.tcl > $(FINAL)/picture.log 2>&1 \
	  || { tail -20 $(FINAL)/picture.log; exit 1; }

# timing of the final layout in each mode at each corner, one session each
TIME_MODES := func shift bist
timing: $(FINAL)/$(TOP).def scripts/time_corner.tcl
	@mkdir -p $(BUILD)/time
	@for corner in slow fast; do for mode in $(TIME_MODES); do \
	  STAGE=time BUILD=$(BUILD) CORNER=$$corner MODE=$$mode TIMED_STAGE=final TREE_BUILT=1 \
	    $(call PNR_RUN,scripts/time_corner.tcl,$(BUILD)/time/$$mode-$$corner.log) > /dev/null 2>&1 \
	    || { tail -20 $(BUILD)/time/$$mode-$$corner.log; exit 1; }; \
	  grep -E "^(worst|tns)" $(BUILD)/time/$$mode-$$corner.log | sed "s/^/timing: $$mode $$corner: /"; \
	done; done

# clock skew and insertion delay of the final layout, per clock, at each corner
clock-report: $(FINAL)/$(TOP).def scripts/clock_report.tcl
	@mkdir -p $(BUILD)/clock
	@for corner in slow fast; do \
	  STAGE=clock BUILD=$(BUILD) CORNER=$$corner TIMED_STAGE=final CLOCK_LEAF="$(CLOCK_LEAF)" \
	    $(call PNR_RUN,scripts/clock_report.tcl,$(BUILD)/clock/$$corner.log) > /dev/null 2>&1; \
	  status=$$?; grep "clock report" $(BUILD)/clock/$$corner.log; \
	  test $$status -eq 0 || exit 1; \
	done

# hold at the sinks of the leaves that can take a spare flop, in each mode
# at the fast corner
LEAF_MODES := func shift bist
leaf-hold: $(FINAL)/$(TOP).def scripts/leaf_hold.tcl
	@mkdir -p $(BUILD)/leaf_hold
	@for mode in $(LEAF_MODES); do \
	  STAGE=leaf_hold BUILD=$(BUILD) CORNER=fast MODE=$$mode \
	    $(call PNR_RUN,scripts/leaf_hold.tcl,$(BUILD)/leaf_hold/$$mode.log) > /dev/null 2>&1; \
	  status=$$?; grep "^leaf hold:" $(BUILD)/leaf_hold/$$mode.log | tail -n 3; \
	  test $$status -eq 0 || exit 1; \
	done

# gating-check slack of every clock gate in func and bist at the slow corner
GATING_MODES := func bist
gating-report: $(FINAL)/$(TOP).def scripts/gating_report.tcl
	@mkdir -p $(BUILD)/gating
	@for mode in $(GATING_MODES); do \
	  STAGE=gating BUILD=$(BUILD) CORNER=slow MODE=$$mode \
	    $(call PNR_RUN,scripts/gating_report.tcl,$(BUILD)/gating/$$mode.log) > /dev/null 2>&1; \
	  status=$$?; grep "^gating report:" $(BUILD)/gating/$$mode.log | tail -n 3; \
	  test $$status -eq 0 || exit 1; \
	done

# the report must fail on a gate whose enable comes late
test-gating-report: $(FINAL)/$(TOP).def scripts/gating_report.tcl
	@mkdir -p $(BUILD)/gating
	@if STAGE=gating BUILD=$(BUILD) CORNER=slow MODE=func GATING_CASE=tests/cases/gating/late_enable.tcl \
	    $(call PNR_RUN,scripts/gating_report.tcl,$(BUILD)/gating/late.log) > /dev/null 2>&1; then \
	  echo "gating report: late enable passed, FAIL"; exit 1; \
	else grep "FAIL" $(BUILD)/gating/late.log | head -n 1; echo "gating report: late enable FAIL as it must, PASS"; fi

# the check must fail on a leaf past the fanout limit
test-leaf-hold: $(FINAL)/$(TOP).def scripts/leaf_hold.tcl
	@mkdir -p $(BUILD)/leaf_hold
	@if STAGE=leaf_hold BUILD=$(BUILD) CORNER=fast MODE=func LEAF_CASE=tests/cases/leaf_hold/crowded_leaf.tcl \
	    $(call PNR_RUN,scripts/leaf_hold.tcl,$(BUILD)/leaf_hold/crowded.log) > /dev/null 2>&1; then \
	  echo "leaf hold: crowded leaf passed, FAIL"; exit 1; \
	else grep "FAIL" $(BUILD)/leaf_hold/crowded.log | head -n 1; echo "leaf hold: crowded leaf FAIL as it must, PASS"; fi

# the report must fail on a design whose clocks have no tree
test-clock-report: $(FINAL)/$(TOP).def
	BUILD=$(BUILD) scripts/test_clock_report.sh

# current density of the supply grid, from sign-off's IR check
SIGNOFF_OUT ?= build/signoff/argentite
current-density: $(FINAL)/$(TOP).def scripts/current_density.py
	$(PYTHON) scripts/current_density.py --lef $(TECH_LEF) --def $(FINAL)/$(TOP).def \
	  $(SIGNOFF_OUT)/ir/VDD.current.csv $(SIGNOFF_OUT)/ir/VSS.current.csv

# the density check must fail on a grid that carries too much current
test-current-density:
	scripts/test_current_density.sh

# Build the mainline to GDS, run its whole sign-off and then the project's
# own checks on its layout; both run, and either failing fails.
# SIGNOFF_FLAGS takes --record or --release.
SIGNOFF_FLAGS ?=
OWN_CHECKS := clock-report test-clock-report current-density xcheck-final latency-final scan test-scan leaf-hold test-leaf-hold \
  gating-report test-gating-report
signoff: gds
	@mkdir -p build/signoff
	@echo "signoff: signoff/argentite.toml, log in build/signoff/argentite.log"
	@status=0; \
	$(SIGNOFF) run signoff/argentite.toml $(SIGNOFF_FLAGS) > build/signoff/argentite.log 2>&1 || status=1; \
	tail -n 1 build/signoff/argentite.log; \
	$(MAKE) --no-print-directory own-checks > build/signoff/argentite-own.log 2>&1 || status=1; \
	grep -E ": (PASS|FAIL)$$|FAIL as it must|^(PASS|FAIL)$$|clock report: (pass|FAIL)|density: (pass|FAIL)" \
	  build/signoff/argentite-own.log | sed 's/^/  /'; \
	exit $$status

# own checks on the final layout
own-checks:
	@status=0; \
	for check in $(OWN_CHECKS); do $(MAKE) --no-print-directory $$check || status=1; done; \
	exit $$status

# The release line: releases 1.1 to 1.4 build in release-1/ from its own
# copies of every file they read, to their recorded final DEFs at 8
# threads. Sign-off runs from the project's root, so the line's
# configurations stay in signoff/ and their results go where the line's
# own checks read them.
LINE := release-1
LINE_RECORD := $(LINE)/line.sha256
LINE_PARTS := $(LINE) tools/release-1 tests/cases/bench \
  signoff/argentite-1.1.toml signoff/argentite-1.2.toml signoff/argentite-1.3.toml signoff/argentite-1.4.toml
LINE_TOOL := $(PYTHON) $(LINE)/scripts/line_record.py
LINE_BUILD := build/line-1
LINE_RUNS := 1.4 1.3 1.2 1.1
LINE_OUT_1.1 := argentite
LINE_OUT_1.2 := argentite-1.2
LINE_OUT_1.3 := argentite-1.3
LINE_OUT_1.4 := argentite-1.4
LINE_NAME_1.1 := base
LINE_NAME_1.2 := 1.2
LINE_NAME_1.3 := 1.3
LINE_NAME_1.4 := 1.4

.PHONY: line-check line-record signoff-1 handoff-1.3 function-1.3 function-1.4 test-releases mainline-origin power-analysis test-handoff-1.3 \
  $(foreach run,$(LINE_RUNS),line-design-$(run) signoff-line-$(run))

# every file that the line reads must equal its record
line-check:
	@$(LINE_TOOL) check $(LINE_RECORD) $(LINE_PARTS)

# write the record again, only for a deliberate change of the line
line-record:
	@$(LINE_TOOL) write --title "Release line 1: releases 1.1 to 1.4" $(LINE_RECORD) $(LINE_PARTS)

# design files of the line's copies, with paths from the root
line-design-1.1: line-check
	@mkdir -p $(LINE_BUILD)
	@$(LINE_TOOL) design $(LINE)/design.json $(LINE) $(LINE) > $(LINE_BUILD)/design-1.1.json

line-design-1.2 line-design-1.3: line-design-%: line-check
	@$(MAKE) -C $(LINE) --no-print-directory release-$*-src
	@mkdir -p $(LINE_BUILD)
	@$(LINE_TOOL) design $(LINE)/design.json $(LINE)/build/release-$*/src $(LINE) > $(LINE_BUILD)/design-$*.json

# Release 1.4 runs the testbench of its sources with REVISION 0x0202.
line-design-1.4: line-check
	@$(MAKE) -C $(LINE) --no-print-directory release-1.4-src
	@mkdir -p $(LINE_BUILD)
	@$(LINE_TOOL) design --revision 202 $(LINE)/design.json $(LINE)/build/release-1.4/src $(LINE) > $(LINE_BUILD)/design-1.4.json

# Rebuild the line to GDS, run the whole sign-off of each release and then
# the line's own checks on its layout; every one runs, and any failure
# fails. SIGNOFF_JOBS sign-off runs go side by side.
SIGNOFF_JOBS ?= 2
signoff-1: line-check
	@$(MAKE) -C $(LINE) --no-print-directory gds-base gds-1.2 gds-1.3 gds-1.4
	@$(MAKE) --no-print-directory -j1 $(addprefix line-design-,$(LINE_RUNS))
	@status=0; \
	$(MAKE) --no-print-directory -k -j$(SIGNOFF_JOBS) $(addprefix signoff-line-,$(LINE_RUNS)) || status=1; \
	for run in $(LINE_RUNS); do \
	  echo "signoff $$run:"; grep -E "^(SIGNOFF|PASS|FAIL)" $(LINE_BUILD)/signoff-$$run.log | tail -n 1; \
	  grep -E ": (PASS|FAIL)$$|FAIL as it must|^(PASS|FAIL)$$|clock report: (pass|FAIL)|density: (pass|FAIL)|^masks:|leaf hold:" \
	    $(LINE_BUILD)/own-$$run.log | sed 's/^/  /'; \
	done; \
	exit $$status

# One release's sign-off and own checks, once its design file is written.
# The copies of the sources are made before the runs start, since making
# one again would remove the copy that another run reads.
# $(1): release
define line_run
signoff-line-$(1):
	@test -s $(LINE_BUILD)/design-$(1).json || { echo "signoff $(1): no $(LINE_BUILD)/design-$(1).json, run make line-design-$(1)"; exit 1; }
	@echo "signoff $(1): signoff/argentite-$(1).toml, log in $(LINE_BUILD)/signoff-$(1).log"
	@status=0; \
	$(SIGNOFF) run signoff/argentite-$(1).toml $(SIGNOFF_FLAGS) --out $(LINE)/build/signoff/$(LINE_OUT_$(1)) \
	  > $(LINE_BUILD)/signoff-$(1).log 2>&1 || status=1; \
	tail -n 1 $(LINE_BUILD)/signoff-$(1).log; \
	$(MAKE) -C $(LINE) --no-print-directory own-checks-$(LINE_NAME_$(1)) > $(LINE_BUILD)/own-$(1).log 2>&1 || status=1; \
	exit $$$$status
endef
$(foreach run,$(LINE_RUNS),$(eval $(call line_run,$(run))))

# release 1.3's hand-off views from the line, against its recorded manifest
handoff-1.3: line-check
	@$(MAKE) -C $(LINE) --no-print-directory handoff
	@$(PYTHON) $(LINE)/scripts/handoff_manifest.py check $(LINE)/eco/release-1.3/handoff.sha256 $(LINE)/build/handoff

# the comparison must pass on new dates alone and fail on a moved point
test-handoff-1.3: line-check
	@$(PYTHON) scripts/test_handoff_manifest.py $(LINE)/eco/release-1.3/handoff.sha256 $(LINE)/build/handoff \
	  build/handoff-test

# The mainline's sources began as release 1.3's patched copy. This
# compares a commit's sources with that copy, which the line builds.
ORIGIN_PARTS := rtl tb tests/units tests/cases/reg_file
ORIGIN_COMMIT ?= HEAD
mainline-origin: line-design-1.3
	@rm -rf build/origin && mkdir -p build/origin
	@echo "mainline origin: $(ORIGIN_PARTS) of $(ORIGIN_COMMIT) against $(LINE)/build/release-1.3/src"
	@git archive $(ORIGIN_COMMIT) $(ORIGIN_PARTS) | tar -x -C build/origin
	@if diff -r $(LINE)/build/release-1.3/src build/origin; then \
	  echo "mainline origin: every file equal, PASS"; \
	else echo "mainline origin: files differ, FAIL"; exit 1; fi

# Release 1.3's power by unit, clock tree and pad bank, and the enable
# duties of its flop groups, from the sign-off run that make signoff-1
# leaves (doc/power.rst, runs/power-1.rst)
power-analysis: line-check
	@$(MAKE) --no-print-directory -f tests/power/power.mk duty duty-checks test-duty breakdown test-breakdown

# sign-off's function checks on the copies of releases 1.3 and 1.4
function-1.3: line-design-1.3
	$(SIGNOFF) run signoff/argentite-1.3.toml --only lock,design,bench --out build/signoff/function-1.3

function-1.4: line-design-1.4
	$(SIGNOFF) run signoff/argentite-1.4.toml --only lock,design,bench --out build/signoff/function-1.4

# The line's checks must fail on a touched tool file, own-check script,
# configuration or bench vector, a removed or added file and a moved link,
# beside the release records' own bad cases.
LINE_TEST := build/line-test
test-releases: line-check
	@$(MAKE) -C $(LINE) --no-print-directory test-releases
	@status=0; \
	for damage in tool script configuration vector remove add link; do \
	  rm -rf $(LINE_TEST) && mkdir -p $(LINE_TEST); \
	  tar -cf - --exclude=$(LINE)/build $(LINE_PARTS) $(LINE_RECORD) | tar -xf - -C $(LINE_TEST); \
	  case $$damage in \
	    tool) file=tools/release-1/synth.tcl ;; \
	    script) file=$(LINE)/scripts/clock_report.tcl ;; \
	    configuration) file=signoff/argentite-1.2.toml ;; \
	    vector) file=tests/cases/bench/stream_words.hex ;; \
	  esac; \
	  case $$damage in \
	    remove) rm $(LINE_TEST)/$(LINE)/tests/scan/chains.py; echo "test-releases: $(LINE)/tests/scan/chains.py removed" ;; \
	    add) echo "set_max_fanout 4 [current_design]" > $(LINE_TEST)/$(LINE)/constraints/extra.sdc; \
	      echo "test-releases: $(LINE)/constraints/extra.sdc added" ;; \
	    link) ln -sfn ../tools $(LINE_TEST)/$(LINE)/tools; echo "test-releases: $(LINE)/tools linked to ../tools" ;; \
	    *) echo "# touched" >> $(LINE_TEST)/$$file; echo "test-releases: a line added to $$file" ;; \
	  esac; \
	  if $(LINE_TOOL) check --root $(LINE_TEST) $(LINE_RECORD) $(LINE_PARTS) > $(LINE_TEST).log 2>&1; then \
	    echo "line check: passed, FAIL"; status=1; \
	  else grep -E "differs|missing|not in" $(LINE_TEST).log | head -n 2; echo "line check: FAIL as it must, PASS"; fi; \
	done; \
	exit $$status

# sign-off's early checks on the placed design
early: $(BUILD)/place/$(TOP).def
	$(SIGNOFF) run signoff/argentite.toml --early $(BUILD)/place/$(TOP).def

# floorplan and scan targets of the placed design
check-floorplan: $(BUILD)/place/$(TOP).def
	@mkdir -p $(BUILD)/check
	@STAGE=check BUILD=$(BUILD) CHECK_DB=$(BUILD)/place/$(TOP).odb \
	  $(call PNR_RUN,scripts/check_floorplan.tcl,$(BUILD)/check/check.log) 2>&1 | grep "check floorplan"; \
	  exit $${PIPESTATUS[0]}

# the check must fail on a floorplan that breaks its rules
test-check-floorplan: $(BUILD)/place/$(TOP).def
	BUILD=$(BUILD) scripts/test_check_floorplan.sh

# the placement checks must fail on a damaged design
test-place-checks: $(BUILD)/place/$(TOP).def
	BUILD=$(BUILD) scripts/test_place_checks.sh

# equivalence of the placed netlist, with scan stitched, against the RTL
EQ_DIR := $(BUILD)/equivalence
equivalence: $(BUILD)/place/$(TOP).def
	@rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/in
	$(call EQ_REFERENCE,$(EQ_DIR)/reference.v,,$(RTL_FILES)) > $(EQ_DIR)/reference.log 2>&1 \
	  || { tail -20 $(EQ_DIR)/reference.log; exit 1; }
	$(PYTHON) $(EQ_NETLIST) $(EQ_DIR)/reference.v > $(EQ_DIR)/in/reference.v
	cp $(EQ_DIR)/reference.v.boxes $(EQ_DIR)/in/reference.v.boxes
	$(PYTHON) $(EQ_NETLIST) $(BUILD)/place/$(TOP).v > $(EQ_DIR)/in/netlist.v
	cp -r $(SYNTH_DIR)/stages $(EQ_DIR)/in/stages
	$(PYTHON) $(EQ_JOB) $(EQ_DIR) > $(EQ_DIR)/job.yaml
	cd $$(realpath $(EQ_DIR)) && $(EQ_RUN) job.yaml

# RF DAC east strip timed alone
east-strip:
	OUT=$(CURDIR)/$(BUILD)/east_strip YOSYS=$(YOSYS) STA=$(STA) flow/east_strip/sweep.sh
	$(PYTHON) flow/east_strip/summary.py $(BUILD)/east_strip/window.txt

clean:
	rm -rf $(BUILD)/synth $(BUILD)/floorplan $(BUILD)/place $(BUILD)/cts $(BUILD)/route \
	  $(BUILD)/droute $(BUILD)/eco $(BUILD)/eco_shift_fast $(BUILD)/eco_shift_slow $(BUILD)/eco_setup $(BUILD)/final $(EQ_DIR)

# project checks: four-state outputs, phase latency, scan shift
include tests/tests.mk

# unit testbenches, each unit alone, and their deliberate faults
include tests/units/units.mk

# every register read from random power-on states in both simulators
include tests/powerup/powerup.mk

# proofs of the terms removed from the SPI slave and the register file
include tools/proofs.mk

# proofs that each hold group of release 1.3 keeps its value with its enable low
include tools/hold_proofs.mk

# release 1.3's RTL and the mainline's side by side, compared at the pins
include tests/lockstep/lockstep.mk


# hand-off views of the final layout: make handoff, make test-handoff
include flow/handoff.mk
