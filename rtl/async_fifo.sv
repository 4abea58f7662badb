// Clock-crossing FIFO
module async_fifo #(
  parameter int WIDTH = 32,
  parameter int DEPTH_LOG2 = 4
) (
  input  logic                  test_enable,

  input  logic                  wr_clk,
  input  logic                  wr_rst_n,
  input  logic                  wr_en,
  input  logic [WIDTH-1:0]      wr_data,
  output logic                  wr_full,

  input  logic                  rd_clk,
  input  logic                  rd_rst_n,
  input  logic                  rd_en,
  output logic [WIDTH-1:0]      rd_data,
  output logic                  rd_empty,
  output logic [DEPTH_LOG2:0]   rd_fill
);

  localparam int DEPTH = 1 << DEPTH_LOG2;
  localparam int PW = DEPTH_LOG2 + 1;

  logic [WIDTH-1:0] storage [DEPTH];

  // write side
  logic [PW-1:0] wr_bin;
  logic [PW-1:0] wr_gray;
  logic [PW-1:0] wr_bin_next;
  logic [PW-1:0] rd_gray_seen;
  logic          push;

  assign wr_full = wr_gray == {~rd_gray_seen[PW-1:PW-2], rd_gray_seen[PW-3:0]};
  assign push = wr_en && !wr_full;
  assign wr_bin_next = wr_bin + PW'(1);

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_bin <= '0;
      wr_gray <= '0;
    end else if (push) begin
      wr_bin <= wr_bin_next;
      wr_gray <= wr_bin_next ^ (wr_bin_next >> 1);
    end
  end

  // storage words clocked only when written, to avoid a hold mux on every bit
  for (genvar w = 0; w < DEPTH; w++) begin : g_word
    logic word_enable;
    logic word_clk;

    assign word_enable = push && wr_bin[DEPTH_LOG2-1:0] == DEPTH_LOG2'(w);

    clock_gate u_gate (
      .clk         (wr_clk),
      .enable      (word_enable),
      .test_enable (test_enable),
      .gclk        (word_clk)
    );

    logic [WIDTH-1:0] word_q;

    always_ff @(posedge word_clk) begin
      word_q <= wr_data;
    end

    assign storage[w] = word_q;
  end

  // read side
  logic [PW-1:0] rd_bin;
  logic [PW-1:0] rd_gray;
  logic [PW-1:0] rd_bin_next;
  logic [PW-1:0] wr_gray_seen;
  logic [PW-1:0] wr_bin_seen;
  logic          pop;
  logic          read_clk;

  assign rd_empty = rd_gray == wr_gray_seen;
  assign pop = rd_en && !rd_empty;
  assign rd_bin_next = rd_bin + PW'(1);
  assign rd_data = storage[rd_bin[DEPTH_LOG2-1:0]];

  // move the read pointer on a pop
  clock_gate u_read_gate (
    .clk         (rd_clk),
    .enable      (pop),
    .test_enable (test_enable),
    .gclk        (read_clk)
  );

  always_ff @(posedge read_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_bin <= '0;
      rd_gray <= '0;
    end else begin
      rd_bin <= rd_bin_next;
      rd_gray <= rd_bin_next ^ (rd_bin_next >> 1);
    end
  end

  // fill as the read side sees it
  always_comb begin
    for (int k = 0; k < PW; k++) begin
      wr_bin_seen[k] = ^(wr_gray_seen >> k);
    end
  end

  assign rd_fill = wr_bin_seen - rd_bin;

  // pointer crossings
  sync_2ff #(.WIDTH(PW)) u_rd_to_wr (
    .clk   (wr_clk),
    .rst_n (wr_rst_n),
    .d     (rd_gray),
    .q     (rd_gray_seen)
  );

  sync_2ff #(.WIDTH(PW)) u_wr_to_rd (
    .clk   (rd_clk),
    .rst_n (rd_rst_n),
    .d     (wr_gray),
    .q     (wr_gray_seen)
  );

endmodule
