// Memory window responder for the register file testbench
module window_responder #(
  parameter int          ADDR_BITS   = 10,
  parameter logic [31:0] BASE        = 32'd0,
  parameter logic [31:0] STEP        = 32'd1,
  parameter int          WRITE_WORDS = 0,
  parameter int          MAX_WAIT    = 35,
  parameter string       NAME        = "window"
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 req,
  input  logic                 write,
  input  logic [ADDR_BITS-1:0] addr,
  input  logic [31:0]          wdata,
  output logic                 ack,
  output logic [31:0]          rdata,
  output int                   requests,
  output int                   errors
);

  logic [31:0]          memory [0:(1 << ADDR_BITS) - 1];
  logic                 busy;
  logic                 ack_prev;
  int                   wait_cycles;
  logic                 held_write;
  logic [ADDR_BITS-1:0] held_addr;
  logic [31:0]          held_wdata;

  // fill the memory from the model's formula
  initial begin
    requests = 0;
    errors   = 0;
    for (int i = 0; i < (1 << ADDR_BITS); i++) begin
      memory[i] = BASE + STEP * 32'(i);
    end
  end

  // Take a request, wait a random time, then acknowledge for one cycle.
  // Read data is random outside the acknowledge cycle.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ack      <= 1'b0;
      ack_prev <= 1'b0;
      busy     <= 1'b0;
      rdata    <= '0;
    end else begin
      ack      <= 1'b0;
      ack_prev <= ack;
      rdata    <= $urandom;
      if (ack_prev && req) begin
        $display("  error: %s request still high after its acknowledge", NAME);
        errors++;
      end
      if (busy) begin
        if (!req || write != held_write || addr != held_addr || (write && wdata != held_wdata)) begin
          $display("  error: %s request changed before its acknowledge", NAME);
          errors++;
        end
        if (wait_cycles == 0) begin
          ack  <= 1'b1;
          busy <= 1'b0;
          requests++;
          if (held_write) begin
            memory[held_addr] <= held_wdata;
          end else begin
            rdata <= memory[held_addr];
          end
        end else begin
          wait_cycles <= wait_cycles - 1;
        end
      end else if (req && !ack) begin
        busy        <= 1'b1;
        wait_cycles <= $urandom_range(0, MAX_WAIT);
        held_write  <= write;
        held_addr   <= addr;
        held_wdata  <= wdata;
        if (write && int'(addr) >= WRITE_WORDS) begin
          $display("  error: %s write forwarded to %h", NAME, addr);
          errors++;
        end
      end
    end
  end

endmodule
