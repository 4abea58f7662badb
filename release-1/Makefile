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

.PHONY: all ci function synth floorplan place cts route early equivalence check-floorplan picture pictures eco_change final \
  test-check-floorplan test-place-checks east-strip clean FORCE

all: place

.DELETE_ON_ERROR:

ci: function synth place equivalence early check-floorplan test-check-floorplan test-place-checks test-releases function-1.3

# sign-off's function checks: lock, design, testbench, mutants and coverage
function:
	$(SIGNOFF) run signoff/argentite.toml --only lock,design,bench,mutants,coverage --out build/signoff/function

# the same for the newest release's copy, without mutants and coverage
function-1.3: release-1.3-src
	$(SIGNOFF) run signoff/argentite-1.3.toml --only lock,design,bench --out build/signoff/function-1.3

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
$(eval $(call stage,place,$(BUILD)/floorplan/$(TOP).def flow/place.tcl flow/scan_stitch.tcl flow/place_checks.tcl))
$(eval $(call stage,cts,$(BUILD)/place/$(TOP).def flow/cts.tcl))
$(eval $(call stage,route,$(BUILD)/cts/$(TOP).def flow/route.tcl))
$(eval $(call stage,droute,$(BUILD)/route/$(TOP).def flow/droute.tcl))
$(eval $(call stage,eco,$(BUILD)/droute/$(TOP).def flow/eco.tcl flow/hold.tcl))
$(eval $(call stage,eco_shift_fast,$(BUILD)/eco/$(TOP).def flow/eco_shift_fast.tcl flow/hold.tcl constraints/shift.sdc))
$(eval $(call stage,eco_shift_slow,$(BUILD)/eco_shift_fast/$(TOP).def flow/eco_shift_slow.tcl flow/hold.tcl constraints/shift.sdc))
$(eval $(call stage,eco_setup,$(BUILD)/eco_shift_slow/$(TOP).def flow/eco_setup.tcl))

# The base is release 1.1's layout. Each later release is an ECO on the
# final layout of the release before it, built from a patched copy of the
# sources (flow/releases.mk sets RELEASE, BUILD and RTL_FILES).
RELEASE ?= base
ECO_THREADS := 8

ifeq ($(RELEASE),base)
$(eval $(call stage,final,$(BUILD)/eco_setup/$(TOP).def flow/final.tcl))
endif

# Release 1.2: the new synthesis gives the patch, spare cells and revision
# ties are added, and no start cell moves.
ifeq ($(RELEASE),1.2)
SPARE_PITCH := 280
SPARE_REACH := 150
ECO_START := build/flow/final/$(TOP)
ECO_DIR := $(BUILD)/eco_change
ECO_SCRIPTS := eco/release-1.2
ECO_INPUTS := $(SYNTH_NETLIST) $(ECO_START).def $(ECO_SCRIPTS)/eco_change.tcl scripts/eco_patch.py $(FLOW_COMMON)

$(ECO_DIR)/inputs.sha: $(SYNTH_NETLIST) FORCE
	$(call stamp,$@,$(ECO_INPUTS),$(ECO_THREADS) $(SPARE_PITCH) $(SPARE_REACH))

$(ECO_DIR)/$(TOP).def: $(ECO_DIR)/inputs.sha
	@echo "flow: eco_change"
	@rm -f $@
	$(PYTHON) scripts/eco_patch.py $(SYNTH_NETLIST) > $(ECO_DIR)/patch.txt
	START_DB=$(ECO_START).odb ECO_PATCH=$(ECO_DIR)/patch.txt SPARE_PITCH=$(SPARE_PITCH) \
	  SPARE_REACH=$(SPARE_REACH) STAGE=eco_change BUILD=$(BUILD) THREADS=$(ECO_THREADS) \
	  $(call PNR_RUN_AT,$(ECO_THREADS),$(ECO_SCRIPTS)/eco_change.tcl,$(ECO_DIR)/eco_change.log) > /dev/null 2>&1 \
	  || { tail -40 $(ECO_DIR)/eco_change.log; exit 1; }
	@grep "^eco:" $(ECO_DIR)/eco_change.log
	@test -s $@ || { echo "flow: eco_change wrote no DEF"; exit 1; }

