# Hand-off views

HANDOFF ?= build/handoff
HANDOFF_WORK := $(HANDOFF)/work
HANDOFF_FROM ?= $(BUILD)/final
HANDOFF_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
HANDOFF_MODES := func shift bist
HANDOFF_SCRIPTS := flow/handoff.tcl flow/setup.tcl
HANDOFF_LAYOUT := $(addprefix $(HANDOFF_FROM)/$(TOP).,def odb gds)
HANDOFF_VIEWS := $(HANDOFF)/$(TOP).lef $(HANDOFF)/$(TOP).v $(HANDOFF)/$(TOP)_power.v
HANDOFF_SPEF := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(TOP)_$(corner).spef)
HANDOFF_LIBS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(TOP)_$(corner).lib)
HANDOFF_SDC := $(foreach corner,$(HANDOFF_CORNERS),$(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/$(mode)_$(corner).sdc))
HANDOFF_FILES := $(HANDOFF)/$(TOP).gds $(HANDOFF)/gds_layers.txt $(HANDOFF_VIEWS) $(HANDOFF_SPEF) $(HANDOFF_LIBS) \
  $(HANDOFF_SDC) $(HANDOFF)/pinout.rst $(HANDOFF)/pinout_check.txt $(HANDOFF)/scan_chains.txt \
  $(HANDOFF)/spare_cells.txt $(HANDOFF)/revision_ties.txt $(HANDOFF)/timing.txt

# REVISION of release 2.1: base layers 4, metal 0
HANDOFF_REVISION ?= 0x0500

# release 1.3's pinout, which release 2.0 keeps; its final DEF, when you
# have it, is compared exactly as well
PINOUT_RECORD := release-1/doc/pinout.rst
PINOUT_REFERENCE_DEF ?=
PAD_LEF := $(dir $(TECH_LEF))sg13g2_io.lef $(dir $(TECH_LEF))bondpad_70x70.lef
CELL_LEF := $(TECH_LEF) $(dir $(TECH_LEF))sg13g2_stdcell.lef

# sign-off's reports of the same layout, for the comparison
SIGNOFF_REPORTS ?= build/signoff/argentite

# $(1): step, $(2): corner
HANDOFF_ENV = HANDOFF=$(HANDOFF) HANDOFF_STEP=$(1) HANDOFF_FROM=$(HANDOFF_FROM) CORNER=$(2) BUILD=$(HANDOFF) STAGE=work

.PHONY: handoff handoff-views handoff-gds handoff-signoff test-handoff test-handoff-ties test-handoff-pinout \
  test-handoff-timing test-handoff-gds test-handoff-signoff

# Views, MANIFEST, the GDS check and then the comparison with sign-off.
# The checks come last, so that every view is written even when one fails.
handoff: handoff-views
	@status=0; \
	$(MAKE) --no-print-directory handoff-gds || status=1; \
	$(MAKE) --no-print-directory handoff-signoff || status=1; \
	if [ $$status -eq 0 ]; then echo "handoff: $(words $(HANDOFF_FILES)) files and MANIFEST in $(HANDOFF): PASS"; \
	else echo "handoff: views and MANIFEST written in $(HANDOFF), a check failed: FAIL"; fi; \
	exit $$status

handoff-views: $(HANDOFF)/MANIFEST
	@echo "handoff: $(words $(HANDOFF_FILES)) files and MANIFEST in $(HANDOFF)"

# The final layout is read by path only, so that the hand-off never starts
# the layout stages. Its hash stands in for the files' dates.
$(HANDOFF_WORK)/final.sha: FORCE
	@for file in $(HANDOFF_LAYOUT); do \
	  test -s $$file || { echo "handoff: no $$file, run make gds first"; exit 1; }; \
	done
	$(call stamp,$@,$(HANDOFF_LAYOUT),)

# the pinout records and the revision value, which the checks follow too
$(HANDOFF_WORK)/pinout.sha: FORCE
	@for file in $(PINOUT_RECORD) $(PINOUT_REFERENCE_DEF); do test -s $$file || { echo "handoff: no $$file"; exit 1; }; done
	$(call stamp,$@,$(PINOUT_RECORD) $(PINOUT_REFERENCE_DEF),$(PINOUT_REFERENCE_DEF))

