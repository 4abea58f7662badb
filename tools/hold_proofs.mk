# Hold proofs of release 1.3's flop groups

PYTHON ?= python3
GATESYN ?= gatesyn
EQCHECK ?= eqcheck
PDK_ROOT ?= /opt/pdk
HOLD_DIR ?= build/hold_proofs
HOLD_THREADS ?= 4
HOLD_LIB ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
HOLD_SOURCE := release-1/build/release-1.3/src/rtl
export GATESYN EQCHECK PYTHON HOLD_DIR HOLD_THREADS HOLD_LIB

.PHONY: hold-proofs test-hold-proofs hold-list hold-list-write hold-source

hold-source:
	@$(MAKE) -C release-1 --no-print-directory release-1.3-src

# the group list must still follow the duty bench and release 1.3's RTL
hold-list: hold-source
	@$(PYTHON) tests/proofs/hold/groups.py check --source $(HOLD_SOURCE)

hold-list-write: hold-source
	@$(PYTHON) tests/proofs/hold/groups.py write --source $(HOLD_SOURCE)

# every hold group, one line each
hold-proofs: hold-list
	@$(PYTHON) tools/hold_proofs.py all

# The list check must fail on a changed bench enable, and each bad case
# must make its group's proof fail.
HOLD_CASES := $(sort $(wildcard tests/cases/hold_proofs/*.json))

test-hold-proofs: hold-list
	@mkdir -p $(HOLD_DIR)
	@sed 's/(`REGS.bist_start & ~drop_bist)/`REGS.bist_start/' tests/power/duty_tb.sv > $(HOLD_DIR)/duty_tb_changed.sv
	@if $(PYTHON) tests/proofs/hold/groups.py check --source $(HOLD_SOURCE) --bench $(HOLD_DIR)/duty_tb_changed.sv; then \
	  echo "test-hold-proofs: the list check passed a changed bench enable, FAIL"; exit 1; fi
	@echo "test-hold-proofs: the list check fails on a changed bench enable as it must"
	@$(PYTHON) tools/hold_proofs.py cases $(HOLD_CASES)
