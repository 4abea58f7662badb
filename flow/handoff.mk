# Hand-off views

HANDOFF := build/handoff
HANDOFF_WORK := $(BUILD)/handoff
HANDOFF_FROM := $(BUILD)/final
HANDOFF_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
HANDOFF_MODES := func shift bist
HANDOFF_SCRIPTS := flow/handoff.tcl flow/setup.tcl
HANDOFF_LAYOUT := $(addprefix $(HANDOFF_FROM)/$(TOP).,def odb gds)
HANDOFF_VIEWS := $(HANDOFF)/$(TOP).lef $(HANDOFF)/$(TOP).v $(HANDOFF)/$(TOP)_power.v
HANDOFF_FILES := $(HANDOFF)/$(TOP).gds $(HANDOFF_VIEWS) \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(TOP)_$(corner).spef $(HANDOFF)/$(TOP)_$(corner).lib) \
  $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/$(mode).sdc)

# $(1): step, $(2): corner
HANDOFF_ENV = HANDOFF=$(HANDOFF) HANDOFF_STEP=$(1) CORNER=$(2) BUILD=$(BUILD) STAGE=handoff

.PHONY: handoff

handoff: $(HANDOFF)/MANIFEST
	@echo "handoff: $(words $(HANDOFF_FILES)) files in $(HANDOFF)"

# The final layout is read by path only, so that the hand-off never starts
# the layout stages. Its hash stands in for the files' dates.
$(HANDOFF_WORK)/final.sha: FORCE
	@for file in $(HANDOFF_LAYOUT); do \
	  test -s $$file || { echo "handoff: no $$file, run the layout to the final stage first"; exit 1; }; \
	done
	@test $(HANDOFF_FROM)/$(TOP).gds -nt $(HANDOFF_FROM)/$(TOP).def \
	  || { echo "handoff: $(HANDOFF_FROM)/$(TOP).gds is older than the final DEF, stream it again"; exit 1; }
	$(call stamp,$@,$(HANDOFF_LAYOUT),)

# abstract and netlists
$(HANDOFF_VIEWS) &: $(HANDOFF_WORK)/final.sha $(HANDOFF_SCRIPTS)
	@echo "handoff: abstract and netlists"
	@mkdir -p $(HANDOFF)
	@$(call HANDOFF_ENV,views) $(call PNR_RUN,flow/handoff.tcl,$(HANDOFF_WORK)/views.log) > /dev/null 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/views.log; exit 1; }
	@for file in $(HANDOFF_VIEWS); do test -s $$file || { echo "handoff: no $$file"; exit 1; }; done

# Parasitics per corner, in openroad: see flow/handoff.tcl.
$(HANDOFF)/$(TOP)_%.spef: $(HANDOFF_WORK)/final.sha $(HANDOFF_SCRIPTS)
	@echo "handoff: parasitics $*"
	@mkdir -p $(HANDOFF)
	@rm -f $@
	@$(call HANDOFF_ENV,parasitics,$*) $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit \
	  flow/handoff.tcl > $(HANDOFF_WORK)/parasitics-$*.log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/parasitics-$*.log; exit 1; }
	@test -s $@ || { echo "handoff: no $@"; exit 1; }

# timing model per corner, on that corner's parasitics
$(HANDOFF)/$(TOP)_%.lib: $(HANDOFF)/$(TOP)_%.spef constraints/func.sdc $(HANDOFF_SCRIPTS)
	@echo "handoff: timing model $*"
	@rm -f $@
	@$(call HANDOFF_ENV,model,$*) $(call PNR_RUN,flow/handoff.tcl,$(HANDOFF_WORK)/model-$*.log) > /dev/null 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/model-$*.log; exit 1; }
	@grep -E "^(worst|tns|driving)" $(HANDOFF_WORK)/model-$*.log | sed "s/^/handoff: $* /"
	@test -s $@ || { echo "handoff: no $@"; exit 1; }

$(HANDOFF)/$(TOP).gds: $(HANDOFF_WORK)/final.sha
	@mkdir -p $(HANDOFF)
	cp $(HANDOFF_FROM)/$(TOP).gds $@

$(HANDOFF)/%.sdc: constraints/%.sdc
	@mkdir -p $(HANDOFF)
	cp $< $@

# List every file with its hash, so that sha256sum -c checks the folder.
$(HANDOFF)/MANIFEST: $(HANDOFF_FILES)
	cd $(HANDOFF) && sha256sum $(notdir $(HANDOFF_FILES)) > MANIFEST
