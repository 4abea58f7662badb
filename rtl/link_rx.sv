// Baseband link receiver
module link_rx (
  input  logic        clk,
  input  logic        test_enable,
  input  logic        rst_n,
  input  logic        bb_frame,
  input  logic        bb_i,
  input  logic        bb_q,
  output logic        wr_en,
  output logic [31:0] wr_data,
  input  logic        wr_full,
  output logic        overflow
);

  logic [3:0]  count;
  logic [15:0] shift_i;
  logic [15:0] shift_q;
  logic        done;
  logic        shift_clk;

  // count bits of the open word, 0 when none is open
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
      done <= 1'b0;
    end else begin
      done <= !bb_frame && count == 4'd15;
      if (bb_frame) begin
        count <= 4'd1;
      end else if (count != 4'd0) begin
        count <= count + 4'd1;
      end
    end
  end

  // shift in while a word is open
  clock_gate u_shift_gate (
    .clk         (clk),
    .enable      (bb_frame || count != 4'd0),
    .test_enable (test_enable),
    .gclk        (shift_clk)
  );

  always_ff @(posedge shift_clk or negedge rst_n) begin
    if (!rst_n) begin
      shift_i <= '0;
      shift_q <= '0;
    end else begin
      shift_i <= {shift_i[14:0], bb_i};
      shift_q <= {shift_q[14:0], bb_q};
    end
  end

  // offer the word once, or note that it was lost
  assign wr_en = done && !wr_full;
  assign wr_data = {shift_i, shift_q};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overflow <= 1'b0;
    end else if (done && wr_full) begin
      overflow <= 1'b1;
    end
  end

endmodule