$(BUILD)/final/inputs.sha: $(ECO_DIR)/$(TOP).def $(ECO_SCRIPTS)/eco_finish.tcl $(FLOW_COMMON) FORCE
	$(call stamp,$@,$(ECO_DIR)/$(TOP).def $(ECO_SCRIPTS)/eco_finish.tcl $(FLOW_COMMON),$(ECO_THREADS))

$(BUILD)/final/$(TOP).def: $(BUILD)/final/inputs.sha
	@echo "flow: final"
	@rm -f $@
	STAGE=final BUILD=$(BUILD) THREADS=$(ECO_THREADS) \
	  $(call PNR_RUN_AT,$(ECO_THREADS),$(ECO_SCRIPTS)/eco_finish.tcl,$(BUILD)/final/final.log) > /dev/null 2>&1 \
	  || { tail -40 $(BUILD)/final/final.log; exit 1; }
	@test -s $@ || { echo "flow: final wrote no DEF"; exit 1; }

eco_change: $(ECO_DIR)/$(TOP).def
endif

# Release 1.3: metal only. Spare cells of release 1.2 take the new
# function, so no cell is added, removed or moved.
ifeq ($(RELEASE),1.3)
ECO_START := build/release-1.2/flow/final/$(TOP)
ECO_DIR := $(BUILD)/eco_metal
ECO_SCRIPTS := eco/release-1.3
HOLD_MARGIN := 0.1
LEAF_DIR := $(BUILD)/leaf_hold
LEAF_MODES := func shift bist
LEAF_INPUTS := $(ECO_START).def $(ECO_SCRIPTS)/leaf_hold.tcl $(foreach mode,$(LEAF_MODES),constraints/$(mode).sdc) $(FLOW_COMMON)
ECO_INPUTS := $(SYNTH_NETLIST) $(ECO_START).def $(ECO_SCRIPTS)/eco_metal.tcl $(FLOW_COMMON) \
  $(foreach mode,$(LEAF_MODES),$(LEAF_DIR)/leaf_hold_$(mode).txt)

# hold slack at the sinks of the start's small leaves, fast corner, each mode
$(LEAF_DIR)/inputs.sha: FORCE
	$(call stamp,$@,$(LEAF_INPUTS),$(ECO_THREADS))

$(LEAF_DIR)/leaf_hold_%.txt: $(LEAF_DIR)/inputs.sha
	@echo "flow: leaf hold $*"
	@rm -f $@
	START_DB=$(ECO_START).odb STAGE=leaf_hold BUILD=$(BUILD) CORNER=fast MODE=$* THREADS=$(ECO_THREADS) \
	  $(call PNR_RUN_AT,$(ECO_THREADS),$(ECO_SCRIPTS)/leaf_hold.tcl,$(LEAF_DIR)/$*.log) > /dev/null 2>&1 \
	  || { tail -20 $(LEAF_DIR)/$*.log; exit 1; }
	@test -s $@ || { echo "flow: leaf hold wrote no $@"; exit 1; }

$(ECO_DIR)/inputs.sha: $(SYNTH_NETLIST) $(foreach mode,$(LEAF_MODES),$(LEAF_DIR)/leaf_hold_$(mode).txt) FORCE
	$(call stamp,$@,$(ECO_INPUTS),$(ECO_THREADS) $(HOLD_MARGIN))

