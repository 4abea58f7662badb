# Hand-off views

HANDOFF ?= build/handoff
HANDOFF_WORK := $(HANDOFF)/work
HANDOFF_FROM := $(BUILD)/final
HANDOFF_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
HANDOFF_MODES := func shift bist
HANDOFF_SCRIPTS := flow/handoff.tcl flow/setup.tcl
HANDOFF_LAYOUT := $(addprefix $(HANDOFF_FROM)/$(TOP).,def odb) $(GDS)
HANDOFF_VIEWS := $(HANDOFF)/$(TOP).lef $(HANDOFF)/$(TOP).v $(HANDOFF)/$(TOP)_power.v
HANDOFF_SPEF := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(TOP)_$(corner).spef)
HANDOFF_LIBS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(TOP)_$(corner).lib)
HANDOFF_SDC := $(foreach corner,$(HANDOFF_CORNERS),$(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/$(mode)_$(corner).sdc))
# A metal-only release adds its used spares and the mask layers that
# differ from the release before it.
HANDOFF_USED ?=
HANDOFF_BEFORE_GDS ?=
HANDOFF_FILES := $(HANDOFF)/$(TOP).gds $(HANDOFF)/gds_layers.txt $(HANDOFF_VIEWS) $(HANDOFF_SPEF) $(HANDOFF_LIBS) \
  $(HANDOFF_SDC) $(HANDOFF)/pinout.rst $(HANDOFF)/scan_chains.txt $(HANDOFF)/spare_cells.txt \
  $(HANDOFF)/revision_ties.txt $(HANDOFF)/timing.txt \
  $(if $(HANDOFF_USED),$(HANDOFF)/used_spares.txt) $(if $(HANDOFF_BEFORE_GDS),$(HANDOFF)/masks.txt)

# sign-off's reports of the same layout, for the comparisons; the
# comparison fails when they judged another final DEF
SIGNOFF_REPORTS ?= build/signoff/argentite

# $(1): step, $(2): corner
HANDOFF_ENV = HANDOFF=$(HANDOFF) HANDOFF_STEP=$(1) HANDOFF_FROM=$(HANDOFF_FROM) CORNER=$(2) BUILD=$(HANDOFF) STAGE=work

.PHONY: handoff-views handoff-gds pinout-doc test-pinout test-handoff-compare test-handoff-gds test-handoff-ties

handoff-views: $(HANDOFF)/MANIFEST handoff-gds
	@echo "handoff: $(words $(HANDOFF_FILES)) files and MANIFEST in $(HANDOFF)"

# The final layout is read by path only, so that the hand-off never starts
# the layout stages. Its hash stands in for the files' dates.
$(HANDOFF_WORK)/final.sha: FORCE
	@for file in $(HANDOFF_LAYOUT); do \
	  test -s $$file || { echo "handoff: no $$file, run the layout to the final stage and make gds first"; exit 1; }; \
	done
	$(call stamp,$@,$(HANDOFF_LAYOUT),)

# abstract and netlists
$(HANDOFF_VIEWS) &: $(HANDOFF_WORK)/final.sha $(HANDOFF_SCRIPTS)
	@echo "handoff: abstract and netlists"
	@mkdir -p $(HANDOFF_WORK)
	@$(call HANDOFF_ENV,views) $(call PNR_RUN,flow/handoff.tcl,$(HANDOFF_WORK)/views.log) > /dev/null 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/views.log; exit 1; }
	@for file in $(HANDOFF_VIEWS); do test -s $$file || { echo "handoff: no $$file"; exit 1; }; done

