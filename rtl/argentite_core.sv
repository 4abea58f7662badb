// Argentite-EXC core
module argentite_core #(
  parameter int RECT_TO_POLAR_STAGES = 13
) (
  input  logic        clk_core,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,

  input  logic        spi_sclk,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,

  input  logic        tx_mute,
  input  logic        pa_fault,
  output logic        irq,

  input  logic        bb_clk,
  input  logic        bb_frame,
  input  logic        bb_i,
  input  logic        bb_q,

  input  logic        adc_dclk,
  input  logic [13:0] adc_data,
  input  logic        adc_ovr,
  output logic        adc_sclk,

  output logic [13:0] rfdac_data,
  output logic        rfdac_clk,

  output logic [11:0] envdac_data,
  output logic        envdac_clk
);

  // clocks and resets
  logic clk;
  logic clk_env;
  logic clk_bb;
  logic clk_adc;
  logic clk_spi;
  logic slot_start;
  logic rst_core_n;
  logic rst_bb_n;
  logic rst_adc_n;
  logic rst_link_n;
  logic rst_fb_n;
  logic cfg_link_reset;
  logic cfg_fb_reset;

  clock_control u_clock_control (
    .clk_core       (clk_core),
    .bb_clk         (bb_clk),
    .adc_dclk       (adc_dclk),
    .spi_sclk       (spi_sclk),
    .test_mode      (test_mode),
    .rst_n          (rst_n),
    .link_reset     (cfg_link_reset),
    .fb_reset       (cfg_fb_reset),
    .clk            (clk),
    .clk_env        (clk_env),
    .clk_bb         (clk_bb),
    .clk_adc        (clk_adc),
    .clk_spi        (clk_spi),
    .slot_start     (slot_start),
    .rst_core_n     (rst_core_n),
    .rst_bb_n       (rst_bb_n),
    .rst_adc_n      (rst_adc_n),
    .rst_link_n     (rst_link_n),
    .rst_fb_n       (rst_fb_n),
    .adc_sclk       (adc_sclk),
    .rfdac_clk      (rfdac_clk),
    .envdac_clk     (envdac_clk)
  );

  // configuration and status
  logic        cfg_run;
  logic        cfg_correct_en;
  logic        cfg_estimate_en;
  logic        cfg_loop_en;
  logic        cfg_mute;
  logic [31:0] cfg_step;
  logic [3:0]  cfg_loop_kp;
  logic [3:0]  cfg_loop_ki;
  logic [3:0]  cfg_fill_target;
  logic [31:0] cfg_carrier_w;
  logic [15:0] cfg_fb_phase;
  logic [13:0] cfg_env_delay;
  logic [7:0]  cfg_ramp_step;
  logic [7:0]  cfg_loop_delay;
  logic [7:0]  cfg_mu;
  logic [11:0] cfg_min_count;
  logic [1:0]  cfg_cap_ref_sel;
  logic [1:0]  cfg_cap_fb_sel;
  logic        cmd_update;
  logic        cmd_fill;
  logic        cmd_swap;
  logic        cmd_bin_clear;
  logic        cmd_cap_arm;
  logic        cmd_bist_start;

  logic        sts_link_underflow;
  logic        sts_link_overflow;
  logic        sts_sample_taken;
  logic [31:0] sts_step_now;
  logic [4:0]  sts_link_fill;
  logic        sts_adc_overflow;
  logic        sts_adc_overrange;
  logic        sts_active_table;
  logic        sts_swap_pending;
  logic        sts_update_busy;
  logic        sts_fill_busy;
  logic        sts_update_done;
  logic [15:0] sts_dropped;
  logic        sts_cap_busy;
  logic        sts_cap_done;
  logic        sts_bist_busy;
  logic        sts_bist_done;
  logic [6:0]  sts_bist_fail;
  logic [15:0] sts_bist_cycles;
  logic        sts_fault;
  logic        sts_muted;
  logic        fault_clear;
  logic        irq_pending;

  // host memory windows
  logic        tbl_req;
  logic        tbl_write;
  logic [9:0]  tbl_addr;
  logic [31:0] tbl_wdata;
  logic        tbl_ack;
  logic [31:0] tbl_rdata;
  logic        bin_req;
  logic [9:0]  bin_addr;
  logic        bin_ack;
  logic [31:0] bin_rdata;
  logic        cap_req;
  logic [10:0] cap_addr;
  logic        cap_ack;
  logic [31:0] cap_rdata;

  // SPI request crossing
  logic        spi_req_toggle;
  logic        spi_req_write;
  logic [15:0] spi_req_addr;
  logic [31:0] spi_req_wdata;
  logic        spi_ack_toggle;
  logic [31:0] spi_rsp_rdata;

  spi_slave u_spi_slave (
    .clk_spi        (clk_spi),
    .test_enable    (scan_en),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .spi_cs_n       (spi_cs_n),
    .spi_mosi       (spi_mosi),
    .spi_miso       (spi_miso),
    .req_toggle     (spi_req_toggle),
    .req_write      (spi_req_write),
    .req_addr       (spi_req_addr),
    .req_wdata      (spi_req_wdata),
    .ack_toggle     (spi_ack_toggle),
    .rsp_rdata      (spi_rsp_rdata)
  );

  logic bist_active;

  reg_file u_reg_file (
    .clk                (clk),
    .test_enable        (scan_en),
    .rst_n              (rst_core_n),
    .req_toggle         (spi_req_toggle),
    .req_write          (spi_req_write),
    .req_addr           (spi_req_addr),
    .req_wdata          (spi_req_wdata),
    .ack_toggle         (spi_ack_toggle),
    .rsp_rdata          (spi_rsp_rdata),
    .tbl_req            (tbl_req),
    .tbl_write          (tbl_write),
    .tbl_addr           (tbl_addr),
    .tbl_wdata          (tbl_wdata),
    .tbl_ack            (tbl_ack),
    .tbl_rdata          (tbl_rdata),
    .bin_req            (bin_req),
    .bin_addr           (bin_addr),
    .bin_ack            (bin_ack),
    .bin_rdata          (bin_rdata),
    .cap_req            (cap_req),
    .cap_addr           (cap_addr),
    .cap_ack            (cap_ack),
    .cap_rdata          (cap_rdata),
    .bist_active        (bist_active),
    .cfg_run            (cfg_run),
    .cfg_correct_en     (cfg_correct_en),
    .cfg_estimate_en    (cfg_estimate_en),
    .cfg_loop_en        (cfg_loop_en),
    .cfg_mute           (cfg_mute),
    .cfg_link_reset     (cfg_link_reset),
    .cfg_fb_reset       (cfg_fb_reset),
    .cfg_step           (cfg_step),
    .cfg_loop_kp        (cfg_loop_kp),
    .cfg_loop_ki        (cfg_loop_ki),
    .cfg_fill_target    (cfg_fill_target),
    .cfg_carrier_w      (cfg_carrier_w),
    .cfg_fb_phase       (cfg_fb_phase),
    .cfg_env_delay      (cfg_env_delay),
    .cfg_ramp_step      (cfg_ramp_step),
    .cfg_loop_delay     (cfg_loop_delay),
    .cfg_mu             (cfg_mu),
    .cfg_min_count      (cfg_min_count),
    .cfg_cap_ref_sel    (cfg_cap_ref_sel),
    .cfg_cap_fb_sel     (cfg_cap_fb_sel),
    .cmd_update         (cmd_update),
    .cmd_fill           (cmd_fill),
    .cmd_swap           (cmd_swap),
    .cmd_bin_clear      (cmd_bin_clear),
    .cmd_cap_arm        (cmd_cap_arm),
    .cmd_bist_start     (cmd_bist_start),
    .sts_link_underflow (sts_link_underflow),
    .sts_link_overflow  (sts_link_overflow),
    .sts_sample_taken   (sts_sample_taken),
    .sts_step_now       (sts_step_now),
    .sts_link_fill      (sts_link_fill),
    .sts_adc_overflow   (sts_adc_overflow),
    .sts_adc_overrange  (sts_adc_overrange),
    .sts_active_table   (sts_active_table),
    .sts_swap_pending   (sts_swap_pending),
    .sts_update_busy    (sts_update_busy),
    .sts_fill_busy      (sts_fill_busy),
    .sts_update_done    (sts_update_done),
    .sts_dropped        (sts_dropped),
    .sts_cap_busy       (sts_cap_busy),
    .sts_cap_done       (sts_cap_done),
    .sts_bist_busy      (sts_bist_busy),
    .sts_bist_done      (sts_bist_done),
    .sts_bist_fail      (sts_bist_fail),
    .sts_bist_cycles    (sts_bist_cycles),
    .sts_fault          (sts_fault),
    .sts_muted          (sts_muted),
    .irq_pending        (irq_pending),
    .fault_clear        (fault_clear)
  );

  // baseband link
  logic        link_wr_en;
  logic [31:0] link_wr_data;
  logic        link_wr_full;
  logic        link_rd_en;
  logic [31:0] link_rd_data;
  logic        link_rd_empty;
  logic [4:0]  link_rd_fill;
  logic        link_overflow_bb;

  link_rx u_link_rx (
    .clk            (clk_bb),
    .test_enable    (scan_en),
    .rst_n          (rst_bb_n),
    .bb_frame       (bb_frame),
    .bb_i           (bb_i),
    .bb_q           (bb_q),
    .wr_en          (link_wr_en),
    .wr_data        (link_wr_data),
    .wr_full        (link_wr_full),
    .overflow       (link_overflow_bb)
  );

  async_fifo #(.WIDTH(32), .DEPTH_LOG2(4)) u_link_fifo (
    .test_enable    (scan_en),
    .wr_clk         (clk_bb),
    .wr_rst_n       (rst_bb_n),
    .wr_en          (link_wr_en),
    .wr_data        (link_wr_data),
    .wr_full        (link_wr_full),
    .rd_clk         (clk),
    .rd_rst_n       (rst_link_n),
    .rd_en          (link_rd_en),
    .rd_data        (link_rd_data),
    .rd_empty       (link_rd_empty),
    .rd_fill        (link_rd_fill)
  );

  sync_2ff u_link_overflow_sync (
    .clk            (clk),
    .rst_n          (rst_link_n),
    .d              (link_overflow_bb),
    .q              (sts_link_overflow)
  );

  assign sts_link_fill = link_rd_fill;

  // forward chain
  logic        iq_valid;
  logic [15:0] iq_i;
  logic [15:0] iq_q;

  interpolator u_interpolator (
    .clk            (clk),
    .rst_n          (rst_link_n),
    .test_enable    (scan_en),
    .slot_start     (slot_start),
    .run            (cfg_run & ~bist_active),
    .cfg_step       (cfg_step),
    .cfg_loop_en    (cfg_loop_en),
    .cfg_loop_kp    (cfg_loop_kp),
    .cfg_loop_ki    (cfg_loop_ki),
    .cfg_fill_target(cfg_fill_target),
    .fifo_empty     (link_rd_empty),
    .fifo_data      (link_rd_data),
    .fifo_fill      (link_rd_fill),
    .fifo_rd        (link_rd_en),
    .out_valid      (iq_valid),
    .out_i          (iq_i),
    .out_q          (iq_q),
    .underflow      (sts_link_underflow),
    .sample_taken   (sts_sample_taken),
    .step_now       (sts_step_now)
  );

  logic        fwd_polar_valid;
  logic [15:0] fwd_polar_mag;
  logic [15:0] fwd_polar_phase;

  rect_to_polar #(.STAGES(RECT_TO_POLAR_STAGES)) u_fwd_polar (
    .clk            (clk),
    .test_enable    (scan_en),
    .rst_n          (rst_link_n),
    .in_valid       (iq_valid),
    .in_i           (iq_i),
    .in_q           (iq_q),
    .out_valid      (fwd_polar_valid),
    .out_mag        (fwd_polar_mag),
    .out_phase      (fwd_polar_phase)
  );

  logic        fwd_unwrap_valid;
  logic [15:0] fwd_unwrap_mag;
  logic [23:0] fwd_unwrap_phase;

  phase_unwrap u_fwd_unwrap (
    .clk            (clk),
    .test_enable    (scan_en),
    .rst_n          (rst_link_n),
    .in_valid       (fwd_polar_valid),
    .in_mag         (fwd_polar_mag),
    .in_phase       (fwd_polar_phase),
    .out_valid      (fwd_unwrap_valid),
    .out_mag        (fwd_unwrap_mag),
    .out_phase      (fwd_unwrap_phase)
  );

  logic        filt_valid;
  logic [15:0] filt_mag;
  logic [23:0] filt_phase;

  polar_filter u_polar_filter (
    .clk            (clk),
    .rst_n          (rst_link_n),
    .test_enable    (scan_en),
    .in_valid       (fwd_unwrap_valid),
    .in_mag         (fwd_unwrap_mag),
    .in_phase       (fwd_unwrap_phase),
    .out_valid      (filt_valid),
    .out_mag        (filt_mag),
    .out_phase      (filt_phase)
  );

  // correction tables, port A
  logic        t0a_men;
  logic        t0a_ren;
  logic [8:0]  t0a_addr;
  logic [31:0] t0a_dout;
  logic        t1a_men;
  logic        t1a_ren;
  logic [8:0]  t1a_addr;
  logic [31:0] t1a_dout;

  // correction tables, port B
  logic        t0b_men;
  logic        t0b_wen;
  logic        t0b_ren;
  logic [8:0]  t0b_addr;
  logic [31:0] t0b_din;
  logic [31:0] t0b_dout;
  logic        t1b_men;
  logic        t1b_wen;
  logic        t1b_ren;
  logic [8:0]  t1b_addr;
  logic [31:0] t1b_din;
  logic [31:0] t1b_dout;

  logic        pc_valid;
  logic [15:0] pc_env;
  logic [23:0] pc_phase;
  logic        swap_done;

  precorrector u_precorrector (
    .clk            (clk),
    .test_enable    (scan_en),
    .rst_n          (rst_core_n),
    .slot_start     (slot_start),
    .in_valid       (filt_valid),
    .in_mag         (filt_mag),
    .in_phase       (filt_phase),
    .correct_en     (cfg_correct_en),
    .bist_active    (bist_active),
    .cmd_swap       (cmd_swap),
    .engine_busy    (sts_update_busy | sts_fill_busy),
    .active_table   (sts_active_table),
    .swap_pending   (sts_swap_pending),
    .swap_done      (swap_done),
    .t0a_men        (t0a_men),
    .t0a_ren        (t0a_ren),
    .t0a_addr       (t0a_addr),
    .t0a_dout       (t0a_dout),
    .t1a_men        (t1a_men),
    .t1a_ren        (t1a_ren),
    .t1a_addr       (t1a_addr),
    .t1a_dout       (t1a_dout),
    .out_valid      (pc_valid),
    .out_env        (pc_env),
    .out_phase      (pc_phase)
  );

  // outputs, mute and fault
  logic env_mute;
  logic hard_mute;
  logic rf_mute;
  logic env_at_zero;
  logic env_at_full;
  logic mute_now;

  // mute at once during BIST and while the link is held in reset
  assign mute_now = bist_active | cfg_link_reset;

  output_control u_output_control (
    .clk            (clk),
    .rst_n          (rst_core_n),
    .tx_mute        (tx_mute),
    .pa_fault       (pa_fault),
    .cfg_mute       (cfg_mute),
    .bist_active    (mute_now),
    .env_at_zero    (env_at_zero),
    .irq_pending    (irq_pending),
    .fault_clear    (fault_clear),
    .env_mute       (env_mute),
    .hard_mute      (hard_mute),
    .rf_mute        (rf_mute),
    .fault          (sts_fault),
    .muted          (sts_muted),
    .irq            (irq)
  );

  logic        ed_men;
  logic        ed_wen;
  logic        ed_ren;
  logic [7:0]  ed_addr;
  logic [15:0] ed_din;
  logic [15:0] ed_dout;

  envelope_delay u_envelope_delay (
    .clk            (clk),
    .test_enable    (scan_en),
    .rst_n          (rst_core_n),
    .clk_env        (clk_env),
    .slot_start     (slot_start),
    .in_valid       (pc_valid),
    .in_env         (pc_env),
    .cfg_delay      (cfg_env_delay),
    .cfg_ramp_step  (cfg_ramp_step),
    .env_mute       (env_mute),
    .hard_mute      (hard_mute),
    .bist_active    (bist_active),
    .env_at_zero    (env_at_zero),
    .env_at_full    (env_at_full),
    .mem_men        (ed_men),
    .mem_wen        (ed_wen),
    .mem_ren        (ed_ren),
    .mem_addr       (ed_addr),
    .mem_din        (ed_din),
    .mem_dout       (ed_dout),
    .envdac_data    (envdac_data)
  );

  logic [13:0] rf_sample;

  rf_synth u_rf_synth (
    .clk            (clk),
    .rst_n          (rst_core_n),
    .slot_start     (slot_start),
    .in_valid       (pc_valid),
    .in_phase       (pc_phase),
    .cfg_carrier_w  (cfg_carrier_w),
    .rf_mute        (rf_mute),
    .out_sample     (rf_sample)
  );

  // RF DAC data delays: each bit waits about a quarter period so that
  // it changes inside the converter's window after the forwarded clock
  output_delay #(.WIDTH(14)) u_rfdac_delay (
    .d              (rf_sample),
    .q              (rfdac_data)
  );

  // ADC and feedback
  logic        adc_wr_en;
  logic [14:0] adc_wr_data;
  logic        adc_wr_full;
  logic        adc_rd_en;
  logic [14:0] adc_rd_data;
  logic        adc_rd_empty;
  logic [3:0]  adc_rd_fill;
  logic        adc_overflow_dclk;

  adc_capture u_adc_capture (
    .clk            (clk_adc),
    .rst_n          (rst_adc_n),
    .adc_data       (adc_data),
    .adc_ovr        (adc_ovr),
    .wr_en          (adc_wr_en),
    .wr_data        (adc_wr_data),
    .wr_full        (adc_wr_full),
    .overflow       (adc_overflow_dclk)
  );

  async_fifo #(.WIDTH(15), .DEPTH_LOG2(3)) u_adc_fifo (
    .test_enable    (scan_en),
    .wr_clk         (clk_adc),
    .wr_rst_n       (rst_adc_n),
    .wr_en          (adc_wr_en),
    .wr_data        (adc_wr_data),
    .wr_full        (adc_wr_full),
    .rd_clk         (clk),
    .rd_rst_n       (rst_fb_n),
    .rd_en          (adc_rd_en),
    .rd_data        (adc_rd_data),
    .rd_empty       (adc_rd_empty),
    .rd_fill        (adc_rd_fill)
  );

  sync_2ff u_adc_overflow_sync (
    .clk            (clk),
    .rst_n          (rst_fb_n),
    .d              (adc_overflow_dclk),
    .q              (sts_adc_overflow)
  );

  logic        raw_valid;
  logic [13:0] raw_sample;
  logic        fb_valid;
  logic [15:0] fb_mag;
  logic [15:0] fb_phase;

  feedback_demod #(.STAGES(RECT_TO_POLAR_STAGES)) u_feedback_demod (
    .clk            (clk),
    .test_enable    (scan_en),
    .rst_n          (rst_fb_n),
    .run            (cfg_run & ~bist_active),
    .cfg_carrier_w  (cfg_carrier_w),
    .cfg_fb_phase   (cfg_fb_phase),
    .fifo_empty     (adc_rd_empty),
    .fifo_data      (adc_rd_data),
    .fifo_rd        (adc_rd_en),
    .raw_valid      (raw_valid),
    .raw_sample     (raw_sample),
    .overrange      (sts_adc_overrange),
    .out_valid      (fb_valid),
    .out_mag        (fb_mag),
    .out_phase      (fb_phase)
  );

  // estimator
  logic        bins_men;
  logic        bins_wen;
  logic        bins_ren;
  logic [8:0]  bins_addr;
  logic [63:0] bins_din;
  logic [63:0] bins_dout;
  logic        rd_men;
  logic        rd_wen;
  logic        rd_ren;
  logic [7:0]  rd_addr;
  logic [31:0] rd_din;
  logic [31:0] rd_dout;
  logic        bist_done_pulse;

  // The demodulator drops the samples that it pops while CTRL.run is low or
  // in BIST and starts empty after a feedback reset, so its first results
  // after either come late and mix old and new samples: the 4-stage CIC
  // filter and the 12-tap image filter hold 15 results' worth. Count 16
  // results after each; from then on every feedback sample has the latency
  // of an uninterrupted run.
  logic [4:0] fb_settle_count;
  logic       fb_settled;

  always_ff @(posedge clk or negedge rst_fb_n) begin
    if (!rst_fb_n) begin
      fb_settle_count <= 5'd0;
    end else if (!cfg_run || bist_active) begin
      fb_settle_count <= 5'd0;
    end else if (fb_valid && !fb_settle_count[4]) begin
      fb_settle_count <= fb_settle_count + 5'd1;
    end
  end

  assign fb_settled = fb_settle_count[4];

  fb_settle_count_holds: assert property (@(posedge clk) disable iff (!rst_fb_n)
    fb_settle_count[4] |-> fb_settle_count[3:0] == 4'd0);

  // The estimator pairs feedback with reference by counting both streams,
  // so it runs only while both run and the output goes out at full gain:
  // not in BIST, under a link soft reset, with CTRL.run low, under a soft
  // mute or a hard mute (fault trip), nor while the envelope ramps, and
  // only once the demodulator has settled after a stop or a feedback
  // reset. Its counts restart when it starts again, as at a write of
  // CTRL.estimate_en.
  logic estimate_run;

  assign estimate_run = cfg_estimate_en & cfg_run & ~bist_active & ~cfg_link_reset
                      & ~env_mute & ~hard_mute & env_at_full & fb_settled;

  estimator u_estimator (
    .clk            (clk),
    .test_enable    (scan_en),
    .rst_n          (rst_core_n),
    .rst_fb_n       (rst_fb_n),
    .cfg_estimate_en(estimate_run),
    .cfg_loop_delay (cfg_loop_delay),
    .cfg_mu         (cfg_mu),
    .cfg_min_count  (cfg_min_count),
    .cmd_update     (cmd_update),
    .cmd_fill       (cmd_fill),
    .cmd_bin_clear  (cmd_bin_clear),
    .bist_active    (bist_active),
    .bist_done      (bist_done_pulse),
    .active_table   (sts_active_table),
    .swap_done      (swap_done),
    .ref_valid      (filt_valid),
    .ref_mag        (filt_mag),
    .ref_phase      (filt_phase[15:0]),
    .fb_valid       (fb_valid),
    .fb_mag         (fb_mag),
    .fb_phase       (fb_phase),
    .tbl_req        (tbl_req),
    .tbl_write      (tbl_write),
    .tbl_addr       (tbl_addr),
    .tbl_wdata      (tbl_wdata),
    .tbl_ack        (tbl_ack),
    .tbl_rdata      (tbl_rdata),
    .bin_req        (bin_req),
    .bin_addr       (bin_addr),
    .bin_ack        (bin_ack),
    .bin_rdata      (bin_rdata),
    .t0b_men        (t0b_men),
    .t0b_wen        (t0b_wen),
    .t0b_ren        (t0b_ren),
    .t0b_addr       (t0b_addr),
    .t0b_din        (t0b_din),
    .t0b_dout       (t0b_dout),
    .t1b_men        (t1b_men),
    .t1b_wen        (t1b_wen),
    .t1b_ren        (t1b_ren),
    .t1b_addr       (t1b_addr),
    .t1b_din        (t1b_din),
    .t1b_dout       (t1b_dout),
    .bins_men       (bins_men),
    .bins_wen       (bins_wen),
    .bins_ren       (bins_ren),
    .bins_addr      (bins_addr),
    .bins_din       (bins_din),
    .bins_dout      (bins_dout),
    .rd_men         (rd_men),
    .rd_wen         (rd_wen),
    .rd_ren         (rd_ren),
    .rd_addr        (rd_addr),
    .rd_din         (rd_din),
    .rd_dout        (rd_dout),
    .update_busy    (sts_update_busy),
    .fill_busy      (sts_fill_busy),
    .update_done    (sts_update_done),
    .dropped        (sts_dropped)
  );

  // capture buffers
  logic        cra_men;
  logic        cra_wen;
  logic [9:0]  cra_addr;
  logic [31:0] cra_din;
  logic        crb_men;
  logic        crb_ren;
  logic [9:0]  crb_addr;
  logic [31:0] crb_dout;
  logic        cfa_men;
  logic        cfa_wen;
  logic [9:0]  cfa_addr;
  logic [31:0] cfa_din;
  logic        cfb_men;
  logic        cfb_ren;
  logic [9:0]  cfb_addr;
  logic [31:0] cfb_dout;

  capture u_capture (
    .clk            (clk),
    .test_enable    (scan_en),
    .rst_n          (rst_core_n),
    .cfg_ref_sel    (cfg_cap_ref_sel),
    .cfg_fb_sel     (cfg_cap_fb_sel),
    .cmd_arm        (cmd_cap_arm),
    .bist_active    (bist_active),
    .iq_valid       (iq_valid),
    .iq_i           (iq_i),
    .iq_q           (iq_q),
    .filt_valid     (filt_valid),
    .filt_mag       (filt_mag),
    .filt_phase     (filt_phase[15:0]),
    .pc_valid       (pc_valid),
    .pc_env         (pc_env),
    .pc_phase       (pc_phase[15:0]),
    .raw_valid      (raw_valid),
    .raw_sample     (raw_sample),
    .raw_ovr        (sts_adc_overrange),
    .fb_valid       (fb_valid),
    .fb_mag         (fb_mag),
    .fb_phase       (fb_phase),
    .cap_req        (cap_req),
    .cap_addr       (cap_addr),
    .cap_ack        (cap_ack),
    .cap_rdata      (cap_rdata),
    .cra_men        (cra_men),
    .cra_wen        (cra_wen),
    .cra_addr       (cra_addr),
    .cra_din        (cra_din),
    .crb_men        (crb_men),
    .crb_ren        (crb_ren),
    .crb_addr       (crb_addr),
    .crb_dout       (crb_dout),
    .cfa_men        (cfa_men),
    .cfa_wen        (cfa_wen),
    .cfa_addr       (cfa_addr),
    .cfa_din        (cfa_din),
    .cfb_men        (cfb_men),
    .cfb_ren        (cfb_ren),
    .cfb_addr       (cfb_addr),
    .cfb_dout       (cfb_dout),
    .busy           (sts_cap_busy),
    .done           (sts_cap_done)
  );

  // memory BIST
  logic        mb_mode;
  logic        mb_port_b;
  logic        mb_op_valid;
  logic        mb_op_write;
  logic [9:0]  mb_addr;
  logic        mb_data;
  logic [6:0]  mb_fail;

  mbist_ctrl u_mbist_ctrl (
    .clk            (clk),
    .test_enable    (scan_en),
    .rst_n          (rst_core_n),
    .start          (cmd_bist_start),
    .active         (bist_active),
    .mode           (mb_mode),
    .port_b         (mb_port_b),
    .op_valid       (mb_op_valid),
    .op_write       (mb_op_write),
    .addr           (mb_addr),
    .data           (mb_data),
    .collar_fail    (mb_fail),
    .busy           (sts_bist_busy),
    .done           (sts_bist_done),
    .done_pulse     (bist_done_pulse),
    .fail           (sts_bist_fail),
    .cycles         (sts_bist_cycles)
  );

  // macros and their collars
  sram_2p_512x32 u_table0 (
    .clk (clk), .rst_n (rst_core_n),
    .test_enable (scan_en),
    .a_men (t0a_men), .a_wen (1'b0), .a_ren (t0a_ren), .a_addr (t0a_addr), .a_din (32'd0), .a_dout (t0a_dout),
    .b_men (t0b_men), .b_wen (t0b_wen), .b_ren (t0b_ren), .b_addr (t0b_addr), .b_din (t0b_din), .b_dout (t0b_dout),
    .mb_mode (mb_mode), .mb_port_b (mb_port_b), .mb_op_valid (mb_op_valid), .mb_op_write (mb_op_write),
    .mb_addr (mb_addr), .mb_data (mb_data), .mb_fail (mb_fail[0])
  );

  sram_2p_512x32 u_table1 (
    .clk (clk), .rst_n (rst_core_n),
    .test_enable (scan_en),
    .a_men (t1a_men), .a_wen (1'b0), .a_ren (t1a_ren), .a_addr (t1a_addr), .a_din (32'd0), .a_dout (t1a_dout),
    .b_men (t1b_men), .b_wen (t1b_wen), .b_ren (t1b_ren), .b_addr (t1b_addr), .b_din (t1b_din), .b_dout (t1b_dout),
    .mb_mode (mb_mode), .mb_port_b (mb_port_b), .mb_op_valid (mb_op_valid), .mb_op_write (mb_op_write),
    .mb_addr (mb_addr), .mb_data (mb_data), .mb_fail (mb_fail[1])
  );

  sram_1p_512x64 u_bins (
    .clk (clk), .rst_n (rst_core_n),
    .test_enable (scan_en),
    .a_men (bins_men), .a_wen (bins_wen), .a_ren (bins_ren), .a_addr (bins_addr), .a_din (bins_din), .a_dout (bins_dout),
    .mb_mode (mb_mode), .mb_port_b (mb_port_b), .mb_op_valid (mb_op_valid), .mb_op_write (mb_op_write),
    .mb_addr (mb_addr), .mb_data (mb_data), .mb_fail (mb_fail[2])
  );

  sram_1p_256x32 u_refdelay (
    .clk (clk), .rst_n (rst_core_n),
    .test_enable (scan_en),
    .a_men (rd_men), .a_wen (rd_wen), .a_ren (rd_ren), .a_addr (rd_addr), .a_din (rd_din), .a_dout (rd_dout),
    .mb_mode (mb_mode), .mb_port_b (mb_port_b), .mb_op_valid (mb_op_valid), .mb_op_write (mb_op_write),
    .mb_addr (mb_addr), .mb_data (mb_data), .mb_fail (mb_fail[3])
  );

  sram_1p_256x16 u_envdelay (
    .clk (clk), .rst_n (rst_core_n),
    .test_enable (scan_en),
    .a_men (ed_men), .a_wen (ed_wen), .a_ren (ed_ren), .a_addr (ed_addr), .a_din (ed_din), .a_dout (ed_dout),
    .mb_mode (mb_mode), .mb_port_b (mb_port_b), .mb_op_valid (mb_op_valid), .mb_op_write (mb_op_write),
    .mb_addr (mb_addr), .mb_data (mb_data), .mb_fail (mb_fail[4])
  );

  sram_2p_1024x32 u_capref (
    .clk (clk), .rst_n (rst_core_n),
    .test_enable (scan_en),
    .a_men (cra_men), .a_wen (cra_wen), .a_ren (1'b0), .a_addr (cra_addr), .a_din (cra_din), .a_dout (),
    .b_men (crb_men), .b_wen (1'b0), .b_ren (crb_ren), .b_addr (crb_addr), .b_din (32'd0), .b_dout (crb_dout),
    .mb_mode (mb_mode), .mb_port_b (mb_port_b), .mb_op_valid (mb_op_valid), .mb_op_write (mb_op_write),
    .mb_addr (mb_addr), .mb_data (mb_data), .mb_fail (mb_fail[5])
  );

  sram_2p_1024x32 u_capfb (
    .clk (clk), .rst_n (rst_core_n),
    .test_enable (scan_en),
    .a_men (cfa_men), .a_wen (cfa_wen), .a_ren (1'b0), .a_addr (cfa_addr), .a_din (cfa_din), .a_dout (),
    .b_men (cfb_men), .b_wen (1'b0), .b_ren (cfb_ren), .b_addr (cfb_addr), .b_din (32'd0), .b_dout (cfb_dout),
    .mb_mode (mb_mode), .mb_port_b (mb_port_b), .mb_op_valid (mb_op_valid), .mb_op_write (mb_op_write),
    .mb_addr (mb_addr), .mb_data (mb_data), .mb_fail (mb_fail[6])
  );

endmodule
