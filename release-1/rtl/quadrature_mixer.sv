// Time-shared quadrature mixer
module quadrature_mixer (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               item_valid,
  input  logic               item_q,
  input  logic [15:0]        angle,
  input  logic signed [13:0] sample,
  output logic               out_valid,
  output logic               out_q,
  output logic               out_negate,
  output logic signed [15:0] out_value
);

  // turn the angle to the cosine (I) or the negated sine (Q)
  logic [15:0] table_angle;
  logic [13:0] folded;
  logic [15:0] segment_base;
  logic [8:0]  segment_slope;

  assign table_angle[15] = item_q ? ~angle[15] : angle[15] ^ angle[14];
  assign table_angle[14] = item_q ? angle[14] : ~angle[14];
  assign table_angle[13:0] = angle[13:0];
  assign folded = table_angle[13:0] ^ {14{table_angle[14]}};

  sine_table u_sine_table (
    .segment (folded[13:7]),
    .base    (segment_base),
    .slope   (segment_slope)
  );

  // coarse table stage
  logic               coarse_valid;
  logic               coarse_q;
  logic               coarse_negate;
  logic [15:0]        base;
  logic [8:0]         slope;
  logic [6:0]         fine;
  logic signed [13:0] coarse_sample;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coarse_valid  <= 1'b0;
      coarse_q      <= 1'b0;
      coarse_negate <= 1'b0;
      base          <= '0;
      slope         <= '0;
      fine          <= '0;
      coarse_sample <= '0;
    end else begin
      coarse_valid  <= item_valid;
      coarse_q      <= item_q;
      coarse_negate <= table_angle[15];
      base          <= segment_base;
      slope         <= segment_slope;
      fine          <= folded[6:0];
      coarse_sample <= item_valid ? sample : 14'sd0;
    end
  end

  // add the slope times the fine angle and drop the eighths
  /* verilator lint_off UNUSEDSIGNAL */
  logic [15:0] correction;
  logic [15:0] corrected;
  /* verilator lint_on UNUSEDSIGNAL */

  assign correction = slope * fine;
  assign corrected = base + {6'd0, correction[15:6]};

  logic               fine_valid;
  logic               fine_q;
  logic               fine_negate;
  logic [12:0]        magnitude;
  logic signed [13:0] fine_sample;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fine_valid  <= 1'b0;
      fine_q      <= 1'b0;
      fine_negate <= 1'b0;
      magnitude   <= '0;
      fine_sample <= '0;
    end else begin
      fine_valid  <= coarse_valid;
      fine_q      <= coarse_q;
      fine_negate <= coarse_negate;
      magnitude   <= corrected[15:3];
      fine_sample <= coarse_sample;
    end
  end

  // multiply by the oscillator magnitude and round at bit 11
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [27:0] full_product;
  logic signed [26:0] rounded;
  /* verilator lint_on UNUSEDSIGNAL */

  assign full_product = fine_sample * $signed({1'b0, magnitude});
  assign rounded = full_product[26:0] + 27'sd1024;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid  <= 1'b0;
      out_q      <= 1'b0;
      out_negate <= 1'b0;
      out_value  <= '0;
    end else begin
      out_valid  <= fine_valid;
      out_q      <= fine_q;
      out_negate <= fine_negate;
      out_value  <= rounded[26:11];
    end
  end

endmodule
