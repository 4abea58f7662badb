// Clock control testbench
`timescale 1ns/1ps
module clock_control_tb;

  logic clk_core = 1'b0;
  logic bb_clk = 1'b0;
  logic adc_dclk = 1'b0;
  logic spi_sclk = 1'b0;
  logic test_mode = 1'b0;
  logic rst_n = 1'b0;
  logic link_reset = 1'b0;
  logic fb_reset = 1'b0;

  logic clk;
  logic clk_env;
  logic clk_bb;
  logic clk_adc;
  logic clk_spi;
  logic slot_start;
  logic rst_core_n;
  logic rst_bb_n;
  logic rst_adc_n;
  logic rst_link_n;
  logic rst_fb_n;
  logic adc_sclk;
  logic rfdac_clk;
  logic envdac_clk;

  clock_control dut (.*);

  // clocks, the interface ones unrelated to the core clock
  always #5.0 clk_core = ~clk_core;
  always #20.345 bb_clk = ~bb_clk;
  always #50.0 spi_sclk = ~spi_sclk;

  initial begin
    #2.7;
    forever #10.0 adc_dclk = ~adc_dclk;
  end

  int errors = 0;

  function automatic void check(input logic condition, input string message);
    if (!condition) begin
      errors++;
      $display("  error at %0.1f ns: %s", $realtime, message);
    end
  endfunction

  // edge counts per clock
  int core_edges = 0;
  int bb_edges = 0;
  int adc_edges = 0;

  always @(posedge clk_core) core_edges++;
  always @(posedge bb_clk) bb_edges++;
  always @(posedge adc_dclk) adc_edges++;

  // forwarded and selected clocks follow their sources, checked just after each source edge
  always @(clk_core) begin
    #0.1;
    check(clk == clk_core, "clk differs from clk_core");
    check(rfdac_clk == clk_core, "rfdac_clk differs from clk_core");
    if (test_mode) begin
      check(clk_env == clk_core, "clk_env not on clk_core in test mode");
      check(adc_sclk == clk_core, "adc_sclk not on clk_core in test mode");
      check(clk_bb == clk_core, "clk_bb not on clk_core in test mode");
      check(clk_adc == clk_core, "clk_adc not on clk_core in test mode");
      check(clk_spi == clk_core, "clk_spi not on clk_core in test mode");
    end
  end

  always @(clk_env) begin
    #0.1;
    check(envdac_clk == clk_env, "envdac_clk differs from clk_env");
  end

  always @(bb_clk) begin
    #0.1;
    check(test_mode || clk_bb == bb_clk, "clk_bb differs from bb_clk");
  end

  always @(adc_dclk) begin
    #0.1;
    check(test_mode || clk_adc == adc_dclk, "clk_adc differs from adc_dclk");
  end

  always @(spi_sclk) begin
    #0.1;
    check(test_mode || clk_spi == spi_sclk, "clk_spi differs from spi_sclk");
  end

  // release counted in edges of the reset's own clock
  task automatic expect_release(input string name, input int edges_seen, input int base);
    check(edges_seen - base == 2, $sformatf("%s released after %0d edges, expected 2", name, edges_seen - base));
  endtask

  // counter phases over several slots, with j edges after the reference edge
  task automatic check_phases(input int slots);
    int step;
    step = 0;
    repeat (slots * 8) begin
      @(posedge clk_core);
      step++;
      #1;
      check(slot_start == (step % 8 == 0), $sformatf("slot_start %0b at step %0d", slot_start, step));
      check(clk_env == (step % 8 >= 4), $sformatf("clk_env %0b at step %0d", clk_env, step));
      check(adc_sclk == (step % 2 == 1), $sformatf("adc_sclk %0b at step %0d", adc_sclk, step));
    end
  endtask

  int base_core;
  int base_bb;
  int base_adc;
  int env_rises;

  always @(posedge clk_env) env_rises++;

  initial begin
    $display("clock_control_tb: reset held");
    #33.3;
    check({rst_core_n, rst_bb_n, rst_adc_n, rst_link_n, rst_fb_n} == 5'b0, "a reset is released while rst_n is low");
    check(slot_start == 1'b1 && clk_env == 1'b0, "counter not at 0 in reset");

    // release of rst_n, every domain on its own clock
    $display("clock_control_tb: rst_n released");
    base_core = core_edges;
    base_bb = bb_edges;
    base_adc = adc_edges;
    rst_n = 1'b1;
    fork
      begin
        @(posedge rst_core_n);
        expect_release("rst_core_n", core_edges, base_core);
        #1;
        check(slot_start == 1'b1, "slot_start low in the first cycle after reset");
      end
      begin
        @(posedge rst_link_n);
        expect_release("rst_link_n", core_edges, base_core);
      end
      begin
        @(posedge rst_fb_n);
        expect_release("rst_fb_n", core_edges, base_core);
      end
      begin
        @(posedge rst_bb_n);
        expect_release("rst_bb_n", bb_edges, base_bb);
      end
      begin
        @(posedge rst_adc_n);
        expect_release("rst_adc_n", adc_edges, base_adc);
      end
    join

    // phases counted from an edge at which slot_start rises
    $display("clock_control_tb: divider phases");
    @(posedge slot_start);
    #1;
    env_rises = 0;
    check_phases(8);
    check(env_rises == 8, $sformatf("clk_env rose %0d times in 8 slots", env_rises));

    // link soft reset alone, asserted from a core register
    $display("clock_control_tb: link soft reset");
    @(posedge clk_core);
    #0.4;
    link_reset = 1'b1;
    #0.05;
    check(!rst_bb_n && !rst_link_n, "link reset not asserted at once");
    check(rst_core_n && rst_adc_n && rst_fb_n, "link reset reaches another domain");
    repeat (20) begin
      @(posedge clk_core);
      #1;
      check(rst_core_n && rst_adc_n && rst_fb_n, "link reset reaches another domain");
      check(!rst_bb_n && !rst_link_n, "link reset released while requested");
    end
    @(posedge clk_core);
    #0.4;
    base_core = core_edges;
    base_bb = bb_edges;
    link_reset = 1'b0;
    fork
      begin
        @(posedge rst_link_n);
        expect_release("rst_link_n", core_edges, base_core);
      end
      begin
        @(posedge rst_bb_n);
        expect_release("rst_bb_n", bb_edges, base_bb);
      end
    join

    // feedback soft reset alone
    $display("clock_control_tb: feedback soft reset");
    @(posedge clk_core);
    #0.4;
    fb_reset = 1'b1;
    #0.05;
    check(!rst_adc_n && !rst_fb_n, "feedback reset not asserted at once");
    check(rst_core_n && rst_bb_n && rst_link_n, "feedback reset reaches another domain");
    repeat (20) begin
      @(posedge clk_core);
      #1;
      check(rst_core_n && rst_bb_n && rst_link_n, "feedback reset reaches another domain");
    end
    @(posedge clk_core);
    #0.4;
    base_core = core_edges;
    base_adc = adc_edges;
    fb_reset = 1'b0;
    fork
      begin
        @(posedge rst_fb_n);
        expect_release("rst_fb_n", core_edges, base_core);
      end
      begin
        @(posedge rst_adc_n);
        expect_release("rst_adc_n", adc_edges, base_adc);
      end
    join

    // soft resets leave the slot counter running
    $display("clock_control_tb: counter unaffected by soft resets");
    @(posedge slot_start);
    #1;
    check_phases(2);

    // rst_n asserts every domain without a clock edge
    $display("clock_control_tb: rst_n asserted mid-cycle");
    @(posedge clk_core);
    #2.3;
    rst_n = 1'b0;
    #0.05;
    check({rst_core_n, rst_bb_n, rst_adc_n, rst_link_n, rst_fb_n} == 5'b0, "rst_n not asserted at once");
    #40;
    rst_n = 1'b1;
    wait (rst_core_n && rst_bb_n && rst_adc_n);

    // scan: one clock, reset from the pin, soft resets ignored
    $display("clock_control_tb: test mode");
    @(negedge clk_core);
    test_mode = 1'b1;
    link_reset = 1'b1;
    fb_reset = 1'b1;
    #0.05;
    check({rst_core_n, rst_bb_n, rst_adc_n, rst_link_n, rst_fb_n} == 5'b11111, "soft reset effective in test mode");
    repeat (16) @(posedge clk_core);
    #2.3;
    rst_n = 1'b0;
    #0.05;
    check({rst_core_n, rst_bb_n, rst_adc_n, rst_link_n, rst_fb_n} == 5'b0, "reset not from the pin in test mode");
    #3.1;
    rst_n = 1'b1;
    #0.05;
    check({rst_core_n, rst_bb_n, rst_adc_n, rst_link_n, rst_fb_n} == 5'b11111, "reset release not from the pin in test mode");
    repeat (16) @(posedge clk_core);

    // back to operation
    $display("clock_control_tb: leave test mode");
    @(negedge clk_core);
    test_mode = 1'b0;
    link_reset = 1'b0;
    fb_reset = 1'b0;
    repeat (40) @(posedge clk_core);

    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL: %0d errors", errors);
    end
    $finish;
  end

  // watchdog
  initial begin
    #100000;
    $display("FAIL: watchdog");
    $finish;
  end

endmodule
