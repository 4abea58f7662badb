# Hold repair, functional mode at the fast corner

set hold_from eco_skew
set hold_mode func
set hold_corner fast
source flow/hold.tcl
