// Macro port monitor for BIST
`timescale 1ns/1ps
module bist_port_monitor (
  input  logic clk,
  input  logic armed,
  input  logic clear,
  input  logic bist_en,
  input  logic men,
  input  logic bist_men,
  input  logic bist_wen,
  input  logic bist_ren,
  output int   violations,
  output int   reads,
  output int   writes
);

  logic previous_en = 1'b0;
  logic previous_men = 1'b0;
  logic previous_bist_men = 1'b0;

  initial begin
    violations = 0;
    reads = 0;
    writes = 0;
  end

  // No access at the edges either side of a BIST_EN change, then count the
  // march. The pins are sampled at the falling edge before the rising edge
  // that the macro uses.
  always @(negedge clk) begin
    if (armed && bist_en != previous_en) begin
      if (previous_men || previous_bist_men || men || bist_men) begin
        violations++;
        $display("  error at %0.1f ns: %m access next to a BIST_EN change", $realtime);
      end
    end
    if (clear) begin
      reads = 0;
      writes = 0;
    end else if (bist_en && bist_men) begin
      if (bist_wen) begin
        writes++;
      end else if (bist_ren) begin
        reads++;
      end
    end
    previous_en = bist_en;
    previous_men = men;
    previous_bist_men = bist_men;
  end

endmodule
