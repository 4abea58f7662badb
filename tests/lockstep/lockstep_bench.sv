// Chip testbench with release 1.3 beside it
`timescale 1ns/1ps
module lockstep_bench;

  argentite_tb bench ();

  wire        reference_spi_miso;
  wire        reference_irq;
  wire        reference_adc_sclk;
  wire [13:0] reference_rfdac_data;
  wire        reference_rfdac_clk;
  wire [11:0] reference_envdac_data;
  wire        reference_envdac_clk;

  // release 1.3 takes the very inputs of the bench's chip
  r13_argentite_chip reference (
    .clk_core    (bench.dut.clk_core),
    .rst_n       (bench.dut.rst_n),
    .test_mode   (bench.dut.test_mode),
    .scan_en     (bench.dut.scan_en),
    .spi_sclk    (bench.dut.spi_sclk),
    .spi_cs_n    (bench.dut.spi_cs_n),
    .spi_mosi    (bench.dut.spi_mosi),
    .spi_miso    (reference_spi_miso),
    .tx_mute     (bench.dut.tx_mute),
    .pa_fault    (bench.dut.pa_fault),
    .irq         (reference_irq),
    .bb_clk      (bench.dut.bb_clk),
    .bb_frame    (bench.dut.bb_frame),
    .bb_i        (bench.dut.bb_i),
    .bb_q        (bench.dut.bb_q),
    .adc_dclk    (bench.dut.adc_dclk),
    .adc_data    (bench.dut.adc_data),
    .adc_ovr     (bench.dut.adc_ovr),
    .adc_sclk    (reference_adc_sclk),
    .rfdac_data  (reference_rfdac_data),
    .rfdac_clk   (reference_rfdac_clk),
    .envdac_data (reference_envdac_data),
    .envdac_clk  (reference_envdac_clk)
  );

  lockstep_compare compare (
    .clk_core              (bench.dut.clk_core),
    .rst_n                 (bench.dut.rst_n),
    .spi_sclk              (bench.dut.spi_sclk),
    .spi_cs_n              (bench.dut.spi_cs_n),
    .spi_mosi              (bench.dut.spi_mosi),
    .main_spi_miso         (bench.dut.spi_miso),
    .main_irq              (bench.dut.irq),
    .main_adc_sclk         (bench.dut.adc_sclk),
    .main_rfdac_data       (bench.dut.rfdac_data),
    .main_rfdac_clk        (bench.dut.rfdac_clk),
    .main_envdac_data      (bench.dut.envdac_data),
    .main_envdac_clk       (bench.dut.envdac_clk),
    .reference_spi_miso    (reference_spi_miso),
    .reference_irq         (reference_irq),
    .reference_adc_sclk    (reference_adc_sclk),
    .reference_rfdac_data  (reference_rfdac_data),
    .reference_rfdac_clk   (reference_rfdac_clk),
    .reference_envdac_data (reference_envdac_data),
    .reference_envdac_clk  (reference_envdac_clk)
  );

endmodule
