// Random traffic on one memory port
`timescale 1ns/1ps
module memory_port_driver #(
  parameter int ADDR_WIDTH = 9,
  parameter int DATA_WIDTH = 32,
  parameter int PARITY     = 0
) (
  input  logic                  clk,
  input  logic                  stop,
  input  logic                  forget,
  output logic                  men,
  output logic                  wen,
  output logic                  ren,
  output logic [ADDR_WIDTH-1:0] addr,
  output logic [DATA_WIDTH-1:0] din,
  input  logic [DATA_WIDTH-1:0] dout,
  input  logic                  macro_men,
  output int                    errors,
  output int                    checked,
  output int                    resumed
);

  localparam int WORDS = 2 ** ADDR_WIDTH;

  logic                  issue = 1'b0;
  logic [DATA_WIDTH-1:0] shadow [WORDS];
  logic                  known [WORDS];
  logic                  pending = 1'b0;
  logic                  pending_known = 1'b0;
  logic [DATA_WIDTH-1:0] expected;
  logic                  stopped = 1'b1;

  initial begin
    errors = 0;
    checked = 0;
    resumed = 0;
    wen = 1'b0;
    ren = 1'b0;
    addr = '0;
    din = '0;
    for (int word = 0; word < WORDS; word++) begin
      known[word] = 1'b0;
    end
  end

  assign men = issue & ~stop;

  function automatic logic [DATA_WIDTH-1:0] random_word();
    logic [63:0] wide;
    wide = {$urandom, $urandom};
    return wide[DATA_WIDTH-1:0];
  endfunction

  // Sample at the falling edge, where the request is stable for the next
  // rising edge and dout holds the read of the last one.
  always @(negedge clk) begin
    if (pending && pending_known) begin
      checked++;
      if (dout !== expected) begin
        errors++;
        $display("  error at %0.1f ns: %m read %h, expected %h", $realtime, dout, expected);
      end
    end
    pending = 1'b0;

    // the access made at the next rising edge
    if (men) begin
      if (!macro_men) begin
        errors++;
        $display("  error at %0.1f ns: %m access dropped at the macro", $realtime);
      end else begin
        if (wen) begin
          shadow[addr] = din;
          known[addr] = 1'b1;
        end
        if (ren) begin
          pending = 1'b1;
          pending_known = wen | known[addr];
          expected = wen ? din : shadow[addr];
        end
        if (stopped) begin
          resumed++;
        end
      end
    end
    if (forget) begin
      for (int word = 0; word < WORDS; word++) begin
        known[word] = 1'b0;
      end
    end
    stopped = stop;
  end

  // next request: a write-through as soon as traffic may resume
  always @(posedge clk) begin
    #1;
    if (stop || stopped) begin
      issue = 1'b1;
      wen = 1'b1;
      ren = 1'b1;
    end else begin
      issue = ($urandom_range(9) < 7);
      wen = $urandom_range(1) == 1;
      ren = $urandom_range(1) == 1;
    end
    addr = ADDR_WIDTH'(($urandom & ~1) | PARITY);
    din = random_word();
  end

endmodule
