// Rect-to-polar converter
module rect_to_polar #(
  parameter int STAGES = 16
) (
  input  logic        clk,
  input  logic test_enable,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [15:0] in_i,
  input  logic [15:0] in_q,
  output logic        out_valid,
  output logic [15:0] out_mag,
  output logic [15:0] out_phase
);

  localparam int GUARD = 4;
  localparam int XW = 21;
  localparam int ZW = 20;
  localparam int PAIRS = (STAGES + 1) / 2;
  localparam int GW = 25;

  // atan(2^-s) in 2^-20 of a turn
  localparam logic [ZW-1:0] ANGLE [18] = '{
    20'd131072, 20'd77376, 20'd40884, 20'd20753, 20'd10417, 20'd5213,
    20'd2607,   20'd1304,  20'd652,   20'd326,   20'd163,   20'd81,
    20'd41,     20'd20,    20'd10,    20'd5,     20'd3,     20'd1
  };

  // y after micro-rotation s is below x * 2^-s + s + 1, so it fits 23 - s bits
  function automatic int y_width(input int s);
    return (23 - s < 21) ? 23 - s : 21;
  endfunction

  // valid follows the data, outside the stage gates
  logic [PAIRS+2:0] valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[PAIRS+1:0], in_valid};
    end
  end

  assign out_valid = valid[PAIRS+2];

  // Each stage below loads only on its own valid bit and keeps its last
  // sample otherwise, so every reader must qualify the outputs by out_valid.

  // fold the left half-plane onto the right
  localparam int FW = y_width(-1);

  logic [XW-1:0] fold_x;
  logic [FW-1:0] fold_y;
  logic [ZW-1:0] fold_z;
  logic          fold_zero;
  logic          fold_clk;

  clock_gate u_fold_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (test_enable),
    .gclk        (fold_clk)
  );

  always_ff @(posedge fold_clk) begin
    if (in_i[15]) begin
      fold_x <= XW'(-{{(XW-16){in_i[15]}}, in_i}) << GUARD;
      fold_y <= FW'(-{{(FW-16){in_q[15]}}, in_q}) << GUARD;
      fold_z <= 20'h80000;
    end else begin
      fold_x <= XW'(in_i) << GUARD;
      fold_y <= FW'($signed(in_q)) << GUARD;
      fold_z <= '0;
    end
    fold_zero <= (in_i == 16'd0) && (in_q == 16'd0);
  end

  // two micro-rotations per register stage
  for (genvar p = 0; p < PAIRS; p++) begin : g_pair
    localparam int S0 = 2 * p;
    localparam int S1 = 2 * p + 1;
    localparam int IW = y_width(S0 - 1);
    localparam int MW = y_width(S0);
    localparam int OW = (S1 < STAGES) ? y_width(S1) : MW;

    logic [XW-1:0] x_in;
    logic [IW-1:0] y_in;
    logic [ZW-1:0] z_in;
    logic          zero_in;
    logic [XW-1:0] x_mid;
    logic [MW-1:0] y_mid;
    logic [ZW-1:0] z_mid;
    logic [XW-1:0] x_end;
    // the last pair's y is left over
    /* verilator lint_off UNUSEDSIGNAL */
    logic [OW-1:0] y_end;
    logic [OW-1:0] y_q;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [ZW-1:0] z_end;
    logic [XW-1:0] x_q;
    logic [ZW-1:0] z_q;
    logic          zero_q;
    logic          pair_clk;

    if (p == 0) begin : g_from_fold
      assign x_in = fold_x;
      assign y_in = fold_y;
      assign z_in = fold_z;
      assign zero_in = fold_zero;
    end else begin : g_from_pair
      assign x_in = g_pair[p-1].x_q;
      assign y_in = g_pair[p-1].y_q;
      assign z_in = g_pair[p-1].z_q;
      assign zero_in = g_pair[p-1].zero_q;
    end

    // results are taken modulo their width, which holds every true value
    always_comb begin
      if (!y_in[IW-1]) begin
        x_mid = x_in + XW'($signed(y_in) >>> S0);
        y_mid = MW'(y_in) - MW'(x_in >> S0);
        z_mid = z_in + ANGLE[S0];
      end else begin
        x_mid = x_in - XW'($signed(y_in) >>> S0);
        y_mid = MW'(y_in) + MW'(x_in >> S0);
        z_mid = z_in - ANGLE[S0];
      end
    end

    if (S1 < STAGES) begin : g_second
      always_comb begin
        if (!y_mid[MW-1]) begin
          x_end = x_mid + XW'($signed(y_mid) >>> S1);
          y_end = OW'(y_mid) - OW'(x_mid >> S1);
          z_end = z_mid + ANGLE[S1];
        end else begin
          x_end = x_mid - XW'($signed(y_mid) >>> S1);
          y_end = OW'(y_mid) + OW'(x_mid >> S1);
          z_end = z_mid - ANGLE[S1];
        end
      end
    end else begin : g_single
      assign x_end = x_mid;
      assign y_end = y_mid;
      assign z_end = z_mid;
    end

    // load the pair on its input valid
    clock_gate u_pair_gate (
      .clk         (clk),
      .enable      (valid[p]),
      .test_enable (test_enable),
      .gclk        (pair_clk)
    );

    always_ff @(posedge pair_clk) begin
      x_q <= x_end;
      z_q <= z_end;
      zero_q <= zero_in;
    end

    if (p < PAIRS - 1) begin : g_keep_y
      always_ff @(posedge pair_clk) begin
        y_q <= y_end;
      end
    end else begin : g_drop_y
      assign y_q = '0;
    end
  end

  // gain 39797 = 2^15 + 2^13 - 2^10 - 2^7 - 2^4 + 2^2 + 1, each term floored
  // to 2^-8 of an output LSB, in two adder levels
  logic [XW-1:0] x_last;
  logic [GW-1:0] gain_high;
  logic [GW-1:0] gain_low;
  logic [ZW-1:0] z_hold;
  logic          zero_hold;
  logic          gain_clk;

  assign x_last = g_pair[PAIRS-1].x_q;

  clock_gate u_gain_gate (
    .clk         (clk),
    .enable      (valid[PAIRS]),
    .test_enable (test_enable),
    .gclk        (gain_clk)
  );

  always_ff @(posedge gain_clk) begin
    gain_high <= (GW'(x_last) << 3) + (GW'(x_last) << 1) - GW'(x_last >> 2) - GW'(x_last >> 5);
    gain_low <= GW'(x_last >> 10) + GW'(x_last >> 12) - GW'(x_last >> 8);
    z_hold <= g_pair[PAIRS-1].z_q;
    zero_hold <= g_pair[PAIRS-1].zero_q;
  end

  // round magnitude and phase
  logic [15:0] mag_round;
  logic [15:0] phase_round;
  logic        output_clk;

  assign mag_round = 16'((gain_high + gain_low + GW'(128)) >> 8);
  assign phase_round = 16'((z_hold + ZW'(8)) >> 4);

  clock_gate u_output_gate (
    .clk         (clk),
    .enable      (valid[PAIRS+1]),
    .test_enable (test_enable),
    .gclk        (output_clk)
  );

  always_ff @(posedge output_clk) begin
    out_mag <= mag_round;
    if (zero_hold) begin
      out_phase <= '0;
    end else begin
      out_phase <= phase_round;
    end
  end

endmodule
