// Register file
module reg_file (
  input  logic        clk,
  input  logic        test_enable,
  input  logic        rst_n,

  input  logic        req_toggle,
  input  logic        req_write,
  input  logic [15:0] req_addr,
  input  logic [31:0] req_wdata,
  output logic        ack_toggle,
  output logic [31:0] rsp_rdata,

  output logic        tbl_req,
  output logic        tbl_write,
  output logic [9:0]  tbl_addr,
  output logic [31:0] tbl_wdata,
  input  logic        tbl_ack,
  input  logic [31:0] tbl_rdata,
  output logic        bin_req,
  output logic [9:0]  bin_addr,
  input  logic        bin_ack,
  input  logic [31:0] bin_rdata,
  output logic        cap_req,
  output logic [10:0] cap_addr,
  input  logic        cap_ack,
  input  logic [31:0] cap_rdata,
  input  logic        bist_active,

  output logic        cfg_run,
  output logic        cfg_correct_en,
  output logic        cfg_estimate_en,
  output logic        cfg_loop_en,
  output logic        cfg_mute,
  output logic        cfg_link_reset,
  output logic        cfg_fb_reset,
  output logic [31:0] cfg_step,
  output logic [3:0]  cfg_loop_kp,
  output logic [3:0]  cfg_loop_ki,
  output logic [3:0]  cfg_fill_target,
  output logic [31:0] cfg_carrier_w,
  output logic [15:0] cfg_fb_phase,
  output logic [13:0] cfg_env_delay,
  output logic [7:0]  cfg_ramp_step,
  output logic [7:0]  cfg_loop_delay,
  output logic [7:0]  cfg_mu,
  output logic [11:0] cfg_min_count,
  output logic [1:0]  cfg_cap_ref_sel,
  output logic [1:0]  cfg_cap_fb_sel,
  output logic        cmd_update,
  output logic        cmd_fill,
  output logic        cmd_swap,
  output logic        cmd_bin_clear,
  output logic        cmd_cap_arm,
  output logic        cmd_bist_start,

  input  logic        sts_link_underflow,
  input  logic        sts_link_overflow,
  input  logic        sts_sample_taken,
  input  logic [31:0] sts_step_now,
  input  logic [4:0]  sts_link_fill,
  input  logic        sts_adc_overflow,
  input  logic        sts_adc_overrange,
  input  logic        sts_active_table,
  input  logic        sts_swap_pending,
  input  logic        sts_update_busy,
  input  logic        sts_fill_busy,
  input  logic        sts_update_done,
  input  logic [15:0] sts_dropped,
  input  logic        sts_cap_busy,
  input  logic        sts_cap_done,
  input  logic        sts_bist_busy,
  input  logic        sts_bist_done,
  input  logic [6:0]  sts_bist_fail,
  input  logic [15:0] sts_bist_cycles,
  input  logic        sts_fault,
  input  logic        sts_muted,
  output logic        irq_pending,
  output logic        fault_clear
);

  localparam logic [31:0] ID_VALUE = 32'h41524731;

  localparam logic [4:0] ADDR_ID           = 5'h00;
  localparam logic [4:0] ADDR_CTRL         = 5'h01;
  localparam logic [4:0] ADDR_SOFT_RESET   = 5'h02;
  localparam logic [4:0] ADDR_STATUS       = 5'h03;
  localparam logic [4:0] ADDR_IRQ_ENABLE   = 5'h04;
  localparam logic [4:0] ADDR_RATE_STEP    = 5'h05;
  localparam logic [4:0] ADDR_RATE_LOOP    = 5'h06;
  localparam logic [4:0] ADDR_STEP_NOW     = 5'h07;
  localparam logic [4:0] ADDR_LINK_STATUS  = 5'h08;
  localparam logic [4:0] ADDR_SAMPLE_COUNT = 5'h09;
  localparam logic [4:0] ADDR_CARRIER_W    = 5'h0A;
  localparam logic [4:0] ADDR_FB_PHASE     = 5'h0B;
  localparam logic [4:0] ADDR_ENV_DELAY    = 5'h0C;
  localparam logic [4:0] ADDR_RAMP_STEP    = 5'h0D;
  localparam logic [4:0] ADDR_LOOP_DELAY   = 5'h0E;
  localparam logic [4:0] ADDR_EST_CFG      = 5'h0F;
  localparam logic [4:0] ADDR_UPDATE       = 5'h10;
  localparam logic [4:0] ADDR_DROPPED      = 5'h11;
  localparam logic [4:0] ADDR_CAPTURE      = 5'h12;
  localparam logic [4:0] ADDR_BIST         = 5'h13;
  localparam logic [4:0] ADDR_BIST_CYCLES  = 5'h14;
  localparam logic [4:0] ADDR_REVISION     = 5'h15;

  // silicon revision: [15:8] base layers, [7:0] metal
  localparam logic [15:0] REVISION_VALUE = 16'h0500;

  logic        req_sync;
  logic        start;
  logic        decode;
  logic        held_write;
  logic [15:0] held_addr;
  logic [31:0] data_word;
  logic [31:0] data_base;
  logic [15:0] data_low;
  logic [15:0] revision;
  logic        window_busy;
  logic        request_clk;
  logic        data_word_enable;
  logic        data_word_clk;

  logic        in_registers;
  logic        in_tables;
  logic        in_shadow;
  logic        in_bins;
  logic        in_capture;
  logic        in_window;
  logic        forward;
  logic        refuse;
  logic        finish_now;
  logic        window_complete;
  logic [31:0] window_rdata;

  logic        reg_write;
  logic        write_ctrl;
  logic        write_soft_reset;
  logic        write_status;
  logic        write_irq_enable;
  logic        write_rate_step;
  logic        write_rate_loop;
  logic        write_sample_count;
  logic        write_carrier_w;
  logic        write_fb_phase;
  logic        write_env_delay;
  logic        write_ramp_step;
  logic        write_loop_delay;
  logic        write_est_cfg;
  logic        write_update;
  logic        write_capture;
  logic        write_bist;
  logic        bist_start;
  logic        ctrl_clk;
  logic        soft_reset_clk;
  logic        irq_enable_clk;
  logic        rate_step_clk;
  logic        rate_loop_clk;
  logic        carrier_w_clk;
  logic        fb_phase_clk;
  logic        env_delay_clk;
  logic        ramp_step_clk;
  logic        loop_delay_clk;
  logic        est_cfg_clk;
  logic        capture_select_clk;
  logic [31:0] register_rdata;
  logic [31:0] status_word;

  logic [3:0]  sticky_low;
  logic [3:0]  sticky_high;
  logic [3:0]  set_low;
  logic [3:0]  set_high;
  logic [3:0]  level_prev;
  logic [9:0]  irq_enable;
  logic [9:0]  interrupt_bits;
  logic [31:0] sample_count;
  logic        sticky_enable;
  logic        sticky_clk;
  logic        sample_count_clk;

  // synchronize the request
  sync_2ff u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (req_toggle),
    .q     (req_sync)
  );

  assign window_busy = tbl_req | bin_req | cap_req;
  assign start       = (req_sync != ack_toggle) & ~decode & ~window_busy;

  // decode in the cycle after the start
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decode <= 1'b0;
    end else begin
      decode <= start;
    end
  end

  // copy the held words once the toggle is through the synchronizer
  clock_gate u_request_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (test_enable),
    .gclk        (request_clk)
  );

  always_ff @(posedge request_clk or negedge rst_n) begin
    if (!rst_n) begin
      held_write <= 1'b0;
      held_addr  <= '0;
    end else begin
      held_write <= req_write;
      held_addr  <= req_addr;
    end
  end

  // decode the address
  assign in_registers = (held_addr[15:5] == 11'd0);
  assign in_tables    = (held_addr[15:10] == 6'b0001_00);
  assign in_shadow    = in_tables & ~held_addr[9];
  assign in_bins      = (held_addr[15:10] == 6'b0010_00);
  assign in_capture   = (held_addr[15:11] == 5'b0011_0);
  assign in_window    = in_tables | in_bins | in_capture;

  assign forward    = decode & in_window & ~bist_active & (~held_write | in_shadow);
  assign refuse     = decode & in_window & held_write & (bist_active | ~in_shadow);
  assign finish_now = decode & ~forward;

  // hold window requests until their acknowledge
  assign window_complete = tbl_ack | bin_ack | cap_ack;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tbl_req <= 1'b0;
      bin_req <= 1'b0;
      cap_req <= 1'b0;
    end else begin
      tbl_req <= (tbl_req & ~tbl_ack) | (forward & in_tables);
      bin_req <= (bin_req & ~bin_ack) | (forward & in_bins);
      cap_req <= (cap_req & ~cap_ack) | (forward & in_capture);
    end
  end

  assign tbl_write = held_write;
  assign tbl_addr  = held_addr[9:0];
  assign tbl_wdata = data_word;
  assign bin_addr  = held_addr[9:0];
  assign cap_addr  = held_addr[10:0];

  always_comb begin
    window_rdata = cap_rdata;
    if (tbl_ack) begin
      window_rdata = tbl_rdata;
    end else if (bin_ack) begin
      window_rdata = bin_rdata;
    end
  end

  // The word carries the write data to the table port and then the read
  // data back to the SPI slave, which reads it only after a read. Its gate
  // opens only on these three loads, so the word needs no hold branch.
  assign data_word_enable = start | ((finish_now | window_complete) & ~held_write);

  always_comb begin
    data_base = window_rdata;
    if (start) begin
      data_base = req_wdata;
    end else if (finish_now) begin
      data_base = register_rdata;
    end
  end

  // REVISION reads through gates of its own at the word's input, where
  // the read multiplexer gives 0 for its address: each bit from its own
  // pair of tie cells, so that a metal change can set it.
  revision_ties #(
    .VALUE (REVISION_VALUE)
  ) u_revision_ties (
    .value (revision)
  );

  revision_read u_revision_read (
    .decode     (decode),
    .held_write (held_write),
    .held_addr  (held_addr),
    .revision   (revision),
    .data_base  (data_base[15:0]),
    .data_next  (data_low)
  );

  clock_gate u_data_word_gate (
    .clk         (clk),
    .enable      (data_word_enable),
    .test_enable (test_enable),
    .gclk        (data_word_clk)
  );

  always_ff @(posedge data_word_clk or negedge rst_n) begin
    if (!rst_n) begin
      data_word <= '0;
    end else begin
      data_word <= {data_base[31:16], data_low};
    end
  end

  assign rsp_rdata = data_word;

  // answer the SPI slave
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ack_toggle <= 1'b0;
    end else if (finish_now || window_complete) begin
      ack_toggle <= ~ack_toggle;
    end
  end

  // register write strobes
  assign reg_write          = decode & held_write & in_registers;
  assign write_ctrl         = reg_write & (held_addr[4:0] == ADDR_CTRL);
  assign write_soft_reset   = reg_write & (held_addr[4:0] == ADDR_SOFT_RESET);
  assign write_status       = reg_write & (held_addr[4:0] == ADDR_STATUS);
  assign write_irq_enable   = reg_write & (held_addr[4:0] == ADDR_IRQ_ENABLE);
  assign write_rate_step    = reg_write & (held_addr[4:0] == ADDR_RATE_STEP);
  assign write_rate_loop    = reg_write & (held_addr[4:0] == ADDR_RATE_LOOP);
  assign write_sample_count = reg_write & (held_addr[4:0] == ADDR_SAMPLE_COUNT);
  assign write_carrier_w    = reg_write & (held_addr[4:0] == ADDR_CARRIER_W);
  assign write_fb_phase     = reg_write & (held_addr[4:0] == ADDR_FB_PHASE);
  assign write_env_delay    = reg_write & (held_addr[4:0] == ADDR_ENV_DELAY);
  assign write_ramp_step    = reg_write & (held_addr[4:0] == ADDR_RAMP_STEP);
  assign write_loop_delay   = reg_write & (held_addr[4:0] == ADDR_LOOP_DELAY);
  assign write_est_cfg      = reg_write & (held_addr[4:0] == ADDR_EST_CFG);
  assign write_update       = reg_write & (held_addr[4:0] == ADDR_UPDATE);
  assign write_capture      = reg_write & (held_addr[4:0] == ADDR_CAPTURE);
  assign write_bist         = reg_write & (held_addr[4:0] == ADDR_BIST);
  assign bist_start         = write_bist & data_word[0];
  assign fault_clear        = write_status & data_word[4];

  // Open the control register's gate for a BIST start too, which clears
  // correct_en with no write.
  clock_gate u_ctrl_gate (
    .clk         (clk),
    .enable      (write_ctrl | bist_start),
    .test_enable (test_enable),
    .gclk        (ctrl_clk)
  );

  always_ff @(posedge ctrl_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_run         <= 1'b0;
      cfg_correct_en  <= 1'b0;
      cfg_estimate_en <= 1'b0;
      cfg_loop_en     <= 1'b0;
      cfg_mute        <= 1'b0;
    end else if (write_ctrl) begin
      cfg_run         <= data_word[0];
      cfg_correct_en  <= data_word[1];
      cfg_estimate_en <= data_word[2];
      cfg_loop_en     <= data_word[3];
      cfg_mute        <= data_word[4];
    end else begin
      cfg_correct_en  <= 1'b0;
    end
  end

  // soft reset levels
  clock_gate u_soft_reset_gate (
    .clk         (clk),
    .enable      (write_soft_reset),
    .test_enable (test_enable),
    .gclk        (soft_reset_clk)
  );

  always_ff @(posedge soft_reset_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_link_reset <= 1'b0;
      cfg_fb_reset   <= 1'b0;
    end else begin
      cfg_link_reset <= data_word[0];
      cfg_fb_reset   <= data_word[1];
    end
  end

  // interrupt enables
  clock_gate u_irq_enable_gate (
    .clk         (clk),
    .enable      (write_irq_enable),
    .test_enable (test_enable),
    .gclk        (irq_enable_clk)
  );

  always_ff @(posedge irq_enable_clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_enable <= '0;
    end else begin
      irq_enable <= data_word[9:0];
    end
  end

  // nominal rate step
  clock_gate u_rate_step_gate (
    .clk         (clk),
    .enable      (write_rate_step),
    .test_enable (test_enable),
    .gclk        (rate_step_clk)
  );

  always_ff @(posedge rate_step_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_step <= 32'h10624DD3;
    end else begin
      cfg_step <= data_word;
    end
  end

  // rate loop gains and fill target
  clock_gate u_rate_loop_gate (
    .clk         (clk),
    .enable      (write_rate_loop),
    .test_enable (test_enable),
    .gclk        (rate_loop_clk)
  );

  always_ff @(posedge rate_loop_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_loop_kp     <= 4'h4;
      cfg_loop_ki     <= 4'hA;
      cfg_fill_target <= 4'h8;
    end else begin
      cfg_loop_kp     <= data_word[3:0];
      cfg_loop_ki     <= data_word[7:4];
      cfg_fill_target <= data_word[11:8];
    end
  end

  // carrier frequency word
  clock_gate u_carrier_w_gate (
    .clk         (clk),
    .enable      (write_carrier_w),
    .test_enable (test_enable),
    .gclk        (carrier_w_clk)
  );

  always_ff @(posedge carrier_w_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_carrier_w <= '0;
    end else begin
      cfg_carrier_w <= data_word;
    end
  end

  // feedback phase offset
  clock_gate u_fb_phase_gate (
    .clk         (clk),
    .enable      (write_fb_phase),
    .test_enable (test_enable),
    .gclk        (fb_phase_clk)
  );

  always_ff @(posedge fb_phase_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_fb_phase <= '0;
    end else begin
      cfg_fb_phase <= data_word[15:0];
    end
  end

  // envelope delay
  clock_gate u_env_delay_gate (
    .clk         (clk),
    .enable      (write_env_delay),
    .test_enable (test_enable),
    .gclk        (env_delay_clk)
  );

  always_ff @(posedge env_delay_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_env_delay <= '0;
    end else begin
      cfg_env_delay <= data_word[13:0];
    end
  end

  // mute ramp step
  clock_gate u_ramp_step_gate (
    .clk         (clk),
    .enable      (write_ramp_step),
    .test_enable (test_enable),
    .gclk        (ramp_step_clk)
  );

  always_ff @(posedge ramp_step_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_ramp_step <= 8'h10;
    end else begin
      cfg_ramp_step <= data_word[7:0];
    end
  end

  // loop delay
  clock_gate u_loop_delay_gate (
    .clk         (clk),
    .enable      (write_loop_delay),
    .test_enable (test_enable),
    .gclk        (loop_delay_clk)
  );

  always_ff @(posedge loop_delay_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_loop_delay <= '0;
    end else begin
      cfg_loop_delay <= data_word[7:0];
    end
  end

  // estimator step size and minimum count
  clock_gate u_est_cfg_gate (
    .clk         (clk),
    .enable      (write_est_cfg),
    .test_enable (test_enable),
    .gclk        (est_cfg_clk)
  );

  always_ff @(posedge est_cfg_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_mu        <= 8'h40;
      cfg_min_count <= 12'h010;
    end else begin
      cfg_mu        <= data_word[7:0];
      cfg_min_count <= data_word[27:16];
    end
  end

  // capture selects
  clock_gate u_capture_select_gate (
    .clk         (clk),
    .enable      (write_capture),
    .test_enable (test_enable),
    .gclk        (capture_select_clk)
  );

  always_ff @(posedge capture_select_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_cap_ref_sel <= '0;
      cfg_cap_fb_sel  <= '0;
    end else begin
      cfg_cap_ref_sel <= data_word[1:0];
      cfg_cap_fb_sel  <= data_word[5:4];
    end
  end

  // command pulses
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cmd_update     <= 1'b0;
      cmd_fill       <= 1'b0;
      cmd_swap       <= 1'b0;
      cmd_bin_clear  <= 1'b0;
      cmd_cap_arm    <= 1'b0;
      cmd_bist_start <= 1'b0;
    end else begin
      cmd_update     <= write_update & data_word[0];
      cmd_fill       <= write_update & data_word[1];
      cmd_swap       <= write_update & data_word[2];
      cmd_bin_clear  <= write_update & data_word[3];
      cmd_cap_arm    <= write_capture & data_word[8];
      cmd_bist_start <= bist_start;
    end
  end

  // Level sources set their sticky bit on the rising edge only, so that a
  // W1C clear sticks while the level stays high. A set beats a clear.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      level_prev <= '0;
    end else begin
      level_prev <= {sts_bist_done, sts_cap_done, sts_adc_overflow, sts_link_overflow};
    end
  end

  assign set_low[0]  = sts_link_underflow;
  assign set_low[1]  = sts_link_overflow & ~level_prev[0];
  assign set_low[2]  = sts_adc_overflow & ~level_prev[1];
  assign set_low[3]  = sts_adc_overrange;
  assign set_high[0] = sts_update_done;
  assign set_high[1] = sts_cap_done & ~level_prev[2];
  assign set_high[2] = sts_bist_done & ~level_prev[3];
  assign set_high[3] = refuse;

  assign sticky_enable = write_status | (|set_low) | (|set_high);

  clock_gate u_sticky_gate (
    .clk         (clk),
    .enable      (sticky_enable),
    .test_enable (test_enable),
    .gclk        (sticky_clk)
  );

  always_ff @(posedge sticky_clk or negedge rst_n) begin
    if (!rst_n) begin
      sticky_low  <= '0;
      sticky_high <= '0;
    end else if (write_status) begin
      sticky_low  <= (sticky_low & ~data_word[3:0]) | set_low;
      sticky_high <= (sticky_high & ~data_word[9:6]) | set_high;
    end else begin
      sticky_low  <= sticky_low | set_low;
      sticky_high <= sticky_high | set_high;
    end
  end

  // interrupt
  assign interrupt_bits = {sticky_high, sts_muted, sts_fault, sticky_low};
  assign irq_pending    = |(interrupt_bits & irq_enable);

  // count samples, a write clears
  clock_gate u_sample_count_gate (
    .clk         (clk),
    .enable      (write_sample_count | sts_sample_taken),
    .test_enable (test_enable),
    .gclk        (sample_count_clk)
  );

  always_ff @(posedge sample_count_clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_count <= '0;
    end else if (write_sample_count) begin
      sample_count <= {31'd0, sts_sample_taken};
    end else begin
      sample_count <= sample_count + 32'd1;
    end
  end

  // read multiplexer
  assign status_word = {10'd0, sts_bist_busy, sts_cap_busy, sts_fill_busy, sts_update_busy,
                        sts_swap_pending, sts_active_table, 6'd0, interrupt_bits};

  always_comb begin
    register_rdata = '0;
    if (in_registers) begin
      case (held_addr[4:0])
        ADDR_ID:           register_rdata = ID_VALUE;
        ADDR_CTRL:         register_rdata = {27'd0, cfg_mute, cfg_loop_en, cfg_estimate_en,
                                             cfg_correct_en, cfg_run};
        ADDR_SOFT_RESET:   register_rdata = {30'd0, cfg_fb_reset, cfg_link_reset};
        ADDR_STATUS:       register_rdata = status_word;
        ADDR_IRQ_ENABLE:   register_rdata = {22'd0, irq_enable};
        ADDR_RATE_STEP:    register_rdata = cfg_step;
        ADDR_RATE_LOOP:    register_rdata = {20'd0, cfg_fill_target, cfg_loop_ki, cfg_loop_kp};
        ADDR_STEP_NOW:     register_rdata = sts_step_now;
        ADDR_LINK_STATUS:  register_rdata = {27'd0, sts_link_fill};
        ADDR_SAMPLE_COUNT: register_rdata = sample_count;
        ADDR_CARRIER_W:    register_rdata = cfg_carrier_w;
        ADDR_FB_PHASE:     register_rdata = {16'd0, cfg_fb_phase};
        ADDR_ENV_DELAY:    register_rdata = {18'd0, cfg_env_delay};
        ADDR_RAMP_STEP:    register_rdata = {24'd0, cfg_ramp_step};
        ADDR_LOOP_DELAY:   register_rdata = {24'd0, cfg_loop_delay};
        ADDR_EST_CFG:      register_rdata = {4'd0, cfg_min_count, 8'd0, cfg_mu};
        ADDR_UPDATE:       register_rdata = {12'd0, sts_fill_busy, sts_update_busy,
                                             sts_swap_pending, sts_active_table, 16'd0};
        ADDR_DROPPED:      register_rdata = {16'd0, sts_dropped};
        ADDR_CAPTURE:      register_rdata = {14'd0, sts_cap_done, sts_cap_busy, 10'd0,
                                             cfg_cap_fb_sel, 2'd0, cfg_cap_ref_sel};
        ADDR_BIST:         register_rdata = {9'd0, sts_bist_fail, 6'd0, sts_bist_done,
                                             sts_bist_busy, 8'd0};
        ADDR_BIST_CYCLES:  register_rdata = {16'd0, sts_bist_cycles};
        // ADDR_REVISION reads 0 here; u_revision_read adds its word
        default:           register_rdata = '0;
      endcase
    end
  end

endmodule


// The revision word's bits, each from its own pair of tie cells side by
// side. Only the pair's cell that VALUE names drives the bit; the other
// stays in place, so that a metal change can move the bit to it.
(* keep_hierarchy *)
module revision_ties #(
  parameter logic [15:0] VALUE = 16'h0000
) (
  output logic [15:0] value
);

  for (genvar bit_index = 0; bit_index < 16; bit_index++) begin : g_bit
    logic high;
    logic low;

    (* dont_touch *)
    sg13g2_tiehi u_hi (
      .L_HI (high)
    );

    (* dont_touch *)
    sg13g2_tielo u_lo (
      .L_LO (low)
    );

    assign value[bit_index] = VALUE[bit_index] ? high : low;
  end

endmodule


// Read of the REVISION register (address 0x15): the word's next value with
// the revision bits added when a read of that address finishes. The read
// multiplexer gives 0 there, so an OR is enough. A read finishes in the
// cycle after the request is taken (decode), when it hits no memory window.
(* keep_hierarchy *)
module revision_read (
  input  logic        decode,
  input  logic        held_write,
  input  logic [15:0] held_addr,
  input  logic [15:0] revision,
  input  logic [15:0] data_base,
  output logic [15:0] data_next
);

  logic load;

  assign load      = decode & ~held_write & (held_addr == 16'h0015);
  assign data_next = data_base | (revision & {16{load}});

endmodule
