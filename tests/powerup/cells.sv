// Kit cells that the RTL instantiates, for Verilator, which refuses the
// pad models' inout pins and the cells' primitives. Functions as in the
// kit's models, without delays.
`timescale 1ns/1ps
module sg13g2_IOPadIn (output wire p2c, input wire pad);
  assign p2c = pad;
endmodule
module sg13g2_IOPadOut30mA (output wire pad, input wire c2p);
  assign pad = c2p;
endmodule
module sg13g2_IOPadVdd ();
endmodule
module sg13g2_IOPadVss ();
endmodule
module sg13g2_IOPadIOVdd ();
endmodule
module sg13g2_IOPadIOVss ();
endmodule
module sg13g2_buf_2 (output wire X, input wire A);
  assign X = A;
endmodule
module sg13g2_buf_4 (output wire X, input wire A);
  assign X = A;
endmodule
module sg13g2_dlygate4sd1_1 (output wire X, input wire A);
  assign X = A;
endmodule
module sg13g2_dlygate4sd2_1 (output wire X, input wire A);
  assign X = A;
endmodule
module sg13g2_mux2_2 (output wire X, input wire A0, input wire A1, input wire S);
  assign X = S ? A1 : A0;
endmodule
// latch open while CLK is low
module sg13g2_slgcp_1 (output wire GCLK, input wire CLK, input wire GATE, input wire SCE);
  logic enable;
  always_latch if (!CLK) enable = GATE | SCE;
  assign GCLK = CLK & enable;
endmodule
module sg13g2_tiehi (output wire L_HI);
  assign L_HI = 1'b1;
endmodule
module sg13g2_tielo (output wire L_LO);
  assign L_LO = 1'b0;
endmodule
