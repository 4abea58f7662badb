// Two-port 1024x32 memory model for the capture bench
`timescale 1ns/1ps

module capture_sram_model #(
  parameter int BUFFER = 0
) (
  input  logic        clk,
  input  logic        a_men,
  input  logic        a_wen,
  input  logic [9:0]  a_addr,
  input  logic [31:0] a_din,
  input  logic        b_men,
  input  logic        b_ren,
  input  logic [9:0]  b_addr,
  output logic [31:0] b_dout,
  output int          collisions
);

  logic [31:0] words [1024];

  // start from the pattern that the vector generator assumes
  initial begin
    collisions = 0;
    b_dout = '0;
    for (int address = 0; address < 1024; address++) begin
      words[address] = ((32'hC0 + BUFFER) << 24) | (address << 12) | (address ^ 32'h3FF);
    end
  end

  // a read of the word written at the same edge is undefined, as in the macro
  always @(posedge clk) begin
    if (b_men && b_ren) begin
      if (a_men && a_wen && a_addr == b_addr) begin
        b_dout <= 'x;
        collisions <= collisions + 1;
      end else begin
        b_dout <= words[b_addr];
      end
    end
    if (a_men && a_wen) begin
      words[a_addr] <= a_din;
    end
  end

endmodule
