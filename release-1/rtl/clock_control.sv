// Clocks and resets
module clock_control (
  input  logic clk_core,
  input  logic bb_clk,
  input  logic adc_dclk,
  input  logic spi_sclk,
  input  logic test_mode,
  input  logic rst_n,
  input  logic link_reset,
  input  logic fb_reset,

  output logic clk,
  output logic clk_env,
  output logic clk_bb,
  output logic clk_adc,
  output logic clk_spi,
  output logic slot_start,

  output logic rst_core_n,
  output logic rst_bb_n,
  output logic rst_adc_n,
  output logic rst_link_n,
  output logic rst_fb_n,

  output logic adc_sclk,
  output logic rfdac_clk,
  output logic envdac_clk
);

  assign clk = clk_core;

  // interface clocks
  clock_mux u_clk_bb_mux (
    .clk0    (bb_clk),
    .clk1    (clk_core),
    .sel     (test_mode),
    .clk_out (clk_bb)
  );

  clock_mux u_clk_adc_mux (
    .clk0    (adc_dclk),
    .clk1    (clk_core),
    .sel     (test_mode),
    .clk_out (clk_adc)
  );

  clock_mux u_clk_spi_mux (
    .clk0    (spi_sclk),
    .clk1    (clk_core),
    .sel     (test_mode),
    .clk_out (clk_spi)
  );

  // core reset
  reset_sync u_core_reset (
    .clk       (clk_core),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (rst_core_n)
  );

  // slot counter
  logic [2:0] slot;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      slot <= 3'd0;
    end else begin
      slot <= slot + 3'd1;
    end
  end

  assign slot_start = (slot == 3'd0);

  // The divided clocks are defined on the buffer outputs, because a
  // generated clock on a register's own output stops the tree builder.
  logic env_divided;
  logic sample_divided;

  sg13g2_buf_2 u_clk_env_buffer (
    .A (slot[2]),
    .X (env_divided)
  );

  clock_mux u_clk_env_mux (
    .clk0    (env_divided),
    .clk1    (clk_core),
    .sel     (test_mode),
    .clk_out (clk_env)
  );

  sg13g2_buf_2 u_adc_sclk_buffer (
    .A (slot[0]),
    .X (sample_divided)
  );

  clock_mux u_adc_sclk_mux (
    .clk0    (sample_divided),
    .clk1    (clk_core),
    .sel     (test_mode),
    .clk_out (adc_sclk)
  );

  // forwarded clocks
  sg13g2_buf_4 u_rfdac_clk_buffer (
    .A (clk_core),
    .X (rfdac_clk)
  );

  sg13g2_buf_4 u_envdac_clk_buffer (
    .A (clk_env),
    .X (envdac_clk)
  );

  // soft reset requests, ignored in scan so that rst_n controls every reset
  logic link_request;
  logic fb_request;
  logic link_rst_n;
  logic fb_rst_n;

  assign link_request = link_reset & ~test_mode;
  assign fb_request   = fb_reset & ~test_mode;
  assign link_rst_n   = rst_n & ~link_request;
  assign fb_rst_n     = rst_n & ~fb_request;

  // link resets
  reset_sync u_bb_reset (
    .clk       (clk_bb),
    .rst_n_in  (link_rst_n),
    .test_mode (test_mode),
    .rst_n_out (rst_bb_n)
  );

  reset_sync u_link_reset (
    .clk       (clk_core),
    .rst_n_in  (link_rst_n),
    .test_mode (test_mode),
    .rst_n_out (rst_link_n)
  );

  // feedback resets
  reset_sync u_adc_reset (
    .clk       (clk_adc),
    .rst_n_in  (fb_rst_n),
    .test_mode (test_mode),
    .rst_n_out (rst_adc_n)
  );

  reset_sync u_fb_reset (
    .clk       (clk_core),
    .rst_n_in  (fb_rst_n),
    .test_mode (test_mode),
    .rst_n_out (rst_fb_n)
  );

endmodule
