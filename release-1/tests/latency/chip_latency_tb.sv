// Phase latency of the whole chip
`timescale 1ns/1ps
module chip_latency_tb;

  // Two chips see the same pins, except that chip B swaps in a table with
  // a phase offset earlier than chip A. From A's swap on, both carry the
  // same phase, and the RF outputs agree once the step is fully applied.
  logic        clk_core = 1'b0;
  logic        rst_n;
  wire         bb_clk;
  wire         bb_frame;
  wire         bb_i;
  wire         bb_q;
  wire         sclk [2];
  wire         cs_n [2];
  wire         mosi [2];
  wire         miso [2];
  wire  [13:0] rfdac_data [2];
  wire  [11:0] envdac_data [2];

  always #5 clk_core = ~clk_core;

  for (genvar c = 0; c < 2; c++) begin : chip
    argentite_chip dut (
      .clk_core    (clk_core),
      .rst_n       (rst_n),
      .test_mode   (1'b0),
      .scan_en     (1'b0),
      .spi_sclk    (sclk[c]),
      .spi_cs_n    (cs_n[c]),
      .spi_mosi    (mosi[c]),
      .spi_miso    (miso[c]),
      .tx_mute     (1'b0),
      .pa_fault    (1'b0),
      .irq         (),
      .bb_clk      (bb_clk),
      .bb_frame    (bb_frame),
      .bb_i        (bb_i),
      .bb_q        (bb_q),
      .adc_dclk    (1'b0),
      .adc_data    (14'd0),
      .adc_ovr     (1'b0),
      .adc_sclk    (),
      .rfdac_data  (rfdac_data[c]),
      .rfdac_clk   (),
      .envdac_data (envdac_data[c]),
      .envdac_clk  ()
    );

    spi_host host (
      .sclk (sclk[c]),
      .cs_n (cs_n[c]),
      .mosi (mosi[c]),
      .miso (miso[c])
    );
  end

  link_source link (
    .bb_clk   (bb_clk),
    .bb_frame (bb_frame),
    .bb_i     (bb_i),
    .bb_q     (bb_q)
  );

  // precorrector phase register and RF output register of each chip
  logic [15:0] phase [2];
  logic [13:0] sample [2];

  `include "probes.svh"

  // optional registers after the RF probe, to see the test fail
`ifndef RF_PROBE_DELAY
  `define RF_PROBE_DELAY 0
`endif
  logic [13:0] sample_late [2][`RF_PROBE_DELAY + 1];

  always_comb begin
    sample_late[0][0] = sample[0];
    sample_late[1][0] = sample[1];
  end

  for (genvar s = 1; s <= `RF_PROBE_DELAY; s++) begin : late
    always @(posedge clk_core) begin
      sample_late[0][s] <= sample_late[0][s - 1];
      sample_late[1][s] <= sample_late[1][s - 1];
    end
  end

  // count edges and the last ones at which the chips differ
  int edges = 0;
  int last_phase_mismatch = -1;
  int last_rf_mismatch = -1;

  always @(posedge clk_core) begin
    #1;
    edges++;
    if (phase[0] !== phase[1])
      last_phase_mismatch = edges;
    if (sample_late[0][`RF_PROBE_DELAY] !== sample_late[1][`RF_PROBE_DELAY])
      last_rf_mismatch = edges;
  end

  // register access on both chips at once
  task automatic write_both(input logic [15:0] address, input logic [31:0] data);
    fork
      chip[0].host.write(address, data);
      chip[1].host.write(address, data);
    join
  endtask

  task automatic fill_both();
    logic [31:0] status [2];
    write_both(16'h0010, 32'h2);
    repeat (100) begin
      fork
        chip[0].host.read(16'h0003, status[0]);
        chip[1].host.read(16'h0003, status[1]);
      join
      if (status[0][6] === 1'b1 && status[1][6] === 1'b1)
        break;
    end
    write_both(16'h0003, 32'h40);
  endtask

  // swap on chip B, then on chip A, and measure A's step
  task automatic measure(input logic [31:0] carrier, output int latency);
    int probe_edge;
    int settled_edge;
    write_both(16'h000A, carrier);
    #(20us);
    chip[1].host.write(16'h0010, 32'h4);
    #(10us);
    chip[0].host.write(16'h0010, 32'h4);
    #(10us);
    probe_edge = last_phase_mismatch + 1;
    settled_edge = last_rf_mismatch + 1;
    latency = settled_edge - probe_edge;
    $display("latency: carrier word %08h, phase register took the step at edge %0d, RF output settled at edge %0d, %0d cycles",
             carrier, probe_edge, settled_edge, latency);
    if (last_phase_mismatch < 0 || phase[0] !== phase[1] || $isunknown(phase[0])) begin
      $display("latency: no step seen at the precorrector output");
      latency = 999;
    end
  endtask

  int latency;
  int worst = 0;

  initial begin
    rst_n = 1'b0;
    $display("latency: %0d registers after the RF probe", `RF_PROBE_DELAY);
    #(1us);
    @(negedge clk_core);
    rst_n = 1'b1;
    repeat (700) @(posedge clk_core);

    // unity active table, and a shadow with a phase offset at the carrier's
    // magnitude (entries 156 and 157 for 20,000)
    $display("latency: loading the tables");
    write_both(16'h000D, 32'h80);
    link.constant_i = 16'sd20000;
    link.constant_q = 16'sd0;
    link.enabled = 1'b1;
    write_both(16'h0001, 32'h1);
    fill_both();
    write_both(16'h0010, 32'h4);
    fill_both();
    write_both(16'h1000 + 16'd156, 32'h80003000);
    write_both(16'h1000 + 16'd157, 32'h80003000);
    write_both(16'h0001, 32'h3);
    #(100us);

    // each swap steps the phase by 0x3000 one way or the other
    $display("latency: stepping the phase");
    measure(32'd42949673, latency);
    worst = latency > worst ? latency : worst;
    measure(32'h0147AE14, latency);
    worst = latency > worst ? latency : worst;
    measure(32'h051EB852, latency);
    worst = latency > worst ? latency : worst;
    $display("FIGURE phase_latency_cycles %0d", worst);
    if (worst > 0 && worst <= 14)
      $display("PASS");
    else
      $display("FAIL");
    $finish;
  end

  initial begin
    #(2ms);
    $display("latency: watchdog");
    $display("FAIL");
    $finish;
  end

endmodule
