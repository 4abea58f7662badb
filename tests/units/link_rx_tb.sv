// Link receiver unit testbench
`timescale 1ns/1ps

module link_rx_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        bb_frame = 1'b0;
  logic        bb_i = 1'b0;
  logic        bb_q = 1'b0;
  logic        wr_full = 1'b0;
  logic        wr_en;
  logic [31:0] wr_data;
  logic        overflow;

  link_rx dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (1'b0),
    .bb_frame    (bb_frame),
    .bb_i        (bb_i),
    .bb_q        (bb_q),
    .wr_en       (wr_en),
    .wr_data     (wr_data),
    .wr_full     (wr_full),
    .overflow    (overflow)
  );

  // 24.576 MHz bit clock
  always #20.345 clk = ~clk;

  string path;
  int    fd;
  string line;
  int    cycle = 0;
  int    errors = 0;
  int    writes = 0;
  int    fields;
  logic  v_rst_n;
  logic  v_frame;
  logic  v_i;
  logic  v_q;
  logic  v_full;
  logic  e_wr_en;
  logic [31:0] e_wr_data;
  logic  e_overflow;

  initial begin
    if (!$value$plusargs("vectors=%s", path)) path = "tests/cases/link/link_rx.txt";
    fd = $fopen(path, "r");
    if (fd == 0) begin
      $display("FAIL: cannot open %s", path);
      $finish;
    end
    $display("link_rx_tb: vectors from %s", path);

    while ($fgets(line, fd) > 0) begin
      if (line.len() < 4 || line.substr(0, 1) == "//") continue;
      fields = $sscanf(line, "%b %b %b %b %b %b %h %b", v_rst_n, v_frame, v_i, v_q, v_full,
                       e_wr_en, e_wr_data, e_overflow);
      if (fields != 8) begin
        $display("FAIL: unparsed line: %s", line);
        $finish;
      end

      // apply this cycle's inputs just after the edge, then compare
      #1;
      rst_n = v_rst_n;
      bb_frame = v_frame;
      bb_i = v_i;
      bb_q = v_q;
      wr_full = v_full;
      #5;
      if (wr_en !== e_wr_en || wr_data !== e_wr_data || overflow !== e_overflow) begin
        if (errors < 10) begin
          $display("FAIL: cycle %0d: wr_en %b wr_data %h overflow %b, expected %b %h %b",
                   cycle, wr_en, wr_data, overflow, e_wr_en, e_wr_data, e_overflow);
        end
        errors++;
      end
      if (e_wr_en) writes++;
      cycle++;
      if (cycle % 1000 == 0) $display("cycle %0d, %0d writes", cycle, writes);
      @(posedge clk);
    end
    $fclose(fd);

    $display("%0d cycles, %0d writes, %0d errors", cycle, writes, errors);
    if (errors == 0 && cycle > 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

  initial begin
    #5ms;
    $display("FAIL: watchdog");
    $finish;
  end

endmodule
