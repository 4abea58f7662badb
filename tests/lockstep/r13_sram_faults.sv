// Macro port counts of the release 1.3 copy
package r13_sram_faults;
  int ports [7][2] = '{default: '{default: 0}};
  int strays = 0;
endpackage
