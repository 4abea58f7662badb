// Macro models with read faults

// The testbench arms a stuck read-data bit through the package sram_faults.
// With none armed the pin carries the kit core's read data unchanged.
module sram_read_fault #(
  parameter int WIDTH  = 32,
  parameter bit PORT_B = 1'b0
) (
  input  wire [WIDTH-1:0] core,
  output wire [WIDTH-1:0] pin
);

  int macro = -1;

  initial begin
    macro = sram_faults::macro_index($sformatf("%m"));
    if (macro < 0)
      sram_faults::strays++;
    else
      sram_faults::ports[macro][PORT_B]++;
  end

  // stick the armed bit when the fault names this macro and port
  logic hit;
  logic [WIDTH-1:0] mask;

  assign hit = (macro >= 0) && (sram_faults::target == macro) && (sram_faults::on_port_b == PORT_B);
  assign mask = hit ? (WIDTH'(1) << sram_faults::bit_index) : '0;
  assign pin = (core & ~mask) | ({WIDTH{sram_faults::stuck_at}} & mask);

endmodule

// single-port macro
module sram_model_1p #(
  parameter int DATA_WIDTH = 32,
  parameter int ADDR_WIDTH = 8
) (
  input  wire                  A_CLK,
  input  wire                  A_MEN,
  input  wire                  A_WEN,
  input  wire                  A_REN,
  input  wire [ADDR_WIDTH-1:0] A_ADDR,
  input  wire [DATA_WIDTH-1:0] A_DIN,
  input  wire                  A_DLY,
  output wire [DATA_WIDTH-1:0] A_DOUT,
  input  wire [DATA_WIDTH-1:0] A_BM,
  input  wire                  A_BIST_CLK,
  input  wire                  A_BIST_EN,
  input  wire                  A_BIST_MEN,
  input  wire                  A_BIST_WEN,
  input  wire                  A_BIST_REN,
  input  wire [ADDR_WIDTH-1:0] A_BIST_ADDR,
  input  wire [DATA_WIDTH-1:0] A_BIST_DIN,
  input  wire [DATA_WIDTH-1:0] A_BIST_BM
);

  wire [DATA_WIDTH-1:0] core_a_dout;

  SRAM_1P_behavioral_bm_bist #(
    .P_DATA_WIDTH (DATA_WIDTH),
    .P_ADDR_WIDTH (ADDR_WIDTH)
  ) i_SRAM_1P_behavioral_bm_bist (
    .A_DOUT (core_a_dout),
    .*
  );

  sram_read_fault #(.WIDTH(DATA_WIDTH), .PORT_B(1'b0)) u_fault_a (.core (core_a_dout), .pin (A_DOUT));

endmodule

// two-port macro
module sram_model_2p #(
  parameter int DATA_WIDTH = 32,
  parameter int ADDR_WIDTH = 9
) (
  input  wire                  A_CLK,
  input  wire                  A_MEN,
  input  wire                  A_WEN,
  input  wire                  A_REN,
  input  wire [ADDR_WIDTH-1:0] A_ADDR,
  input  wire [DATA_WIDTH-1:0] A_DIN,
  input  wire                  A_DLY,
  output wire [DATA_WIDTH-1:0] A_DOUT,
  input  wire [DATA_WIDTH-1:0] A_BM,
  input  wire                  A_BIST_CLK,
  input  wire                  A_BIST_EN,
  input  wire                  A_BIST_MEN,
  input  wire                  A_BIST_WEN,
  input  wire                  A_BIST_REN,
  input  wire [ADDR_WIDTH-1:0] A_BIST_ADDR,
  input  wire [DATA_WIDTH-1:0] A_BIST_DIN,
  input  wire [DATA_WIDTH-1:0] A_BIST_BM,
  input  wire                  B_CLK,
  input  wire                  B_MEN,
  input  wire                  B_WEN,
  input  wire                  B_REN,
  input  wire [ADDR_WIDTH-1:0] B_ADDR,
  input  wire [DATA_WIDTH-1:0] B_DIN,
  input  wire                  B_DLY,
  output wire [DATA_WIDTH-1:0] B_DOUT,
  input  wire [DATA_WIDTH-1:0] B_BM,
  input  wire                  B_BIST_CLK,
  input  wire                  B_BIST_EN,
  input  wire                  B_BIST_MEN,
  input  wire                  B_BIST_WEN,
  input  wire                  B_BIST_REN,
  input  wire [ADDR_WIDTH-1:0] B_BIST_ADDR,
  input  wire [DATA_WIDTH-1:0] B_BIST_DIN,
  input  wire [DATA_WIDTH-1:0] B_BIST_BM
);

  wire [DATA_WIDTH-1:0] core_a_dout;
  wire [DATA_WIDTH-1:0] core_b_dout;

  SRAM_2P_behavioral_bm_bist #(
    .P_DATA_WIDTH (DATA_WIDTH),
    .P_ADDR_WIDTH (ADDR_WIDTH)
  ) i_SRAM_2P_behavioral_bm_bist (
    .A_DOUT (core_a_dout),
    .B_DOUT (core_b_dout),
    .*
  );

  sram_read_fault #(.WIDTH(DATA_WIDTH), .PORT_B(1'b0)) u_fault_a (.core (core_a_dout), .pin (A_DOUT));
  sram_read_fault #(.WIDTH(DATA_WIDTH), .PORT_B(1'b1)) u_fault_b (.core (core_b_dout), .pin (B_DOUT));

endmodule