$(ECO_DIR)/$(TOP).def: $(ECO_DIR)/inputs.sha
	@echo "flow: eco_metal"
	@rm -f $@
	START_DB=$(ECO_START).odb LEAF_HOLD=$(LEAF_DIR) HOLD_MARGIN=$(HOLD_MARGIN) STAGE=eco_metal BUILD=$(BUILD) THREADS=$(ECO_THREADS) \
	  $(call PNR_RUN_AT,$(ECO_THREADS),$(ECO_SCRIPTS)/eco_metal.tcl,$(ECO_DIR)/eco_metal.log) > /dev/null 2>&1 \
	  || { tail -40 $(ECO_DIR)/eco_metal.log; exit 1; }
	@grep "^eco:" $(ECO_DIR)/eco_metal.log
	@test -s $@ || { echo "flow: eco_metal wrote no DEF"; exit 1; }

$(BUILD)/final/inputs.sha: $(ECO_DIR)/$(TOP).def $(ECO_SCRIPTS)/eco_finish.tcl $(FLOW_COMMON) FORCE
	$(call stamp,$@,$(ECO_DIR)/$(TOP).def $(ECO_SCRIPTS)/eco_finish.tcl $(FLOW_COMMON),$(ECO_THREADS))

$(BUILD)/final/$(TOP).def: $(BUILD)/final/inputs.sha
	@echo "flow: final"
	@rm -f $@
	STAGE=final BUILD=$(BUILD) THREADS=$(ECO_THREADS) \
	  $(call PNR_RUN_AT,$(ECO_THREADS),$(ECO_SCRIPTS)/eco_finish.tcl,$(BUILD)/final/final.log) > /dev/null 2>&1 \
	  || { tail -40 $(BUILD)/final/final.log; exit 1; }
	@test -s $@ || { echo "flow: final wrote no DEF"; exit 1; }

eco_metal: $(ECO_DIR)/$(TOP).def

# hold at the changed leaf's sinks before and after, fast corner, each mode
leaf-hold-final: $(BUILD)/final/$(TOP).def
	@mkdir -p $(BUILD)/leaf_hold_final
	@leaf=$$(sed -n "s/^eco: leaf \([^,]*\),.*/\1/p" $(ECO_DIR)/eco_metal.log); \
	test -n "$$leaf" || { echo "leaf hold: no leaf in $(ECO_DIR)/eco_metal.log"; exit 1; }; \
	status=0; for mode in $(LEAF_MODES); do \
	  START_DB=$(BUILD)/final/$(TOP).odb STAGE=leaf_hold_final BUILD=$(BUILD) CORNER=fast MODE=$$mode \
	    $(call PNR_RUN,$(ECO_SCRIPTS)/leaf_hold.tcl,$(BUILD)/leaf_hold_final/$$mode.log) > /dev/null 2>&1 \
	    || { tail -20 $(BUILD)/leaf_hold_final/$$mode.log; exit 1; }; \
	  before=$$(awk -v leaf=$$leaf '$$1 == leaf { print $$2 " sinks, " $$3 " ns" }' $(LEAF_DIR)/leaf_hold_$$mode.txt); \
	  after=$$(awk -v leaf=$$leaf '$$1 == leaf { print $$2 " sinks, " $$3 " ns" }' $(BUILD)/leaf_hold_final/leaf_hold_$$mode.txt); \
	  echo "leaf hold: $$leaf $$mode fast: before $$before, after $$after"; \
	  awk -v leaf=$$leaf '$$1 == leaf && $$3 + 0 >= 0 { found = 1 } END { exit !found }' \
	    $(BUILD)/leaf_hold_final/leaf_hold_$$mode.txt || { echo "leaf hold: $$mode: FAIL"; status=1; }; \
	done; exit $$status
endif

# Release 1.4: metal only. Spare cells take the demodulator's settling
# count and the estimator's enable, each spare flop on a clk_core leaf
# near it, and the revision jumpers move to 0x0202.
ifeq ($(RELEASE),1.4)
ECO_START := build/release-1.3/flow/final/$(TOP)
ECO_DIR := $(BUILD)/eco_metal
ECO_SCRIPTS := eco/release-1.4
HOLD_MARGIN := 0.1
USED_BEFORE := build/release-1.3/flow/eco_metal/used_spares.txt
LEAF_SCRIPT := eco/release-1.3/leaf_hold.tcl
LEAF_DIR := $(BUILD)/leaf_hold
LEAF_MODES := func shift bist
LEAF_INPUTS := $(ECO_START).def $(LEAF_SCRIPT) $(foreach mode,$(LEAF_MODES),constraints/$(mode).sdc) $(FLOW_COMMON)
ECO_INPUTS := $(SYNTH_NETLIST) $(ECO_START).def $(USED_BEFORE) $(ECO_SCRIPTS)/eco_metal.tcl $(FLOW_COMMON) \
  $(foreach mode,$(LEAF_MODES),$(LEAF_DIR)/leaf_hold_$(mode).txt)

