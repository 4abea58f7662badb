# A buffer between the clk_env divider and its clock buffer, so that the divider is no longer found apart
# expect: FAIL: 14 sinks clocked apart found
set pin [get_pins -hierarchical *u_clk_env_buffer/A]
insert_buffer -buffer_cell sg13g2_buf_1 -load_pins $pin -buffer_name hidden_divider -net_name hidden_divider
estimate_parasitics -placement
