// Output delay testbench
`timescale 1ns/1ps
module output_delay_tb;

  logic [13:0] d = '0;
  logic [13:0] q;

  output_delay #(.WIDTH(14)) dut (
    .d (d),
    .q (q)
  );

  int errors = 0;

  initial begin
    $display("output_delay_tb: walking ones and random words");
    for (int index = 0; index < 14; index++) begin
      d = 14'd1 << index;
      #1;
      if (q !== d) begin
        errors++;
        $display("  error: d %h q %h", d, q);
      end
    end
    repeat (200) begin
      d = 14'($urandom);
      #1;
      if (q !== d) begin
        errors++;
        $display("  error: d %h q %h", d, q);
      end
    end
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