# hold slack at the sinks of the start's small leaves, fast corner, each mode
$(LEAF_DIR)/inputs.sha: FORCE
	$(call stamp,$@,$(LEAF_INPUTS),$(ECO_THREADS))

$(LEAF_DIR)/leaf_hold_%.txt: $(LEAF_DIR)/inputs.sha
	@echo "flow: leaf hold $*"
	@rm -f $@
	START_DB=$(ECO_START).odb STAGE=leaf_hold BUILD=$(BUILD) CORNER=fast MODE=$* THREADS=$(ECO_THREADS) \
	  $(call PNR_RUN_AT,$(ECO_THREADS),$(LEAF_SCRIPT),$(LEAF_DIR)/$*.log) > /dev/null 2>&1 \
	  || { tail -20 $(LEAF_DIR)/$*.log; exit 1; }
	@test -s $@ || { echo "flow: leaf hold wrote no $@"; exit 1; }

$(ECO_DIR)/inputs.sha: $(SYNTH_NETLIST) $(foreach mode,$(LEAF_MODES),$(LEAF_DIR)/leaf_hold_$(mode).txt) FORCE
	$(call stamp,$@,$(ECO_INPUTS),$(ECO_THREADS) $(HOLD_MARGIN))

$(ECO_DIR)/$(TOP).def: $(ECO_DIR)/inputs.sha
	@echo "flow: eco_metal"
	@rm -f $@
	START_DB=$(ECO_START).odb LEAF_HOLD=$(LEAF_DIR) HOLD_MARGIN=$(HOLD_MARGIN) USED_BEFORE=$(USED_BEFORE) \
	  STAGE=eco_metal BUILD=$(BUILD) THREADS=$(ECO_THREADS) \
	  $(call PNR_RUN_AT,$(ECO_THREADS),$(ECO_SCRIPTS)/eco_metal.tcl,$(ECO_DIR)/eco_metal.log) > /dev/null 2>&1 \
	  || { tail -40 $(ECO_DIR)/eco_metal.log; exit 1; }
	@grep "^eco:" $(ECO_DIR)/eco_metal.log
	@test -s $@ || { echo "flow: eco_metal wrote no DEF"; exit 1; }

$(BUILD)/final/inputs.sha: $(ECO_DIR)/$(TOP).def $(ECO_SCRIPTS)/eco_finish.tcl $(FLOW_COMMON) FORCE
	$(call stamp,$@,$(ECO_DIR)/$(TOP).def $(ECO_SCRIPTS)/eco_finish.tcl $(FLOW_COMMON),$(ECO_THREADS))

$(BUILD)/final/$(TOP).def: $(BUILD)/final/inputs.sha
	@echo "flow: final"
	@rm -f $@
	STAGE=final BUILD=$(BUILD) THREADS=$(ECO_THREADS) \
	  $(call PNR_RUN_AT,$(ECO_THREADS),$(ECO_SCRIPTS)/eco_finish.tcl,$(BUILD)/final/final.log) > /dev/null 2>&1 \
	  || { tail -40 $(BUILD)/final/final.log; exit 1; }
	@grep "^eco finish:" $(BUILD)/final/final.log
	@test -s $@ || { echo "flow: final wrote no DEF"; exit 1; }

eco_metal: $(ECO_DIR)/$(TOP).def

