// BIST collar testbench
`timescale 1ns/1ps
module mbist_collar_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5.0 clk = ~clk;

  // bus, driven as the controller's registers would be
  logic       mb_mode = 1'b0;
  logic       mb_port_b = 1'b0;
  logic       mb_op_valid = 1'b0;
  logic       mb_op_write = 1'b0;
  logic [9:0] mb_addr = '0;
  logic       mb_data = 1'b0;
  logic       mb_fail;

  // functional ports, both asking for an access every cycle
  logic        a_men = 1'b0;
  logic        b_men = 1'b0;
  logic [31:0] a_dout;
  logic [31:0] b_dout;

  sram_2p_512x32 dut (
    .clk (clk), .rst_n (rst_n), .test_enable (1'b0),
    .a_men (a_men), .a_wen (1'b0), .a_ren (1'b1), .a_addr (9'd7), .a_din (32'd0), .a_dout (a_dout),
    .b_men (b_men), .b_wen (1'b0), .b_ren (1'b1), .b_addr (9'd25), .b_din (32'd0), .b_dout (b_dout),
    .mb_mode (mb_mode), .mb_port_b (mb_port_b), .mb_op_valid (mb_op_valid), .mb_op_write (mb_op_write),
    .mb_addr (mb_addr), .mb_data (mb_data), .mb_fail (mb_fail)
  );

  int a_violations;
  int a_reads;
  int a_writes;
  int b_violations;
  int b_reads;
  int b_writes;
  logic clear = 1'b0;

  bist_port_monitor u_watch_a (.clk (clk), .armed (rst_n), .clear (clear),
    .bist_en (dut.u_macro.A_BIST_EN), .men (dut.u_macro.A_MEN), .bist_men (dut.u_macro.A_BIST_MEN),
    .bist_wen (dut.u_macro.A_BIST_WEN), .bist_ren (dut.u_macro.A_BIST_REN),
    .violations (a_violations), .reads (a_reads), .writes (a_writes));

  bist_port_monitor u_watch_b (.clk (clk), .armed (rst_n), .clear (clear),
    .bist_en (dut.u_macro.B_BIST_EN), .men (dut.u_macro.B_MEN), .bist_men (dut.u_macro.B_BIST_MEN),
    .bist_wen (dut.u_macro.B_BIST_WEN), .bist_ren (dut.u_macro.B_BIST_REN),
    .violations (b_violations), .reads (b_reads), .writes (b_writes));

  int errors = 0;
  int edge_count = 0;

  function automatic void check(input logic condition, input string message);
    if (!condition) begin
      errors++;
      $display("  error at %0.1f ns: %s", $realtime, message);
    end
  endfunction

  always @(posedge clk) edge_count++;

  // first rising edge at which the macro takes a BIST access, seen from the
  // falling edge before it
  int first_a_access = -1;
  int first_b_access = -1;

  always @(negedge clk) begin
    if (dut.u_macro.A_BIST_EN && dut.u_macro.A_BIST_MEN && first_a_access < 0) begin
      first_a_access = edge_count + 1;
    end
    if (dut.u_macro.B_BIST_EN && dut.u_macro.B_BIST_MEN && first_b_access < 0) begin
      first_b_access = edge_count + 1;
    end
  end

  // One bus operation per cycle. It is set at the falling edge, so it counts
  // as launched at the rising edge before, as a controller register would be.
  task automatic operation(input logic write, input logic [9:0] address, input logic bit_value);
    @(negedge clk);
    mb_op_valid = 1'b1;
    mb_op_write = write;
    mb_addr = address;
    mb_data = bit_value;
  endtask

  task automatic idle();
    @(negedge clk);
    mb_op_valid = 1'b0;
  endtask

  int mode_edge;
  int fail_edge;
  int launch_edge;

  // mode rises at the falling edge, so it counts as changed at the rising edge before
  task automatic set_mode(input logic mode_value, input logic port_value);
    @(negedge clk);
    mb_mode = mode_value;
    mb_port_b = port_value;
    mode_edge = edge_count;
  endtask

  task automatic wait_fail();
    do begin
      @(negedge clk);
    end while (!mb_fail);
    fail_edge = edge_count;
  endtask

  initial begin
    $display("mbist_collar_tb: functional access passes outside BIST");
    #23;
    rst_n = 1'b1;
    a_men = 1'b1;
    b_men = 1'b1;
    repeat (4) @(negedge clk);
    check(dut.u_macro.A_MEN && dut.u_macro.B_MEN, "functional MEN blocked outside BIST");

    // operations from the very edge at which mode rises: the first two are dropped
    $display("mbist_collar_tb: mode rises under operations");
    mb_op_valid = 1'b1;
    mb_op_write = 1'b1;
    mb_addr = 10'd0;
    mb_data = 1'b1;
    set_mode(1'b1, 1'b0);
    for (int address = 1; address < 16; address++) begin
      operation(1'b1, 10'(address), 1'b1);
    end
    idle();
    repeat (3) @(posedge clk);
    check(first_a_access - mode_edge == 4, $sformatf("first port A access %0d edges after mode", first_a_access - mode_edge));
    check(first_b_access < 0, "port B accessed in the port A pass");
    check(a_writes == 14, $sformatf("%0d writes reached port A, expected 14", a_writes));

    // addresses beyond the macro are skipped
    $display("mbist_collar_tb: addresses beyond the depth");
    operation(1'b1, 10'd512, 1'b0);
    operation(1'b1, 10'd1023, 1'b0);
    operation(1'b0, 10'd700, 1'b0);
    idle();
    repeat (4) @(posedge clk);
    check(a_writes == 14 && a_reads == 0, "an access beyond the depth reached the macro");

    // matching reads on port A leave fail low
    $display("mbist_collar_tb: port A compare");
    for (int address = 2; address < 16; address++) begin
      operation(1'b0, 10'(address), 1'b1);
    end
    idle();
    repeat (5) @(posedge clk);
    check(!mb_fail, "fail on matching port A reads");
    check(a_reads == 14, $sformatf("%0d reads reached port A, expected 14", a_reads));

    // switch to port B under operations: port A closes, port B opens
    $display("mbist_collar_tb: port change under operations");
    mb_op_write = 1'b1;
    mb_addr = 10'd20;
    mb_data = 1'b0;
    set_mode(1'b1, 1'b1);
    for (int address = 21; address < 40; address++) begin
      operation(1'b1, 10'(address), 1'b0);
    end
    idle();
    repeat (3) @(posedge clk);
    check(first_b_access - mode_edge == 4, $sformatf("first port B access %0d edges after the change", first_b_access - mode_edge));

    // matching reads on port B leave fail low, one mismatch sets it four edges later
    $display("mbist_collar_tb: port B compare");
    for (int address = 22; address < 40; address++) begin
      operation(1'b0, 10'(address), 1'b0);
    end
    idle();
    repeat (5) @(posedge clk);
    check(!mb_fail, "fail on matching port B reads");
    check(b_reads == 18, $sformatf("%0d reads reached port B, expected 18", b_reads));
    operation(1'b0, 10'd30, 1'b1);
    launch_edge = edge_count;
    idle();
    wait_fail();
    check(fail_edge - launch_edge == 4, $sformatf("fail %0d edges after the read, expected 4", fail_edge - launch_edge));

    // mode falls under operations: functional MEN is held for the three edges
    // after and back for the fourth, seen from the falling edges before them
    $display("mbist_collar_tb: mode falls under operations");
    operation(1'b0, 10'd30, 1'b0);
    set_mode(1'b0, 1'b0);
    repeat (2) begin
      @(negedge clk);
      check(!dut.u_macro.B_MEN, "functional MEN of port B open too early");
    end
    @(negedge clk);
    check(dut.u_macro.A_MEN && dut.u_macro.B_MEN, "functional MEN not back for the fourth edge after mode falls");
    check(!mb_fail, "fail not cleared with mode low");
    idle();

    // reads through the functional ports see the march's data
    repeat (3) @(negedge clk);
    check(b_dout == 32'd0 && a_dout == 32'hffffffff, $sformatf("functional reads %h %h", a_dout, b_dout));

    // a port A failure holds across the change to port B
    $display("mbist_collar_tb: fail holds across the port change");
    set_mode(1'b1, 1'b0);
    repeat (4) @(posedge clk);
    operation(1'b0, 10'd5, 1'b0);
    idle();
    wait_fail();
    set_mode(1'b1, 1'b1);
    repeat (6) @(negedge clk);
    check(mb_fail, "fail lost at the port change");

    // a one-cycle dip of mode under operations keeps the pins legal
    $display("mbist_collar_tb: one-cycle mode dip under operations");
    mb_op_valid = 1'b1;
    mb_op_write = 1'b0;
    mb_addr = 10'd25;
    mb_data = 1'b0;
    set_mode(1'b1, 1'b1);
    set_mode(1'b0, 1'b1);
    set_mode(1'b1, 1'b1);
    repeat (8) @(negedge clk);
    idle();
    set_mode(1'b0, 1'b0);
    repeat (6) @(negedge clk);

    check(a_violations == 0 && b_violations == 0, "access next to a BIST_EN change");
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
