// Interpolator
module interpolator (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        slot_start,
  input  logic        run,
  input  logic [31:0] cfg_step,
  input  logic        cfg_loop_en,
  input  logic [3:0]  cfg_loop_kp,
  input  logic [3:0]  cfg_loop_ki,
  input  logic [3:0]  cfg_fill_target,
  input  logic        fifo_empty,
  input  logic [31:0] fifo_data,
  input  logic [4:0]  fifo_fill,
  output logic        fifo_rd,
  output logic        out_valid,
  output logic [15:0] out_i,
  output logic [15:0] out_q,
  output logic        underflow,
  output logic        sample_taken,
  output logic [31:0] step_now
);

  localparam logic [3:0] IDLE_SLOTS = 4'd15;

  function automatic logic signed [15:0] saturate(input logic signed [32:0] value, input int shift);
    logic signed [32:0] shifted;
    shifted = value >>> shift;
    if (shifted > 33'sd32767) begin
      return 16'sh7FFF;
    end else if (shifted < -33'sd32768) begin
      return -16'sh8000;
    end else begin
      return shifted[15:0];
    end
  endfunction

  // cycle within the slot, 0 at slot_start
  // The counter waits at 0 after reset until the first slot_start, because
  // the link reset can end in any cycle of the slot.
  logic [2:0] cycle;
  logic [4:0] at;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle <= '0;
    end else if (slot_start) begin
      cycle <= 3'd1;
    end else if (cycle != 3'd0) begin
      cycle <= cycle + 3'd1;
    end
  end

  assign at = slot_start ? 5'd1 : (cycle == 3'd0) ? 5'd0 : 5'(6'd1 << cycle);

  // run control at the slot boundary
  logic       running;
  logic       running_next;
  logic       starting;
  logic [3:0] idle;

  assign starting = !running && run && idle == IDLE_SLOTS && fifo_fill >= {1'b0, cfg_fill_target};
  assign running_next = running ? run : starting;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      idle <= '0;
    end else if (slot_start) begin
      running <= running_next;
      if (running && !run) begin
        idle <= 4'd1;
      end else if (!running_next && idle != IDLE_SLOTS) begin
        idle <= idle + 4'd1;
      end
    end
  end

  // phase accumulator, stepped at the slot boundary
  logic [31:0] acc;
  logic        carry;
  logic [31:0] acc_sum;
  logic        acc_clk;

  assign {carry, acc_sum} = {1'b0, acc} + {1'b0, step_now};

  clock_gate u_acc_gate (
    .clk         (clk),
    .enable      (slot_start),
    .test_enable (test_enable),
    .gclk        (acc_clk)
  );

  always_ff @(posedge acc_clk or negedge rst_n) begin
    if (!rst_n) begin
      acc <= '0;
    end else if (running_next) begin
      acc <= acc_sum;
    end else begin
      acc <= '0;
    end
  end

  // number of the lookahead sample within its word, and the preparation it starts
  logic [1:0] phase;
  logic       prepare;
  logic       consume;
  logic [1:0] phase_next;

  assign consume = running_next && carry;
  assign prepare = !running_next || consume || starting;
  assign phase_next = running_next ? phase + 2'd1 : 2'd3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= 2'd3;
    end else if (slot_start && prepare) begin
      phase <= phase_next;
    end
  end

  // preparation jobs
  logic       job_word;
  logic       job_flush;
  logic       job_mac;
  logic       job_first;
  logic [2:0] tap;
  logic [2:0] taps;
  logic       load_i;
  logic       load_q;
  logic       add_i;
  logic       add_q;
  logic       first;
  logic       finish;
  logic       ahead_from_h2;

  assign taps = job_first ? 3'd5 : 3'd4;
  assign load_i = at[0] && job_mac && tap != taps;
  assign finish = at[4] && job_mac && tap == taps;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      job_word <= 1'b0;
      job_flush <= 1'b0;
      job_mac <= 1'b0;
      job_first <= 1'b0;
      tap <= '0;
      load_q <= 1'b0;
      add_i <= 1'b0;
      add_q <= 1'b0;
      first <= 1'b0;
      ahead_from_h2 <= 1'b0;
    end else begin
      if (slot_start) begin
        job_flush <= !running_next;
        job_word <= prepare && (!running_next || phase_next == 2'd0);
        job_mac <= running_next && (job_mac || (prepare && phase_next != 2'd0));
        if (prepare) begin
          job_first <= phase_next == 2'd2;
          tap <= '0;
        end
      end else if (at[3]) begin
        job_word <= 1'b0;
      end else if (finish) begin
        job_mac <= 1'b0;
      end
      if (load_i) begin
        first <= tap == 3'd0;
      end
      if (load_q) begin
        tap <= tap + 3'd1;
      end
      load_q <= load_i;
      add_i <= load_q;
      add_q <= add_i;
      ahead_from_h2 <= finish && job_first;
    end
  end

  // FIFO word
  logic        take;
  logic [15:0] word_i;
  logic [15:0] word_q;

  assign take = at[1] && job_word && !job_flush;
  assign fifo_rd = take && !fifo_empty;
  assign sample_taken = fifo_rd;
  assign underflow = take && fifo_empty;
  assign word_i = fifo_rd ? fifo_data[31:16] : '0;
  assign word_q = fifo_rd ? fifo_data[15:0] : '0;

  // half-band histories, newest first, each behind its own clock gate
  logic signed [15:0] h1_i [10];
  logic signed [15:0] h1_q [10];
  logic signed [15:0] h2_i [8];
  logic signed [15:0] h2_q [8];
  logic signed [15:0] f_i [4];
  logic signed [15:0] f_q [4];
  logic               h1_clk;
  logic               h2_clk;
  logic               f_clk;
  logic               h2_from_h1;
  logic signed [15:0] h2_in_i;
  logic signed [15:0] h2_in_q;
  logic signed [15:0] result_i;
  logic signed [15:0] result_q;

  clock_gate u_h1_gate (
    .clk         (clk),
    .enable      (at[1] && job_word),
    .test_enable (test_enable),
    .gclk        (h1_clk)
  );

  always_ff @(posedge h1_clk) begin
    h1_i[0] <= word_i;
    h1_q[0] <= word_q;
    for (int k = 1; k < 10; k++) begin
      h1_i[k] <= h1_i[k-1];
      h1_q[k] <= h1_q[k-1];
    end
  end

  assign h2_from_h1 = at[2] && job_word;
  assign h2_in_i = h2_from_h1 ? h1_i[5] : result_i;
  assign h2_in_q = h2_from_h1 ? h1_q[5] : result_q;

  clock_gate u_h2_gate (
    .clk         (clk),
    .enable      (h2_from_h1 || (finish && job_first)),
    .test_enable (test_enable),
    .gclk        (h2_clk)
  );

  always_ff @(posedge h2_clk) begin
    h2_i[0] <= h2_in_i;
    h2_q[0] <= h2_in_q;
    for (int k = 1; k < 8; k++) begin
      h2_i[k] <= h2_i[k-1];
      h2_q[k] <= h2_q[k-1];
    end
  end

  // lookahead sample, from the second half-band history or its result
  logic signed [15:0] ahead_i;
  logic signed [15:0] ahead_q;
  logic               ahead_ready;
  logic               ahead_from_history;
  logic               ahead_from_result;
  logic               ahead_clk;

  assign ahead_from_history = (at[3] && job_word) || ahead_from_h2;
  assign ahead_from_result = finish && !job_first;

  clock_gate u_ahead_gate (
    .clk         (clk),
    .enable      (ahead_from_history || ahead_from_result),
    .test_enable (test_enable),
    .gclk        (ahead_clk)
  );

  always_ff @(posedge ahead_clk) begin
    if (ahead_from_history) begin
      ahead_i <= h2_i[4];
      ahead_q <= h2_q[4];
    end else begin
      ahead_i <= result_i;
      ahead_q <= result_q;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ahead_ready <= 1'b0;
    end else if (slot_start && consume) begin
      ahead_ready <= 1'b0;
    end else if (ahead_from_history || ahead_from_result) begin
      ahead_ready <= 1'b1;
    end
  end

  // resampler history, shifted on a carry and in every stopped slot
  clock_gate u_f_gate (
    .clk         (clk),
    .enable      (slot_start && (consume || !running_next)),
    .test_enable (test_enable),
    .gclk        (f_clk)
  );

  always_ff @(posedge f_clk) begin
    f_i[0] <= ahead_i;
    f_q[0] <= ahead_q;
    for (int k = 1; k < 4; k++) begin
      f_i[k] <= f_i[k-1];
      f_q[k] <= f_q[k-1];
    end
  end

  // half-band tap pair and coefficient
  logic               pair_q;
  logic signed [15:0] pair_a;
  logic signed [15:0] pair_b;
  logic signed [16:0] pair_sum;
  logic        [14:0] coefficient;
  logic               coefficient_negative;

  assign pair_q = at[1];

  always_comb begin
    pair_a = '0;
    pair_b = '0;
    if (job_first) begin
      for (int k = 0; k < 5; k++) begin
        if (tap == 3'(k)) begin
          pair_a = pair_q ? h1_q[4-k] : h1_i[4-k];
          pair_b = pair_q ? h1_q[5+k] : h1_i[5+k];
        end
      end
    end else begin
      for (int k = 0; k < 4; k++) begin
        if (tap == 3'(k)) begin
          pair_a = pair_q ? h2_q[3-k] : h2_i[3-k];
          pair_b = pair_q ? h2_q[4+k] : h2_i[4+k];
        end
      end
    end
  end

  assign pair_sum = 17'(pair_a) + 17'(pair_b);

  // tap magnitudes, the sign is applied when accumulating
  always_comb begin
    coefficient_negative = tap[0];
    case ({job_first, tap})
      4'b1_000: coefficient = 15'd20197;
      4'b1_001: coefficient = 15'd5163;
      4'b1_010: coefficient = 15'd1761;
      4'b1_011: coefficient = 15'd481;
      4'b1_100: coefficient = 15'd70;
      4'b0_000: coefficient = 15'd19978;
      4'b0_001: coefficient = 15'd4669;
      4'b0_010: coefficient = 15'd1275;
      4'b0_011: coefficient = 15'd200;
      default:  coefficient = '0;
    endcase
  end

  // resampler coefficient for each cycle: d3, d2, d1 and 2 x0, I in odd cycles
  logic               channel_q;
  logic signed [15:0] xm;
  logic signed [15:0] x0;
  logic signed [15:0] x1;
  logic signed [15:0] x2;
  logic signed [16:0] diff_a;
  logic signed [16:0] diff_b;
  logic signed [16:0] diff_e;
  logic signed [19:0] coeff_next;
  logic signed [19:0] coeff;

  assign channel_q = !cycle[0];
  assign xm = channel_q ? f_q[3] : f_i[3];
  assign x0 = channel_q ? f_q[2] : f_i[2];
  assign x1 = channel_q ? f_q[1] : f_i[1];
  assign x2 = channel_q ? f_q[0] : f_i[0];
  assign diff_a = 17'(x0) - 17'(x1);
  assign diff_b = 17'(x2) - 17'(xm);
  assign diff_e = 17'(xm) - 17'(x0);

  always_comb begin
    case (cycle)
      3'd1, 3'd2: coeff_next = 20'(diff_b) + 20'(diff_a) + (20'(diff_a) <<< 1);
      3'd3, 3'd4: coeff_next = 20'(diff_e) - 20'(diff_b) - (20'(diff_a) <<< 2);
      3'd5, 3'd6: coeff_next = 20'(x1) - 20'(xm);
      default:    coeff_next = 20'(x0) <<< 1;
    endcase
  end

  always_ff @(posedge clk) begin
    coeff <= coeff_next;
  end

  // shared multiplier: half-band in cycles 1 and 2, resampler in 3 to 7 and 0
  logic signed [19:0] mul_a;
  logic        [15:0] mul_b;
  logic signed [35:0] product;
  logic signed [19:0] product_high;
  logic signed [19:0] horner;

  assign product_high = product[35:16];
  assign horner = coeff + product_high;

  always_ff @(posedge clk) begin
    if (at[0] || at[1]) begin
      mul_a <= 20'(pair_sum);
      mul_b <= {1'b0, coefficient};
    end else if (at[2] || at[3]) begin
      mul_a <= coeff;
      mul_b <= acc[31:16];
    end else begin
      mul_a <= horner;
      mul_b <= acc[31:16];
    end
    product <= 36'(mul_a) * signed'({20'd0, mul_b});
  end

  // half-band accumulators, I then Q through one adder, then round and saturate
  logic               negative;
  logic signed [31:0] sum_i;
  logic signed [31:0] sum_q;
  logic signed [31:0] sum_in;
  logic signed [31:0] sum_out;
  logic               sums_clk;

  clock_gate u_sums_gate (
    .clk         (clk),
    .enable      (load_i || add_i || add_q),
    .test_enable (test_enable),
    .gclk        (sums_clk)
  );

  always_ff @(posedge sums_clk) begin
    if (load_i) begin
      negative <= coefficient_negative;
    end
  end

  assign sum_in = first ? '0 : (add_i ? sum_i : sum_q);
  assign sum_out = negative ? sum_in - product[31:0] : sum_in + product[31:0];

  always_ff @(posedge sums_clk) begin
    if (add_i) begin
      sum_i <= sum_out;
    end
    if (add_q) begin
      sum_q <= sum_out;
    end
  end

  assign result_i = saturate(33'(sum_i) + 33'(1 << 14), 15);
  assign result_q = saturate(33'(sum_q) + 33'(1 << 14), 15);

  // keep the output strobe outside the gate
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= at[1];
    end
  end

  // output, zero for a slot that did not run
  logic slot_ran;
  logic output_clk;

  clock_gate u_output_gate (
    .clk         (clk),
    .enable      (at[0] || at[1]),
    .test_enable (test_enable),
    .gclk        (output_clk)
  );

  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_ran <= 1'b0;
      out_i <= '0;
      out_q <= '0;
    end else begin
      if (at[0]) begin
        slot_ran <= running;
        out_i <= running ? saturate(33'(horner) + 33'sd1, 1) : '0;
      end
      if (at[1]) begin
        out_q <= slot_ran ? saturate(33'(horner) + 33'sd1, 1) : '0;
      end
    end
  end

  // rate-tracking loop
  rate_loop u_rate_loop (
    .clk             (clk),
    .test_enable     (test_enable),
    .rst_n           (rst_n),
    .update          (at[3]),
    .active          (running && cfg_loop_en),
    .cfg_step        (cfg_step),
    .cfg_kp          (cfg_loop_kp),
    .cfg_ki          (cfg_loop_ki),
    .cfg_fill_target (cfg_fill_target),
    .fill            (fifo_fill),
    .position        ({phase, acc[31:26]}),
    .step_now        (step_now)
  );

  // the lookahead is ready when consumed, slots are 8 cycles apart, and the
  // output strobe comes once a slot
  /* verilator lint_off SYNCASYNCNET */
  assert property (@(posedge clk) disable iff (!rst_n) (slot_start && consume) |-> ahead_ready);
  assert property (@(posedge clk) disable iff (!rst_n) (slot_start && prepare && running_next) |-> !job_mac);
  assert property (@(posedge clk) disable iff (!rst_n) slot_start |-> cycle == 3'd0);
  one_strobe_per_slot: assert property (@(posedge clk) disable iff (!rst_n) out_valid == (cycle == 3'd2));
  /* verilator lint_on SYNCASYNCNET */

endmodule
