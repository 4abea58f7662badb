// Physical cells for netlist simulation

// bond pad: metal only, no function
module bondpad_70x70 (
  inout wire pad
);
endmodule
