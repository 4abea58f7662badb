// Shared multiplier and divider
module serial_arithmetic (
  input  logic        clk,
  input  logic test_enable,
  input  logic        rst_n,
  input  logic        start_multiply,
  input  logic        start_divide,
  input  logic        long_division,
  input  logic [13:0] multiplicand,
  input  logic [7:0]  multiplier,
  input  logic [26:0] numerator,
  input  logic [11:0] divisor,
  output logic        busy,
  output logic [22:0] result
);

  logic [4:0]  steps;
  logic        multiplying;
  logic [11:0] divisor_held;
  logic [11:0] remainder;
  logic [22:0] shifter;
  logic [12:0] partial;
  logic [12:0] difference;
  logic        fits;
  logic        multiplier_bit;
  logic [22:0] accumulated;

  // Try the divisor against the next partial remainder. The partial
  // remainder is below twice the divisor, so bit 12 of the difference is
  // the borrow.
  assign partial    = {remainder, shifter[22]};
  assign difference = partial - {1'b0, divisor_held};
  assign fits       = ~difference[12];

  // add four times the multiplicand for each multiplier bit, top bit first
  assign multiplier_bit = multiplier[3'(steps[2:0] - 3'd1)];
  assign accumulated    = {shifter[21:0], 1'b0} + (multiplier_bit ? {7'd0, multiplicand, 2'd0} : 23'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      steps       <= 5'd0;
      multiplying <= 1'b0;
    end else if (start_multiply) begin
      steps       <= 5'd8;
      multiplying <= 1'b1;
    end else if (start_divide) begin
      steps       <= long_division ? 5'd23 : 5'd15;
      multiplying <= 1'b0;
    end else if (steps != 5'd0) begin
      steps <= steps - 5'd1;
    end
  end

  // A short division starts with the top 12 numerator bits as the
  // remainder, which the caller keeps below the divisor. A long division
  // divides the product left in the shifter.
  always_ff @(posedge clk) begin
    if (start_multiply) begin
      shifter <= 23'd0;
    end else if (start_divide) begin
      divisor_held <= divisor;
      if (long_division) begin
        remainder <= 12'd0;
      end else begin
        remainder <= numerator[26:15];
        shifter   <= {numerator[14:0], 8'd0};
      end
    end else if (steps != 5'd0) begin
      if (multiplying) begin
        shifter <= accumulated;
      end else begin
        remainder <= fits ? difference[11:0] : partial[11:0];
        shifter   <= {shifter[21:0], fits};
      end
    end
  end

  assign busy   = steps != 5'd0;
  assign result = shifter;

endmodule
