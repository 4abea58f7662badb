// Table update engine
module update_engine (
  input  logic        clk,
  input  logic test_enable,
  input  logic        rst_n,
  input  logic        bist_active,
  input  logic        active_table,
  input  logic [7:0]  cfg_mu,
  input  logic [11:0] cfg_min_count,
  input  logic        cmd_update,
  input  logic        cmd_fill,

  input  logic        tbl_req,
  input  logic        tbl_write,
  input  logic [9:0]  tbl_addr,
  input  logic [31:0] tbl_wdata,
  output logic        tbl_ack,
  output logic [31:0] tbl_rdata,

  output logic        t0b_men,
  output logic        t0b_wen,
  output logic        t0b_ren,
  output logic [8:0]  t0b_addr,
  output logic [31:0] t0b_din,
  input  logic [31:0] t0b_dout,
  output logic        t1b_men,
  output logic        t1b_wen,
  output logic        t1b_ren,
  output logic [8:0]  t1b_addr,
  output logic [31:0] t1b_din,
  input  logic [31:0] t1b_dout,

  output logic        engine_req,
  output logic        engine_erase,
  output logic [8:0]  engine_bin,
  input  logic        engine_ack,
  input  logic [63:0] bin_word,

  output logic        update_busy,
  output logic        fill_busy,
  output logic        update_done,
  output logic        update_start
);

  typedef enum logic [3:0] {
    IDLE,
    FILL,
    AMPLITUDE_READ,
    AMPLITUDE_DIVIDE,
    GAIN_MULTIPLY,
    GAIN_DIVIDE,
    PHASE_READ,
    PHASE_DIVIDE,
    PHASE_MULTIPLY,
    PHASE_ROUND,
    TABLE_READ,
    TABLE_WAIT,
    TABLE_WRITE,
    ERASE
  } state_t;

  state_t state;

  logic [8:0]  bin;
  logic        populated;
  logic        mean_negative;
  logic [13:0] mean_magnitude;
  logic        gain_negative;
  logic [16:0] gain_step;
  logic        last_bin;
  logic        walk_start;
  logic        fill_start;
  logic        bin_populated;

  logic        arithmetic_busy;
  logic        start_multiply;
  logic        start_divide;
  logic        long_division;
  logic [11:0] divisor;
  logic [22:0] result;
  logic [22:0] result_rounded;
  logic [23:0] gain_candidate;

  logic [11:0]        bin_count;
  logic signed [25:0] bin_sum;
  logic [25:0]        bin_sum_magnitude;

  logic [31:0]        table_word0;
  logic [31:0]        table_word1;
  logic               read_macro;
  logic [31:0]        read_word;
  logic signed [18:0] gain_sum;
  logic [15:0]        new_gain;
  logic [15:0]        new_phase;

  logic        host_go;
  logic        host_macro;
  logic        host_stage;
  logic        host_stage_macro;
  logic        ack_macro;
  logic        engine_read;
  logic        engine_write;
  logic        port_men;
  logic        port_macro;
  logic        port_wen;
  logic        port_ren;
  logic [8:0]  port_addr;
  logic [31:0] port_din;

  logic        control_clk;
  logic        arithmetic_window;
  logic        arithmetic_window_next;
  logic        arithmetic_window_q;
  logic        arithmetic_enable;
  logic        arithmetic_clk;
  logic        table0_read_before;
  logic        table1_read_before;
  logic        table_word0_clk;
  logic        table_word1_clk;

  assign walk_start   = (state == IDLE) & ~bist_active & cmd_update;
  assign fill_start   = (state == IDLE) & ~bist_active & cmd_fill & ~cmd_update;
  assign update_start = walk_start;
  assign last_bin     = bin == 9'd511;

  // read the bin's count and the sum that this step needs
  assign bin_count         = bin_word[63:52];
  assign bin_sum           = (state == PHASE_READ) ? $signed(bin_word[25:0]) : $signed(bin_word[51:26]);
  assign bin_sum_magnitude = bin_sum[25] ? 26'(-bin_sum) : 26'(bin_sum);
  assign bin_populated     = (bin_count != 12'd0) & (bin_count >= cfg_min_count);

  // sequence the shared multiplier and divider
  always_comb begin
    start_multiply = 1'b0;
    start_divide   = 1'b0;
    long_division  = 1'b0;
    divisor        = bin_count;
    case (state)
      AMPLITUDE_READ: begin
        start_divide = engine_ack & bin_populated;
      end
      PHASE_READ: begin
        start_divide = engine_ack;
      end
      AMPLITUDE_DIVIDE, PHASE_DIVIDE: begin
        start_multiply = ~arithmetic_busy;
      end
      GAIN_MULTIPLY: begin
        start_divide  = ~arithmetic_busy & (bin != 9'd0);
        long_division = 1'b1;
        divisor       = {3'd0, bin};
      end
      PHASE_MULTIPLY: begin
        start_divide  = ~arithmetic_busy;
        long_division = 1'b1;
        divisor       = 12'd512;
      end
      default: begin
        start_divide = 1'b0;
      end
    endcase
  end

  // The divider's start depends on the populated compare of the bin word,
  // so the arithmetic clock opens a cycle ahead for the states that start
  // or wait on the arithmetic, and at once for a bin answer in a read state.
  assign arithmetic_window = (state == AMPLITUDE_DIVIDE) | (state == GAIN_MULTIPLY) |
                             (state == PHASE_DIVIDE) | (state == PHASE_MULTIPLY);

  assign arithmetic_window_next = ~bist_active & (((state == AMPLITUDE_READ) & engine_ack & bin_populated) |
                                                  (state == AMPLITUDE_DIVIDE) |
                                                  ((state == GAIN_MULTIPLY) & arithmetic_busy) |
                                                  ((state == PHASE_READ) & engine_ack) |
                                                  (state == PHASE_DIVIDE) |
                                                  ((state == PHASE_MULTIPLY) & arithmetic_busy));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arithmetic_window_q <= 1'b0;
    end else begin
      arithmetic_window_q <= arithmetic_window_next;
    end
  end

  arithmetic_window_ahead: assert property (@(posedge clk) disable iff (!rst_n) arithmetic_window_q == arithmetic_window);

  assign arithmetic_enable = arithmetic_window_q | arithmetic_busy |
                             (((state == AMPLITUDE_READ) | (state == PHASE_READ)) & engine_ack);

  arithmetic_enable_covers_start: assert property (@(posedge clk) disable iff (!rst_n)
    (start_multiply | start_divide | arithmetic_busy) |-> arithmetic_enable);

  clock_gate u_arithmetic_gate (
    .clk         (clk),
    .enable      (arithmetic_enable),
    .test_enable (test_enable),
    .gclk        (arithmetic_clk)
  );

  serial_arithmetic u_arithmetic (
    .clk            (arithmetic_clk),
    .test_enable    (test_enable),
    .rst_n          (rst_n),
    .start_multiply (start_multiply),
    .start_divide   (start_divide),
    .long_division  (long_division),
    .multiplicand   (mean_magnitude),
    .multiplier     (cfg_mu),
    .numerator      ({bin_sum_magnitude, 1'b0}),
    .divisor        (divisor),
    .busy           (arithmetic_busy),
    .result         (result)
  );

  // round a quotient of 2x / y half up: floor((floor(2x / y) + 1) / 2)
  assign result_rounded = 23'((24'(result) + 24'd1) >> 1);

  // bin 0 takes eight times the product, the others the rounded quotient
  assign gain_candidate = (state == GAIN_MULTIPLY) ? {result, 1'b0} : {1'b0, result_rounded};

  // Clock the walk for BIST, a command, any state but IDLE, and the return
  // of the bin and the done pulse to zero.
  clock_gate u_control_gate (
    .clk         (clk),
    .enable      (bist_active | (state != IDLE) | cmd_update | cmd_fill | update_done | (bin != 9'd0)),
    .test_enable (test_enable),
    .gclk        (control_clk)
  );

  // walk the bins
  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      state       <= IDLE;
      bin         <= 9'd0;
      populated   <= 1'b0;
      update_done <= 1'b0;
    end else if (bist_active) begin
      state       <= IDLE;
      update_done <= 1'b0;
    end else begin
      update_done <= 1'b0;
      case (state)
        IDLE: begin
          bin <= 9'd0;
          if (walk_start) begin
            state <= AMPLITUDE_READ;
          end else if (fill_start) begin
            state <= FILL;
          end
        end
        FILL: begin
          if (~host_go) begin
            bin <= bin + 9'd1;
            if (last_bin) begin
              state       <= IDLE;
              update_done <= 1'b1;
            end
          end
        end
        AMPLITUDE_READ: begin
          if (engine_ack) begin
            populated <= bin_populated;
            state     <= bin_populated ? AMPLITUDE_DIVIDE : TABLE_READ;
          end
        end
        AMPLITUDE_DIVIDE: begin
          if (~arithmetic_busy) begin
            state <= GAIN_MULTIPLY;
          end
        end
        GAIN_MULTIPLY: begin
          if (~arithmetic_busy) begin
            state <= (bin == 9'd0) ? PHASE_READ : GAIN_DIVIDE;
          end
        end
        GAIN_DIVIDE: begin
          if (~arithmetic_busy) begin
            state <= PHASE_READ;
          end
        end
        PHASE_READ: begin
          if (engine_ack) begin
            state <= PHASE_DIVIDE;
          end
        end
        PHASE_DIVIDE: begin
          if (~arithmetic_busy) begin
            state <= PHASE_MULTIPLY;
          end
        end
        PHASE_MULTIPLY: begin
          if (~arithmetic_busy) begin
            state <= PHASE_ROUND;
          end
        end
        PHASE_ROUND: begin
          if (~arithmetic_busy) begin
            state <= TABLE_READ;
          end
        end
        TABLE_READ: begin
          if (~host_go) begin
            state <= TABLE_WAIT;
          end
        end
        TABLE_WAIT: begin
          state <= TABLE_WRITE;
        end
        TABLE_WRITE: begin
          if (host_go) begin
            state <= TABLE_READ;
          end else if (populated) begin
            state <= ERASE;
          end else if (last_bin) begin
            state       <= IDLE;
            update_done <= 1'b1;
          end else begin
            bin   <= bin + 9'd1;
            state <= AMPLITUDE_READ;
          end
        end
        ERASE: begin
          if (engine_ack) begin
            if (last_bin) begin
              state       <= IDLE;
              update_done <= 1'b1;
            end else begin
              bin   <= bin + 9'd1;
              state <= AMPLITUDE_READ;
            end
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // hold the signs, positive for a bin that is only copied
  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      mean_negative <= 1'b0;
      gain_negative <= 1'b0;
    end else begin
      if (start_divide & ~long_division) begin
        mean_negative <= bin_sum[25];
      end
      if ((state == AMPLITUDE_READ) & engine_ack & ~bin_populated) begin
        mean_negative <= 1'b0;
        gain_negative <= 1'b0;
      end else if (state == AMPLITUDE_DIVIDE) begin
        gain_negative <= mean_negative;
      end
    end
  end

  // hold the means and the steps, zero for a bin that is only copied
  always_ff @(posedge control_clk) begin
    if ((state == AMPLITUDE_READ) & engine_ack & ~bin_populated) begin
      mean_magnitude <= 14'd0;
    end else if (((state == AMPLITUDE_DIVIDE) | (state == PHASE_DIVIDE) | (state == PHASE_ROUND)) & ~arithmetic_busy) begin
      mean_magnitude <= result_rounded[13:0];
    end
    if ((state == AMPLITUDE_READ) & engine_ack & ~bin_populated) begin
      gain_step <= 17'd0;
    end else if ((((state == GAIN_MULTIPLY) & (bin == 9'd0)) | (state == GAIN_DIVIDE)) & ~arithmetic_busy) begin
      if (gain_candidate > 24'd65536) begin
        gain_step <= 17'd65536;
      end else begin
        gain_step <= gain_candidate[16:0];
      end
    end
  end

  // A table output changes only after a read on its port B, or under
  // BIST, so each register is clocked on the edge after a read of its own
  // macro and through BIST.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table0_read_before <= 1'b0;
      table1_read_before <= 1'b0;
    end else begin
      table0_read_before <= t0b_men & t0b_ren;
      table1_read_before <= t1b_men & t1b_ren;
    end
  end

  clock_gate u_table_word0_gate (
    .clk         (clk),
    .enable      (table0_read_before | bist_active),
    .test_enable (test_enable),
    .gclk        (table_word0_clk)
  );

  clock_gate u_table_word1_gate (
    .clk         (clk),
    .enable      (table1_read_before | bist_active),
    .test_enable (test_enable),
    .gclk        (table_word1_clk)
  );

  // register both table outputs with nothing in front
  always_ff @(posedge table_word0_clk) begin
    table_word0 <= t0b_dout;
  end

  always_ff @(posedge table_word1_clk) begin
    table_word1 <= t1b_dout;
  end

  // A window acknowledge never falls in the cycle in which the walk writes,
  // since the window's access two cycles earlier would have held back the
  // walk's read, so the two share one output select.
  assign read_macro = tbl_ack ? ack_macro : active_table;
  assign read_word  = read_macro ? table_word1 : table_word0;
  assign tbl_rdata  = read_word;

  window_ack_apart_from_write: assert property (@(posedge clk) !(tbl_ack && (state == TABLE_WRITE)));

  // apply the steps to the active entry
  assign gain_sum = gain_negative ? 19'sd0 + $signed({3'd0, read_word[31:16]}) + $signed({2'd0, gain_step})
                                  : 19'sd0 + $signed({3'd0, read_word[31:16]}) - $signed({2'd0, gain_step});

  always_comb begin
    if (gain_sum < 19'sd0) begin
      new_gain = 16'd0;
    end else if (gain_sum > 19'sd65535) begin
      new_gain = 16'hFFFF;
    end else begin
      new_gain = gain_sum[15:0];
    end
  end

  assign new_phase = mean_negative ? read_word[15:0] + {2'd0, mean_magnitude} : read_word[15:0] - {2'd0, mean_magnitude};

  // let the window go first on port B
  assign host_go    = tbl_req & ~host_stage & ~tbl_ack;
  assign host_macro = tbl_addr[9] ? active_table : ~active_table;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_stage       <= 1'b0;
      host_stage_macro <= 1'b0;
      tbl_ack          <= 1'b0;
      ack_macro        <= 1'b0;
    end else begin
      host_stage       <= host_go;
      host_stage_macro <= host_macro;
      tbl_ack          <= host_stage;
      ack_macro        <= host_stage_macro;
    end
  end

  // share one set of port B signals between both macros
  assign engine_read  = state == TABLE_READ;
  assign engine_write = (state == TABLE_WRITE) | (state == FILL);

  always_comb begin
    port_men   = 1'b0;
    port_macro = ~active_table;
    port_wen   = 1'b0;
    port_ren   = 1'b0;
    port_addr  = bin;
    port_din   = (state == FILL) ? 32'h8000_0000 : {new_gain, new_phase};
    if (host_go) begin
      port_men   = ~(tbl_write & tbl_addr[9]);
      port_macro = host_macro;
      port_wen   = tbl_write;
      port_ren   = ~tbl_write;
      port_addr  = tbl_addr[8:0];
      port_din   = tbl_wdata;
    end else if (engine_read) begin
      port_men   = 1'b1;
      port_macro = active_table;
      port_ren   = 1'b1;
    end else if (engine_write) begin
      port_men = 1'b1;
      port_wen = 1'b1;
    end
    if (bist_active) begin
      port_men = 1'b0;
    end
  end

  assign t0b_men  = port_men & ~port_macro;
  assign t0b_wen  = port_wen;
  assign t0b_ren  = port_ren;
  assign t0b_addr = port_addr;
  assign t0b_din  = port_din;
  assign t1b_men  = port_men & port_macro;
  assign t1b_wen  = port_wen;
  assign t1b_ren  = port_ren;
  assign t1b_addr = port_addr;
  assign t1b_din  = port_din;

  // request bin reads and erases
  assign engine_req   = (state == AMPLITUDE_READ) | (state == PHASE_READ) | (state == ERASE);
  assign engine_erase = state == ERASE;
  assign engine_bin   = bin;

  assign update_busy = (state != IDLE) & (state != FILL);
  assign fill_busy   = state == FILL;

endmodule