# hold at each changed leaf's sinks before and after, fast corner, each mode
leaf-hold-final: $(BUILD)/final/$(TOP).def
	@mkdir -p $(BUILD)/leaf_hold_final
	@leaves=$$(sed -n "s/^eco: leaf \([^,]*\),.*/\1/p" $(ECO_DIR)/eco_metal.log); \
	test -n "$$leaves" || { echo "leaf hold: no leaf in $(ECO_DIR)/eco_metal.log"; exit 1; }; \
	status=0; for mode in $(LEAF_MODES); do \
	  START_DB=$(BUILD)/final/$(TOP).odb STAGE=leaf_hold_final BUILD=$(BUILD) CORNER=fast MODE=$$mode \
	    $(call PNR_RUN,$(LEAF_SCRIPT),$(BUILD)/leaf_hold_final/$$mode.log) > /dev/null 2>&1 \
	    || { tail -20 $(BUILD)/leaf_hold_final/$$mode.log; exit 1; }; \
	  for leaf in $$leaves; do \
	    before=$$(awk -v leaf=$$leaf '$$1 == leaf { print $$2 " sinks, " $$3 " ns" }' $(LEAF_DIR)/leaf_hold_$$mode.txt); \
	    after=$$(awk -v leaf=$$leaf '$$1 == leaf { print $$2 " sinks, " $$3 " ns" }' $(BUILD)/leaf_hold_final/leaf_hold_$$mode.txt); \
	    echo "leaf hold: $$leaf $$mode fast: before $$before, after $$after"; \
	    awk -v leaf=$$leaf '$$1 == leaf && $$3 + 0 >= 0 { found = 1 } END { exit !found }' \
	      $(BUILD)/leaf_hold_final/leaf_hold_$$mode.txt || { echo "leaf hold: $$leaf $$mode: FAIL"; status=1; }; \
	  done; \
	done; exit $$status

# setup and hold of the whole layout and of the changed paths, each mode
# at each corner
eco-timing: $(BUILD)/final/$(TOP).def $(ECO_SCRIPTS)/eco_timing.tcl
	@mkdir -p $(BUILD)/eco_timing
	@for corner in slow fast; do for mode in $(LEAF_MODES); do \
	  STAGE=eco_timing BUILD=$(BUILD) CORNER=$$corner MODE=$$mode \
	    $(call PNR_RUN,$(ECO_SCRIPTS)/eco_timing.tcl,$(BUILD)/eco_timing/$$mode-$$corner.log) > /dev/null 2>&1 \
	    || { tail -20 $(BUILD)/eco_timing/$$mode-$$corner.log; exit 1; }; \
	  grep "^eco timing:" $(BUILD)/eco_timing/$$mode-$$corner.log; \
	done; done
endif

final: $(BUILD)/final/$(TOP).def

# cell and net changes of an ECO against its start, counted from the DEFs
ifneq ($(RELEASE),base)
FROZEN_EXPECT_1.2 := removed=0,resized=0,moved=0
FROZEN_EXPECT_1.3 := added=0,removed=0,resized=0,moved=0,filler_added=0,filler_removed=0,filler_moved=0,filler_resized=0
FROZEN_EXPECT_1.4 := $(FROZEN_EXPECT_1.3)
frozen-figures: $(BUILD)/final/$(TOP).def scripts/def_compare.py
	@$(PYTHON) scripts/def_compare.py $(ECO_START).def $(BUILD)/final/$(TOP).def \
	  --expect $(FROZEN_EXPECT_$(RELEASE)) --list $(BUILD)/final/frozen_list.txt \
	  | tee $(BUILD)/final/frozen_figures.txt; exit $${PIPESTATUS[0]}

# the comparison must fail on a moved cell, a new master and a changed wire
test-def-compare: $(ECO_START).def
	scripts/test_def_compare.sh $(ECO_START).def $(BUILD)/def_compare_test
endif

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

