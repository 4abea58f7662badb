// RF synthesizer unit testbench
module rf_synth_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        slot_start = 1'b0;
  logic        in_valid = 1'b0;
  logic [23:0] in_phase = '0;
  logic [31:0] cfg_carrier_w = '0;
  logic        rf_mute = 1'b0;
  logic [13:0] out_sample;

  always #5 clk = ~clk;

  rf_synth dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .slot_start    (slot_start),
    .in_valid      (in_valid),
    .in_phase      (in_phase),
    .cfg_carrier_w (cfg_carrier_w),
    .rf_mute       (rf_mute),
    .out_sample    (out_sample)
  );

  localparam int CYCLES = 2931;

  logic [79:0] stimulus [CYCLES];
  logic [15:0] sine [65536];
  string       cases;
  int          errors = 0;
  int          checked = 0;

  function automatic void error(string message);
    errors++;
    if (errors <= 20) begin
      $display("  ERROR at %0t: %s", $time, message);
    end
  endfunction

  task automatic expect_sample(logic [13:0] want, string where);
    checked++;
    if (out_sample !== want) begin
      error($sformatf("%s: out_sample %0d, expected %0d", where, $signed(out_sample), $signed(want)));
    end
  endtask

  int changes;
  logic [13:0] previous;

  initial begin
    if (!$value$plusargs("cases=%s", cases)) begin
      cases = "tests/cases/rf_synth";
    end
    $readmemh({cases, "/stimulus.hex"}, stimulus);
    $readmemh({cases, "/sine.hex"}, sine);

    // every angle once: carrier word 2^16, no phase samples
    $display("rf_synth_tb: sine of every angle, NCO stepping 2^16 per cycle");
    repeat (3) @(negedge clk);
    cfg_carrier_w = 32'h0001_0000;
    rst_n = 1'b1;
    changes = 0;
    previous = out_sample;
    for (int edge_count = 1; edge_count <= 65536 + 5; edge_count++) begin
      @(negedge clk);
      if (edge_count <= 5) begin
        expect_sample(14'd0, "after reset");
      end else begin
        expect_sample(sine[edge_count - 5][13:0], $sformatf("angle %0d", edge_count - 5));
      end
      if (out_sample != previous) begin
        changes++;
      end
      previous = out_sample;
    end
    $display("  %0d samples checked, %0d changes of output, %0d errors", checked, changes, errors);

    // register-level comparison with the model, cycle by cycle
    $display("rf_synth_tb: %0d cycles of phase steps, carrier words, mute and a reset against the model", CYCLES);
    rst_n = 1'b0;
    @(negedge clk);
    rst_n = 1'b1;
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      rst_n         = !stimulus[cycle][74];
      in_valid      = stimulus[cycle][73];
      rf_mute       = stimulus[cycle][72];
      in_phase      = stimulus[cycle][71:48];
      cfg_carrier_w = stimulus[cycle][47:16];
      slot_start    = cycle % 8 == 0;
      @(negedge clk);
      expect_sample(stimulus[cycle][13:0], $sformatf("cycle %0d", cycle));
    end

    $display("rf_synth_tb: %0d samples checked", checked);
    if (errors == 0 && checked == 65541 + CYCLES) begin
      $display("PASS");
    end else begin
      $display("FAIL (%0d errors)", errors);
    end
    $finish;
  end

  // watchdog
  initial begin
    #5ms;
    $display("FAIL (watchdog)");
    $finish;
  end

endmodule
