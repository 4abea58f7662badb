# Unit testbenches

# The simulator's build and run commands are in tools/units.mk.
include tools/units.mk

PYTHON ?= python3
UNIT_DIR ?= $(or $(TEST_BUILD),build/verify)/units
UNIT_KIT ?= $(or $(KIT),$(or $(PDK_ROOT),/opt/pdk)/ihp-sg13g2/libs.ref)
# seconds for one run, well above the longest (about 10 s)
UNIT_TIMEOUT ?= 300

# kit models
UNIT_CELLS := $(UNIT_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(UNIT_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
UNIT_SRAM := $(UNIT_KIT)/sg13g2_sram/verilog
UNIT_SRAM_2P := $(UNIT_SRAM)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
UNIT_SRAM_1P := $(UNIT_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v
UNIT_MACROS := $(foreach macro,2P_512x32 1P_512x64 1P_256x32 1P_256x16 2P_1024x32,$(UNIT_SRAM)/RM_IHPSG13_$(macro)_c2_bm_bist.v)

# Each bench has sources, kit models, parameters and runs, and its top is
# NAME_tb unless NAME_TOP names another. A run is its plusargs joined by
# commas, or "plain" for none.
UNIT_BENCHES := clock_control reset_sync output_delay mbist_collar mbist
UNIT_BENCHES += link_rx fifo_link fifo_adc interpolator rect_to_polar_13 rect_to_polar_16 rect_to_polar_18 polar_filter
UNIT_BENCHES += precorrector envelope_delay rf_synth
UNIT_BENCHES += feedback_demod feedback_demod_13 adc_capture capture estimator
UNIT_BENCHES += spi_slave reg_file output_control

# clock, reset and delay
clock_control_FILES := rtl/clock_mux.sv rtl/reset_sync.sv rtl/clock_control.sv tests/units/clock_control_tb.sv
clock_control_MODELS := $(UNIT_CELLS)
reset_sync_FILES := rtl/clock_mux.sv rtl/reset_sync.sv rtl/sync_2ff.sv tests/units/reset_sync_tb.sv
reset_sync_MODELS := $(UNIT_CELLS)
output_delay_FILES := rtl/output_delay.sv tests/units/output_delay_tb.sv
output_delay_MODELS := $(UNIT_CELLS)

# BIST
mbist_collar_FILES := rtl/mbist_collar.sv rtl/sram_2p_512x32.sv rtl/clock_gate.sv tests/units/bist_port_monitor.sv \
  tests/units/mbist_collar_tb.sv
mbist_collar_MODELS := $(UNIT_CELLS) $(UNIT_SRAM)/RM_IHPSG13_2P_512x32_c2_bm_bist.v $(UNIT_SRAM_2P)
mbist_FILES := rtl/mbist_ctrl.sv rtl/mbist_collar.sv rtl/sram_2p_512x32.sv rtl/sram_1p_512x64.sv rtl/sram_1p_256x32.sv \
  rtl/sram_1p_256x16.sv rtl/sram_2p_1024x32.sv rtl/clock_gate.sv tests/units/memory_port_driver.sv \
  tests/units/bist_port_monitor.sv tests/units/mbist_tb.sv
mbist_MODELS := $(UNIT_CELLS) $(UNIT_MACROS) $(UNIT_SRAM_1P) $(UNIT_SRAM_2P)
mbist_RUNS := +test=pass +test=fault +test=reset +test=guard

# forward chain
link_rx_FILES := tests/units/link_rx_tb.sv rtl/link_rx.sv rtl/clock_gate.sv
link_rx_MODELS := $(UNIT_CELLS)
fifo_link_TOP := async_fifo_tb
fifo_link_FILES := tests/units/async_fifo_tb.sv rtl/async_fifo.sv rtl/sync_2ff.sv rtl/clock_gate.sv
fifo_link_MODELS := $(UNIT_CELLS)
fifo_link_PARAMETERS := WIDTH=32 DEPTH_LOG2=4
fifo_link_RUNS := +wr_half_ps=20345,+rd_half_ps=5000 +wr_half_ps=5000,+rd_half_ps=20345
fifo_adc_TOP := async_fifo_tb
fifo_adc_FILES := $(fifo_link_FILES)
fifo_adc_MODELS := $(UNIT_CELLS)
fifo_adc_PARAMETERS := WIDTH=15 DEPTH_LOG2=3
fifo_adc_RUNS := +wr_half_ps=10000,+rd_half_ps=5000 +wr_half_ps=3100,+rd_half_ps=7300
interpolator_FILES := tests/units/interpolator_tb.sv rtl/interpolator.sv rtl/rate_loop.sv rtl/clock_gate.sv
interpolator_MODELS := $(UNIT_CELLS)
interpolator_RUNS := plain +vectors=tests/cases/interpolator/loop_on.txt +loop_ppm=5000 +loop_ppm=-5000
# the chip's stage count (13) and the ends of the accepted range
UNIT_POLAR := tests/units/rect_to_polar_tb.sv rtl/rect_to_polar.sv rtl/clock_gate.sv
rect_to_polar_13_TOP := rect_to_polar_tb
rect_to_polar_13_FILES := $(UNIT_POLAR)
rect_to_polar_13_MODELS := $(UNIT_CELLS)
rect_to_polar_13_PARAMETERS := STAGES=13
rect_to_polar_16_TOP := rect_to_polar_tb
rect_to_polar_16_FILES := $(UNIT_POLAR)
rect_to_polar_16_MODELS := $(UNIT_CELLS)
rect_to_polar_16_PARAMETERS := STAGES=16
rect_to_polar_18_TOP := rect_to_polar_tb
rect_to_polar_18_FILES := $(UNIT_POLAR)
rect_to_polar_18_MODELS := $(UNIT_CELLS)
rect_to_polar_18_PARAMETERS := STAGES=18
polar_filter_FILES := tests/units/polar_filter_tb.sv rtl/phase_unwrap.sv rtl/polar_filter.sv rtl/clock_gate.sv
polar_filter_MODELS := $(UNIT_CELLS)

# phase path
precorrector_FILES := tests/units/precorrector_tb.sv tests/units/sram_port_model.sv rtl/precorrector.sv rtl/clock_gate.sv
precorrector_MODELS := $(UNIT_CELLS)
envelope_delay_FILES := tests/units/envelope_delay_tb.sv tests/units/sram_port_model.sv rtl/envelope_delay.sv \
  rtl/clock_gate.sv
envelope_delay_MODELS := $(UNIT_CELLS)
rf_synth_FILES := tests/units/rf_synth_tb.sv rtl/rf_synth.sv rtl/sine_table.sv

# feedback path and estimator
UNIT_DEMOD := rtl/feedback_demod.sv rtl/quadrature_mixer.sv rtl/cic_decimator.sv rtl/image_filter.sv \
  rtl/rect_to_polar.sv rtl/sine_table.sv rtl/clock_gate.sv
feedback_demod_FILES := tests/units/feedback_demod_tb.sv $(UNIT_DEMOD)
feedback_demod_MODELS := $(UNIT_CELLS)
feedback_demod_13_TOP := feedback_demod_tb
feedback_demod_13_FILES := $(feedback_demod_FILES)
feedback_demod_13_MODELS := $(UNIT_CELLS)
feedback_demod_13_PARAMETERS := STAGES=13
feedback_demod_13_RUNS := +expected=tests/cases/feedback_demod/expected13.txt
adc_capture_FILES := tests/units/adc_capture_tb.sv rtl/adc_capture.sv rtl/async_fifo.sv rtl/sync_2ff.sv $(UNIT_DEMOD)
adc_capture_MODELS := $(UNIT_CELLS)
adc_capture_RUNS := $(foreach delay,500 4000 9900 13000 19500,+dclk_delay_ps=$(delay))
capture_FILES := tests/units/capture_tb.sv tests/units/capture_sram_model.sv rtl/capture.sv rtl/clock_gate.sv
capture_MODELS := $(UNIT_CELLS)
estimator_FILES := tests/units/estimator_tb.sv tests/units/estimator_memory.sv rtl/estimator.sv rtl/reference_delay.sv \
  rtl/bin_accumulator.sv rtl/update_engine.sv rtl/serial_arithmetic.sv rtl/clock_gate.sv
estimator_MODELS := $(UNIT_CELLS)

# control
spi_slave_FILES := tests/units/spi_slave_tb.sv rtl/spi_slave.sv rtl/sync_2ff.sv rtl/clock_gate.sv
spi_slave_MODELS := $(UNIT_CELLS)
reg_file_FILES := tests/units/reg_file_tb.sv tests/units/window_responder.sv rtl/reg_file.sv rtl/spi_slave.sv \
  rtl/sync_2ff.sv rtl/clock_gate.sv
reg_file_MODELS := $(UNIT_CELLS)
output_control_FILES := tests/units/output_control_tb.sv rtl/output_control.sv rtl/sync_2ff.sv

# deliberate faults, each of which must end its bench in FAIL: bench, then the run
UNIT_FAULTS := spi_slave:+corrupt reg_file:+corrupt output_control:+corrupt estimator:+corrupt envelope_delay:+corrupt
UNIT_FAULTS += $(foreach macro,0 1 2 3 4 5 6,mbist:+test=pass,+stuck=$(macro))
UNIT_FAULTS += fifo_link:+wr_half_ps=20345,+rd_half_ps=5000,+corrupt=1000
UNIT_FAULTS += fifo_adc:+wr_half_ps=3100,+rd_half_ps=7300,+corrupt=1000
# a converter clock of 55.6 MHz, faster than the core reads, must overflow
UNIT_FAULTS += adc_capture:+adc_half_ps=9000

unit_top = $(or $($(1)_TOP),$(1)_tb)
unit_plusargs = $(subst $(unit_comma), ,$(filter-out plain,$(1)))
unit_log = $(UNIT_DIR)/$(1)/$(subst $(unit_space),_,$(notdir $(subst $(unit_comma), ,$(subst +,,$(2))))).log
unit_comma := ,
unit_empty :=
unit_space := $(unit_empty) $(unit_empty)

.PHONY: units test-units unit-convergence test-unit-convergence $(addprefix unit-,$(UNIT_BENCHES)) \
  $(addprefix unit-build-,$(UNIT_BENCHES))

# Build one bench, again only when its sources, models or command change.
# A build error fails, with the start of its messages.
$(addprefix unit-build-,$(UNIT_BENCHES)): unit-build-%:
	@mkdir -p $(UNIT_DIR)/$*
	@{ sha256sum $($*_FILES) $($*_MODELS) tests/units/kit.vlt tests/units/*.svh; \
	  echo '$(call UNIT_BUILD,$(call unit_top,$*),$(UNIT_DIR)/$*/obj,$($*_FILES),$($*_MODELS),$($*_PARAMETERS))'; } \
	  | sha256sum > $(UNIT_DIR)/$*/inputs.new
	@if [ -x $(UNIT_DIR)/$*/obj/sim ] && cmp -s $(UNIT_DIR)/$*/inputs.new $(UNIT_DIR)/$*/inputs.sha; then \
	  rm $(UNIT_DIR)/$*/inputs.new; echo "up to date" > $(UNIT_DIR)/$*/build.took; exit 0; fi; \
	start=$$(date +%s); rm -rf $(UNIT_DIR)/$*/obj $(UNIT_DIR)/$*/inputs.sha; mkdir -p $(UNIT_DIR)/$*/obj; \
	$(call UNIT_BUILD,$(call unit_top,$*),$(UNIT_DIR)/$*/obj,$($*_FILES),$($*_MODELS),$($*_PARAMETERS)) \
	  > $(UNIT_DIR)/$*/build.log 2>&1 \
	  || { grep -m 20 -E '^%(Error|Warning)' $(UNIT_DIR)/$*/build.log; \
	       echo "units: $* FAIL, build error, see $(UNIT_DIR)/$*/build.log"; exit 1; }; \
	mv $(UNIT_DIR)/$*/inputs.new $(UNIT_DIR)/$*/inputs.sha; \
	echo "built in $$(( $$(date +%s) - start )) s" > $(UNIT_DIR)/$*/build.took

# A run passes when it exits with 0, prints no FAIL and ends its own
# output with PASS, alone or after the bench's name. The simulator's
# closing report starts its lines with "- ".
define unit_verdict
timeout $(UNIT_TIMEOUT) $(call UNIT_RUN,$(UNIT_DIR)/$(1)/obj,$(call unit_plusargs,$(2))) \
  > $(call unit_log,$(1),$(2)) 2>&1; \
  status=$$?; \
  if [ $$status = 0 ] && ! grep -q FAIL $(call unit_log,$(1),$(2)) \
    && grep -v '^- ' $(call unit_log,$(1),$(2)) | tail -n 1 | grep -Eqx '([a-z_]+: )?PASS'; then verdict=PASS; \
  elif [ $$status = 124 ]; then verdict="timed out after $(UNIT_TIMEOUT) s"; \
  elif grep -q FAIL $(call unit_log,$(1),$(2)); then verdict=FAIL; \
  else verdict="no verdict, exit $$status"; fi
endef

# every run of one bench, one line
$(addprefix unit-,$(UNIT_BENCHES)): unit-%: unit-build-%
	@start=$$(date +%s); failed=""; \
	$(foreach run,$(or $($*_RUNS),plain),$(call unit_verdict,$*,$(run)); \
	  if [ "$$verdict" != PASS ]; then failed="$$failed $(run) ($$verdict, $(call unit_log,$*,$(run)))"; fi; ) \
	runs=$(words $(or $($*_RUNS),plain)); took=$$(( $$(date +%s) - start )); \
	if [ -n "$$failed" ]; then echo "units: $* FAIL in$$failed"; exit 1; fi; \
	echo "units: $* PASS, $$(cat $(UNIT_DIR)/$*/build.took), $$runs run(s) in $$took s"

# the estimator's update loop in the model alone
unit-convergence:
	@mkdir -p $(UNIT_DIR)/convergence
	@$(PYTHON) tests/cases/estimator/convergence.py > $(UNIT_DIR)/convergence/plain.log 2>&1 \
	  && tail -n 1 $(UNIT_DIR)/convergence/plain.log | grep -qx PASS \
	  && echo "units: convergence PASS" \
	  || { tail -n 5 $(UNIT_DIR)/convergence/plain.log; echo "units: convergence FAIL"; exit 1; }

# every bench, going on past a failure
units:
	@failed=""; for bench in $(UNIT_BENCHES) convergence; do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) unit-$$bench || failed="$$failed $$bench"; done; \
	if [ -n "$$failed" ]; then echo "units: FAIL:$$failed"; exit 1; fi; echo "units: PASS"

# Each fault must make its bench say FAIL. A bench that does not build,
# or a run that ends without a verdict, fails the target.
test-units:
	@failed=""; for fault in $(UNIT_FAULTS); do \
	  bench=$${fault%%:*}; run=$${fault#*:}; \
	  $(MAKE) --no-print-directory -s -f $(firstword $(MAKEFILE_LIST)) unit-fault BENCH=$$bench RUN=$$run \
	    || failed="$$failed $$fault"; done; \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) test-unit-convergence || failed="$$failed convergence:--corrupt"; \
	if [ -n "$$failed" ]; then echo "test-units: FAIL:$$failed"; exit 1; fi; echo "test-units: PASS"

.PHONY: unit-fault
unit-fault:
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) unit-build-$(BENCH)
	@$(call unit_verdict,$(BENCH),$(RUN)); \
	if [ "$$verdict" = FAIL ]; then echo "test-units: $(BENCH) $(call unit_plusargs,$(RUN)) FAIL as it must, PASS"; \
	else echo "test-units: $(BENCH) $(call unit_plusargs,$(RUN)) gave $$verdict, see $(call unit_log,$(BENCH),$(RUN)), FAIL"; exit 1; fi

test-unit-convergence:
	@mkdir -p $(UNIT_DIR)/convergence
	@if $(PYTHON) tests/cases/estimator/convergence.py --corrupt > $(UNIT_DIR)/convergence/corrupt.log 2>&1; then \
	  tail -n 5 $(UNIT_DIR)/convergence/corrupt.log; echo "test-units: convergence --corrupt passed, FAIL"; exit 1; fi
	@tail -n 1 $(UNIT_DIR)/convergence/corrupt.log | grep -qx FAIL \
	  || { tail -n 5 $(UNIT_DIR)/convergence/corrupt.log; echo "test-units: convergence --corrupt gave no FAIL, FAIL"; exit 1; }
	@echo "test-units: convergence --corrupt FAIL as it must, PASS"
