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

  assign difference = in_phase - out_phase[15:0];

  // add the signed step to the last phase
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_mag <= '0;
      out_phase <= '0;
    end else begin
      out_valid <= in_valid;
      if (in_valid) begin
        out_mag <= in_mag;
        out_phase <= out_phase + {{8{difference[15]}}, difference};
      end
    end
  end

endmodule
