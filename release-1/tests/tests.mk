# Project checks

TEST_BUILD := build/verify
TEST_THREADS ?= 4

# kit models for the cells and pads that the RTL and netlists instantiate
KIT_MODELS := -v $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
  -v $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  -v $(KIT)/sg13g2_io/verilog/sg13g2_io.v \
  $(foreach macro,$(MACROS),-v $(KIT)/sg13g2_sram/verilog/$(macro).v) \
  -v $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  -v $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
BENCH_MODELS := tb/spi_host.sv tb/link_source.sv tb/pa_adc_model.sv

PLACED_NETLIST := $(BUILD)/place/$(TOP).v
FINAL_NETLIST := $(BUILD)/final/$(TOP).v

.PHONY: tests xcheck xcheck-rtl xcheck-synth xcheck-final test-xcheck latency latency-rtl latency-synth \
  latency-final test-latency scan test-scan

tests: xcheck xcheck-final test-xcheck latency latency-final test-latency scan test-scan proofs test-proofs proof-bench

xcheck latency scan test-xcheck test-latency test-scan xcheck-rtl xcheck-synth xcheck-final latency-rtl \
  latency-synth latency-final: THREADS = $(TEST_THREADS)

# $(1): log, $(2): what ran; passes on a last line of PASS
define expect_pass
	@grep -E '^(xcheck|latency|scan):' $(1) || true
	@tail -n 3 $(1) | grep -qx PASS && echo "$(2): PASS" || { tail -n 20 $(1); echo "$(2): FAIL"; exit 1; }
endef

# $(1): log, $(2): what ran; passes when the check failed on its bad input
define expect_fail
	@grep -E '^(xcheck|latency|scan):' $(1) || true
	@tail -n 3 $(1) | grep -qx FAIL && echo "$(2): FAIL as it must, PASS" || { tail -n 20 $(1); echo "$(2): did not fail, FAIL"; exit 1; }
endef

# four-state outputs after reset
XCHECK_DIR := $(TEST_BUILD)/xcheck

$(XCHECK_DIR)/rtl.f: design.json FORCE
	@mkdir -p $(XCHECK_DIR)
	@printf '%s\n' $(RTL_FILES) $(KIT_MODELS) $(BENCH_MODELS) tests/xcheck/xcheck_tb.sv > $@

$(XCHECK_DIR)/synth.f: FORCE
	@mkdir -p $(XCHECK_DIR)
	@test -s $(SYNTH_NETLIST) || { echo "xcheck: no synthesized netlist at $(SYNTH_NETLIST)"; exit 1; }
	@printf '%s\n' $(SYNTH_NETLIST) $(KIT_MODELS) $(BENCH_MODELS) tests/xcheck/xcheck_tb.sv > $@

xcheck-rtl: $(XCHECK_DIR)/rtl.f
	@echo "xcheck: RTL"
	@$(call SIM_RUN,$<,xcheck_tb,-DFUNCTIONAL) > $(XCHECK_DIR)/rtl.log 2>&1 || true
	$(call expect_pass,$(XCHECK_DIR)/rtl.log,xcheck RTL)

xcheck-synth: $(XCHECK_DIR)/synth.f
	@echo "xcheck: synthesized netlist"
	@$(call SIM_RUN,$<,xcheck_tb,-DFUNCTIONAL $(SIM_NETLIST_FLAGS)) > $(XCHECK_DIR)/synth.log 2>&1 || true
	$(call expect_pass,$(XCHECK_DIR)/synth.log,xcheck synthesized netlist)

$(XCHECK_DIR)/final.f: FORCE
	@mkdir -p $(XCHECK_DIR)
	@test -s $(FINAL_NETLIST) || { echo "xcheck: no final netlist at $(FINAL_NETLIST)"; exit 1; }
	@printf '%s\n' $(FINAL_NETLIST) tests/scan/physical_cells.v $(KIT_MODELS) $(BENCH_MODELS) \
	  tests/xcheck/xcheck_tb.sv > $@

