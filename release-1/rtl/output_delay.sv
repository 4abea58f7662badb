// Output delay chain
module output_delay #(
  parameter int WIDTH  = 14,
  parameter int STAGES = 7,
  parameter int TRIM   = 1
) (
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  for (genvar bit_index = 0; bit_index < WIDTH; bit_index++) begin : g_bit
    logic [STAGES+TRIM:0] chain;

    assign chain[0] = d[bit_index];

    // coarse steps
    for (genvar stage = 0; stage < STAGES; stage++) begin : g_stage
      sg13g2_dlygate4sd2_1 u_delay (
        .A (chain[stage]),
        .X (chain[stage+1])
      );
    end

    // fine steps
    for (genvar stage = STAGES; stage < STAGES + TRIM; stage++) begin : g_trim
      sg13g2_dlygate4sd1_1 u_delay (
        .A (chain[stage]),
        .X (chain[stage+1])
      );
    end

    // The pad's rising delay at the slow corner grows with its input slew,
    // so a buffer drives it instead of the last delay cell.
    sg13g2_buf_2 u_driver (
      .A (chain[STAGES+TRIM]),
      .X (q[bit_index])
    );
  end

endmodule
