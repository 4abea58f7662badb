// Scan shift through every chain
`timescale 1ns/1ps
module scan_tb;

  localparam int CHAINS = 6;
  localparam int LONGEST = 4096;
  localparam int EXTRA = 300;

  logic        clk_core = 1'b0;
  logic [13:0] adc_data = '0;
  wire  [11:0] envdac_data;

  argentite_chip dut (
    .clk_core    (clk_core),
    .rst_n       (1'b1),
    .test_mode   (1'b1),
    .scan_en     (1'b1),
    .spi_sclk    (1'b0),
    .spi_cs_n    (1'b1),
    .spi_mosi    (1'b0),
    .spi_miso    (),
    .tx_mute     (1'b0),
    .pa_fault    (1'b0),
    .irq         (),
    .bb_clk      (1'b0),
    .bb_frame    (1'b0),
    .bb_i        (1'b0),
    .bb_q        (1'b0),
    .adc_dclk    (1'b0),
    .adc_data    (adc_data),
    .adc_ovr     (1'b0),
    .adc_sclk    (),
    .rfdac_data  (),
    .rfdac_clk   (),
    .envdac_data (envdac_data),
    .envdac_clk  ()
  );

  // shift clock of 25 MHz
  always #20 clk_core = ~clk_core;

  int   length [CHAINS];
  bit   invert [CHAINS];
  logic sent [CHAINS][LONGEST + EXTRA];
  logic seen [CHAINS][LONGEST + EXTRA];
  int   cycles_total;
  int   failures = 0;

  // a chain's output against a chain's input delayed by a number of edges
  function automatic int mismatches(input int output_chain, input int input_chain, input int delay, input bit flip);
    int count;
    count = 0;
    for (int s = delay; s < cycles_total; s++)
      if (seen[output_chain][s] !== (sent[input_chain][s - delay] ^ flip))
        count++;
    return count;
  endfunction

  initial begin
    int longest;
    int seed;
    longest = 0;
    seed = 7;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) ||
          !$value$plusargs($sformatf("invert%0d=%%d", chain), invert[chain])) begin
        $display("scan: no length or inversion given for chain %0d", chain);
        $display("FAIL");
        $finish;
      end
      longest = length[chain] > longest ? length[chain] : longest;
    end
    cycles_total = longest + EXTRA;
    $display("scan: shifting %0d bits into %0d chains, the longest %0d flops", cycles_total, CHAINS, longest);

    // drive at the falling edge, look after the rising one
    for (int s = 0; s < cycles_total; s++) begin
      @(negedge clk_core);
      for (int chain = 0; chain < CHAINS; chain++) begin
        sent[chain][s] = 1'($urandom(seed) >> 7);
        seed = seed * 1103515245 + 12345 + chain;
        adc_data[chain] = sent[chain][s];
      end
      @(posedge clk_core);
      #1;
      for (int chain = 0; chain < CHAINS; chain++)
        seen[chain][s] = envdac_data[chain];
      if (s % 500 == 0)
        $display("scan: %0d bits shifted", s);
    end

    // each output must be its own input, exactly the chain's length late
    for (int chain = 0; chain < CHAINS; chain++) begin
      int wrong;
      wrong = mismatches(chain, chain, length[chain] - 1, invert[chain]);
      if (wrong == 0) begin
        $display("scan: chain %0d shifts %0d bits through %0d flops", chain, cycles_total - length[chain] + 1,
                 length[chain]);
      end else begin
        failures++;
        $display("scan: chain %0d differs in %0d of %0d bits", chain, wrong, cycles_total - length[chain] + 1);
        for (int other = 0; other < CHAINS; other++)
          for (int delay = 0; delay < cycles_total - 32; delay++)
            if (mismatches(chain, other, delay, 1'b0) == 0 || mismatches(chain, other, delay, 1'b1) == 0)
              $display("scan: envdac_data[%0d] carries adc_data[%0d] after %0d flops", chain, other, delay + 1);
      end
    end
    if (failures == 0)
      $display("PASS");
    else
      $display("FAIL");
    $finish;
  end

endmodule