$(HANDOFF_WORK)/revision.sha: FORCE
	$(call stamp,$@,scripts/revision_ties.py,$(HANDOFF_REVISION))

# abstract and netlists
$(HANDOFF_VIEWS) &: $(HANDOFF_WORK)/final.sha $(HANDOFF_SCRIPTS)
	@echo "handoff: abstract and netlists"
	@mkdir -p $(HANDOFF_WORK)
	@$(call HANDOFF_ENV,views) $(call PNR_RUN,flow/handoff.tcl,$(HANDOFF_WORK)/views.log) > /dev/null 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/views.log; exit 1; }
	@for file in $(HANDOFF_VIEWS); do test -s $$file || { echo "handoff: no $$file"; exit 1; }; done

# parasitics per corner, in OpenROAD (see flow/handoff.tcl)
$(HANDOFF)/$(TOP)_%.spef: $(HANDOFF_WORK)/final.sha $(HANDOFF_SCRIPTS)
	@echo "handoff: parasitics $*"
	@mkdir -p $(HANDOFF_WORK)
	@rm -f $@
	@$(call HANDOFF_ENV,parasitics,$*) $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit \
	  flow/handoff.tcl > $(HANDOFF_WORK)/parasitics-$*.log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/parasitics-$*.log; exit 1; }
	@grep "^handoff:" $(HANDOFF_WORK)/parasitics-$*.log
	@test -s $@ || { echo "handoff: no $@"; exit 1; }