# Labelled pictures of the release 1.2 and 1.3 ECOs. The labels need Qt's
# fonts, so KLayout runs with its GUI classes on an offscreen display.
ECO_AREA := 1164 1400 1200 1446
PICTURE_LEFS := $(TECH_LEF) $(addprefix $(FLOW_HOME)/platforms/ihp-sg13g2/lef/,sg13g2_stdcell.lef sg13g2_io.lef bondpad_70x70.lef) \
  $(foreach macro,$(MACROS),$(KIT)/sg13g2_sram/lef/$(macro).lef)
DRAW_ECO = QT_QPA_PLATFORM=offscreen $(KLAYOUT) -z -nc -rx -r scripts/draw_eco.py -rd lefs="$(PICTURE_LEFS)" -rd width=700
PICTURE_DEF_1.2 := build/release-1.2/flow/final/$(TOP).def
PICTURE_DEF_1.3 := build/release-1.3/flow/final/$(TOP).def
pictures-eco:
	$(DRAW_ECO) -rd defs=$(PICTURE_DEF_1.2) -rd region="$(ECO_AREA)" -rd layers="Metal3 outline" \
	  -rd labels=eco/release-1.2/picture.txt -rd title="release 1.2: REVISION tie pairs and their Metal3 jumpers" \
	  -rd out=runs/eco_region.png
	$(DRAW_ECO) -rd defs="release-1.2=$(PICTURE_DEF_1.2) release-1.3=$(PICTURE_DEF_1.3)" \
	  -rd layers="Metal2 Metal3 Metal4 outline" -rd labels=eco/release-1.3/picture.txt -rd out=runs/eco_trip.png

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

# the base and the releases built on it
include flow/releases.mk

# Rebuild the base and every release to GDS, run the whole sign-off of
# each and then the project's own checks on its layout; every one runs,
# and any failure fails. SIGNOFF_FLAGS takes --record or --release, and
# SIGNOFF_JOBS sign-off runs go side by side.
SIGNOFF_FLAGS ?=
SIGNOFF_JOBS ?= 2
SIGNOFF_RUNS := 1.4 1.3 1.2 base
signoff: gds-base $(foreach release,$(RELEASES),gds-$(release))
	@mkdir -p build/signoff
	@status=0; \
	$(MAKE) --no-print-directory -k -j$(SIGNOFF_JOBS) $(addprefix signoff-,$(SIGNOFF_RUNS)) || status=1; \
	for run in $(SIGNOFF_RUNS); do \
	  echo "signoff $$run:"; grep -E "^(SIGNOFF|PASS|FAIL)" build/signoff/$$run.log | tail -n 1; \
	  grep -E ": (PASS|FAIL)$$|FAIL as it must|^(PASS|FAIL)$$|clock report: (pass|FAIL)|density: (pass|FAIL)|^masks:|leaf hold:" \
	    build/signoff/$$run-own.log | sed 's/^/  /'; \
	done; \
	exit $$status

# own checks on one final layout
# The base has no spare cells, so the scan check's bad cases, which damage
# spare flops, run on the releases only.
OWN_CHECKS := clock-report current-density xcheck-final latency-final scan $(if $(filter base,$(RELEASE)),,test-scan frozen-figures) \
  $(if $(filter 1.3 1.4,$(RELEASE)),leaf-hold-final masks test-masks)
own-checks:
	@status=0; \
	for check in $(OWN_CHECKS); do $(MAKE) --no-print-directory $$check || status=1; done; \
	exit $$status

# $(1): run, $(2): configuration, $(3): make settings of its layout
define signoff_run
.PHONY: signoff-$(1) gds-$(1) own-checks-$(1)
signoff-$(1):
	@echo "signoff $(1): signoff/$(2).toml, log in build/signoff/$(1).log"
	@status=0; \
	$(SIGNOFF) run signoff/$(2).toml $(SIGNOFF_FLAGS) > build/signoff/$(1).log 2>&1 || status=1; \
	tail -n 1 build/signoff/$(1).log; \
	$(MAKE) --no-print-directory $(3) SIGNOFF_OUT=build/signoff/$(2) own-checks > build/signoff/$(1)-own.log 2>&1 || status=1; \
	exit $$$$status