// the five macros of the design
module RM_IHPSG13_1P_256x16_c2_bm_bist (
  input  wire        A_CLK,
  input  wire        A_MEN,
  input  wire        A_WEN,
  input  wire        A_REN,
  input  wire [7:0]  A_ADDR,
  input  wire [15:0] A_DIN,
  input  wire        A_DLY,
  output wire [15:0] A_DOUT,
  input  wire [15:0] A_BM,
  input  wire        A_BIST_CLK,
  input  wire        A_BIST_EN,
  input  wire        A_BIST_MEN,
  input  wire        A_BIST_WEN,
  input  wire        A_BIST_REN,
  input  wire [7:0]  A_BIST_ADDR,
  input  wire [15:0] A_BIST_DIN,
  input  wire [15:0] A_BIST_BM
);

  sram_model_1p #(.DATA_WIDTH(16), .ADDR_WIDTH(8)) u_model (.*);

endmodule

module RM_IHPSG13_1P_256x32_c2_bm_bist (
  input  wire        A_CLK,
  input  wire        A_MEN,
  input  wire        A_WEN,
  input  wire        A_REN,
  input  wire [7:0]  A_ADDR,
  input  wire [31:0] A_DIN,
  input  wire        A_DLY,
  output wire [31:0] A_DOUT,
  input  wire [31:0] A_BM,
  input  wire        A_BIST_CLK,
  input  wire        A_BIST_EN,
  input  wire        A_BIST_MEN,
  input  wire        A_BIST_WEN,
  input  wire        A_BIST_REN,
  input  wire [7:0]  A_BIST_ADDR,
  input  wire [31:0] A_BIST_DIN,
  input  wire [31:0] A_BIST_BM
);

  sram_model_1p #(.DATA_WIDTH(32), .ADDR_WIDTH(8)) u_model (.*);

endmodule

module RM_IHPSG13_1P_512x64_c2_bm_bist (
  input  wire        A_CLK,
  input  wire        A_MEN,
  input  wire        A_WEN,
  input  wire        A_REN,
  input  wire [8:0]  A_ADDR,
  input  wire [63:0] A_DIN,
  input  wire        A_DLY,
  output wire [63:0] A_DOUT,
  input  wire [63:0] A_BM,
  input  wire        A_BIST_CLK,
  input  wire        A_BIST_EN,
  input  wire        A_BIST_MEN,
  input  wire        A_BIST_WEN,
  input  wire        A_BIST_REN,
  input  wire [8:0]  A_BIST_ADDR,
  input  wire [63:0] A_BIST_DIN,
  input  wire [63:0] A_BIST_BM
);

  sram_model_1p #(.DATA_WIDTH(64), .ADDR_WIDTH(9)) u_model (.*);

endmodule

module RM_IHPSG13_2P_512x32_c2_bm_bist (
  input  wire        A_CLK,
  input  wire        A_MEN,
  input  wire        A_WEN,
  input  wire        A_REN,
  input  wire [8:0]  A_ADDR,
  input  wire [31:0] A_DIN,
  input  wire        A_DLY,
  output wire [31:0] A_DOUT,
  input  wire [31:0] A_BM,
  input  wire        A_BIST_CLK,
  input  wire        A_BIST_EN,
  input  wire        A_BIST_MEN,
  input  wire        A_BIST_WEN,
  input  wire        A_BIST_REN,
  input  wire [8:0]  A_BIST_ADDR,
  input  wire [31:0] A_BIST_DIN,
  input  wire [31:0] A_BIST_BM,
  input  wire        B_CLK,
  input  wire        B_MEN,
  input  wire        B_WEN,
  input  wire        B_REN,
  input  wire [8:0]  B_ADDR,
  input  wire [31:0] B_DIN,
  input  wire        B_DLY,
  output wire [31:0] B_DOUT,
  input  wire [31:0] B_BM,
  input  wire        B_BIST_CLK,
  input  wire        B_BIST_EN,
  input  wire        B_BIST_MEN,
  input  wire        B_BIST_WEN,
  input  wire        B_BIST_REN,
  input  wire [8:0]  B_BIST_ADDR,
  input  wire [31:0] B_BIST_DIN,
  input  wire [31:0] B_BIST_BM
);

  sram_model_2p #(.DATA_WIDTH(32), .ADDR_WIDTH(9)) u_model (.*);

endmodule

module RM_IHPSG13_2P_1024x32_c2_bm_bist (
  input  wire        A_CLK,
  input  wire        A_MEN,
  input  wire        A_WEN,
  input  wire        A_REN,
  input  wire [9:0]  A_ADDR,
  input  wire [31:0] A_DIN,
  input  wire        A_DLY,
  output wire [31:0] A_DOUT,
  input  wire [31:0] A_BM,
  input  wire        A_BIST_CLK,
  input  wire        A_BIST_EN,
  input  wire        A_BIST_MEN,
  input  wire        A_BIST_WEN,
  input  wire        A_BIST_REN,
  input  wire [9:0]  A_BIST_ADDR,
  input  wire [31:0] A_BIST_DIN,
  input  wire [31:0] A_BIST_BM,
  input  wire        B_CLK,
  input  wire        B_MEN,
  input  wire        B_WEN,
  input  wire        B_REN,
  input  wire [9:0]  B_ADDR,
  input  wire [31:0] B_DIN,
  input  wire        B_DLY,
  output wire [31:0] B_DOUT,
  input  wire [31:0] B_BM,
  input  wire        B_BIST_CLK,
  input  wire        B_BIST_EN,
  input  wire        B_BIST_MEN,
  input  wire        B_BIST_WEN,
  input  wire        B_BIST_REN,
  input  wire [9:0]  B_BIST_ADDR,
  input  wire [31:0] B_BIST_DIN,
  input  wire [31:0] B_BIST_BM
);

  sram_model_2p #(.DATA_WIDTH(32), .ADDR_WIDTH(10)) u_model (.*);

endmodule
