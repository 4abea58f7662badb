// Clock-crossing FIFO unit testbench
// verilator lint_off ZERODLY
`timescale 1ns/1ps

module async_fifo_tb #(
  parameter int WIDTH = 32,
  parameter int DEPTH_LOG2 = 4
);

  localparam int DEPTH = 1 << DEPTH_LOG2;

  logic                wr_clk = 1'b0;
  logic                wr_rst_n = 1'b0;
  logic                wr_en = 1'b0;
  logic [WIDTH-1:0]    wr_data = '0;
  logic                wr_full;
  logic                rd_clk = 1'b0;
  logic                rd_rst_n = 1'b0;
  logic                rd_en = 1'b0;
  logic [WIDTH-1:0]    rd_data;
  logic                rd_empty;
  logic [DEPTH_LOG2:0] rd_fill;

  async_fifo #(.WIDTH(WIDTH), .DEPTH_LOG2(DEPTH_LOG2)) dut (
    .test_enable (1'b0),
    .wr_clk   (wr_clk),
    .wr_rst_n (wr_rst_n),
    .wr_en    (wr_en),
    .wr_data  (wr_data),
    .wr_full  (wr_full),
    .rd_clk   (rd_clk),
    .rd_rst_n (rd_rst_n),
    .rd_en    (rd_en),
    .rd_data  (rd_data),
    .rd_empty (rd_empty),
    .rd_fill  (rd_fill)
  );

  // unrelated clocks, periods in ps from the command line
  int wr_half_ps = 20345;
  int rd_half_ps = 5000;

  always begin
    #(wr_half_ps * 1ps);
    wr_clk = ~wr_clk;
  end

  always begin
    #(rd_half_ps * 1ps);
    rd_clk = ~rd_clk;
  end

  // scoreboard of accepted words
  logic [WIDTH-1:0] expected [$];
  int               written = 0;
  int               read = 0;
  int               errors = 0;
  int               corrupt = -1;
  int               write_rate = 100;
  int               read_rate = 50;
  bit               writing = 1'b0;
  bit               reading = 1'b0;

  task automatic fail(input string text);
    if (errors < 10) $display("FAIL: %s at %0t", text, $time);
    errors++;
  endtask

  // writer: drive after the edge, count what the edge took
  always @(posedge wr_clk) begin
    if (wr_rst_n && wr_en && !wr_full) begin
      expected.push_back((written == corrupt) ? ~wr_data : wr_data);
      written++;
    end
    #1;
    wr_en = writing && wr_rst_n && ($urandom_range(1, 100) <= write_rate);
    wr_data = WIDTH'({$urandom, $urandom});
  end

  // reader: check the word under every pop, and the flags every cycle
  logic [WIDTH-1:0] held;
  bit               held_valid = 1'b0;

  always @(posedge rd_clk) begin
    if (rd_rst_n) begin
      if (32'(rd_fill) > DEPTH) fail($sformatf("rd_fill %0d", rd_fill));
      if (rd_empty != (rd_fill == 0)) fail("rd_empty and rd_fill disagree");
      if (!rd_empty && 32'(rd_fill) > expected.size()) begin
        fail($sformatf("rd_fill %0d with %0d words written", rd_fill, expected.size()));
      end
      if (!rd_empty && held_valid && rd_data !== held) fail("rd_data moved without a pop");
      if (rd_en && !rd_empty) begin
        if (expected.size() == 0) begin
          fail("pop with nothing written");
        end else if (rd_data !== expected[0]) begin
          fail($sformatf("word %0d: %h, expected %h", read, rd_data, expected[0]));
          void'(expected.pop_front());
        end else begin
          void'(expected.pop_front());
        end
        read++;
        if (read % 2000 == 0) $display("%0d words through", read);
        held_valid = 1'b0;
      end else begin
        held = rd_data;
        held_valid = !rd_empty;
      end
    end else begin
      held_valid = 1'b0;
    end
    #1;
    rd_en = reading && ($urandom_range(1, 100) <= read_rate);
  end

  // checks after both sides have left reset
  task automatic check_empty(input string when);
    repeat (4) @(posedge rd_clk);
    repeat (4) @(posedge wr_clk);
    #1;
    if (!rd_empty || rd_fill != 0) fail({"not empty ", when});
    if (wr_full) fail({"full ", when});
  endtask

  task automatic traffic(input int words);
    int target;
    target = read + words;
    while (read < target) @(posedge rd_clk);
  endtask

  // both resets together with words inside, released in either order
  task automatic reset_both(input bit write_first, input int gap_ps);
    wait (expected.size() >= 3);
    #(($urandom_range(0, 9999)) * 1ps);
    wr_rst_n = 1'b0;
    rd_rst_n = 1'b0;
    writing = 1'b0;
    reading = 1'b0;
    expected.delete();
    repeat (3) @(posedge wr_clk);
    if (write_first) begin
      @(posedge wr_clk);
      #2;
      wr_rst_n = 1'b1;
      #(gap_ps * 1ps);
      @(posedge rd_clk);
      #2;
      rd_rst_n = 1'b1;
    end else begin
      @(posedge rd_clk);
      #2;
      rd_rst_n = 1'b1;
      #(gap_ps * 1ps);
      @(posedge wr_clk);
      #2;
      wr_rst_n = 1'b1;
    end
  endtask

  initial begin
    void'($value$plusargs("wr_half_ps=%d", wr_half_ps));
    void'($value$plusargs("rd_half_ps=%d", rd_half_ps));
    void'($value$plusargs("corrupt=%d", corrupt));
    $display("async_fifo_tb: WIDTH %0d, depth %0d, write half period %0d ps, read %0d ps",
             WIDTH, DEPTH, wr_half_ps, rd_half_ps);

    // out of reset: empty, not full
    #(100ns);
    wr_rst_n = 1'b1;
    rd_rst_n = 1'b1;
    check_empty("after first reset");

    // random traffic
    writing = 1'b1;
    reading = 1'b1;
    traffic(3000);
    $display("random traffic done");

    // reader stopped: fill to full, writes while full are ignored
    reading = 1'b0;
    write_rate = 100;
    repeat (DEPTH * 4) @(posedge wr_clk);
    repeat (6) @(posedge rd_clk);
    #1;
    if (!wr_full) fail("not full with the reader stopped");
    if (32'(rd_fill) != DEPTH) fail($sformatf("rd_fill %0d when full", rd_fill));
    if (expected.size() != DEPTH) fail($sformatf("%0d words accepted, depth %0d", expected.size(), DEPTH));
    $display("full reached with %0d words", expected.size());

    // writer stopped: drain to empty, pops while empty are ignored
    writing = 1'b0;
    reading = 1'b1;
    read_rate = 100;
    repeat (DEPTH * 2 + 8) @(posedge rd_clk);
    #1;
    if (!rd_empty || expected.size() != 0) fail("not empty after draining");
    repeat (20) @(posedge rd_clk);
    $display("drained, pops on empty ignored");

    // both resets in mid-traffic, in each order
    read_rate = 30;
    for (int n = 0; n < 6; n++) begin
      writing = 1'b1;
      reading = 1'b1;
      traffic(200);
      reset_both(n[0], $urandom_range(0, 80000));
      check_empty("after both resets");
    end
    $display("resets in mid-traffic done");

    // a write in the first cycle after the write reset ends
    reading = 1'b1;
    read_rate = 100;
    wr_rst_n = 1'b0;
    rd_rst_n = 1'b0;
    reading = 1'b0;
    repeat (2) @(posedge wr_clk);
    #2;
    wr_rst_n = 1'b1;
    wr_en = 1'b1;
    wr_data = WIDTH'(32'h5A5A_1234);
    @(posedge wr_clk);
    @(posedge rd_clk);
    #2;
    rd_rst_n = 1'b1;
    repeat (6) @(posedge rd_clk);
    #2;
    if (rd_empty || rd_data !== WIDTH'(32'h5A5A_1234)) fail("first write after reset lost");
    reading = 1'b1;
    traffic(1);
    $display("first write after reset taken");

    // rest of the run with both sides random
    writing = 1'b1;
    read_rate = 60;
    traffic(2000);
    writing = 1'b0;
    read_rate = 100;
    repeat (DEPTH * 2 + 8) @(posedge rd_clk);
    repeat (DEPTH * 2 + 8) @(posedge wr_clk);

    if (expected.size() != 0) fail($sformatf("%0d words never read", expected.size()));
    $display("%0d words written, %0d read, %0d errors", written, read, errors);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

  initial begin
    #20ms;
    $display("FAIL: watchdog");
    $finish;
  end

endmodule
