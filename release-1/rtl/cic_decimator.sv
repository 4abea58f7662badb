// Interleaved I/Q CIC decimator
module cic_decimator (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               in_valid,
  input  logic               in_q,
  input  logic               in_negate,
  input  logic signed [15:0] in_value,
  output logic               out_valid,
  output logic               out_q,
  output logic signed [15:0] out_value
);

  // Every stage keeps I and Q in a two-register ring that turns at every
  // edge, so the register read now always belongs to the channel of the
  // item now at the input. Items come in I, Q pairs on a fixed cycle parity.
  logic signed [31:0] integrator1_now;
  logic signed [31:0] integrator1_other;
  logic signed [28:0] integrator2_now;
  logic signed [28:0] integrator2_other;
  logic signed [25:0] integrator3_now;
  logic signed [25:0] integrator3_other;
  logic signed [22:0] integrator4_now;
  logic signed [22:0] integrator4_other;

  // apply the oscillator sign as an inversion plus a carry in
  logic signed [31:0] signed_input;
  logic signed [31:0] integrator1_sum;

  assign signed_input = {{16{in_value[15]}}, in_value} ^ {32{in_negate}};
  assign integrator1_sum = integrator1_now + signed_input + {31'd0, in_negate};

  // later stages add the stage before as it was until this item
  logic signed [28:0] integrator2_input;
  logic signed [25:0] integrator3_input;
  logic signed [22:0] integrator4_input;

  assign integrator2_input = in_valid ? integrator1_now[31:3] : 29'sd0;
  assign integrator3_input = in_valid ? integrator2_now[28:3] : 26'sd0;
  assign integrator4_input = in_valid ? integrator3_now[25:3] : 23'sd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      integrator1_now   <= '0;
      integrator1_other <= '0;
      integrator2_now   <= '0;
      integrator2_other <= '0;
      integrator3_now   <= '0;
      integrator3_other <= '0;
      integrator4_now   <= '0;
      integrator4_other <= '0;
    end else begin
      integrator1_now   <= integrator1_other;
      integrator1_other <= integrator1_sum;
      integrator2_now   <= integrator2_other;
      integrator2_other <= integrator2_now + integrator2_input;
      integrator3_now   <= integrator3_other;
      integrator3_other <= integrator3_now + integrator3_input;
      integrator4_now   <= integrator4_other;
      integrator4_other <= integrator4_now + integrator4_input;
    end
  end

  // count I items, take every 16th pair once both are updated
  logic [3:0] count;
  logic       take;
  logic       comb_valid;
  logic       comb_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count      <= '0;
      take       <= 1'b0;
      comb_valid <= 1'b0;
      comb_q     <= 1'b0;
    end else begin
      if (in_valid && !in_q) begin
        count <= count + 4'd1;
      end
      take       <= in_valid && !in_q && count == 4'd15;
      comb_valid <= take || comb_valid && !comb_q;
      comb_q     <= comb_valid && !comb_q;
    end
  end

  // combs 1 and 2
  logic signed [21:0] comb1_input;
  logic signed [21:0] comb1_now;
  logic signed [21:0] comb1_other;
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [21:0] comb1_out;
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [20:0] comb2_input;
  logic signed [20:0] comb2_now;
  logic signed [20:0] comb2_other;
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [20:0] comb2_out;
  /* verilator lint_on UNUSEDSIGNAL */

  assign comb1_input = integrator4_now[22:1];
  assign comb1_out = comb1_input - comb1_now;
  assign comb2_input = comb1_out[21:1];
  assign comb2_out = comb2_input - comb2_now;

  logic               middle_valid;
  logic               middle_q;
  logic signed [19:0] middle;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      comb1_now    <= '0;
      comb1_other  <= '0;
      comb2_now    <= '0;
      comb2_other  <= '0;
      middle_valid <= 1'b0;
      middle_q     <= 1'b0;
      middle       <= '0;
    end else begin
      comb1_now    <= comb1_other;
      comb1_other  <= comb_valid ? comb1_input : comb1_now;
      comb2_now    <= comb2_other;
      comb2_other  <= comb_valid ? comb2_input : comb2_now;
      middle_valid <= comb_valid;
      middle_q     <= comb_q;
      middle       <= comb2_out[20:1];
    end
  end

  // combs 3 and 4
  logic signed [19:0] comb3_input;
  logic signed [19:0] comb3_now;
  logic signed [19:0] comb3_other;
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [19:0] comb3_out;
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [18:0] comb4_input;
  logic signed [18:0] comb4_now;
  logic signed [18:0] comb4_other;
  logic signed [18:0] comb4_out;

  assign comb3_input = middle;
  assign comb3_out = comb3_input - comb3_now;
  assign comb4_input = comb3_out[19:1];
  assign comb4_out = comb4_input - comb4_now;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      comb3_now   <= '0;
      comb3_other <= '0;
      comb4_now   <= '0;
      comb4_other <= '0;
    end else begin
      comb3_now   <= comb3_other;
      comb3_other <= middle_valid ? comb3_input : comb3_now;
      comb4_now   <= comb4_other;
      comb4_other <= middle_valid ? comb4_input : comb4_now;
    end
  end

  // round to 16 bits; the range proof leaves no room for overflow here
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [18:0] rounded;
  /* verilator lint_on UNUSEDSIGNAL */

  assign rounded = comb4_out + 19'sd4;
  assign out_valid = middle_valid;
  assign out_q = middle_q;
  assign out_value = rounded[18:3];

endmodule