own-checks-$(1):
	@$(MAKE) --no-print-directory $(3) SIGNOFF_OUT=build/signoff/$(2) own-checks

gds-$(1): $(if $(filter base,$(1)),base,release-$(1))
	@$(MAKE) --no-print-directory $(3) gds
endef

RELEASE_SETTINGS = RELEASE=$(1) THREADS=$(RELEASE_THREADS) BUILD=build/release-$(1)/flow \
  RTL_FILES="$(addprefix build/release-$(1)/src/,$(RTL_FILES))" TEST_BUILD=build/release-$(1)/verify
$(eval $(call signoff_run,base,argentite,RELEASE=base THREADS=$(RELEASE_THREADS)))
$(eval $(call signoff_run,1.2,argentite-1.2,$(call RELEASE_SETTINGS,1.2)))
$(eval $(call signoff_run,1.3,argentite-1.3,$(call RELEASE_SETTINGS,1.3) \
  SCAN_RECORD=build/release-1.3/flow/eco_metal/chains.txt SCAN_USED=build/release-1.3/flow/eco_metal/used_spares.txt \
  CLOCK_LEAF=$$$$(sed -n "s/^eco: leaf \([^,]*\),.*/\1/p" build/release-1.3/flow/eco_metal/eco_metal.log)))
$(eval $(call signoff_run,1.4,argentite-1.4,$(call RELEASE_SETTINGS,1.4) \
  SCAN_RECORD=build/release-1.4/flow/eco_metal/chains.txt SCAN_USED=build/release-1.4/flow/eco_metal/used_spares.txt \
  SCAN_CHECK=tests/scan/chains_reset.py \
  MASKS_BEFORE=build/release-1.3/flow/final/$(TOP).gds MASKS_AFTER=build/release-1.4/flow/final/$(TOP).gds \
  CLOCK_LEAF="$$$$(sed -n "s/^eco: leaf \([^,]*\),.*/\1/p" build/release-1.4/flow/eco_metal/eco_metal.log | xargs)"))

# release 1.3's masks against release 1.2's: only metal, via and metal
# fill may differ
MASKS_BEFORE ?= build/release-1.2/flow/final/$(TOP).gds
MASKS_AFTER ?= build/release-1.3/flow/final/$(TOP).gds
masks: scripts/mask_compare.py
	@test -s $(MASKS_BEFORE) && test -s $(MASKS_AFTER) || { echo "masks: no $(MASKS_BEFORE) or $(MASKS_AFTER)"; exit 1; }
	$(KLAYOUT) -b -r scripts/mask_compare.py -rd before=$(MASKS_BEFORE) -rd after=$(MASKS_AFTER) \
	  -rd report=$(dir $(MASKS_AFTER))masks.txt > $(dir $(MASKS_AFTER))masks.log 2>&1 \
	  || { tail -n 5 $(dir $(MASKS_AFTER))masks.txt; exit 1; }
	@grep -E "differs|^masks:|^differing" $(dir $(MASKS_AFTER))masks.txt

# the comparison must fail on a moved base-layer shape
test-masks: scripts/mask_compare.py scripts/test_mask_compare.sh
	KLAYOUT=$(KLAYOUT) scripts/test_mask_compare.sh $(MASKS_BEFORE) build/test-masks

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

# hand-off views of the newest release
include flow/handoff.mk

handoff:
	@$(MAKE) --no-print-directory $(call RELEASE_SETTINGS,1.3) SIGNOFF_REPORTS=build/signoff/argentite-1.3 \
	  HANDOFF_USED=build/release-1.3/flow/eco_metal/used_spares.txt \
	  HANDOFF_BEFORE_GDS=build/release-1.2/flow/final/$(TOP).gds handoff-views

# project checks: four-state outputs, phase latency, scan shift
include tests/tests.mk

# proofs of the terms removed from the SPI slave and the register file
include tools/proofs.mk