# constraints of each mode at each corner, with sign-off's helper resolved
# on the layout with that corner alone loaded, as sign-off resolves it
$(HANDOFF)/func_%.sdc $(HANDOFF)/shift_%.sdc $(HANDOFF)/bist_%.sdc: $(HANDOFF)/$(TOP)_%.spef \
  $(wildcard constraints/*.sdc) $(HANDOFF_SCRIPTS)
	@echo "handoff: constraints $*"
	@$(call HANDOFF_ENV,constraints,$*) $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit \
	  flow/handoff.tcl > $(HANDOFF_WORK)/constraints-$*.log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/constraints-$*.log; exit 1; }
	@grep "^handoff:" $(HANDOFF_WORK)/constraints-$*.log
	@for mode in $(HANDOFF_MODES); do test -s $(HANDOFF)/$${mode}_$*.sdc || { echo "handoff: no $(HANDOFF)/$${mode}_$*.sdc"; exit 1; }; done

# Write each corner's timing model in a session that loads that corner
# alone. With several corners loaded the model takes the slow corner's
# delays at every corner, and the fast model hides hold misses.
$(HANDOFF)/$(TOP)_%.lib: $(HANDOFF)/$(TOP)_%.spef $(HANDOFF)/func_%.sdc $(HANDOFF_SCRIPTS)
	@echo "handoff: timing model $*"
	@rm -f $@
	@$(call HANDOFF_ENV,model,$*) $(call PNR_RUN,flow/handoff.tcl,$(HANDOFF_WORK)/model-$*.log) > /dev/null 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/model-$*.log; exit 1; }
	@grep -E "^(handoff|worst|tns)" $(HANDOFF_WORK)/model-$*.log | sed "s/^/handoff: $* /"
	@test -s $@ || { echo "handoff: no $@"; exit 1; }

# The handed-off files as a new user reads them: the netlist, the cells'
# Liberty, one corner's SPEF and each mode's SDC in a fresh timer. Then the
# model alone, in a shell netlist, against the port constraints of func.
$(HANDOFF_WORK)/slacks_%.done: $(HANDOFF_VIEWS) $(HANDOFF)/$(TOP)_%.spef $(HANDOFF)/$(TOP)_%.lib \
  $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/$(mode)_%.sdc) scripts/handoff_try.tcl
	@for session in netlist:func netlist:shift netlist:bist model:func; do \
	  view=$${session%:*}; mode=$${session#*:}; \
	  echo "handoff: $$view timing of $$mode at $*"; \
	  HANDOFF=$(HANDOFF) CORNER=$* VIEW=$$view MODE=$$mode $(STA) -no_init -no_splash -threads $(THREADS) -exit \
	    scripts/handoff_try.tcl > $(HANDOFF_WORK)/try-$$view-$$mode-$*.log 2>&1 \
	    || { tail -20 $(HANDOFF_WORK)/try-$$view-$$mode-$*.log; exit 1; }; \
	done
	@touch $@

# slacks of the handed-off files by mode and corner, each model against
# the netlist at every corner
$(HANDOFF)/timing.txt: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/slacks_$(corner).done) \
  scripts/handoff_timing.py scripts/handoff_compare.py
	$(PYTHON) scripts/handoff_timing.py --work $(HANDOFF_WORK) $(HANDOFF_CORNERS) > $@.new \
	  || { cat $@.new; rm -f $@.new; exit 1; }
	@mv $@.new $@
	@cat $@

# the summary must fail on a fast model written with the slow corner's delays
test-handoff-timing: $(HANDOFF)/timing.txt
	@failed=0; for case in tests/cases/handoff/timing_*.txt; do \
	  echo "timing: bad case $$case"; \
	  rm -rf $(HANDOFF_WORK)/bad && mkdir -p $(HANDOFF_WORK)/bad; \
	  cp $(HANDOFF_WORK)/netlist_*.txt $(HANDOFF_WORK)/model_*.txt $(HANDOFF_WORK)/bad/; \
	  grep -v '^#' $$case | while read view corner from; do \
	    cp $(HANDOFF_WORK)/$${view}_$$from.txt $(HANDOFF_WORK)/bad/$${view}_$$corner.txt; \
	  done; \
	  $(PYTHON) scripts/handoff_timing.py --work $(HANDOFF_WORK)/bad $(HANDOFF_CORNERS) \
	    > $(HANDOFF_WORK)/bad/timing.txt 2>&1; \
	  $(call expect_failure,timing $$case,$$case,$(HANDOFF_WORK)/bad/timing.txt); \
	done; exit $$failed

# Slacks and port figures against sign-off's run of the same layout. The
# comparison fails when sign-off's reports are missing or judged another
# final DEF.
handoff-signoff: $(HANDOFF)/timing.txt scripts/handoff_compare.py
	@echo "handoff: slacks against sign-off's reports in $(SIGNOFF_REPORTS)"
	@$(PYTHON) scripts/handoff_compare.py --signoff $(SIGNOFF_REPORTS) --work $(HANDOFF_WORK) \
	  --def $(HANDOFF_FROM)/$(TOP).def $(HANDOFF_CORNERS) > $(HANDOFF_WORK)/signoff.txt 2>&1; \
	  status=$$?; cat $(HANDOFF_WORK)/signoff.txt; exit $$status

# The comparison must fail on a port slack moved off sign-off's: each case
# line names a corner, a port, setup or hold, and the change in ns.
test-handoff-signoff: $(HANDOFF)/timing.txt
	@failed=0; for case in tests/cases/handoff/signoff_*.txt; do \
	  echo "compare: bad case $$case"; \
	  rm -rf $(HANDOFF_WORK)/bad && mkdir -p $(HANDOFF_WORK)/bad; \
	  cp $(HANDOFF_WORK)/netlist_*.txt $(HANDOFF_WORK)/model_*.txt $(HANDOFF_WORK)/bad/; \
	  grep -v '^#' $$case | while read corner port side change; do \
	    column=$$([ $$side = setup ] && echo 3 || echo 4); \
	    awk -v port="$$port" -v column=$$column -v change=$$change \
	      -v side=$$side '$$1 == "port" && $$2 == port { $$column = sprintf("%.4f", $$column + change) } \
	      $$1 == "end" && $$2 == port && $$3 == side { $$5 = sprintf("%.4f", $$5 + change) } { print }' \
	      $(HANDOFF_WORK)/netlist_$$corner.txt > $(HANDOFF_WORK)/bad/netlist_$$corner.txt; \
	  done; \
	  $(PYTHON) scripts/handoff_compare.py --signoff $(SIGNOFF_REPORTS) --work $(HANDOFF_WORK)/bad \
	    --def $(HANDOFF_FROM)/$(TOP).def $(HANDOFF_CORNERS) > $(HANDOFF_WORK)/bad/signoff.txt 2>&1; \
	  $(call expect_failure,compare $$case,$$case,$(HANDOFF_WORK)/bad/signoff.txt); \
	done; exit $$failed

# Pass a bad case only when the run failed with the text of the case's
# "must fail with" line.
# $(1): label, $(2): case file, $(3): output of the run
expect_failure = status=$$?; \
  expected=$$(sed -n 's/^\# must fail with: //p' $(2)); \
  if [ -z "$$expected" ]; then echo "$(1): no 'must fail with' line, FAIL"; failed=1; \
  elif [ $$status -eq 0 ]; then echo "$(1): did not fail, FAIL"; failed=1; \
  elif grep -qF -- "$$expected" $(3); then grep -F -- "$$expected" $(3) | head -n 1; echo "$(1): FAIL as it must, PASS"; \
  else tail -n 3 $(3); echo "$(1): failed without '$$expected', FAIL"; failed=1; fi

# GDS as make gds streamed, sealed and filled it
$(HANDOFF)/$(TOP).gds: $(HANDOFF_WORK)/final.sha
	@mkdir -p $(HANDOFF)
	cp $(HANDOFF_FROM)/$(TOP).gds $@

$(HANDOFF)/gds_layers.txt: $(HANDOFF)/$(TOP).gds scripts/gds_layers.py
	$(KLAYOUT) -zz -r scripts/gds_layers.py -rd gds=$< -rd definition=$(HANDOFF_FROM)/$(TOP).def -rd output=$@ \
	  > $(HANDOFF_WORK)/gds_layers.log 2>&1 || { tail -20 $(HANDOFF_WORK)/gds_layers.log; exit 1; }
	@cat $@

# every fill layer, the seal ring and every cell of the DEF in the GDS
handoff-gds: $(HANDOFF)/gds_layers.txt
	@if grep -q "^missing" $<; then grep "^missing" $< | sed "s/^/handoff: GDS /"; \
	  echo "handoff: GDS: FAIL"; exit 1; fi
	@echo "handoff: GDS: seal ring, every fill layer and every cell present: PASS"

# the GDS check must fail against the components of another layout
test-handoff-gds: $(HANDOFF)/$(TOP).gds
	@echo "gds layers: bad case tests/cases/handoff/gds_other_layout.def"
	@$(KLAYOUT) -zz -r scripts/gds_layers.py -rd gds=$< -rd definition=tests/cases/handoff/gds_other_layout.def \
	  -rd output=$(HANDOFF_WORK)/gds_layers_other.txt > $(HANDOFF_WORK)/gds_layers_other.log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/gds_layers_other.log; exit 1; }
	@grep "^missing cells" $(HANDOFF_WORK)/gds_layers_other.txt | head -3
	@grep -q "^missing cells:" $(HANDOFF_WORK)/gds_layers_other.txt \
	  && echo "gds layers gds_other_layout.def: FAIL as it must, PASS" \
	  || { echo "gds layers gds_other_layout.def: did not fail, FAIL"; exit 1; }

# pad list from the final DEF
$(HANDOFF)/pinout.rst: $(HANDOFF_WORK)/final.sha scripts/pinout.py
	$(PYTHON) scripts/pinout.py --def $(HANDOFF_FROM)/$(TOP).def --output $@

# pads and pins of the final DEF against release 1.3's pinout
$(HANDOFF)/pinout_check.txt: $(HANDOFF_WORK)/final.sha $(HANDOFF_WORK)/pinout.sha scripts/pinout.py \
  scripts/pinout_compare.py
	$(PYTHON) scripts/pinout_compare.py --def $(HANDOFF_FROM)/$(TOP).def --record $(PINOUT_RECORD) \
	  $(foreach lef,$(PAD_LEF),--lef $(lef)) $(if $(PINOUT_REFERENCE_DEF),--reference-def $(PINOUT_REFERENCE_DEF)) \
	  > $@.new || { cat $@.new; rm -f $@.new; exit 1; }
	@mv $@.new $@
	@tail -n 1 $@

# The comparison must fail on a moved, swapped, turned or changed pad and
# on a moved pin. A mirrored pad needs release 1.3's final DEF.
test-handoff-pinout: $(HANDOFF_WORK)/final.sha $(HANDOFF_WORK)/pinout.sha
	@failed=0; for case in tests/cases/handoff/pinout_*.txt; do \
	  case $$case in *pinout_exact_*) \
	    if [ -z "$(PINOUT_REFERENCE_DEF)" ]; then \
	      echo "pinout: bad case $$case not run, it needs PINOUT_REFERENCE_DEF"; continue; \
	    fi ;; \
	  esac; \
	  echo "pinout: bad case $$case"; \
	  $(PYTHON) scripts/pinout_compare.py --def $(HANDOFF_FROM)/$(TOP).def --record $(PINOUT_RECORD) \
	    $(foreach lef,$(PAD_LEF),--lef $(lef)) $(if $(PINOUT_REFERENCE_DEF),--reference-def $(PINOUT_REFERENCE_DEF)) \
	    --damage $$case > $(HANDOFF_WORK)/pinout_damaged.txt 2>&1; \
	  $(call expect_failure,pinout $$case,$$case,$(HANDOFF_WORK)/pinout_damaged.txt); \
	done; exit $$failed

# chain order of the final netlist
$(HANDOFF)/scan_chains.txt: $(HANDOFF)/$(TOP).v scripts/scan_order.py tests/scan/chains.py
	$(PYTHON) scripts/scan_order.py $< > $@.new || { cat $@.new; rm -f $@.new; exit 1; }
	@mv $@.new $@
	@grep "^#" $@ | grep -v "^# no chain:"

# spare cells of the final layout
$(HANDOFF)/spare_cells.txt: $(HANDOFF_WORK)/final.sha scripts/spare_list.py
	$(PYTHON) scripts/spare_list.py $(HANDOFF_FROM)/$(TOP).def > $@.new || { cat $@.new; rm -f $@.new; exit 1; }
	@mv $@.new $@
	@grep "^#" $@

# revision register's tie pairs of the final layout, which must read
# HANDOFF_REVISION
$(HANDOFF)/revision_ties.txt: $(HANDOFF_WORK)/final.sha $(HANDOFF_WORK)/revision.sha scripts/spare_list.py
	$(PYTHON) scripts/revision_ties.py $(foreach lef,$(CELL_LEF),--lef $(lef)) --expect $(HANDOFF_REVISION) \
	  $(HANDOFF_FROM)/$(TOP).def > $@.new || { cat $@.new; rm -f $@.new; exit 1; }
	@mv $@.new $@
	@grep "^#" $@

# The tie list must fail on a bit with both ties, a missing tie, no
# reading gate, metal over the unused tie, the other value or ties apart.
test-handoff-ties: $(HANDOFF_WORK)/final.sha
	@failed=0; for case in tests/cases/handoff/revision_*.case; do \
	  echo "revision ties: bad case $$case"; \
	  $(PYTHON) scripts/revision_ties.py $(foreach lef,$(CELL_LEF),--lef $(lef)) --expect $(HANDOFF_REVISION) \
	    --damage $$case $(HANDOFF_FROM)/$(TOP).def > $(HANDOFF_WORK)/revision_ties_damaged.txt 2>&1; \
	  $(call expect_failure,revision ties $$case,$$case,$(HANDOFF_WORK)/revision_ties_damaged.txt); \
	done; exit $$failed

# every bad case of the hand-off; each target runs, and any failure fails
test-handoff:
	@status=0; \
	for target in test-handoff-ties test-handoff-pinout test-handoff-gds test-handoff-timing test-handoff-signoff; do \
	  $(MAKE) --no-print-directory $$target || status=1; \
	done; \
	exit $$status

# List every file with its hash, so that sha256sum -c checks the folder.
$(HANDOFF)/MANIFEST: $(HANDOFF_FILES)
	cd $(HANDOFF) && sha256sum $(notdir $(HANDOFF_FILES)) > MANIFEST
	@echo "handoff: MANIFEST of $(words $(HANDOFF_FILES)) files"
