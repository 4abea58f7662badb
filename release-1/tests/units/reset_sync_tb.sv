// Reset and data synchronizer testbench
`timescale 1ns/1ps
module reset_sync_tb;

  logic       clk = 1'b0;
  logic       running = 1'b1;
  logic       rst_n_in = 1'b0;
  logic       test_mode = 1'b0;
  logic       rst_n_out;
  logic [2:0] d = 3'b000;
  logic [2:0] q;

  reset_sync dut (
    .clk       (clk),
    .rst_n_in  (rst_n_in),
    .test_mode (test_mode),
    .rst_n_out (rst_n_out)
  );

  sync_2ff #(.WIDTH(3)) dut_data (
    .clk   (clk),
    .rst_n (rst_n_out),
    .d     (d),
    .q     (q)
  );

  // clock that the test can stop
  always begin
    #5.0;
    if (running) begin
      clk = ~clk;
    end
  end

  int errors = 0;
  int edges = 0;

  always @(posedge clk) edges++;

  function automatic void check(input logic condition, input string message);
    if (!condition) begin
      errors++;
      $display("  error at %0.1f ns: %s", $realtime, message);
    end
  endfunction

  int base;

  initial begin
    $display("reset_sync_tb: held in reset");
    #23.0;
    check(rst_n_out == 1'b0, "output released while the input is low");
    check(q == 3'b000, "data synchronizer not cleared");

    // release on the second edge after the input rises
    $display("reset_sync_tb: release");
    base = edges;
    rst_n_in = 1'b1;
    @(posedge rst_n_out);
    check(edges - base == 2, $sformatf("released after %0d edges, expected 2", edges - base));

    // data passes in exactly two edges
    $display("reset_sync_tb: data synchronizer");
    @(posedge clk);
    #2.0;
    base = edges;
    d = 3'b101;
    @(q);
    check(edges - base == 2, $sformatf("data after %0d edges, expected 2", edges - base));
    check(q == 3'b101, "data synchronizer output wrong");

    // assertion needs no clock
    $display("reset_sync_tb: assertion with the clock stopped");
    @(negedge clk);
    running = 1'b0;
    #12.0;
    rst_n_in = 1'b0;
    #0.05;
    check(rst_n_out == 1'b0, "output not asserted at once");
    check(q == 3'b000, "data synchronizer not cleared by the reset");

    // a release waits for the clock
    $display("reset_sync_tb: release with the clock stopped");
    #7.0;
    rst_n_in = 1'b1;
    #40.0;
    check(rst_n_out == 1'b0, "output released without a clock");
    base = edges;
    running = 1'b1;
    @(posedge rst_n_out);
    check(edges - base == 2, $sformatf("released after %0d edges, expected 2", edges - base));

    // a pulse shorter than a cycle still resets
    $display("reset_sync_tb: short reset pulse");
    @(posedge clk);
    #3.0;
    rst_n_in = 1'b0;
    #0.5;
    rst_n_in = 1'b1;
    check(rst_n_out == 1'b0, "short pulse missed");
    base = edges;
    @(posedge rst_n_out);
    check(edges - base == 2, $sformatf("released after %0d edges, expected 2", edges - base));

    // bypass in test mode, clock stopped
    $display("reset_sync_tb: test mode bypass");
    @(negedge clk);
    running = 1'b0;
    test_mode = 1'b1;
    #3.0;
    rst_n_in = 1'b0;
    #0.05;
    check(rst_n_out == 1'b0, "bypass does not assert");
    #5.0;
    rst_n_in = 1'b1;
    #0.05;
    check(rst_n_out == 1'b1, "bypass does not release");
    running = 1'b1;
    test_mode = 1'b0;
    repeat (4) @(posedge clk);

    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL: %0d errors", errors);
    end
    $finish;
  end

  // watchdog
  initial begin
    #10000;
    $display("FAIL: watchdog");
    $finish;
  end

endmodule
