# Hold repair, scan shift at the fast corner

set hold_from eco
set hold_mode shift
set hold_corner fast
set hold_extra_pins {u_core.u_output_control.u_pin_sync.meta*/D}
source flow/hold.tcl
