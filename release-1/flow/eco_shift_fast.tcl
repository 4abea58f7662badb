# Hold repair, scan shift at the fast corner

set hold_from eco
set hold_mode shift
set hold_corner fast
source flow/hold.tcl
