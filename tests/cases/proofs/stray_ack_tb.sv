// Window acknowledge against the proof rules
`timescale 1ns/1ps

module stray_ack_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        req_toggle = 1'b0;
  logic [15:0] req_addr = 16'h1005;
  logic        ack_toggle;
  logic [31:0] rsp_rdata;
  logic        tbl_req;
  logic        tbl_write;
  logic [9:0]  tbl_addr;
  logic [31:0] tbl_wdata;
  logic        tbl_ack = 1'b0;
  logic        bin_req;
  logic [9:0]  bin_addr;
  logic        cap_req;
  logic [10:0] cap_addr;
  bit          stray;

  always #5 clk = ~clk;

  reg_file dut (
    .clk         (clk),
    .test_enable (1'b0),
    .rst_n       (rst_n),
    .req_toggle  (req_toggle),
    .req_write   (1'b0),
    .req_addr    (req_addr),
    .req_wdata   (32'd0),
    .ack_toggle  (ack_toggle),
    .rsp_rdata   (rsp_rdata),
    .tbl_req     (tbl_req),
    .tbl_write   (tbl_write),
    .tbl_addr    (tbl_addr),
    .tbl_wdata   (tbl_wdata),
    .tbl_ack     (tbl_ack),
    .tbl_rdata   (32'hCAFE0001),
    .bin_req     (bin_req),
    .bin_addr    (bin_addr),
    .bin_ack     (1'b0),
    .bin_rdata   (32'd0),
    .cap_req     (cap_req),
    .cap_addr    (cap_addr),
    .cap_ack     (1'b0),
    .cap_rdata   (32'd0),
    .bist_active (1'b0)
  );

  initial begin
    stray = $test$plusargs("stray");

    // assert the reset at 1 ns, as the chip testbench does, so that the
    // flops behind stopped clock gates see its edge
    #1ns;
    rst_n <= 1'b0;
    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    repeat (2) @(posedge clk);

    // read the shadow table and acknowledge while the request is high
    req_toggle <= 1'b1;
    wait (tbl_req);
    @(posedge clk);
    tbl_ack <= 1'b1;
    @(posedge clk);
    tbl_ack <= 1'b0;
    repeat (3) @(posedge clk);
    $display("stray ack: read answered with %h", rsp_rdata);

    // acknowledge once more with no request
    if (stray) begin
      $display("stray ack: table acknowledge with no request");
      tbl_ack <= 1'b1;
      @(posedge clk);
      tbl_ack <= 1'b0;
    end
    repeat (3) @(posedge clk);
    $display("stray ack: done");
    $finish;
  end

endmodule
