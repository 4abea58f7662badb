# The enable of the interpolator's resampler gate behind eight delay cells
# expect: FAIL
foreach index {0 1 2 3 4 5 6 7} {
  insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins [get_pins {u_core.u_interpolator.u_f_gate.u_gate/GATE}] \
    -buffer_name late_enable_$index -net_name late_enable_$index
}
estimate_parasitics -placement
