// RF DAC east strip
module east_strip #(
  parameter int STAGES = 3,
  parameter int KIND   = 3,
  parameter int TRIM   = 0,
  parameter int SKEWED = 0,
  parameter int DRIVER = 0,
  parameter int SCAN   = 0
) (
  input  logic        clk_core,
  input  logic        rst_n,
  input  logic [13:0] sample,
  output logic [13:0] rfdac_data,
  output logic        rfdac_clk
);

  localparam int LENGTH = STAGES + TRIM + 2 * SKEWED + DRIVER;

  logic clk_pad;
  logic clk_leaf;
  logic clk_out;
  logic rst_pad;

  sg13g2_IOPadIn u_pad_clk_core (.pad (clk_core), .p2c (clk_pad));
  sg13g2_IOPadIn u_pad_rst_n    (.pad (rst_n),    .p2c (rst_pad));

  // clock leaf shared by the data registers and the forwarded clock
  sg13g2_buf_16 u_leaf (.A (clk_pad), .X (clk_leaf));

  sg13g2_buf_4 u_forward (.A (clk_leaf), .X (clk_out));
  sg13g2_IOPadOut30mA u_pad_rfdac_clk (.c2p (clk_out), .pad (rfdac_clk));

  for (genvar bit_index = 0; bit_index < 14; bit_index++) begin : g_bit
    logic [LENGTH:0] chain;

    if (SCAN) begin : g_scan
      sg13g2_sdfrbpq_1 u_register (
        .CLK     (clk_leaf),
        .RESET_B (rst_pad),
        .D       (sample[bit_index]),
        .SCD     (1'b0),
        .SCE     (1'b0),
        .Q       (chain[0])
      );
    end else begin : g_plain
      sg13g2_dfrbpq_1 u_register (
        .CLK     (clk_leaf),
        .RESET_B (rst_pad),
        .D       (sample[bit_index]),
        .Q       (chain[0])
      );
    end

    for (genvar stage = 0; stage < STAGES; stage++) begin : g_stage
      if (KIND == 1) begin : g_sd1
        sg13g2_dlygate4sd1_1 u_delay (.A (chain[stage]), .X (chain[stage+1]));
      end else if (KIND == 2) begin : g_sd2
        sg13g2_dlygate4sd2_1 u_delay (.A (chain[stage]), .X (chain[stage+1]));
      end else begin : g_sd3
        sg13g2_dlygate4sd3_1 u_delay (.A (chain[stage]), .X (chain[stage+1]));
      end
    end

    for (genvar stage = STAGES; stage < STAGES + TRIM; stage++) begin : g_trim
      sg13g2_dlygate4sd1_1 u_delay (.A (chain[stage]), .X (chain[stage+1]));
    end

    // slow falls, fast rises: a NOR pulls up through two PMOS in series,
    // a NAND pulls down through two NMOS in series
    for (genvar pair = 0; pair < SKEWED; pair++) begin : g_skewed
      localparam int AT = STAGES + TRIM + 2 * pair;
      sg13g2_nor2_1  u_nor  (.A (chain[AT]),   .B (1'b0), .Y (chain[AT+1]));
      sg13g2_nand2_1 u_nand (.A (chain[AT+1]), .B (1'b1), .Y (chain[AT+2]));
    end

    for (genvar stage = LENGTH - DRIVER; stage < LENGTH; stage++) begin : g_driver
      sg13g2_buf_2 u_driver (.A (chain[stage]), .X (chain[stage+1]));
    end

    sg13g2_IOPadOut30mA u_pad (.c2p (chain[LENGTH]), .pad (rfdac_data[bit_index]));
  end

endmodule
