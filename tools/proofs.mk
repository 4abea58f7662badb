# Removal proofs

PYTHON ?= python3
GATESYN ?= gatesyn
EQCHECK ?= eqcheck
POPPY ?= poppy
PDK_ROOT ?= /opt/pdk
PROOF_DIR ?= build/proofs
PROOF_THREADS ?= 4
PROOF_LIB ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
export GATESYN EQCHECK PYTHON PROOF_DIR PROOF_THREADS PROOF_LIB

PROOF_LIST := tests/proofs/proofs.json
PROOF_NAMES = $(shell $(PYTHON) -c 'import json; print(" ".join(p["name"] for p in json.load(open("$(PROOF_LIST)"))["proofs"]))')
PROOF_CASES = $(shell $(PYTHON) -c 'import json; print(" ".join(c["name"] for c in json.load(open("$(PROOF_LIST)"))["cases"]))')

.PHONY: proofs test-proofs test-proof-rules

# every removal proof, before against after
proofs:
	@failed=""; for name in $(PROOF_NAMES); do \
	  bash tools/eqcheck_proof.sh proof $$name || failed="$$failed $$name"; done; \
	if [ -n "$$failed" ]; then echo "proofs: FAIL:$$failed"; exit 1; fi; echo "proofs: PASS"

# each bad-input case must make its proof find a difference
test-proofs: test-proof-rules
	@failed=""; for name in $(PROOF_CASES); do \
	  bash tools/eqcheck_proof.sh case $$name || failed="$$failed $$name"; done; \
	if [ -n "$$failed" ]; then echo "test-proofs: FAIL:$$failed"; exit 1; fi; echo "test-proofs: PASS"

# the testbench assertions of the proofs' input rules, with and without a stray acknowledge;
# the register file's clock gates and revision ties take the kit's cell models
KIT_REF ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref
PROOF_CELL_MODELS := -v $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v \
  -v $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
PROOF_RULES_FILES := rtl/sync_2ff.sv rtl/clock_gate.sv rtl/reg_file.sv $(PROOF_CELL_MODELS) tb/proof_rules.sv \
  tests/cases/proofs/stray_ack_tb.sv
test-proof-rules:
	@mkdir -p $(PROOF_DIR)/rules
	@printf '%s\n' $(PROOF_RULES_FILES) > $(PROOF_DIR)/rules/files.f
	@$(POPPY) sim -f $(PROOF_DIR)/rules/files.f --top stray_ack_tb --threads $(PROOF_THREADS) \
	  > $(PROOF_DIR)/rules/clean.log 2>&1 \
	  || { cat $(PROOF_DIR)/rules/clean.log; echo "test-proof-rules: FAIL, clean handshake rejected"; exit 1; }
	@echo "test-proof-rules: clean handshake passes"
	@if $(POPPY) sim -f $(PROOF_DIR)/rules/files.f --top stray_ack_tb --threads $(PROOF_THREADS) +stray \
	  > $(PROOF_DIR)/rules/stray.log 2>&1; then \
	  echo "test-proof-rules: FAIL, stray acknowledge passed"; exit 1; fi
	@grep -q 'tbl_ack without tbl_req' $(PROOF_DIR)/rules/stray.log \
	  || { cat $(PROOF_DIR)/rules/stray.log; echo "test-proof-rules: FAIL, no rule message"; exit 1; }
	@grep 'proof rule:.*without' $(PROOF_DIR)/rules/stray.log
	@echo "test-proof-rules: PASS"

# the chip testbench with the rule assertions bound in, every run of design.json,
# four-state; sign-off's own bench takes no bind into the design
PROOF_BENCH_DIR := $(PROOF_DIR)/bench
PROOF_BENCH_MODELS := -v $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v \
  -v $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  -v $(KIT_REF)/sg13g2_io/verilog/sg13g2_io.v \
  -v $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  -v $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  tb/sram_models.sv
PROOF_BENCH_RUNS = $(shell $(PYTHON) -c 'import json; print(" ".join(a.replace(" ", ",") for a in json.load(open("design.json"))["bench"]["plusargs"]))')

.PHONY: proof-bench
proof-bench:
	@mkdir -p $(PROOF_BENCH_DIR)
	@{ $(PYTHON) -c 'import json; d = json.load(open("design.json")); print("\n".join(d["files"] + d["bench"]["files"]))'; \
	  printf '%s\n' $(PROOF_BENCH_MODELS) tb/proof_rules.sv; } > $(PROOF_BENCH_DIR)/files.f
	@failed=""; for run in $(PROOF_BENCH_RUNS); do \
	  log=$(PROOF_BENCH_DIR)/$$(echo $$run | tr -d '+' | tr ',' '_').log; \
	  $(POPPY) sim -f $(PROOF_BENCH_DIR)/files.f --top argentite_tb --threads $(PROOF_THREADS) -DFUNCTIONAL \
	    $$(echo $$run | tr ',' ' ') +period_ns=10 > $$log 2>&1; status=$$?; \
	  broken=$$(grep -c 'proof rule:.*without' $$log); \
	  seen=$$(grep -o 'first [a-z]* acknowledge' $$log | cut -d' ' -f2 | tr '\n' ' '); \
	  if [ $$status = 0 ] && [ $$broken = 0 ] && tail -n 1 $$log | grep -qx 'BENCH PASS'; then \
	    echo "proof-bench: $$run passes, acknowledges seen: $${seen:-none}"; \
	  else \
	    echo "proof-bench: $$run FAILS, exit $$status, $$broken rule failures, see $$log"; failed="$$failed $$run"; \
	  fi; done; \
	if [ -n "$$failed" ]; then echo "proof-bench: FAIL:$$failed"; exit 1; fi; echo "proof-bench: PASS"
