# Hold repair, functional mode at the fast corner

set hold_from droute
set hold_mode func
set hold_corner fast
source flow/hold.tcl
