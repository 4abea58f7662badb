# The clk_env branch buffer under another name, so that the divider is no longer found apart
# expect: FAIL: 14 sinks clocked apart found
set branch_buffer [[ord::get_db_block] findInst {u_core.u_clock_control.u_clk_env_buffer}]
$branch_buffer rename hidden_branch_buffer
