// Four-state output check
`timescale 1ns/1ps
module xcheck_tb;

  logic        clk_core = 1'b0;
  logic        rst_n;
  logic        tx_mute = 1'b0;
  logic        pa_fault = 1'b0;
  wire         spi_sclk;
  wire         spi_cs_n;
  wire         spi_mosi;
  wire         spi_miso;
  wire         irq;
  wire         bb_clk;
  wire         bb_frame;
  wire         bb_i;
  wire         bb_q;
  wire         adc_dclk;
  wire  [13:0] adc_data;
  wire         adc_ovr;
  wire         adc_sclk;
  wire  [13:0] rfdac_data;
  wire         rfdac_clk;
  wire  [11:0] envdac_data;
  wire         envdac_clk;

  argentite_chip dut (
    .clk_core    (clk_core),
    .rst_n       (rst_n),
    .test_mode   (1'b0),
    .scan_en     (1'b0),
    .spi_sclk    (spi_sclk),
    .spi_cs_n    (spi_cs_n),
    .spi_mosi    (spi_mosi),
    .spi_miso    (spi_miso),
    .tx_mute     (tx_mute),
    .pa_fault    (pa_fault),
    .irq         (irq),
    .bb_clk      (bb_clk),
    .bb_frame    (bb_frame),
    .bb_i        (bb_i),
    .bb_q        (bb_q),
    .adc_dclk    (adc_dclk),
    .adc_data    (adc_data),
    .adc_ovr     (adc_ovr),
    .adc_sclk    (adc_sclk),
    .rfdac_data  (rfdac_data),
    .rfdac_clk   (rfdac_clk),
    .envdac_data (envdac_data),
    .envdac_clk  (envdac_clk)
  );

  spi_host host (
    .sclk (spi_sclk),
    .cs_n (spi_cs_n),
    .mosi (spi_mosi),
    .miso (spi_miso)
  );

  link_source link (
    .bb_clk   (bb_clk),
    .bb_frame (bb_frame),
    .bb_i     (bb_i),
    .bb_q     (bb_q)
  );

  pa_adc_model pa (
    .rfdac_clk   (rfdac_clk),
    .rfdac_data  (rfdac_data),
    .envdac_clk  (envdac_clk),
    .envdac_data (envdac_data),
    .adc_sclk    (adc_sclk),
    .adc_dclk    (adc_dclk),
    .adc_data    (adc_data),
    .adc_ovr     (adc_ovr)
  );

  always #5 clk_core = ~clk_core;

  // Every output is watched from the time that reset has reached all
  // domains. A bad case can leave reset out (+reset_ns=0).
  bit          watching = 1'b0;
  int unsigned unknown_samples = 0;
  int unsigned samples = 0;
  string       first_unknown = "";

  task automatic look(input string name, input logic [13:0] value);
    samples++;
    if ($isunknown(value)) begin
      unknown_samples++;
      if (first_unknown == "")
        first_unknown = $sformatf("%s = %b at %0t", name, value, $realtime);
    end
  endtask

  always @(negedge clk_core) begin
    if (watching) begin
      look("irq", 14'(irq));
      look("spi_miso", 14'(spi_miso));
      look("rfdac_clk", 14'(rfdac_clk));
      look("envdac_clk", 14'(envdac_clk));
      look("adc_sclk", 14'(adc_sclk));
      look("rfdac_data", rfdac_data);
      look("envdac_data", 14'(envdac_data));
    end
  end

  // unity table, as a host loads it before correction
  task automatic load_unity();
    logic [31:0] status;
    host.write(16'h0010, 32'h2);
    repeat (200) begin
      host.read(16'h0003, status);
      if (status[6] === 1'b1)
        break;
    end
    host.write(16'h0003, 32'h40);
    host.write(16'h0010, 32'h4);
    repeat (40) @(posedge clk_core);
  endtask

  real reset_ns = 1000.0;
  real run_us = 150.0;

  initial begin
    void'($value$plusargs("reset_ns=%f", reset_ns));
    void'($value$plusargs("run_us=%f", run_us));
    rst_n = (reset_ns > 0.0) ? 1'b0 : 1'b1;
    $display("xcheck: rst_n low for %0.0f ns", reset_ns);
    #(200ns);
    watching = 1'b1;
    if (reset_ns > 200.0)
      #(reset_ns - 200.0);
    @(negedge clk_core);
    rst_n = 1'b1;
    $display("xcheck: reset released at %0t", $realtime);
    repeat (700) @(posedge clk_core);

    // carrier, ramp and a constant baseband stream
    $display("xcheck: starting traffic");
    host.write(16'h000A, 32'd42949673);
    pa.carrier_w = 32'd42949673;
    host.write(16'h000D, 32'h80);
    host.write(16'h0004, 32'h3FF);
    link.constant_i = 16'sd20000;
    link.constant_q = 16'sd3000;
    link.enabled = 1'b1;
    host.write(16'h0001, 32'h1);
    load_unity();
    host.write(16'h0001, 32'h7);
    $display("xcheck: correction and estimator on at %0t", $realtime);
    #(run_us * 1000.0);

    if (samples == 0) begin
      $display("xcheck: no output sampled");
      $display("FAIL");
    end else if (unknown_samples != 0) begin
      $display("xcheck: %0d of %0d output samples unknown, first %s", unknown_samples, samples, first_unknown);
      $display("FAIL");
    end else begin
      $display("xcheck: %0d output samples, none unknown", samples);
      $display("PASS");
    end
    $finish;
  end

  // watchdog
  initial begin
    #(5ms);
    $display("xcheck: watchdog");
    $display("FAIL");
    $finish;
  end

endmodule
