// SPI host, mode 0
`timescale 1ns/1ps
module spi_host (
  output logic sclk,
  output logic cs_n,
  output logic mosi,
  input  logic miso
);

  localparam byte WRITE = 8'h02;
  localparam byte READ  = 8'h03;

  realtime half_period = 50ns;
  realtime cs_gap = 150ns;
  int unsigned frames = 0;
  realtime last_edge = 0;
  realtime request_edge = 0;
  int unsigned miso_errors = 0;

  initial begin
    sclk = 1'b0;
    cs_n = 1'b1;
    mosi = 1'b0;
  end

  // Send bit_count bits, bit 63 first, and return what miso carried at each
  // rising edge. The chip launches miso just after an edge, so the host
  // samples it just before it drives the next one. A cs_rise of 0 or more
  // raises cs_n that long after the last rising edge.
  task automatic frame(input logic [63:0] bits, input int bit_count, output logic [63:0] seen,
                       input realtime cs_rise = -1.0);
    seen = '0;
    cs_n = 1'b0;
    // bits after the 64th are driven high
    for (int k = 0; k < bit_count; k++) begin
      mosi = (k < 64) ? bits[63 - k] : 1'b1;
      #(half_period);
      if (k < 64)
        seen[63 - k] = miso;
      if (k < 32 && miso !== 1'b0)
        miso_errors++;
      sclk = 1'b1;
      last_edge = $realtime;
      if ((bits[63:56] == READ && k == 23) || (bits[63:56] == WRITE && k == 55))
        request_edge = $realtime;
      if (k == bit_count - 1 && cs_rise >= 0.0) begin
        #(cs_rise);
        cs_n = 1'b1;
        #(half_period - cs_rise);
        sclk = 1'b0;
      end else begin
        #(half_period);
        sclk = 1'b0;
      end
    end
    #(half_period);
    cs_n = 1'b1;
    mosi = 1'b0;
    #(cs_gap);
    frames++;
  endtask

  // write a register or memory word
  task automatic write(input logic [15:0] address, input logic [31:0] data);
    logic [63:0] seen;
    frame({WRITE, address, data, 8'h00}, 56, seen);
  endtask

  // read a register or memory word
  task automatic read(input logic [15:0] address, output logic [31:0] data);
    logic [63:0] seen;
    frame({READ, address, 8'h00, 32'h0}, 64, seen);
    data = seen[31:0];
  endtask

  // write frame stopped after bit_count bits
  task automatic write_cut(input logic [15:0] address, input logic [31:0] data, input int bit_count);
    logic [63:0] seen;
    frame({WRITE, address, data, 8'h00}, bit_count, seen);
  endtask

  // write frame whose cs_n rises cs_rise after the last rising edge
  task automatic write_late_cs(input logic [15:0] address, input logic [31:0] data, input realtime cs_rise);
    logic [63:0] seen;
    frame({WRITE, address, data, 8'h00}, 56, seen, cs_rise);
  endtask

  // frame with any command byte, returning the whole miso word
  task automatic command(input logic [7:0] code, input logic [15:0] address, input logic [31:0] data,
                         output logic [63:0] seen);
    frame({code, address, data, 8'h00}, 64, seen);
  endtask

endmodule
