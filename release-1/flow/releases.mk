# Releases

# The base is release 1.1, built from rtl/. Each later release is an ECO
# with a folder in eco/: a patch to the sources of the release before it,
# applied to a copy in build/release-N/src, its layout stages and its
# record of the copy's sources and final DEF.
RELEASES := 1.2 1.3 1.4
RELEASE_THREADS := 8
RELEASE_PARTS := rtl tb tests/units tests/cases/reg_file
BASE_RECORD := eco/release-1.1.sha256
BASE_DEF := build/flow/final/$(TOP).def

.PHONY: base $(foreach release,$(RELEASES),release-$(release) release-$(release)-src) releases test-releases

# Build the base at the pinned thread count, which its DEF is known from.
base:
	@$(PYTHON) scripts/release_record.py sources $(BASE_RECORD) . rtl
	@$(MAKE) --no-print-directory RELEASE=base THREADS=$(RELEASE_THREADS) $(BASE_DEF)
	@$(PYTHON) scripts/release_record.py def $(BASE_RECORD) $(BASE_DEF)

# $(1): release, $(2): its source folder's origin (. or a copy)
define release_rules
release-$(1)-src:
	@echo "release $(1): copy the sources of $(2) to build/release-$(1)/src"
	@rm -rf build/release-$(1)/src && mkdir -p build/release-$(1)/src
	@for part in $(RELEASE_PARTS); do \
	  mkdir -p build/release-$(1)/src/$$$$(dirname $$$$part) && cp -r $(2)/$$$$part build/release-$(1)/src/$$$$part; \
	done
	@echo "release $(1): apply eco/release-$(1)/change.patch"
	@patch -p1 -f -s -d build/release-$(1)/src --no-backup-if-mismatch -r - < eco/release-$(1)/change.patch \
	  || { echo "release check: eco/release-$(1)/change.patch does not apply to $(2)"; exit 1; }
	@$(PYTHON) scripts/release_record.py sources eco/release-$(1)/record.sha256 build/release-$(1)/src $(RELEASE_PARTS)
	@$(PYTHON) scripts/release_record.py design design.json build/release-$(1)/src > build/release-$(1)/design.json

release-$(1): release-$(1)-src
	@echo "release $(1): layout stages in build/release-$(1)/flow, THREADS=$(RELEASE_THREADS)"
	@$(MAKE) --no-print-directory RELEASE=$(1) THREADS=$(RELEASE_THREADS) BUILD=build/release-$(1)/flow \
	  RTL_FILES="$(addprefix build/release-$(1)/src/,$(RTL_FILES))" build/release-$(1)/flow/final/$(TOP).def
	@$(PYTHON) scripts/release_record.py def eco/release-$(1)/record.sha256 build/release-$(1)/flow/final/$(TOP).def
endef

$(eval $(call release_rules,1.2,.))
$(eval $(call release_rules,1.3,build/release-1.2/src))
$(eval $(call release_rules,1.4,build/release-1.3/src))

release-1.2: base
release-1.3-src: release-1.2-src
release-1.3: release-1.2
release-1.4-src: release-1.3-src
release-1.4: release-1.3

releases: release-1.4

# The checks must fail on a touched copy, a missing or extra source and
# a wrong DEF.
RELEASE_TEST := build/release-test
test-releases: release-1.4-src
	@rm -rf $(RELEASE_TEST) && mkdir -p $(RELEASE_TEST)
	@status=0; \
	for release in $(RELEASES); do \
	  record=eco/release-$$release/record.sha256; \
	  for damage in touch remove add; do \
	    rm -rf $(RELEASE_TEST)/src && cp -r build/release-$$release/src $(RELEASE_TEST)/src; \
	    case $$damage in \
	      touch) file=$(RELEASE_TEST)/src/rtl/reg_file.sv; \
	        byte=$$(dd if=$$file bs=1 skip=100 count=1 status=none); \
	        if [ "$$byte" = X ]; then byte=Y; else byte=X; fi; \
	        printf $$byte | dd of=$$file bs=1 seek=100 conv=notrunc status=none; \
	        echo "test-releases: $$release: byte 100 of rtl/reg_file.sv set to $$byte" ;; \
	      remove) rm $(RELEASE_TEST)/src/rtl/sync_2ff.sv; echo "test-releases: $$release: rtl/sync_2ff.sv removed" ;; \
	      add) cp rtl/reg_file.sv $(RELEASE_TEST)/src/tb/extra.sv; echo "test-releases: $$release: tb/extra.sv added" ;; \
	    esac; \
	    if $(PYTHON) scripts/release_record.py sources $$record $(RELEASE_TEST)/src $(RELEASE_PARTS); then \
	      echo "release check: passed, FAIL"; status=1; \
	    else echo "release check: FAIL as it must, PASS"; fi; \
	  done; \
	  head -c 4096 $$record > $(RELEASE_TEST)/$(TOP).def; \
	  echo "test-releases: $$release: wrong DEF $(RELEASE_TEST)/$(TOP).def"; \
	  if $(PYTHON) scripts/release_record.py def $$record $(RELEASE_TEST)/$(TOP).def; then \
	    echo "release check: passed, FAIL"; status=1; \
	  else echo "release check: FAIL as it must, PASS"; fi; \
	done; \
	rm -rf $(RELEASE_TEST)/rtl && cp -r rtl $(RELEASE_TEST)/rtl; \
	printf X | dd of=$(RELEASE_TEST)/rtl/output_control.sv bs=1 seek=3 conv=notrunc status=none; \
	echo "test-releases: base: byte 3 of rtl/output_control.sv set to X"; \
	if $(PYTHON) scripts/release_record.py sources $(BASE_RECORD) $(RELEASE_TEST) rtl; then \
	  echo "release check: passed, FAIL"; status=1; \
	else echo "release check: FAIL as it must, PASS"; fi; \
	exit $$status
