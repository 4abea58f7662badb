# Hold repair, scan shift at the slow corner

set hold_from eco_shift_fast
set hold_mode shift
set hold_corner slow
source flow/hold.tcl
