// Memory BIST collar
module mbist_collar #(
  parameter int ADDR_WIDTH = 9,
  parameter int DATA_WIDTH = 32,
  parameter int PORTS      = 2
) (
  input  logic                                clk,
  input  logic                                test_enable,
  input  logic                                rst_n,

  input  logic                                mb_mode,
  input  logic                                mb_port_b,
  input  logic                                mb_op_valid,
  input  logic                                mb_op_write,
  input  logic [9:0]                          mb_addr,
  input  logic                                mb_data,
  output logic                                mb_fail,

  input  logic [PORTS-1:0]                    men_in,
  output logic [PORTS-1:0]                    men_out,
  input  logic [PORTS-1:0][DATA_WIDTH-1:0]    dout,

  output logic [PORTS-1:0]                    bist_en,
  output logic [PORTS-1:0]                    bist_men,
  output logic                                bist_wen,
  output logic                                bist_ren,
  output logic [ADDR_WIDTH-1:0]               bist_addr,
  output logic [DATA_WIDTH-1:0]               bist_din
);

  // port under test
  logic [PORTS-1:0] wanted;

  assign wanted[0] = mb_mode & ~mb_port_b;

  if (PORTS == 2) begin : g_port_b
    assign wanted[1] = mb_mode & mb_port_b;
  end

  // Gate the collar outside BIST. After mb_mode falls the gate stays open
  // until the port select has drained and mb_fail is cleared.
  logic [PORTS-1:0] ahead;
  logic [PORTS-1:0] enabled;
  logic [PORTS-1:0] behind;
  logic             read_issued;
  logic             compare_valid;
  logic             collar_clk;

  clock_gate u_collar_gate (
    .clk         (clk),
    .enable      (mb_mode || (|ahead) || (|enabled) || (|behind) || read_issued || compare_valid || mb_fail),
    .test_enable (test_enable),
    .gclk        (collar_clk)
  );

  // follow the port select one, two and three edges late
  always_ff @(posedge collar_clk or negedge rst_n) begin
    if (!rst_n) begin
      ahead   <= '0;
      enabled <= '0;
      behind  <= '0;
    end else begin
      ahead   <= wanted;
      enabled <= ahead;
      behind  <= enabled;
    end
  end

  assign bist_en = enabled;

  // The datasheet forbids any access at the edges either side of a BIST_EN
  // change. Blocking from the edge before the rise to the edge after the
  // fall covers both, since BIST_EN masks the functional port in between.
  assign men_out = men_in & ~(ahead | behind);

  // skip addresses beyond the macro
  logic in_range;

  if (ADDR_WIDTH < 10) begin : g_short
    assign in_range = (mb_addr[9:ADDR_WIDTH] == '0);
  end else begin : g_full
    assign in_range = 1'b1;
  end

  // operation into the macro pins
  logic background;

  always_ff @(posedge collar_clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_men <= '0;
      bist_wen <= 1'b0;
      bist_ren <= 1'b0;
    end else begin
      bist_men <= {PORTS{mb_op_valid & in_range}} & wanted & ahead & enabled;
      bist_wen <= mb_op_write;
      bist_ren <= ~mb_op_write;
    end
  end

  always_ff @(posedge collar_clk) begin
    bist_addr  <= mb_addr[ADDR_WIDTH-1:0];
    background <= mb_data;
  end

  assign bist_din = {DATA_WIDTH{background}};

  // track reads to the compare
  logic read_expect;
  logic compare_expect;

  always_ff @(posedge collar_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_issued   <= 1'b0;
      compare_valid <= 1'b0;
    end else begin
      read_issued   <= (|bist_men) & bist_ren;
      compare_valid <= read_issued;
    end
  end

  always_ff @(posedge collar_clk) begin
    read_expect    <= background;
    compare_expect <= read_expect;
  end

  // register read data at the pins
  logic [DATA_WIDTH-1:0] read_data;

  if (PORTS == 2) begin : g_select
    always_ff @(posedge collar_clk) begin
      read_data <= enabled[1] ? dout[1] : dout[0];
    end
  end else begin : g_single
    always_ff @(posedge collar_clk) begin
      read_data <= dout[0];
    end
  end

  // compare and hold
  logic mismatch;

  assign mismatch = compare_valid & (read_data != {DATA_WIDTH{compare_expect}});

  always_ff @(posedge collar_clk or negedge rst_n) begin
    if (!rst_n) begin
      mb_fail <= 1'b0;
    end else if (!mb_mode) begin
      mb_fail <= 1'b0;
    end else if (mismatch) begin
      mb_fail <= 1'b1;
    end
  end

  // the fail bit and the port select clear once BIST ends
  /* verilator lint_off SYNCASYNCNET */
  mb_fail_clears: assert property (@(posedge clk) disable iff (!rst_n) !mb_mode |=> !mb_fail);
  port_select_drains: assert property (@(posedge clk) disable iff (!rst_n) !$past(mb_mode, 3) |-> behind == '0);
  /* verilator lint_on SYNCASYNCNET */

endmodule
