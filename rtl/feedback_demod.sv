// Feedback demodulator
module feedback_demod #(
  parameter int STAGES = 16
) (
  input  logic        clk,
  input  logic test_enable,
  input  logic        rst_n,
  input  logic        run,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] cfg_carrier_w,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [15:0] cfg_fb_phase,
  input  logic        fifo_empty,
  input  logic [14:0] fifo_data,
  output logic        fifo_rd,
  output logic        raw_valid,
  output logic [13:0] raw_sample,
  output logic        overrange,
  output logic        out_valid,
  output logic [15:0] out_mag,
  output logic [15:0] out_phase
);

  // pop at most every other cycle, always on the same slot phase
  logic pop_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pop_slot <= 1'b0;
    end else begin
      pop_slot <= ~pop_slot;
    end
  end

  assign fifo_rd = pop_slot && !fifo_empty;

  // take the angle before the NCO moves on by twice the carrier word
  logic [31:0] nco;
  logic [15:0] angle;
  logic        keep;
  logic        front_clk;

  clock_gate u_front_gate (
    .clk         (clk),
    .enable      (fifo_rd),
    .test_enable (test_enable),
    .gclk        (front_clk)
  );

  always_ff @(posedge front_clk or negedge rst_n) begin
    if (!rst_n) begin
      nco        <= '0;
      angle      <= '0;
      raw_sample <= '0;
    end else begin
      nco        <= nco + {cfg_carrier_w[30:0], 1'b0};
      angle      <= nco[31:16] + cfg_fb_phase;
      raw_sample <= fifo_data[13:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      keep      <= 1'b0;
      raw_valid <= 1'b0;
      overrange <= 1'b0;
    end else begin
      if (pop_slot) begin
        keep <= fifo_rd && run;
      end
      raw_valid <= fifo_rd;
      overrange <= fifo_rd && fifo_data[14];
    end
  end

  // I in the cycle after the pop, Q in the one after that
  logic               mixed_valid;
  logic               mixed_q;
  logic               mixed_negate;
  logic signed [15:0] mixed;

  quadrature_mixer u_mixer (
    .clk        (clk),
    .rst_n      (rst_n),
    .item_valid (keep),
    .item_q     (pop_slot),
    .angle      (angle),
    .sample     (raw_sample),
    .out_valid  (mixed_valid),
    .out_q      (mixed_q),
    .out_negate (mixed_negate),
    .out_value  (mixed)
  );

  logic               decimated_valid;
  logic               decimated_q;
  logic signed [15:0] decimated;

  cic_decimator u_cic (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (mixed_valid),
    .in_q      (mixed_q),
    .in_negate (mixed_negate),
    .in_value  (mixed),
    .out_valid (decimated_valid),
    .out_q     (decimated_q),
    .out_value (decimated)
  );

  logic        filtered_valid;
  logic [15:0] filtered_i;
  logic [15:0] filtered_q;

  image_filter u_filter (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (decimated_valid),
    .in_q      (decimated_q),
    .in_value  (decimated),
    .out_valid (filtered_valid),
    .out_i     (filtered_i),
    .out_q     (filtered_q)
  );

  logic [15:0] polar_mag;

  rect_to_polar #(.STAGES(STAGES)) u_polar (
    .clk       (clk),
    .test_enable (test_enable),
    .rst_n     (rst_n),
    .in_valid  (filtered_valid),
    .in_i      (filtered_i),
    .in_q      (filtered_q),
    .out_valid (out_valid),
    .out_mag   (polar_mag),
    .out_phase (out_phase)
  );

  // double the magnitude to the forward chain's scale
  assign out_mag = polar_mag[15] ? 16'hFFFF : {polar_mag[14:0], 1'b0};

endmodule
