# One register of the core clock behind three delay cells, as a misbuilt leaf would clock it
# expect: clk_core .*FAIL: skew over the limit
set pin {u_core.u_rf_synth.nco[31]$_DFF_PN0_/CLK}
foreach index {0 1 2} {
  insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins [get_pins $pin] \
    -buffer_name late_leaf_$index -net_name late_leaf_$index
}
estimate_parasitics -placement
