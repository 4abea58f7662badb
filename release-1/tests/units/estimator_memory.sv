// Macro port model for the estimator testbench
module estimator_memory #(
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

  logic [WIDTH-1:0] contents [WORDS];

  // start with random contents, as the macros do
  task automatic scramble();
    for (int i = 0; i < WORDS; i++) begin
      contents[i] = WIDTH'({$urandom, $urandom});
    end
    dout = WIDTH'({$urandom, $urandom});
  endtask

  initial begin
    scramble();
  end

  // read data appears after the edge and holds until the next read
  always @(posedge clk) begin
    if (men && wen) begin
      contents[addr] <= din;
    end
    if (men && ren) begin
      dout <= contents[addr];
    end
  end

endmodule