xcheck-final: $(XCHECK_DIR)/final.f
	@echo "xcheck: final netlist"
	@$(call SIM_RUN,$<,xcheck_tb,-DFUNCTIONAL $(SIM_NETLIST_FLAGS)) > $(XCHECK_DIR)/final.log 2>&1 || true
	$(call expect_pass,$(XCHECK_DIR)/final.log,xcheck final netlist)

xcheck: xcheck-rtl xcheck-synth

# the check must fail when reset never acts
test-xcheck: $(XCHECK_DIR)/rtl.f
	@echo "xcheck: bad case tests/cases/xcheck/no_reset.args"
	@$(call SIM_RUN,$<,xcheck_tb,-DFUNCTIONAL $(shell cat tests/cases/xcheck/no_reset.args)) \
	  > $(XCHECK_DIR)/no_reset.log 2>&1 || true
	$(call expect_fail,$(XCHECK_DIR)/no_reset.log,xcheck without reset)

# phase latency of the whole chip, probed at its registers
LATENCY_DIR := $(TEST_BUILD)/latency

# $(1): name, $(2): design sources, $(3): probe source (rtl or a netlist)
define latency_list
$(LATENCY_DIR)/$(1)/files.f: FORCE
	@mkdir -p $(LATENCY_DIR)/$(1)
	@python3 tests/latency/probes.py $(3) $(LATENCY_DIR)/$(1)/probes.svh
	@printf '%s\n' $(2) $(KIT_MODELS) tb/spi_host.sv tb/link_source.sv tests/latency/chip_latency_tb.sv \
	  +incdir+$(LATENCY_DIR)/$(1) > $$@
endef

$(eval $(call latency_list,rtl,$(RTL_FILES),rtl))
$(eval $(call latency_list,synth,$(SYNTH_NETLIST),$(SYNTH_NETLIST)))
$(eval $(call latency_list,final,$(FINAL_NETLIST) tests/scan/physical_cells.v,$(FINAL_NETLIST)))

latency-rtl: $(LATENCY_DIR)/rtl/files.f
	@echo "latency: chip RTL"
	@$(call SIM_RUN,$<,chip_latency_tb,-DFUNCTIONAL) > $(LATENCY_DIR)/rtl.log 2>&1 || true
	$(call expect_pass,$(LATENCY_DIR)/rtl.log,latency RTL)

latency-synth: $(LATENCY_DIR)/synth/files.f
	@echo "latency: synthesized netlist"
	@$(call SIM_RUN,$<,chip_latency_tb,-DFUNCTIONAL $(SIM_NETLIST_FLAGS)) > $(LATENCY_DIR)/synth.log 2>&1 || true
	$(call expect_pass,$(LATENCY_DIR)/synth.log,latency synthesized netlist)

latency-final: $(LATENCY_DIR)/final/files.f
	@echo "latency: final netlist"
	@$(call SIM_RUN,$<,chip_latency_tb,-DFUNCTIONAL $(SIM_NETLIST_FLAGS)) > $(LATENCY_DIR)/final.log 2>&1 || true
	$(call expect_pass,$(LATENCY_DIR)/final.log,latency final netlist)

# the two units alone, as before, and the whole chip
latency: latency-rtl latency-synth
	@tests/latency/run_phase_latency.sh

# the test must fail with two registers after the RF probe
test-latency: $(LATENCY_DIR)/rtl/files.f
	@echo "latency: bad case tests/cases/latency/late_rf.args"
	@$(call SIM_RUN,$<,chip_latency_tb,-DFUNCTIONAL $(shell cat tests/cases/latency/late_rf.args)) \
	  > $(LATENCY_DIR)/late_rf.log 2>&1 || true
	$(call expect_fail,$(LATENCY_DIR)/late_rf.log,latency with two late registers)

