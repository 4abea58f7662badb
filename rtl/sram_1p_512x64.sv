// Single-port 512x64 SRAM
module sram_1p_512x64 (
  input  logic        clk,
  input  logic        test_enable,
  input  logic        rst_n,

  input  logic        a_men,
  input  logic        a_wen,
  input  logic        a_ren,
  input  logic [8:0]  a_addr,
  input  logic [63:0] a_din,
  output logic [63:0] a_dout,

  input  logic        mb_mode,
  input  logic        mb_port_b,
  input  logic        mb_op_valid,
  input  logic        mb_op_write,
  input  logic [9:0]  mb_addr,
  input  logic        mb_data,
  output logic        mb_fail
);

  logic        men;
  logic        bist_en;
  logic        bist_men;
  logic        bist_wen;
  logic        bist_ren;
  logic [8:0]  bist_addr;
  logic [63:0] bist_din;

  mbist_collar #(.ADDR_WIDTH(9), .DATA_WIDTH(64), .PORTS(1)) u_collar (
    .clk         (clk),
    .test_enable (test_enable),
    .rst_n       (rst_n),
    .mb_mode     (mb_mode),
    .mb_port_b   (mb_port_b),
    .mb_op_valid (mb_op_valid),
    .mb_op_write (mb_op_write),
    .mb_addr     (mb_addr),
    .mb_data     (mb_data),
    .mb_fail     (mb_fail),
    .men_in      (a_men),
    .men_out     (men),
    .dout        (a_dout),
    .bist_en     (bist_en),
    .bist_men    (bist_men),
    .bist_wen    (bist_wen),
    .bist_ren    (bist_ren),
    .bist_addr   (bist_addr),
    .bist_din    (bist_din)
  );

  RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (men),
    .A_WEN       (a_wen),
    .A_REN       (a_ren),
    .A_ADDR      (a_addr),
    .A_DIN       (a_din),
    .A_DLY       (1'b1),
    .A_DOUT      (a_dout),
    .A_BM        ('1),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_en),
    .A_BIST_MEN  (bist_men),
    .A_BIST_WEN  (bist_wen),
    .A_BIST_REN  (bist_ren),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  (bist_din),
    .A_BIST_BM   ('1)
  );

endmodule
