// SPI slave unit testbench
module spi_slave_tb;

  logic        clk_core = 1'b0;
  logic        rst_n = 1'b0;
  logic        test_mode = 1'b0;
  logic        spi_sclk = 1'b0;
  logic        spi_cs_n = 1'b1;
  logic        spi_mosi = 1'b0;
  logic        spi_miso;
  logic        clk_spi;
  logic        req_toggle;
  logic        req_write;
  logic [15:0] req_addr;
  logic [31:0] req_wdata;
  logic        ack_toggle = 1'b0;
  logic [31:0] rsp_rdata = '0;

  `include "spi_host.svh"

  // core clock at 100 MHz, phase unrelated to the host
  initial begin
    #3.217ns;
    forever #5ns clk_core = ~clk_core;
  end

  // clock selection as in the clock block
  assign clk_spi = test_mode ? clk_core : spi_sclk;

  spi_slave dut (
    .clk_spi     (clk_spi),
    .rst_n       (rst_n),
    .test_enable (1'b0),
    .test_mode   (test_mode),
    .spi_cs_n    (spi_cs_n),
    .spi_mosi    (spi_mosi),
    .spi_miso    (spi_miso),
    .req_toggle  (req_toggle),
    .req_write   (req_write),
    .req_addr    (req_addr),
    .req_wdata   (req_wdata),
    .ack_toggle  (ack_toggle),
    .rsp_rdata   (rsp_rdata)
  );

  // Core-side responder: synchronize the toggle, wait, take the held words,
  // answer reads with a word made from the address, then flip the ack.
  logic [1:0]  core_sync = '0;
  int          answer_delay = 4;
  int          requests = 0;
  logic        last_write;
  logic [15:0] last_addr;
  logic [31:0] last_wdata;

  function automatic logic [31:0] answer_word(input logic [15:0] addr);
    return {addr ^ 16'hC35A, ~addr};
  endfunction

  always @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      core_sync <= '0;
    end else begin
      core_sync <= {core_sync[0], req_toggle};
    end
  end

  initial begin
    forever begin
      @(posedge clk_core);
      if (rst_n && core_sync[1] != ack_toggle) begin
        repeat (answer_delay) @(posedge clk_core);
        requests++;
        last_write = req_write;
        last_addr  = req_addr;
        last_wdata = req_wdata;
        if (!req_write) begin
          rsp_rdata = answer_word(req_addr);
        end
        ack_toggle = ~ack_toggle;
        @(posedge clk_core);
      end
    end
  end

  always @(negedge rst_n) begin
    ack_toggle <= 1'b0;
  end

  int errors = 0;
  int seen;

  task automatic check(input bit ok, input string what);
    if (!ok) begin
      $display("  error: %s", what);
      errors++;
    end
  endtask

  // wait for the core side to go quiet, then take the request count
  task automatic settle();
    #600ns;
    seen = requests;
    requests = 0;
  endtask

  task automatic expect_write(input logic [15:0] addr, input logic [31:0] data);
    settle();
    check(seen == 1, $sformatf("write %h: %0d requests", addr, seen));
    check(last_write == 1'b1 && last_addr == addr && last_wdata == data,
          $sformatf("write %h %h arrived as %b %h %h", addr, data, last_write, last_addr, last_wdata));
  endtask

  task automatic expect_none(input string what);
    settle();
    check(seen == 0, $sformatf("%s: %0d requests", what, seen));
  endtask

  task automatic reset_chip();
    rst_n = 1'b0;
    #200ns;
    rst_n = 1'b1;
    #100ns;
    requests = 0;
  endtask

  logic [31:0] data;
  logic [15:0] addr;
  logic [31:0] word;
  logic [63:0] bits;
  bit          corrupt;

  initial begin
    corrupt = $test$plusargs("corrupt");
    reset_chip();

    // writes
    $display("spi_slave_tb: writes");
    for (int n = 0; n < 24; n++) begin
      addr = 16'($urandom);
      word = $urandom;
      bits = write_bits(addr, word);
      if (corrupt && n == 3) begin
        bits[20] = ~bits[20];
      end
      spi_frame(bits, 56, 1'b0);
      check(host_miso == 64'd0, "spi_miso high in a write frame");
      spi_gap();
      expect_write(addr, word);
    end

    // reads
    $display("spi_slave_tb: reads");
    for (int n = 0; n < 24; n++) begin
      addr = (n < 2) ? {16{n[0]}} : 16'($urandom);
      spi_read(addr, data);
      check(data == answer_word(addr), $sformatf("read %h gave %h", addr, data));
      settle();
      check(seen == 1 && last_write == 1'b0 && last_addr == addr, $sformatf("read %h request", addr));
    end

    // commands other than read and write
    $display("spi_slave_tb: other commands");
    for (int c = 0; c < 256; c++) begin
      if (c == 2 || c == 3) begin
        continue;
      end
      spi_frame({8'(c), 16'h0005, 40'hFF_FFFF_FFFF}, 64, 1'b0);
      check(host_miso == 64'd0, $sformatf("command %h drove spi_miso", c));
      spi_gap();
    end
    expect_none("other commands");

    // writes cut short at every bit
    $display("spi_slave_tb: writes cut short");
    for (int edges = 0; edges < 56; edges++) begin
      spi_frame(write_bits(16'h000A, 32'h5A5A_0000 | edges), edges, 1'b0);
      spi_gap();
    end
    for (int edges = 1; edges < 56; edges++) begin
      spi_frame(write_bits(16'h000A, 32'hA5A5_0000 | edges), edges, 1'b1);
      spi_gap();
    end
    expect_none("writes cut short");

    // chip select right after the last edge
    $display("spi_slave_tb: chip select right after the last edge");
    spi_frame(write_bits(16'h0BEE, 32'hCAFE_F00D), 56, 1'b1);
    spi_gap();
    expect_write(16'h0BEE, 32'hCAFE_F00D);

    // reads cut short
    $display("spi_slave_tb: reads cut short");
    for (int edges = 0; edges < 24; edges++) begin
      spi_frame(read_bits(16'h1234), edges, edges[0]);
      spi_gap();
    end
    expect_none("reads cut before bit 23");
    for (int edges = 24; edges <= 64; edges++) begin
      addr = 16'h4000 + 16'(edges);
      spi_frame(read_bits(addr), edges, edges[0]);
      for (int i = 0; i < edges; i++) begin
        check(host_miso[63 - i] == ((i >= 32) ? answer_word(addr)[63 - i] : 1'b0),
              $sformatf("read cut at %0d edges, bit %0d", edges, i));
      end
      spi_gap();
      settle();
      check(seen == 1 && last_addr == addr, $sformatf("read cut at %0d edges: %0d requests", edges, seen));
    end

    // longer frames issue one request
    $display("spi_slave_tb: frames longer than 64 bits");
    spi_frame(write_bits(16'h0077, 32'h0102_0304), 72, 1'b0);
    spi_gap();
    expect_write(16'h0077, 32'h0102_0304);
    spi_frame(read_bits(16'h0078), 80, 1'b0);
    check(host_miso[31:0] == answer_word(16'h0078), "long read data");
    spi_gap();
    settle();
    check(seen == 1, "long read: one request");
    host_repeat = 1'b1;
    spi_frame(write_bits(16'h0079, 32'h0506_0708), 200, 1'b0);
    spi_gap();
    expect_write(16'h0079, 32'h0506_0708);
    spi_frame(read_bits(16'h007A), 200, 1'b0);
    check(host_miso[31:0] == answer_word(16'h007A), "read of 200 bits");
    spi_gap();
    settle();
    check(seen == 1, $sformatf("read of 200 bits: %0d requests", seen));
    host_repeat = 1'b0;

    // an answer that comes too late reads as zero
    $display("spi_slave_tb: late answer");
    answer_delay = 100;
    spi_read(16'h0321, data);
    check(data == 32'd0, $sformatf("late answer read %h", data));
    #2us;
    answer_delay = 4;
    spi_read(16'h0322, data);
    check(data == answer_word(16'h0322), $sformatf("read after a late answer gave %h", data));
    settle();
    check(seen == 2, "late answer: two requests");
    answer_delay = 36;
    spi_read(16'h0323, data);
    check(data == answer_word(16'h0323), $sformatf("answer at 40 cycles gave %h", data));
    settle();

    // reset in the middle of a frame, then a frame right after release
    $display("spi_slave_tb: reset mid-frame and frames right after release");
    fork
      spi_frame(write_bits(16'h0066, 32'h1111_2222), 56, 1'b0);
      begin
        #2000ns;
        rst_n = 1'b0;
      end
    join
    spi_gap();
    #100ns;
    rst_n = 1'b1;
    #1ns;
    spi_frame(write_bits(16'h0067, 32'h3333_4444), 56, 1'b0);
    spi_gap();
    expect_write(16'h0067, 32'h3333_4444);
    rst_n = 1'b0;
    spi_cs_n = 1'b0;
    #200ns;
    rst_n = 1'b1;
    spi_frame(read_bits(16'h0068), 64, 1'b0);
    check(host_miso[31:0] == answer_word(16'h0068), "read with chip select low through reset release");
    spi_gap();
    settle();
    check(seen == 1, "frame through reset release: one request");

    // test mode: the frame logic runs on the core clock with chip select high
    $display("spi_slave_tb: test mode");
    rst_n = 1'b0;
    test_mode = 1'b1;
    bits = write_bits(16'h0ACE, 32'h7654_3210);
    @(negedge clk_core);
    rst_n = 1'b1;
    for (int i = 0; i < 56; i++) begin
      spi_mosi = bits[63 - i];
      @(negedge clk_core);
    end
    spi_mosi = 1'b0;
    expect_write(16'h0ACE, 32'h7654_3210);
    rst_n = 1'b0;
    #20ns;
    test_mode = 1'b0;
    rst_n = 1'b1;
    #100ns;
    requests = 0;
    spi_write(16'h0ACF, 32'h0F0F_0F0F);
    expect_write(16'h0ACF, 32'h0F0F_0F0F);

    errors += host_errors;
    if (errors == 0) begin
      $display("spi_slave_tb: PASS");
    end else begin
      $display("spi_slave_tb: FAIL, %0d errors", errors);
    end
    $finish;
  end

  // watchdog
  initial begin
    #20ms;
    $display("spi_slave_tb: FAIL, watchdog");
    $finish;
  end

endmodule
