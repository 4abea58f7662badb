// Image-reject filter
module image_filter (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               in_valid,
  input  logic               in_q,
  input  logic signed [15:0] in_value,
  output logic               out_valid,
  output logic signed [15:0] out_i,
  output logic signed [15:0] out_q
);

  // hold the new pair until the ring can take it
  logic signed [15:0] hold_i;
  logic signed [15:0] hold_q;
  logic               pending;
  logic               insert_i;
  logic               insert_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_i <= '0;
      hold_q <= '0;
    end else if (in_valid && in_q) begin
      hold_q <= in_value;
    end else if (in_valid) begin
      hold_i <= in_value;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 1'b0;
    end else if (in_valid && in_q) begin
      pending <= 1'b1;
    end else if (insert_q) begin
      pending <= 1'b0;
    end
  end

  // The delay line is a ring of 24 words, I and Q of 12 outputs, that
  // turns by one place at every edge. lap counts the cycles until the
  // oldest I word leaves the head, where the new I word replaces it.
  logic [4:0] lap;

  assign insert_i = pending && lap == 5'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lap      <= '0;
      insert_q <= 1'b0;
    end else begin
      insert_q <= insert_i;
      if (insert_i) begin
        lap <= 5'd1;
      end else if (lap == 5'd0) begin
        lap <= 5'd23;
      end else begin
        lap <= lap - 5'd1;
      end
    end
  end

  logic signed [15:0] ring [24];
  logic signed [15:0] ring_entry;

  assign ring_entry = insert_i ? hold_i : insert_q ? hold_q : ring[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 24; k++) begin
        ring[k] <= '0;
      end
    end else begin
      for (int k = 0; k < 23; k++) begin
        ring[k] <= ring[k + 1];
      end
      ring[23] <= ring_entry;
    end
  end

  // step through the products as the words pass the ring's tail
  logic [4:0] step;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= 5'd27;
    end else if (insert_i) begin
      step <= 5'd1;
    end else if (step != 5'd27) begin
      step <= step + 5'd1;
    end
  end

  // tap for the word at the tail: the new pair first, then oldest to newest
  logic [13:0] tap;

  always_comb begin
    case (step)
      5'd1, 5'd2, 5'd3, 5'd4:    tap = 14'd324;
      5'd5, 5'd6, 5'd23, 5'd24:  tap = 14'd1523;
      5'd7, 5'd8, 5'd21, 5'd22:  tap = 14'd3845;
      5'd9, 5'd10, 5'd19, 5'd20: tap = 14'd6781;
      5'd11, 5'd12, 5'd17, 5'd18: tap = 14'd9398;
      5'd13, 5'd14, 5'd15, 5'd16: tap = 14'd10901;
      default:                   tap = 14'd0;
    endcase
  end

  logic signed [29:0] product;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product <= '0;
    end else begin
      product <= ring[23] * $signed({1'b0, tap});
    end
  end

  // I and Q sums alternate through a two-register ring
  logic signed [32:0] sum_now;
  logic signed [32:0] sum_other;
  logic               first;

  assign first = step == 5'd2 || step == 5'd3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_now   <= '0;
      sum_other <= '0;
    end else begin
      sum_now   <= sum_other;
      sum_other <= (first ? 33'sd0 : sum_now) + 33'(product);
    end
  end

  // round and clamp; the polar converter registers the pair
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [32:0] rounded_i;
  logic signed [32:0] rounded_q;
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [17:0] scaled_i;
  logic signed [17:0] scaled_q;

  assign rounded_i = sum_now + 33'sd16384;
  assign rounded_q = sum_other + 33'sd16384;
  assign scaled_i = rounded_i[32:15];
  assign scaled_q = rounded_q[32:15];

  assign out_valid = step == 5'd26;
  assign out_i = scaled_i > 18'sd32767 ? 16'sd32767 : scaled_i < -18'sd32767 ? -16'sd32767 : scaled_i[15:0];
  assign out_q = scaled_q > 18'sd32767 ? 16'sd32767 : scaled_q < -18'sd32767 ? -16'sd32767 : scaled_q[15:0];

  // check that a new pair never finds the holding register or the sums busy
  /* verilator lint_off SYNCASYNCNET */
  assert property (@(posedge clk) disable iff (!rst_n) in_valid |-> !pending);
  assert property (@(posedge clk) disable iff (!rst_n) insert_i |-> step >= 5'd26);
  /* verilator lint_on SYNCASYNCNET */

endmodule
