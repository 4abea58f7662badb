// Rect-to-polar converter
module rect_to_polar #(
  parameter int STAGES = 16
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [15:0] in_i,
  input  logic [15:0] in_q,
  output logic        out_valid,
  output logic [15:0] out_mag,
  output logic [15:0] out_phase
);

  localparam int GUARD = 4;
  localparam int XW = 18 + GUARD;
  localparam int ZW = 20;
  localparam int PAIRS = (STAGES + 1) / 2;
  localparam int PW = XW + 16;

  // atan(2^-s) in 2^-20 of a turn
  localparam logic [ZW-1:0] ANGLE [18] = '{
    20'd131072, 20'd77376, 20'd40884, 20'd20753, 20'd10417, 20'd5213,
    20'd2607,   20'd1304,  20'd652,   20'd326,   20'd163,   20'd81,
    20'd41,     20'd20,    20'd10,    20'd5,     20'd3,     20'd1
  };

  logic signed [XW-1:0] x [PAIRS+1];
  logic signed [XW-1:0] y [PAIRS+1];
  logic        [ZW-1:0] z [PAIRS+1];
  logic                 zero [PAIRS+1];
  logic [PAIRS+2:0]     valid;

  // fold the left half-plane onto the right
  logic signed [XW-1:0] in_x;
  logic signed [XW-1:0] in_y;

  assign in_x = {{(XW-16-GUARD){in_i[15]}}, in_i, {GUARD{1'b0}}};
  assign in_y = {{(XW-16-GUARD){in_q[15]}}, in_q, {GUARD{1'b0}}};

  always_ff @(posedge clk) begin
    if (in_i[15]) begin
      x[0] <= -in_x;
      y[0] <= -in_y;
      z[0] <= 20'h80000;
    end else begin
      x[0] <= in_x;
      y[0] <= in_y;
      z[0] <= '0;
    end
    zero[0] <= (in_i == 16'd0) && (in_q == 16'd0);
  end

  // two micro-rotations per register stage
  for (genvar p = 0; p < PAIRS; p++) begin : g_pair
    localparam int S0 = 2 * p;
    localparam int S1 = 2 * p + 1;

    logic signed [XW-1:0] x_mid;
    logic signed [XW-1:0] y_mid;
    logic        [ZW-1:0] z_mid;
    logic signed [XW-1:0] x_end;
    logic signed [XW-1:0] y_end;
    logic        [ZW-1:0] z_end;

    always_comb begin
      if (!y[p][XW-1]) begin
        x_mid = x[p] + (y[p] >>> S0);
        y_mid = y[p] - (x[p] >>> S0);
        z_mid = z[p] + ANGLE[S0];
      end else begin
        x_mid = x[p] - (y[p] >>> S0);
        y_mid = y[p] + (x[p] >>> S0);
        z_mid = z[p] - ANGLE[S0];
      end
    end

    if (S1 < STAGES) begin : g_second
      always_comb begin
        if (!y_mid[XW-1]) begin
          x_end = x_mid + (y_mid >>> S1);
          y_end = y_mid - (x_mid >>> S1);
          z_end = z_mid + ANGLE[S1];
        end else begin
          x_end = x_mid - (y_mid >>> S1);
          y_end = y_mid + (x_mid >>> S1);
          z_end = z_mid - ANGLE[S1];
        end
      end
    end else begin : g_single
      assign x_end = x_mid;
      assign y_end = y_mid;
      assign z_end = z_mid;
    end

    always_ff @(posedge clk) begin
      x[p+1] <= x_end;
      y[p+1] <= y_end;
      z[p+1] <= z_end;
      zero[p+1] <= zero[p];
    end
  end

  // gain 39797 = 2^15 + 2^13 - 2^10 - 2^7 - 2^4 + 2^2 + 1, in two adder levels
  logic signed [PW-1:0] x_wide;
  logic signed [PW-1:0] gain_high;
  logic signed [PW-1:0] gain_low;
  logic        [ZW-1:0] z_hold;
  logic                 zero_hold;

  assign x_wide = PW'(x[PAIRS]);

  always_ff @(posedge clk) begin
    gain_high <= (x_wide <<< 15) + (x_wide <<< 13) - (x_wide <<< 10) - (x_wide <<< 7);
    gain_low <= x_wide + (x_wide <<< 2) - (x_wide <<< 4);
    z_hold <= z[PAIRS];
    zero_hold <= zero[PAIRS];
  end

  // round magnitude and phase
  logic [15:0] mag_round;
  logic [15:0] phase_round;

  assign mag_round = 16'((gain_high + gain_low + PW'(1 << 19)) >>> 20);
  assign phase_round = 16'((z_hold + ZW'(8)) >> 4);

  always_ff @(posedge clk) begin
    out_mag <= mag_round;
    if (zero_hold) begin
      out_phase <= '0;
    end else begin
      out_phase <= phase_round;
    end
  end

  // valid follows the data
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[PAIRS+1:0], in_valid};
    end
  end

  assign out_valid = valid[PAIRS+2];

endmodule
