// Phase unwrap
module phase_unwrap (
  input  logic        clk,
  input  logic test_enable,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [15:0] in_mag,
  input  logic [15:0] in_phase,
  output logic        out_valid,
  output logic [15:0] out_mag,
  output logic [23:0] out_phase
);

  logic [15:0] difference;
  logic        sample_clk;

  assign difference = in_phase - out_phase[15:0];

  // pass the strobe on every edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= in_valid;
    end
  end

  // add the signed step to the last phase
  clock_gate u_sample_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (test_enable),
    .gclk        (sample_clk)
  );

  always_ff @(posedge sample_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_mag <= '0;
      out_phase <= '0;
    end else begin
      out_mag <= in_mag;
      out_phase <= out_phase + {{8{difference[15]}}, difference};
    end
  end

endmodule
