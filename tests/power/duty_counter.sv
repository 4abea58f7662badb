// Enable duty counter
module duty_counter #(
  parameter string NAME  = "group",
  parameter string KIND  = "hold",
  parameter string CLOCK = "clk_core",
  parameter int    WIDTH = 1
) (
  input logic             clk,
  input logic             enable,
  input logic [WIDTH-1:0] value
);

  longint unsigned cycles;
  longint unsigned enabled;
  longint unsigned changed;
  longint unsigned missed;
  logic [WIDTH-1:0] last_value;
  logic             last_enable;
  bit               primed;

  // A change seen at this edge was made by the edge before, so it is held
  // against the enable sampled there.
  always @(posedge clk) begin
    if (primed && value !== last_value) begin
      changed++;
      if (last_enable !== 1'b1) begin
        missed++;
      end
    end
    cycles++;
    if (enable === 1'b1) begin
      enabled++;
    end
    last_value = value;
    last_enable = enable;
    primed = 1'b1;
  end

  final begin
    $display("DUTY %s %s %s %0d %0d %0d %0d %0d", NAME, KIND, CLOCK, WIDTH, cycles, enabled, changed, missed);
  end

endmodule
