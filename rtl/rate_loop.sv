// Rate-tracking loop
module rate_loop (
  input  logic        clk,
  input  logic test_enable,
  input  logic        rst_n,
  input  logic        update,
  input  logic        active,
  input  logic [31:0] cfg_step,
  input  logic [3:0]  cfg_kp,
  input  logic [3:0]  cfg_ki,
  input  logic [3:0]  cfg_fill_target,
  input  logic [4:0]  fill,
  input  logic [7:0]  position,
  output logic [31:0] step_now
);

  localparam logic [31:0] STEP_RESET = 32'h1062_4DD3;
  localparam logic signed [34:0] STEP_MAX = 35'sd536870912;

  // one shifter and one adder, used in four steps after update
  logic [3:0] stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage <= '0;
    end else begin
      stage <= {stage[2:0], update};
    end
  end

  // error in 1/256 word
  logic signed [13:0] error;
  logic               error_clk;

  clock_gate u_error_gate (
    .clk         (clk),
    .enable      (update),
    .test_enable (test_enable),
    .gclk        (error_clk)
  );

  always_ff @(posedge error_clk) begin
    error <= (14'(signed'({1'b0, fill}) - signed'({2'b0, cfg_fill_target})) <<< 8) - 14'(position);
  end

  // integral shift ready in step 1, proportional shift in step 2
  // The adder reads shifted in steps 1 and 2 only, so it loads in steps 0
  // and 1 and keeps its last value in the other cycles.
  logic        [4:0]  shift;
  logic signed [29:0] shifted;
  logic               shifted_clk;

  assign shift = stage[0] ? 5'd15 - 5'(cfg_ki) : 5'd16 - 5'(cfg_kp);

  clock_gate u_shifted_gate (
    .clk         (clk),
    .enable      (stage[0] || stage[1]),
    .test_enable (test_enable),
    .gclk        (shifted_clk)
  );

  always_ff @(posedge shifted_clk) begin
    shifted <= 30'(error) <<< shift;
  end

  // shared adder: integ + shifted, step + shifted, then that + integ / 256
  logic signed [31:0] integ;
  logic signed [34:0] sum;
  logic signed [34:0] add_a;
  logic signed [34:0] add_b;
  logic signed [34:0] add_out;
  logic               integ_clk;
  logic               sum_clk;

  always_comb begin
    if (stage[1]) begin
      add_a = 35'(integ);
      add_b = 35'(shifted);
    end else if (stage[2]) begin
      add_a = signed'({3'b0, cfg_step});
      add_b = active ? 35'(shifted) : '0;
    end else begin
      add_a = sum;
      add_b = active ? 35'(integ >>> 8) : '0;
    end
  end

  assign add_out = add_a + add_b;

  clock_gate u_integ_gate (
    .clk         (clk),
    .enable      (stage[1]),
    .test_enable (test_enable),
    .gclk        (integ_clk)
  );

  always_ff @(posedge integ_clk or negedge rst_n) begin
    if (!rst_n) begin
      integ <= '0;
    end else if (!active) begin
      integ <= '0;
    end else if (add_out > 35'sh0_7FFF_FFFF) begin
      integ <= 32'sh7FFF_FFFF;
    end else if (add_out < -35'sh0_8000_0000) begin
      integ <= -32'sh8000_0000;
    end else begin
      integ <= add_out[31:0];
    end
  end

  // The step-3 clamp reads sum only as loaded in step 2, so sum keeps that
  // value until the next update.
  clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (stage[2]),
    .test_enable (test_enable),
    .gclk        (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    sum <= add_out;
  end

  // clamp to the range the preparation keeps up with
  logic step_clk;

  clock_gate u_step_gate (
    .clk         (clk),
    .enable      (stage[3]),
    .test_enable (test_enable),
    .gclk        (step_clk)
  );

  always_ff @(posedge step_clk or negedge rst_n) begin
    if (!rst_n) begin
      step_now <= STEP_RESET;
    end else if (add_out < 0) begin
      step_now <= '0;
    end else if (add_out > STEP_MAX) begin
      step_now <= 32'(STEP_MAX);
    end else begin
      step_now <= add_out[31:0];
    end
  end

endmodule
