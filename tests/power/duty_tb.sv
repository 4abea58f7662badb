// Clock-gate enable duty on the workload
`define CORE   bench.dut.u_core
`define REGS   bench.dut.u_core.u_reg_file
`define SPI    bench.dut.u_core.u_spi_slave
`define INTERP bench.dut.u_core.u_interpolator
`define RATE   bench.dut.u_core.u_interpolator.u_rate_loop
`define PC     bench.dut.u_core.u_precorrector
`define ED     bench.dut.u_core.u_envelope_delay
`define FB     bench.dut.u_core.u_feedback_demod
`define RD     bench.dut.u_core.u_estimator.u_reference_delay
`define BINS   bench.dut.u_core.u_estimator.u_bin_accumulator
`define UE     bench.dut.u_core.u_estimator.u_update_engine
`define CAP    bench.dut.u_core.u_capture
`define MB     bench.dut.u_core.u_mbist_ctrl

module duty_tb;

  argentite_tb bench ();

  logic clk;
  logic clk_bb;
  logic clk_adc;
  logic clk_spi;

  assign clk     = `CORE.clk;
  assign clk_bb  = `CORE.clk_bb;
  assign clk_adc = `CORE.clk_adc;
  assign clk_spi = `CORE.clk_spi;

  // A bad case leaves out one term of an enable, which the missed count must show.
  bit drop_clear;
  bit drop_bist;

  initial begin
    drop_clear = $test$plusargs("duty_drop=bin_clear");
    drop_bist  = $test$plusargs("duty_drop=ctrl_bist");
  end

  // memory reads of the cycle before: a register behind a macro output
  // takes new data only at the edge after a read
  logic table_read_last;
  logic envelope_read_last;
  logic reference_read_last;
  logic bins_read_last;
  logic engine_read_last;
  logic capture_read_last;

  always @(posedge clk) begin
    table_read_last     <= `CORE.t0a_men | `CORE.t1a_men;
    envelope_read_last  <= `ED.mem_men & `ED.mem_ren;
    reference_read_last <= `RD.mem_men & `RD.mem_ren;
    bins_read_last      <= `BINS.mem_men & `BINS.mem_ren;
    engine_read_last    <= (`CORE.t0b_men | `CORE.t1b_men) & `UE.port_ren;
    capture_read_last   <= `CAP.crb_men | `CAP.cfb_men;
  end

  logic bist;
  assign bist = `CORE.bist_active;

  // configuration registers, one gate each
  logic [4:0] register;
  assign register = `REGS.held_addr[4:0];

  duty_counter #(.NAME("reg_ctrl"), .WIDTH(5)) u_reg_ctrl (
    .clk (clk), .enable (`REGS.write_ctrl | (`REGS.bist_start & ~drop_bist)),
    .value ({`REGS.cfg_run, `REGS.cfg_correct_en, `REGS.cfg_estimate_en, `REGS.cfg_loop_en, `REGS.cfg_mute}));
  duty_counter #(.NAME("reg_soft_reset"), .WIDTH(2)) u_reg_soft_reset (
    .clk (clk), .enable (`REGS.reg_write & register == 5'h02), .value ({`REGS.cfg_link_reset, `REGS.cfg_fb_reset}));
  duty_counter #(.NAME("reg_irq_enable"), .WIDTH(10)) u_reg_irq_enable (
    .clk (clk), .enable (`REGS.reg_write & register == 5'h04), .value (`REGS.irq_enable));
  duty_counter #(.NAME("reg_rate_step"), .WIDTH(32)) u_reg_rate_step (
    .clk (clk), .enable (`REGS.reg_write & register == 5'h05), .value (`REGS.cfg_step));
  duty_counter #(.NAME("reg_rate_loop"), .WIDTH(12)) u_reg_rate_loop (
    .clk (clk), .enable (`REGS.reg_write & register == 5'h06),
    .value ({`REGS.cfg_fill_target, `REGS.cfg_loop_ki, `REGS.cfg_loop_kp}));
  duty_counter #(.NAME("reg_carrier_w"), .WIDTH(32)) u_reg_carrier_w (
    .clk (clk), .enable (`REGS.reg_write & register == 5'h0A), .value (`REGS.cfg_carrier_w));
  duty_counter #(.NAME("reg_fb_phase"), .WIDTH(16)) u_reg_fb_phase (
    .clk (clk), .enable (`REGS.reg_write & register == 5'h0B), .value (`REGS.cfg_fb_phase));
  duty_counter #(.NAME("reg_env_delay"), .WIDTH(14)) u_reg_env_delay (
    .clk (clk), .enable (`REGS.reg_write & register == 5'h0C), .value (`REGS.cfg_env_delay));
  duty_counter #(.NAME("reg_ramp_step"), .WIDTH(8)) u_reg_ramp_step (
    .clk (clk), .enable (`REGS.reg_write & register == 5'h0D), .value (`REGS.cfg_ramp_step));
  duty_counter #(.NAME("reg_loop_delay"), .WIDTH(8)) u_reg_loop_delay (
    .clk (clk), .enable (`REGS.reg_write & register == 5'h0E), .value (`REGS.cfg_loop_delay));
  duty_counter #(.NAME("reg_est_cfg"), .WIDTH(20)) u_reg_est_cfg (
    .clk (clk), .enable (`REGS.reg_write & register == 5'h0F), .value ({`REGS.cfg_min_count, `REGS.cfg_mu}));
  duty_counter #(.NAME("reg_capture"), .WIDTH(4)) u_reg_capture (
    .clk (clk), .enable (`REGS.reg_write & register == 5'h12), .value ({`REGS.cfg_cap_fb_sel, `REGS.cfg_cap_ref_sel}));
  duty_counter #(.NAME("reg_sample_count"), .WIDTH(32)) u_reg_sample_count (
    .clk (clk), .enable (`REGS.write_sample_count | `REGS.sts_sample_taken), .value (`REGS.sample_count));
  duty_counter #(.NAME("reg_sticky"), .WIDTH(8)) u_reg_sticky (
    .clk (clk), .enable (`REGS.write_status | (|`REGS.set_low) | (|`REGS.set_high)),
    .value ({`REGS.sticky_high, `REGS.sticky_low}));
  duty_counter #(.NAME("reg_request"), .WIDTH(17)) u_reg_request (
    .clk (clk), .enable (`REGS.start), .value ({`REGS.held_write, `REGS.held_addr}));
  duty_counter #(.NAME("reg_data_word"), .WIDTH(32)) u_reg_data_word (
    .clk (clk), .enable (`REGS.start | ((`REGS.finish_now | `REGS.window_complete) & ~`REGS.held_write)),
    .value (`REGS.data_word));

  // SPI slave, on its own clock
  duty_counter #(.NAME("spi_frame"), .CLOCK("spi_sclk"), .WIDTH(41)) u_spi_frame (
    .clk (clk_spi), .enable (~`CORE.spi_cs_n), .value ({`SPI.shift, `SPI.bit_count, `SPI.is_write, `SPI.is_read}));
  duty_counter #(.NAME("spi_request"), .CLOCK("spi_sclk"), .WIDTH(50)) u_spi_request (
    .clk (clk_spi), .enable ((`SPI.at_address & (`SPI.is_read | `SPI.is_write)) | `SPI.issue_write | `SPI.issue_read),
    .value ({`SPI.req_addr, `SPI.req_write, `SPI.req_wdata, `SPI.req_toggle}));

  // link and ADC FIFOs: receiver and word 0 on their own clocks, pointers on the core clock
  duty_counter #(.NAME("link_rx_shift"), .CLOCK("bb_clk"), .WIDTH(32)) u_link_rx_shift (
    .clk (clk_bb), .enable (`CORE.u_link_rx.bb_frame | (`CORE.u_link_rx.count != 4'd0)),
    .value ({`CORE.u_link_rx.shift_i, `CORE.u_link_rx.shift_q}));
  duty_counter #(.NAME("link_fifo_word0"), .CLOCK("bb_clk"), .WIDTH(32)) u_link_fifo_word0 (
    .clk (clk_bb), .enable (`CORE.u_link_fifo.g_word[0].word_enable), .value (`CORE.u_link_fifo.g_word[0].word_q));
  duty_counter #(.NAME("link_fifo_read"), .WIDTH(10)) u_link_fifo_read (
    .clk (clk), .enable (`CORE.u_link_fifo.pop), .value ({`CORE.u_link_fifo.rd_bin, `CORE.u_link_fifo.rd_gray}));
  duty_counter #(.NAME("adc_fifo_word0"), .CLOCK("adc_dclk"), .WIDTH(15)) u_adc_fifo_word0 (
    .clk (clk_adc), .enable (`CORE.u_adc_fifo.g_word[0].word_enable), .value (`CORE.u_adc_fifo.g_word[0].word_q));
  duty_counter #(.NAME("adc_fifo_read"), .WIDTH(8)) u_adc_fifo_read (
    .clk (clk), .enable (`CORE.u_adc_fifo.pop), .value ({`CORE.u_adc_fifo.rd_bin, `CORE.u_adc_fifo.rd_gray}));

  // interpolator and rate loop
  duty_counter #(.NAME("interp_acc"), .WIDTH(32)) u_interp_acc (
    .clk (clk), .enable (`CORE.slot_start), .value (`INTERP.acc));
  duty_counter #(.NAME("interp_ahead"), .WIDTH(32)) u_interp_ahead (
    .clk (clk),
    .enable ((`INTERP.at[3] & `INTERP.job_word) | `INTERP.ahead_from_h2 | (`INTERP.finish & ~`INTERP.job_first)),
    .value ({`INTERP.ahead_i, `INTERP.ahead_q}));
  duty_counter #(.NAME("interp_multiply"), .KIND("always"), .WIDTH(92)) u_interp_multiply (
    .clk (clk), .enable (1'b1), .value ({`INTERP.mul_a, `INTERP.mul_b, `INTERP.product, `INTERP.coeff}));
  duty_counter #(.NAME("interp_sums"), .WIDTH(65)) u_interp_sums (
    .clk (clk), .enable (`INTERP.add_i | `INTERP.add_q | `INTERP.load_i),
    .value ({`INTERP.sum_i, `INTERP.sum_q, `INTERP.negative}));
  duty_counter #(.NAME("interp_out"), .WIDTH(33)) u_interp_out (
    .clk (clk), .enable (`INTERP.at[0] | `INTERP.at[1]), .value ({`INTERP.out_i, `INTERP.out_q, `INTERP.slot_ran}));
  duty_counter #(.NAME("rate_error"), .WIDTH(14)) u_rate_error (
    .clk (clk), .enable (`RATE.update), .value (`RATE.error));
  duty_counter #(.NAME("rate_integ"), .WIDTH(32)) u_rate_integ (
    .clk (clk), .enable (`RATE.stage[1]), .value (`RATE.integ));
  duty_counter #(.NAME("rate_step"), .WIDTH(32)) u_rate_step (
    .clk (clk), .enable (`RATE.stage[3]), .value (`RATE.step_now));
  duty_counter #(.NAME("rate_shift_sum"), .KIND("pipeline"), .WIDTH(65)) u_rate_pipeline (
    .clk (clk), .enable (`RATE.stage[0] | `RATE.stage[1] | `RATE.stage[2]), .value ({`RATE.shifted, `RATE.sum}));

  // forward polar chain: each converter stage on its own valid, 1 in 8
  duty_counter #(.NAME("fwd_polar_stage"), .KIND("pipeline"), .WIDTH(32)) u_fwd_polar (
    .clk (clk), .enable (`CORE.iq_valid), .value ({`CORE.fwd_polar_mag, `CORE.fwd_polar_phase}));
  duty_counter #(.NAME("fwd_unwrap"), .WIDTH(40)) u_fwd_unwrap (
    .clk (clk), .enable (`CORE.fwd_polar_valid), .value ({`CORE.fwd_unwrap_mag, `CORE.fwd_unwrap_phase}));
  duty_counter #(.NAME("polar_filter_multiply"), .KIND("always"), .WIDTH(105)) u_polar_filter_multiply (
    .clk (clk), .enable (|`CORE.u_polar_filter.step),
    .value ({`CORE.u_polar_filter.mul_a, `CORE.u_polar_filter.mul_b, `CORE.u_polar_filter.product, `CORE.u_polar_filter.acc}));
  duty_counter #(.NAME("polar_filter_out"), .WIDTH(40)) u_polar_filter_out (
    .clk (clk), .enable (`CORE.u_polar_filter.step[6] | `CORE.u_polar_filter.step[10]),
    .value ({`CORE.filt_mag, `CORE.filt_phase}));

  // envelope path: precorrector
  duty_counter #(.NAME("pc_sample"), .WIDTH(40)) u_pc_sample (
    .clk (clk), .enable (`PC.in_valid), .value ({`PC.magnitude, `PC.phase_in}));
  duty_counter #(.NAME("pc_address"), .WIDTH(9)) u_pc_address (
    .clk (clk), .enable (`PC.in_valid | (`PC.stage[1] & `PC.address != 9'd511)), .value (`PC.address));
  duty_counter #(.NAME("pc_table_data"), .KIND("pipeline"), .WIDTH(64)) u_pc_table_data (
    .clk (clk), .enable (table_read_last | bist), .value ({`PC.table0_data, `PC.table1_data}));
  duty_counter #(.NAME("pc_entry_low"), .WIDTH(32)) u_pc_entry_low (
    .clk (clk), .enable (`PC.stage[3]), .value (`PC.entry_low));
  duty_counter #(.NAME("pc_product"), .KIND("pipeline"), .WIDTH(26)) u_pc_product (
    .clk (clk), .enable (|`PC.stage[7:4]), .value (`PC.product));
  duty_counter #(.NAME("pc_gain"), .WIDTH(16)) u_pc_gain (
    .clk (clk), .enable (`PC.stage[5]), .value (`PC.gain));
  duty_counter #(.NAME("pc_correction"), .WIDTH(16)) u_pc_correction (
    .clk (clk), .enable (`PC.stage[6]), .value (`PC.correction));
  duty_counter #(.NAME("pc_partial"), .WIDTH(24)) u_pc_partial (
    .clk (clk), .enable (`PC.stage[7]), .value (`PC.partial));
  duty_counter #(.NAME("pc_out"), .WIDTH(40)) u_pc_out (
    .clk (clk), .enable (`PC.stage[8]), .value ({`PC.out_env, `PC.out_phase}));

  // envelope path: delay line, ramp and DAC code
  duty_counter #(.NAME("ed_sample"), .WIDTH(23)) u_ed_sample (
    .clk (clk), .enable (`ED.in_valid), .value ({`ED.newest, `ED.fraction, `ED.zero_delay}));
  duty_counter #(.NAME("ed_address"), .WIDTH(8)) u_ed_address (
    .clk (clk), .enable (`ED.in_valid | `ED.stage[1] | `ED.stage[2]), .value (`ED.address));
  duty_counter #(.NAME("ed_pointer"), .WIDTH(9)) u_ed_pointer (
    .clk (clk), .enable (bist | `ED.stage[3]), .value ({`ED.write_pointer, `ED.filled}));
  duty_counter #(.NAME("ed_read_data"), .KIND("pipeline"), .WIDTH(16)) u_ed_read_data (
    .clk (clk), .enable (envelope_read_last | bist), .value (`ED.read_data));
  duty_counter #(.NAME("ed_tap0"), .WIDTH(16)) u_ed_tap0 (
    .clk (clk), .enable (`ED.stage[3]), .value (`ED.tap0));
  duty_counter #(.NAME("ed_delayed"), .WIDTH(16)) u_ed_delayed (
    .clk (clk), .enable (`ED.stage[4]), .value (`ED.delayed));
  duty_counter #(.NAME("ed_gain_code"), .WIDTH(28)) u_ed_gain_code (
    .clk (clk), .enable (`CORE.slot_start | `ED.hard_mute), .value ({`ED.gain, `ED.code}));
  duty_counter #(.NAME("ed_multiplicand"), .WIDTH(34)) u_ed_multiplicand (
    .clk (clk), .enable (`CORE.slot_start), .value ({`ED.multiplicand, `ED.multiplicand_triple}));
  duty_counter #(.NAME("ed_serial"), .KIND("always"), .WIDTH(34)) u_ed_serial (
    .clk (clk), .enable (1'b1), .value ({`ED.digits, `ED.accumulator}));

  // feedback path: front end at the pop rate, rings every edge, polar stages per valid
  duty_counter #(.NAME("fb_front"), .WIDTH(62)) u_fb_front (
    .clk (clk), .enable (`FB.fifo_rd), .value ({`FB.nco, `FB.angle, `FB.raw_sample}));
  duty_counter #(.NAME("fb_decimated_nominal"), .KIND("nominal"), .WIDTH(16)) u_fb_decimated (
    .clk (clk), .enable (`FB.decimated_valid), .value (`FB.decimated));
  duty_counter #(.NAME("fb_cic_combs"), .KIND("always"), .WIDTH(188)) u_fb_cic_combs (
    .clk (clk), .enable (1'b1),
    .value ({`FB.u_cic.comb1_now, `FB.u_cic.comb1_other, `FB.u_cic.comb2_now, `FB.u_cic.comb2_other,
             `FB.u_cic.comb3_now, `FB.u_cic.comb3_other, `FB.u_cic.comb4_now, `FB.u_cic.comb4_other,
             `FB.u_cic.middle}));
  duty_counter #(.NAME("fb_image_ring"), .KIND("always"), .WIDTH(96)) u_fb_image_ring (
    .clk (clk), .enable (1'b1),
    .value ({`FB.u_filter.ring[0], `FB.u_filter.ring[23], `FB.u_filter.sum_now, `FB.u_filter.product}));
  duty_counter #(.NAME("fb_polar_stage"), .KIND("pipeline"), .WIDTH(32)) u_fb_polar (
    .clk (clk), .enable (`FB.filtered_valid), .value ({`FB.polar_mag, `FB.out_phase}));

  // estimator: reference delay
  duty_counter #(.NAME("rd_counters"), .WIDTH(29)) u_rd_counters (
    .clk (clk), .enable (~`RD.estimate_en | `RD.ref_valid | `RD.fb_valid | `RD.swap_done),
    .value ({`RD.ref_phase_count, `RD.write_address, `RD.sample_count, `RD.sample_count_wrapped, `RD.lag}));
  duty_counter #(.NAME("rd_pair"), .WIDTH(40)) u_rd_pair (
    .clk (clk), .enable (`RD.accept), .value ({`RD.read_address, `RD.feedback_word}));
  duty_counter #(.NAME("rd_reference_word"), .KIND("pipeline"), .WIDTH(32)) u_rd_reference_word (
    .clk (clk), .enable (reference_read_last | bist), .value (`RD.reference_word));
  duty_counter #(.NAME("rd_dropped"), .WIDTH(16)) u_rd_dropped (
    .clk (clk), .enable (`RD.update_start | (`RD.pause & (`RD.eligible | `RD.in_flight) & (`RD.dropped != 16'hFFFF))),
    .value (`RD.dropped));

  // estimator: bin accumulator
  logic bins_clear_term;
  assign bins_clear_term = drop_clear ? 1'b0 : (`BINS.clear_request | `BINS.clear_pending);

  duty_counter #(.NAME("bins_control"), .WIDTH(25)) u_bins_control (
    .clk (clk),
    .enable (bist | (`BINS.state != 3'd0) | bins_clear_term | `BINS.sample_valid | `BINS.bin_req |
             `BINS.quick_ack | `BINS.engine_req),
    .value ({`BINS.state, `BINS.job, `BINS.clear_pending, `BINS.sweep_bin, `BINS.result_valid, `BINS.result_bin,
             `BINS.quick_ack}));
  duty_counter #(.NAME("bins_sums"), .WIDTH(64)) u_bins_sums (
    .clk (clk), .enable (`BINS.hit_take | `BINS.load_take),
    .value ({`BINS.result_count, `BINS.result_amplitude, `BINS.result_phase}));
  duty_counter #(.NAME("bins_word"), .KIND("pipeline"), .WIDTH(64)) u_bins_word (
    .clk (clk), .enable (bins_read_last | bist), .value (`BINS.word));

  // estimator: update engine
  duty_counter #(.NAME("engine_control"), .WIDTH(48)) u_engine_control (
    .clk (clk),
    .enable (bist | (`UE.state != 4'd0) | `UE.cmd_update | `UE.cmd_fill | `UE.update_done | (`UE.bin != 9'd0)),
    .value ({`UE.state, `UE.bin, `UE.populated, `UE.update_done, `UE.mean_negative, `UE.gain_negative,
             `UE.mean_magnitude, `UE.gain_step}));
  duty_counter #(.NAME("engine_arithmetic"), .WIDTH(53)) u_engine_arithmetic (
    .clk (clk), .enable (`UE.start_multiply | `UE.start_divide | `UE.arithmetic_busy),
    .value ({`UE.u_arithmetic.steps, `UE.u_arithmetic.multiplying, `UE.u_arithmetic.divisor_held,
             `UE.u_arithmetic.remainder, `UE.u_arithmetic.shifter}));
  duty_counter #(.NAME("engine_table_words"), .KIND("pipeline"), .WIDTH(64)) u_engine_table_words (
    .clk (clk), .enable (engine_read_last | bist), .value ({`UE.table_word0, `UE.table_word1}));

  // capture: armed, filling, reading and the read pipeline
  duty_counter #(.NAME("capture_control"), .WIDTH(25)) u_capture_control (
    .clk (clk), .enable (bist | `CAP.cmd_arm | `CAP.ref_write | `CAP.fb_write),
    .value ({`CAP.ref_select, `CAP.fb_select, `CAP.ref_filling, `CAP.fb_filling, `CAP.ref_count, `CAP.fb_count,
             `CAP.armed}));
  duty_counter #(.NAME("capture_port_a"), .KIND("pipeline"), .WIDTH(86)) u_capture_port_a (
    .clk (clk), .enable (`CAP.ref_write | `CAP.fb_write | `CAP.cra_men | `CAP.cfa_men),
    .value ({`CAP.cra_men, `CAP.cfa_men, `CAP.cra_addr, `CAP.cra_din, `CAP.cfa_addr, `CAP.cfa_din}));
  duty_counter #(.NAME("capture_read"), .KIND("pipeline"), .WIDTH(23)) u_capture_read (
    .clk (clk),
    .enable (bist | `CAP.cap_req | `CAP.reading | `CAP.read_pending | `CAP.dout_pending | `CAP.cap_ack |
             `CAP.read_refused | `CAP.dout_refused),
    .value ({`CAP.reading, `CAP.crb_men, `CAP.cfb_men, `CAP.read_pending, `CAP.read_buffer, `CAP.read_refused,
             `CAP.dout_pending, `CAP.dout_buffer, `CAP.dout_refused, `CAP.cap_ack, `CAP.ack_buffer,
             `CAP.ack_refused, `CAP.read_addr}));
  duty_counter #(.NAME("capture_dout"), .KIND("pipeline"), .WIDTH(64)) u_capture_dout (
    .clk (clk), .enable (capture_read_last | bist), .value ({`CAP.ref_dout, `CAP.fb_dout}));

  // memory BIST controller and collars
  duty_counter #(.NAME("bist_controller"), .WIDTH(50)) u_bist_controller (
    .clk (clk), .enable (`MB.start | `MB.active | `MB.done_pulse),
    .value ({`MB.state, `MB.timer, `MB.active, `MB.mode, `MB.port_b, `MB.op_valid, `MB.op_write, `MB.data, `MB.addr,
             `MB.element, `MB.second, `MB.done, `MB.done_pulse, `MB.fail, `MB.cycles}));

  `define COLLAR(NAME_TEXT, PATH) \
  duty_counter #(.NAME(NAME_TEXT), .KIND("pipeline"), .WIDTH(9)) u_``PATH ( \
    .clk (clk), \
    .enable (`CORE.mb_mode | (|`CORE.PATH.u_collar.ahead) | (|`CORE.PATH.u_collar.enabled) | \
             (|`CORE.PATH.u_collar.behind) | `CORE.PATH.u_collar.read_issued | `CORE.PATH.u_collar.compare_valid | \
             `CORE.PATH.u_collar.mb_fail), \
    .value ({`CORE.PATH.u_collar.bist_wen, `CORE.PATH.u_collar.bist_ren, `CORE.PATH.u_collar.background, \
             `CORE.PATH.u_collar.read_issued, `CORE.PATH.u_collar.compare_valid, `CORE.PATH.u_collar.read_expect, \
             `CORE.PATH.u_collar.compare_expect, `CORE.PATH.u_collar.mb_fail, `CORE.PATH.u_collar.read_data[0]}));

  `COLLAR("collar_table0", u_table0)
  `COLLAR("collar_table1", u_table1)
  `COLLAR("collar_bins", u_bins)
  `COLLAR("collar_refdelay", u_refdelay)
  `COLLAR("collar_envdelay", u_envdelay)
  `COLLAR("collar_capref", u_capref)
  `COLLAR("collar_capfb", u_capfb)

  // RF path, clocked every cycle
  duty_counter #(.NAME("rf_path"), .KIND("always"), .WIDTH(64)) u_rf_path (
    .clk (clk), .enable (1'b1), .value ({`CORE.u_rf_synth.nco, `CORE.u_rf_synth.angle, `CORE.rf_sample, `CORE.u_rf_synth.ramp[1:0]}));

endmodule