# Parasitics per corner, in openroad: see flow/handoff.tcl.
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
$(HANDOFF)/func_%.sdc $(HANDOFF)/shift_%.sdc $(HANDOFF)/bist_%.sdc: $(HANDOFF)/$(TOP)_%.spef $(wildcard constraints/*.sdc) \
  $(HANDOFF_SCRIPTS)
	@echo "handoff: constraints $*"
	@$(call HANDOFF_ENV,constraints,$*) $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit \
	  flow/handoff.tcl > $(HANDOFF_WORK)/constraints-$*.log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/constraints-$*.log; exit 1; }
	@grep "^handoff:" $(HANDOFF_WORK)/constraints-$*.log
	@for mode in $(HANDOFF_MODES); do test -s $(HANDOFF)/$${mode}_$*.sdc || { echo "handoff: no $(HANDOFF)/$${mode}_$*.sdc"; exit 1; }; done

# timing model per corner, each in a session of its own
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

# slacks and port figures against sign-off's
$(HANDOFF)/timing.txt: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/slacks_$(corner).done) \
  scripts/handoff_compare.py
	$(PYTHON) scripts/handoff_compare.py --signoff $(SIGNOFF_REPORTS) --work $(HANDOFF_WORK) \
	  --def $(HANDOFF_FROM)/$(TOP).def $(HANDOFF_CORNERS) > $@.new || { cat $@.new; rm -f $@.new; exit 1; }
	@mv $@.new $@
	@cat $@

# The comparison must fail on a port slack moved off sign-off's: each case
# line names a corner, a port, setup or hold, and the change in ns.
test-handoff-compare: $(HANDOFF)/timing.txt
	@for case in tests/cases/handoff/*.txt; do \
	  echo "compare: bad case $$case"; \
	  rm -rf $(HANDOFF_WORK)/bad && mkdir -p $(HANDOFF_WORK)/bad; \
	  cp $(HANDOFF_WORK)/netlist_*.txt $(HANDOFF_WORK)/model_*.txt $(HANDOFF_WORK)/bad/; \
	  grep -v '^#' $$case | while read corner port side change; do \
	    column=$$([ $$side = setup ] && echo 3 || echo 4); \
	    awk -v port="$$port" -v column=$$column -v change=$$change \
	      '$$1 == "port" && $$2 == port { $$column = sprintf("%.4f", $$column + change) } { print }' \
	      $(HANDOFF_WORK)/netlist_$$corner.txt > $(HANDOFF_WORK)/bad/netlist_$$corner.txt; \
	  done; \
	  if $(PYTHON) scripts/handoff_compare.py --signoff $(SIGNOFF_REPORTS) --work $(HANDOFF_WORK)/bad \
	    --def $(HANDOFF_FROM)/$(TOP).def $(HANDOFF_CORNERS) > $(HANDOFF_WORK)/bad/timing.txt; then \
	    echo "compare $$case: did not fail, FAIL"; exit 1; \
	  else grep -E "DIFFERS|FAIL" $(HANDOFF_WORK)/bad/timing.txt; echo "compare $$case: FAIL as it must, PASS"; fi; \
	done

# GDS as the gds target streamed, sealed and filled it
$(HANDOFF)/$(TOP).gds: $(HANDOFF_WORK)/final.sha
	@mkdir -p $(HANDOFF)
	cp $(GDS) $@

$(HANDOFF)/gds_layers.txt: $(HANDOFF)/$(TOP).gds scripts/gds_layers.py
	$(KLAYOUT) -zz -r scripts/gds_layers.py -rd gds=$< -rd definition=$(HANDOFF_FROM)/$(TOP).def -rd output=$@ > $(HANDOFF_WORK)/gds_layers.log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/gds_layers.log; exit 1; }
	@cat $@

# Every fill layer must be in the GDS. The check comes last, so that the
# other views are written even when it fails.
handoff-gds: $(HANDOFF)/gds_layers.txt $(HANDOFF)/MANIFEST
	@if grep -q "^missing" $<; then grep "^missing" $< | sed "s/^/handoff: GDS /"; \
	  echo "handoff: GDS: FAIL"; exit 1; fi
	@echo "handoff: GDS: seal ring, every fill layer and every cell present"

# The GDS check must fail against the components of another layout.
test-handoff-gds: $(HANDOFF)/$(TOP).gds
	@echo "gds layers: bad case tests/cases/handoff/other_layout.def"
	@$(KLAYOUT) -zz -r scripts/gds_layers.py -rd gds=$< -rd definition=tests/cases/handoff/other_layout.def \
	  -rd output=$(HANDOFF_WORK)/gds_layers_other.txt > $(HANDOFF_WORK)/gds_layers_other.log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/gds_layers_other.log; exit 1; }
	@grep "^missing cells" $(HANDOFF_WORK)/gds_layers_other.txt | head -3
	@grep -q "^missing cells:" $(HANDOFF_WORK)/gds_layers_other.txt \
	  && echo "gds layers other_layout.def: FAIL as it must, PASS" \
	  || { echo "gds layers other_layout.def: did not fail, FAIL"; exit 1; }

# pad list from the final DEF, held to the committed table
$(HANDOFF)/pinout.rst: $(HANDOFF_WORK)/final.sha scripts/pinout.py doc/pinout.rst
	$(PYTHON) scripts/pinout.py --def $(HANDOFF_FROM)/$(TOP).def --check doc/pinout.rst --output $@

# Write the committed table anew, after a change to the pad ring.
pinout-doc: $(HANDOFF_WORK)/final.sha
	$(PYTHON) scripts/pinout.py --def $(HANDOFF_FROM)/$(TOP).def --output doc/pinout.rst

# the check must fail on a moved and on a swapped pad
test-pinout: $(HANDOFF_WORK)/final.sha
	@for case in tests/cases/pinout/*.txt; do \
	  echo "pinout: bad case $$case"; \
	  if $(PYTHON) scripts/pinout.py --def $(HANDOFF_FROM)/$(TOP).def --damage $$case --check doc/pinout.rst \
	    --output $(HANDOFF_WORK)/pinout_damaged.rst; then \
	    echo "pinout $$case: did not fail, FAIL"; exit 1; \
	  else echo "pinout $$case: FAIL as it must, PASS"; fi; \
	done

# chain order of the final netlist
$(HANDOFF)/scan_chains.txt: $(HANDOFF)/$(TOP).v scripts/scan_order.py tests/scan/chains.py
	$(PYTHON) scripts/scan_order.py $< > $@.new || { cat $@.new; rm -f $@.new; exit 1; }
	@mv $@.new $@
	@grep "^#" $@

# spare cells of the final layout
$(HANDOFF)/spare_cells.txt: $(HANDOFF_WORK)/final.sha scripts/spare_list.py
	$(PYTHON) scripts/spare_list.py $(HANDOFF_FROM)/$(TOP).def $(if $(HANDOFF_USED),--used $(HANDOFF_USED)) > $@.new \
	  || { cat $@.new; rm -f $@.new; exit 1; }
	@mv $@.new $@
	@grep "^#" $@

# spares that the release used, with their new functions
$(HANDOFF)/used_spares.txt: $(HANDOFF_WORK)/final.sha
	@test -s $(HANDOFF_USED) || { echo "handoff: no $(HANDOFF_USED)"; exit 1; }
	cp $(HANDOFF_USED) $@

# mask layers that differ from the release before; only metal and via
# layers may
$(HANDOFF)/masks.txt: $(HANDOFF_WORK)/final.sha scripts/mask_compare.py
	@test -s $(HANDOFF_BEFORE_GDS) || { echo "handoff: no $(HANDOFF_BEFORE_GDS)"; exit 1; }
	$(KLAYOUT) -b -r scripts/mask_compare.py -rd before=$(HANDOFF_BEFORE_GDS) -rd after=$(GDS) -rd report=$@.new \
	  > $(HANDOFF_WORK)/masks.log 2>&1 || { tail -20 $(HANDOFF_WORK)/masks.log; rm -f $@.new; exit 1; }
	@mv $@.new $@
	@tail -n 3 $@

# revision register's tie pairs and jumpers of the final layout
$(HANDOFF)/revision_ties.txt: $(HANDOFF_WORK)/final.sha scripts/revision_ties.py scripts/spare_list.py
	$(PYTHON) scripts/revision_ties.py --lef $(TECH_LEF) --lef $(dir $(TECH_LEF))sg13g2_stdcell.lef \
	  $(HANDOFF_FROM)/$(TOP).def > $@.new || { cat $@.new; rm -f $@.new; exit 1; }
	@mv $@.new $@
	@grep "^#" $@

# The tie list must fail on a bit with both ties, none, no reading gate or
# a net drawn over the unused stub.
test-handoff-ties: $(HANDOFF_WORK)/final.sha
	@for case in tests/cases/handoff/revision_*.case; do \
	  echo "revision ties: bad case $$case"; \
	  if $(PYTHON) scripts/revision_ties.py --lef $(TECH_LEF) --lef $(dir $(TECH_LEF))sg13g2_stdcell.lef \
	    --damage $$case $(HANDOFF_FROM)/$(TOP).def > $(HANDOFF_WORK)/revision_ties_damaged.txt; then \
	    echo "revision ties $$case: did not fail, FAIL"; exit 1; \
	  else echo "revision ties $$case: FAIL as it must, PASS"; fi; \
	done

# List every file with its hash, so that sha256sum -c checks the folder.
$(HANDOFF)/MANIFEST: $(HANDOFF_FILES)
	cd $(HANDOFF) && sha256sum $(notdir $(HANDOFF_FILES)) > MANIFEST
