// Behavioural SRAM port
module sram_port_model #(
  parameter int WORDS = 512,
  parameter int WIDTH = 32
) (
  input  logic                     clk,
  input  logic                     men,
  input  logic                     wen,
  input  logic                     ren,
  input  logic [$clog2(WORDS)-1:0] addr,
  input  logic [WIDTH-1:0]         din,
  output logic [WIDTH-1:0]         dout
);

  logic [WIDTH-1:0] memory [WORDS];
  int unsigned      reads;
  int unsigned      writes;

  // start with random contents, as the macros do
  initial begin
    for (int i = 0; i < WORDS; i++) begin
      memory[i] = WIDTH'({$urandom, $urandom});
    end
    dout   = WIDTH'($urandom);
    reads  = 0;
    writes = 0;
  end

  // read data appears after the edge and holds until the next read
  always_ff @(posedge clk) begin
    if (men && wen) begin
      memory[addr] <= din;
      writes       <= writes + 1;
    end
    if (men && ren) begin
      dout  <= memory[addr];
      reads <= reads + 1;
    end
  end

endmodule
