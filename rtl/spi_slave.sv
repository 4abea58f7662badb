// SPI slave
module spi_slave (
  input  logic        clk_spi,
  input  logic        test_enable,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  output logic        req_toggle,
  output logic        req_write,
  output logic [15:0] req_addr,
  output logic [31:0] req_wdata,
  input  logic        ack_toggle,
  input  logic [31:0] rsp_rdata
);

  localparam logic [7:0] CMD_WRITE = 8'h02;
  localparam logic [7:0] CMD_READ  = 8'h03;

  logic        frame_rst_n;
  logic [6:0]  bit_count;
  logic [31:0] shift;
  logic [31:0] shift_in;
  logic        is_write;
  logic        is_read;
  logic        at_command;
  logic        at_address;
  logic        at_turnaround;
  logic        at_write_data;
  logic        issue_read;
  logic        issue_write;
  logic        ack_sync;
  logic        answered;
  logic        sending;
  logic        request_enable;
  logic        request_clk;

  // Hold the frame logic in reset while chip select is high. In test mode
  // only the reset pin may reset it, so that scan controls these flops.
  assign frame_rst_n = rst_n & (test_mode | ~spi_cs_n);

  // count frame bits, stop at 64
  always_ff @(posedge clk_spi or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      bit_count <= '0;
    end else if (!bit_count[6]) begin
      bit_count <= bit_count + 7'd1;
    end
  end

  assign at_command    = (bit_count == 7'd7);
  assign at_address    = (bit_count == 7'd23);
  assign at_turnaround = (bit_count == 7'd31);
  assign at_write_data = (bit_count == 7'd55);

  // decode the command
  assign shift_in = {shift[30:0], spi_mosi};

  always_ff @(posedge clk_spi or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      is_write <= 1'b0;
      is_read  <= 1'b0;
    end else if (at_command) begin
      is_write <= (shift_in[7:0] == CMD_WRITE);
      is_read  <= (shift_in[7:0] == CMD_READ);
    end
  end

  // synchronize the answer
  sync_2ff u_ack_sync (
    .clk   (clk_spi),
    .rst_n (rst_n),
    .d     (ack_toggle),
    .q     (ack_sync)
  );

  assign answered = (ack_sync == req_toggle);

  // shift in, load read data after the turnaround
  always_ff @(posedge clk_spi or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      shift <= '0;
    end else if (is_read && at_turnaround) begin
      shift <= answered ? rsp_rdata : '0;
    end else begin
      shift <= shift_in;
    end
  end

  // drive read data on frame bits 32 to 63 only, the counter stops at 64
  assign sending  = is_read & bit_count[5];
  assign spi_miso = sending & shift[31];

  // hold the request words
  assign issue_read  = is_read & at_address;
  assign issue_write = is_write & at_write_data;

  assign request_enable = (at_address & (is_read | is_write)) | issue_write;

  clock_gate u_request_gate (
    .clk         (clk_spi),
    .enable      (request_enable),
    .test_enable (test_enable),
    .gclk        (request_clk)
  );

  always_ff @(posedge request_clk or negedge rst_n) begin
    if (!rst_n) begin
      req_addr  <= '0;
      req_write <= 1'b0;
    end else if (at_address && (is_read || is_write)) begin
      req_addr  <= shift_in[15:0];
      req_write <= is_write;
    end
  end

  always_ff @(posedge request_clk or negedge rst_n) begin
    if (!rst_n) begin
      req_wdata <= '0;
    end else if (issue_write) begin
      req_wdata <= shift_in;
    end
  end

  // issue the request
  always_ff @(posedge request_clk or negedge rst_n) begin
    if (!rst_n) begin
      req_toggle <= 1'b0;
    end else if (issue_read || issue_write) begin
      req_toggle <= ~req_toggle;
    end
  end

endmodule