# scan shift through every chain of the final netlist, else the placed one
SCAN_DIR := $(TEST_BUILD)/scan
SCAN_NETLIST = $(if $(wildcard $(FINAL_NETLIST)),$(FINAL_NETLIST),$(PLACED_NETLIST))
SCAN_CASES := $(wildcard tests/cases/scan/*.txt)
# The base's placement stitched the chains; release 1.2 kept them, and a
# release that splices a spare flop in gives its own chain record and its
# list of used spares.
SCAN_RECORD ?= build/flow/place/place.log
SCAN_USED ?=
SCAN_USED_FLAGS = $(if $(SCAN_USED),--used $(SCAN_USED))
# A release whose spliced flops reset from other domains than the core
# gives its own chain check.
SCAN_CHECK ?= tests/scan/chains.py

# chain lengths from the netlist, held to the stitching step's record
$(SCAN_DIR)/chains.args: FORCE
	@mkdir -p $(SCAN_DIR)
	@test -s $(SCAN_NETLIST) || { echo "scan: no placed or final netlist"; exit 1; }
	@python3 $(SCAN_CHECK) $(SCAN_NETLIST) $(SCAN_RECORD) $(SCAN_USED_FLAGS) > $(SCAN_DIR)/chains.log \
	  || { cat $(SCAN_DIR)/chains.log; echo "scan: FAIL"; exit 1; }
	@grep -v '^+' $(SCAN_DIR)/chains.log
	@tail -n 1 $(SCAN_DIR)/chains.log > $@

# $(1): list file, $(2): netlist
scan_list = printf '%s\n' $(2) $(KIT_MODELS) tests/scan/physical_cells.v tests/scan/scan_tb.sv > $(1)

scan: $(SCAN_DIR)/chains.args
	@echo "scan: shift simulation of $(SCAN_NETLIST)"
	@$(call scan_list,$(SCAN_DIR)/netlist.f,$(SCAN_NETLIST))
	@$(call SIM_RUN,$(SCAN_DIR)/netlist.f,scan_tb,-DFUNCTIONAL $(SIM_NETLIST_FLAGS) $$(cat $<)) \
	  > $(SCAN_DIR)/netlist.log 2>&1 || true
	$(call expect_pass,$(SCAN_DIR)/netlist.log,scan shift)

# The shift must fail on each damaged copy. A case that says "expect chains"
# damages a spare flop, which the shift never sees, so the chain check must
# fail on it instead, naming the spare flop.
test-scan: $(SCAN_DIR)/chains.args
	@for case in $(SCAN_CASES); do \
	  name=$$(basename $$case .txt); \
	  if grep -qE '^needs +used' $$case && [ -z "$(SCAN_USED)" ]; then \
	    echo "scan $$name: needs a used-spare list, not run"; continue; \
	  fi; \
	  echo "scan: bad case $$case"; \
	  python3 tests/scan/damage.py $$case $(SCAN_NETLIST) $(SCAN_DIR)/$$name.v \
	    $(if $(SCAN_USED),$(SCAN_USED) $(SCAN_DIR)/$$name.used) || exit 1; \
	  if grep -qE '^expect +chains' $$case; then \
	    python3 $(SCAN_CHECK) $(SCAN_DIR)/$$name.v \
	      $(if $(SCAN_USED),$(SCAN_RECORD) --used $(SCAN_DIR)/$$name.used) > $(SCAN_DIR)/$$name.log 2>&1 \
	      && { echo "scan $$name: did not fail, FAIL"; exit 1; }; \
	    grep -E '^scan: spare (flop|cell)' $(SCAN_DIR)/$$name.log \
	      || { tail -n 3 $(SCAN_DIR)/$$name.log; echo "scan $$name: failed without naming a spare cell, FAIL"; exit 1; }; \
	    echo "scan $$name: FAIL as it must, PASS"; \
	    continue; \
	  fi; \
	  $(call scan_list,$(SCAN_DIR)/$$name.f,$(SCAN_DIR)/$$name.v); \
	  $(call SIM_RUN,$(SCAN_DIR)/$$name.f,scan_tb,-DFUNCTIONAL $(SIM_NETLIST_FLAGS) $$(cat $<)) \
	    > $(SCAN_DIR)/$$name.log 2>&1; \
	  grep -E '^scan: (chain|envdac)' $(SCAN_DIR)/$$name.log; \
	  tail -n 3 $(SCAN_DIR)/$$name.log | grep -qx FAIL \
	    && echo "scan $$name: FAIL as it must, PASS" || { echo "scan $$name: did not fail, FAIL"; exit 1; }; \
	done
