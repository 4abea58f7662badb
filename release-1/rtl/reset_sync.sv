// Reset synchronizer
module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic meta;
  logic held;

  // assert at once, release on the second edge
  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      meta <= 1'b0;
      held <= 1'b0;
    end else begin
      meta <= 1'b1;
      held <= meta;
    end
  end

  // let the reset pin drive the domain directly in scan
  clock_mux u_bypass (
    .clk0    (held),
    .clk1    (rst_n_in),
    .sel     (test_mode),
    .clk_out (rst_n_out)
  );

endmodule
