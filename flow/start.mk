# ECO start: release 1.1 rebuilt

START := build/start
START_RTL := $(START)/rtl
START_FLOW := $(START)/flow
START_RECORD := eco/start.sha256
START_PATCH := eco/revision.diff
START_DEF := $(START_FLOW)/final/$(TOP).def

# Keep the release's thread count whatever THREADS says, because its DEF
# is known to come out of 8 threads only.
START_THREADS := 8

# the sources in design.json's order, read from the copy
START_FILES := $(patsubst rtl/%,$(START_RTL)/%,$(RTL_FILES))

.PHONY: start-rtl start test-start

# Compare the sources in $(1)/rtl with the record, every file of it, and
# fail on a missing file or on one that the record does not hold.
# $(1): folder holding rtl/
start_check_rtl = ( \
  status=0; names=" "; \
  grep -Eq '^[0-9a-f]{64}  rtl/' $(START_RECORD) || { echo "start check: no sources in $(START_RECORD)"; status=1; }; \
  while read -r expected name; do \
    names="$$names$$name "; \
    if [ ! -f $(1)/$$name ]; then \
      echo "start check: $(1)/$$name is missing, expected $$expected"; status=1; continue; \
    fi; \
    found=$$(sha256sum < $(1)/$$name | cut -d' ' -f1); \
    if [ "$$found" != "$$expected" ]; then \
      echo "start check: $(1)/$$name differs from release 1.1: expected $$expected, found $$found"; status=1; \
    fi; \
  done < <(grep -E '^[0-9a-f]{64}  rtl/' $(START_RECORD)); \
  for file in $(1)/rtl/*; do \
    [ -e "$$file" ] || continue; \
    case "$$names" in \
      *" rtl/$${file\#\#*/} "*) ;; \
      *) echo "start check: $$file is not in release 1.1"; status=1 ;; \
    esac; \
  done; \
  test $$status -eq 0 && echo "start check: $$(echo $$names | wc -w) sources in $(1)/rtl equal release 1.1's"; \
  test $$status -eq 0; \
)

# Compare one file with its line in the record.
# $(1): name in the record, $(2): file
start_check_file = ( \
  expected=$$(sed -n 's|^\([0-9a-f]\{64\}\)  $(1)$$|\1|p' $(START_RECORD)); \
  if [ -z "$$expected" ]; then echo "start check: no line for $(1) in $(START_RECORD)"; false; \
  elif [ ! -f $(2) ]; then echo "start check: $(2) is missing, expected $$expected"; false; \
  else \
    found=$$(sha256sum < $(2) | cut -d' ' -f1); \
    if [ "$$found" = "$$expected" ]; then echo "start: final DEF $${found:0:8}... equals release 1.1's"; \
    else echo "start check: $(2) differs from release 1.1: expected $$expected, found $$found"; false; fi; \
  fi; \
)

# copy the sources and take the change back out
start-rtl:
	@echo "start: copy rtl/ to $(START_RTL)"
	@rm -rf $(START_RTL) && mkdir -p $(START) && cp -r rtl $(START_RTL)
	@echo "start: reverse $(START_PATCH) in $(START)"
	@patch -R -p1 -f -s -d $(START) --no-backup-if-mismatch -r - < $(START_PATCH) \
	  || { echo "start check: $(START_PATCH) does not reverse on rtl/"; exit 1; }
	@$(call start_check_rtl,$(START))

# Build release 1.1's stages from the copy in a folder of their own. The
# stages skip work whose inputs are unchanged, so a second run is quick.
start: start-rtl
	@echo "start: release stages to final in $(START_FLOW), THREADS=$(START_THREADS)"
	@$(MAKE) --no-print-directory START_BUILD=1 BUILD=$(START_FLOW) THREADS=$(START_THREADS) \
	  RTL_FILES="$(START_FILES)" $(START_DEF)
	@$(call start_check_file,final/$(TOP).def,$(START_DEF))

# The checks must fail on a touched copy, a missing or extra source and
# a wrong DEF.
START_TEST := $(START)/test
test-start: start-rtl
	@rm -rf $(START_TEST) && mkdir -p $(START_TEST)
	@status=0; \
	cp -r $(START_RTL) $(START_TEST)/rtl; \
	file=$(START_TEST)/rtl/reg_file.sv; \
	byte=$$(dd if=$$file bs=1 skip=100 count=1 status=none); \
	if [ "$$byte" = X ]; then byte=Y; else byte=X; fi; \
	printf $$byte | dd of=$$file bs=1 seek=100 conv=notrunc status=none; \
	echo "test-start: byte 100 of $$file set to $$byte"; \
	if $(call start_check_rtl,$(START_TEST)); then echo "start check: passed, FAIL"; status=1; \
	else echo "start check: FAIL as it must, PASS"; fi; \
	rm -rf $(START_TEST)/rtl && cp -r $(START_RTL) $(START_TEST)/rtl; \
	rm $(START_TEST)/rtl/sync_2ff.sv; \
	echo "test-start: rtl/sync_2ff.sv removed"; \
	if $(call start_check_rtl,$(START_TEST)); then echo "start check: passed, FAIL"; status=1; \
	else echo "start check: FAIL as it must, PASS"; fi; \
	rm -rf $(START_TEST)/rtl && cp -r $(START_RTL) $(START_TEST)/rtl; \
	cp rtl/reg_file.sv $(START_TEST)/rtl/revision.sv; \
	echo "test-start: rtl/revision.sv added"; \
	if $(call start_check_rtl,$(START_TEST)); then echo "start check: passed, FAIL"; status=1; \
	else echo "start check: FAIL as it must, PASS"; fi; \
	head -c 4096 $(START_RECORD) > $(START_TEST)/$(TOP).def; \
	echo "test-start: wrong DEF $(START_TEST)/$(TOP).def"; \
	if $(call start_check_file,final/$(TOP).def,$(START_TEST)/$(TOP).def); then echo "start check: passed, FAIL"; status=1; \
	else echo "start check: FAIL as it must, PASS"; fi; \
	exit $$status
