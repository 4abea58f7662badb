# Generic gates of one unit for the hold proofs

set out $::env(HOLD_UNIT_DIR)
set top $::env(HOLD_TOP)

set_thread_count $::env(HOLD_THREADS)
read_liberty $::env(HOLD_LIB)

# Keep every register under its own name, constant and equal ones too, so
# that the checker pairs each of them with its register in the reference.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# read the unit's sources from its file list
set list [open $out/$::env(HOLD_FILES)]
set files [split [string trim [read $list]] "\n"]
close $list

set parameters {}
foreach {name value} $::env(HOLD_PARAMETERS) {
  lappend parameters -parameter $name=$value
}

read_rtl -top $top {*}$parameters {*}$files
link_design $top

# Registers that nothing reads would go all the same, and the checker then
# finds no partner for them.
set_dont_touch [all_registers]

# Stop before mapping: the generic gates keep each register as the text has
# it, where a library without a set flop would store its complement.
synthesize -dump opt=$out/in/$::env(HOLD_NETLIST) -stop_after opt
