// Polar low-pass filter
module polar_filter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        in_valid,
  input  logic [15:0] in_mag,
  input  logic [23:0] in_phase,
  output logic        out_valid,
  output logic [15:0] out_mag,
  output logic [23:0] out_phase
);

  // step[k] is high k + 1 cycles after in_valid
  logic [10:0] step;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= '0;
    end else begin
      step <= {step[9:0], in_valid};
    end
  end

  // history, newest first, shifted through its own clock gate
  logic [15:0] mag [9];
  logic [23:0] phase [9];
  logic        history_clk;

  clock_gate u_history_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (test_enable),
    .gclk        (history_clk)
  );

  always_ff @(posedge history_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 9; k++) begin
        mag[k] <= '0;
        phase[k] <= '0;
      end
    end else begin
      mag[0] <= in_mag;
      phase[0] <= in_phase;
      for (int k = 1; k < 9; k++) begin
        mag[k] <= mag[k-1];
        phase[k] <= phase[k-1];
      end
    end
  end

  // tap pair for this cycle: magnitude j = 1..4, then phase j = 1..4
  logic [15:0] near_mag;
  logic [15:0] far_mag;
  logic [18:0] near_phase;
  logic [18:0] far_phase;
  logic [13:0] tap;

  always_comb begin
    near_mag = mag[3];
    far_mag = mag[5];
    near_phase = phase[3][18:0];
    far_phase = phase[5][18:0];
    tap = 14'd9113;
    if (step[1] || step[5]) begin
      near_mag = mag[2];
      far_mag = mag[6];
      near_phase = phase[2][18:0];
      far_phase = phase[6][18:0];
      tap = 14'd2211;
    end else if (step[2] || step[6]) begin
      near_mag = mag[1];
      far_mag = mag[7];
      near_phase = phase[1][18:0];
      far_phase = phase[7][18:0];
      tap = 14'd937;
    end else if (step[3] || step[7]) begin
      near_mag = mag[0];
      far_mag = mag[8];
      near_phase = phase[0][18:0];
      far_phase = phase[8][18:0];
      tap = 14'd504;
    end
  end

  // differences to the centre; phase differences are small, so 19 bits hold them
  logic signed [17:0] mag_pair;
  logic signed [18:0] phase_pair;
  logic        [18:0] near_step;
  logic        [18:0] far_step;

  assign mag_pair = 18'(near_mag) + 18'(far_mag) - 18'({mag[4], 1'b0});
  assign near_step = near_phase - phase[4][18:0];
  assign far_step = far_phase - phase[4][18:0];
  assign phase_pair = near_step + far_step;

  // multiplier, one product per cycle
  logic signed [18:0] mul_a;
  logic        [13:0] mul_b;
  logic signed [32:0] product;

  always_ff @(posedge clk) begin
    if (step[0] || step[1] || step[2] || step[3]) begin
      mul_a <= 19'(mag_pair);
    end else begin
      mul_a <= phase_pair;
    end
    mul_b <= tap;
    product <= 33'(mul_a) * signed'({19'd0, mul_b});
  end

  // accumulate from the centre term; taps 3 and 4 are negative
  logic               first;
  logic               negative;
  logic signed [38:0] start;
  logic signed [38:0] base;
  logic signed [38:0] acc;

  assign first = step[2] || step[6];
  assign negative = step[4] || step[5] || step[8] || step[9];
  assign start = step[6] ? {phase[4], 15'd16384} : {8'd0, mag[4], 15'd16384};
  assign base = first ? start : acc;

  always_ff @(posedge clk) begin
    if (negative) begin
      acc <= base - 39'(product);
    end else begin
      acc <= base + 39'(product);
    end
  end

  // keep the output strobe outside the gates
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= step[10];
    end
  end

  // magnitude after its four products, phase after the rest
  logic signed [23:0] mag_sum;
  logic               mag_clk;
  logic               phase_clk;

  assign mag_sum = acc[38:15];

  clock_gate u_mag_gate (
    .clk         (clk),
    .enable      (step[6]),
    .test_enable (test_enable),
    .gclk        (mag_clk)
  );

  always_ff @(posedge mag_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_mag <= '0;
    end else if (mag_sum < 0) begin
      out_mag <= '0;
    end else if (mag_sum > 24'sd65535) begin
      out_mag <= 16'hFFFF;
    end else begin
      out_mag <= mag_sum[15:0];
    end
  end

  clock_gate u_phase_gate (
    .clk         (clk),
    .enable      (step[10]),
    .test_enable (test_enable),
    .gclk        (phase_clk)
  );

  always_ff @(posedge phase_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_phase <= '0;
    end else begin
      out_phase <= acc[38:15];
    end
  end

  // the schedule needs 8 cycles per sample
  /* verilator lint_off SYNCASYNCNET */
  assert property (@(posedge clk) disable iff (!rst_n) in_valid |-> step[6:0] == '0);
  /* verilator lint_on SYNCASYNCNET */

endmodule
