# Metal-only ECO: settling count, estimator enable, revision metal 2

source flow/setup.tcl

read_libraries
read_db $::env(START_DB)
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
set_wire_values
set db [ord::get_db]
set block [ord::get_db_block]
set tech [$db getTech]
set dbu [$block getDbUnitsPerMicron]
set_false_path -to [get_ports {rfdac_data[*]}]

proc db_name {name} {
  return [string map {\[ \\[ \] \\]} $name]
}

proc find_net {name} {
  set net [[ord::get_db_block] findNet [db_name $name]]
  if {$net eq "NULL"} {
    error "eco: no net $name in the start"
  }
  return $net
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst [db_name $name]]
  if {$inst eq "NULL"} {
    error "eco: no instance $name in the start"
  }
  return $inst
}

proc pin {inst name} {
  set iterm [$inst findITerm $name]
  if {$iterm eq "NULL"} {
    error "eco: [$inst getName] has no pin $name"
  }
  return $iterm
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc readers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend found $iterm
    }
  }
  return $found
}

# The kit's cells drive at most eight input pins.
proc room {net} {
  return [expr {[llength [readers $net]] < 8}]
}

proc master_of {inst} {
  return [[$inst getMaster] getName]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc middle {points} {
  set sum_x 0
  set sum_y 0
  foreach point $points {
    incr sum_x [lindex $point 0]
    incr sum_y [lindex $point 1]
  }
  return [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
}

# Note every cell's place and master, none of which may change.
set start_cells {}
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [master_of $inst]]
}
puts "eco: start holds [dict size $start_cells] cells, fillers included"

# Find the registers by their names without the synthesis suffix.
set registers {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string first {$} $name] > 0} {
    dict set registers [string map {\\ {}} [lindex [split $name {$}] 0]] $inst
  }
}
proc register {name} {
  global registers
  if {![dict exists $registers $name]} {
    error "eco: no register $name in the start"
  }
  return [dict get $registers $name]
}

proc q_net {name} {
  return [[pin [register $name] Q] getNet]
}

# Follow a net back through buffers and inverters to the cell that
# drives it, and count the inverters on the way.
proc source_of {net} {
  set inversions 0
  for {set depth 0} {$depth < 40} {incr depth} {
    set iterm [driver $net]
    if {$iterm eq "NULL"} {
      return [list NULL $inversions]
    }
    set inst [$iterm getInst]
    if {![regexp {^sg13g2_(buf|inv)_} [master_of $inst]]} {
      return [list $inst $inversions]
    }
    if {[string match sg13g2_inv_* [master_of $inst]]} {
      incr inversions
    }
    set net [[pin $inst A] getNet]
  }
  error "eco: [$net getName] passes more than 40 buffers"
}

# The same through a reset synchronizer's bypass multiplexer, whose A0 is
# the synchronizer's output and A1 the reset pin that test mode selects.
proc reset_source {net} {
  lassign [source_of $net] from inversions
  if {$from ne "NULL" && [string match *_reset.u_bypass.u_mux [$from getName]]} {
    lassign [source_of [[pin $from A0] getNet]] from more
    incr inversions $more
  }
  if {$from eq "NULL" || $inversions % 2} {
    error "eco: [$net getName] traces to no reset synchronizer without inversion"
  }
  return $from
}

# The one net that a search found; none or several stop the change.
proc one {found what} {
  if {[llength $found] != 1} {
    error "eco: the start has [llength $found] outputs of $what, not one"
  }
  return [lindex $found 0]
}

# Check that a unit reads a net, as the RTL has it.
proc read_by {net unit} {
  foreach iterm [readers $net] {
    if {[string match $unit.* [[$iterm getInst] getName]]} {
      return
    }
  }
  error "eco: no cell of $unit reads [$net getName]"
}

# Take the nets that the change reads from release 1.3's netlist.
set bist [register u_core.u_mbist_ctrl.active]

# The demodulator and the interpolator read CTRL.run & ~BIST as a NAND2 of
# CTRL.run and the inverted BIST flag: the count's synchronous clear.
set found {}
foreach iterm [readers [q_net u_core.u_reg_file.cfg_run]] {
  set inst [$iterm getInst]
  if {![string match sg13g2_nand2_* [master_of $inst]]} continue
  set other [expr {[[$iterm getMTerm] getName] eq "A" ? "B" : "A"}]
  lassign [source_of [[pin $inst $other] getNet]] from inversions
  if {$from eq $bist && $inversions % 2 == 1} {
    lappend found [[pin $inst Y] getNet]
  }
}
set run_clear [one $found "a NAND2 of CTRL.run and the inverted BIST flag"]
read_by $run_clear u_core.u_feedback_demod
puts "eco: run clear (~cfg_run | bist_active) on [$run_clear getName]"

# CTRL.estimate_en & ~BIST is a NOR2B of the BIST flag and estimate_en.
set found {}
foreach iterm [readers [q_net u_core.u_reg_file.cfg_estimate_en]] {
  set inst [$iterm getInst]
  if {![string match sg13g2_nor2b_* [master_of $inst]] || [[$iterm getMTerm] getName] ne "B_N"} continue
  lassign [source_of [[pin $inst A] getNet]] from inversions
  if {$from eq $bist && $inversions % 2 == 0} {
    lappend found [[pin $inst Y] getNet]
  }
}
set enable_before [one $found "a NOR2B of the BIST flag and CTRL.estimate_en"]

# The RTL reads that net at u_estimator alone, but synthesis put part of
# the estimator's decode of it among the core's own cells (u_core._N_), so
# every reader moves. A reader in another unit stops the change.
set enable_readers [readers $enable_before]
foreach iterm $enable_readers {
  set name [[$iterm getInst] getName]
  if {![string match u_core.u_estimator.* $name] && ![regexp {^u_core\._\d+_$} $name]} {
    error "eco: $name reads the estimator's enable [$enable_before getName] outside u_estimator"
  }
}
read_by $enable_before u_core.u_estimator
puts "eco: estimator enable on [$enable_before getName], [llength $enable_readers] readers"

# Synthesis also folded the enable into ANDs of CTRL.estimate_en, the
# inverted BIST flag and estimator terms, whose estimate_en pins move as
# well: with the new enable in place of estimate_en, each still reads the
# enable and its other terms, since the enable implies ~BIST. Any other
# reader outside the register file and the scan chain stops the change.
set folded {}
foreach iterm [readers [q_net u_core.u_reg_file.cfg_estimate_en]] {
  set inst [$iterm getInst]
  set name [$inst getName]
  if {[[$iterm getMTerm] getName] eq "SCD" || [string match u_core.u_reg_file.* $name]} continue
  set output [$inst findITerm Y]
  if {$output ne "NULL" && [$output getNet] eq $enable_before} continue
  set inverted_bist 0
  foreach input [$inst getITerms] {
    if {$input eq $iterm || [$input isOutputSignal] || [$input getNet] eq "NULL"} continue
    lassign [source_of [$input getNet]] from inversions
    if {$from eq $bist && $inversions % 2 == 1} {
      set inverted_bist 1
    }
  }
  if {![regexp {^sg13g2_and\d_} [master_of $inst]] || !$inverted_bist} {
    error "eco: $name reads CTRL.estimate_en but is no AND with the inverted BIST flag"
  }
  lappend folded $iterm
}
puts "eco: [llength $folded] ANDs of estimate_en and ~bist_active beside it: [lmap iterm $folded {[$iterm getInst] getName}]"

# The demodulator's out_valid is the last stage of its polar converter's
# valid pipe; its inverted copy feeds the reference delay.
set last -1
dict for {name inst} $registers {
  if {[regexp {^u_core\.u_feedback_demod\.u_polar\.valid\[(\d+)\]$} $name -> index] && $index > $last} {
    set last $index
    set valid_flop $inst
  }
}
if {$last < 0} {
  error "eco: no register of the demodulator's valid pipe"
}
set fb_valid [[pin $valid_flop Q] getNet]
read_by $fb_valid u_core.u_estimator
set found {}
foreach iterm [readers $fb_valid] {
  if {[string match sg13g2_inv_* [master_of [$iterm getInst]]]} {
    lappend found [[pin [$iterm getInst] Y] getNet]
  }
}
set fb_valid_n [one $found "an inverter of fb_valid"]
puts "eco: fb_valid from [$valid_flop getName], inverted on [$fb_valid_n getName]"

# env_mute = cfg_mute | tx_mute_sync, inverted by a NOR2 of the two.
set tx_mute_sync [q_net u_core.u_output_control.u_pin_sync.q\[0\]]
set found {}
foreach iterm [readers [q_net u_core.u_reg_file.cfg_mute]] {
  set inst [$iterm getInst]
  if {![string match sg13g2_nor2_* [master_of $inst]]} continue
  set other [expr {[[$iterm getMTerm] getName] eq "A" ? "B" : "A"}]
  if {[[pin $inst $other] getNet] eq $tx_mute_sync} {
    lappend found [[pin $inst Y] getNet]
  }
}
set env_mute_n [one $found "a NOR2 of CTRL.mute and the synchronized tx_mute"]

# hard_mute = fault_held | bist_active | cfg_link_reset, inverted by a
# NOR3 of the three.
set link_reset [register u_core.u_reg_file.cfg_link_reset]
set found {}
foreach iterm [readers [find_net u_core.u_output_control.fault_held]] {
  set inst [$iterm getInst]
  if {![string match sg13g2_nor3_* [master_of $inst]]} continue
  set sources {}
  foreach input {A B C} {
    if {[pin $inst $input] eq $iterm} continue
    lassign [source_of [[pin $inst $input] getNet]] from inversions
    if {$inversions % 2 == 0} {
      lappend sources $from
    }
  }
  if {$bist in $sources && $link_reset in $sources} {
    lappend found [[pin $inst Y] getNet]
  }
}
set hard_mute_n [one $found "a NOR3 of fault_held, the BIST flag and CTRL.link_reset"]
read_by $hard_mute_n u_core.u_envelope_delay
puts "eco: ~env_mute on [$env_mute_n getName], ~hard_mute on [$hard_mute_n getName]"

set gain_full [q_net u_core.u_envelope_delay.gain\[15\]]

# rst_fb_n leaves the feedback reset synchronizer's bypass multiplexer
# through a buffer tree; note the tree's reset pins.
set synchronizer u_core.u_clock_control.u_fb_reset
set bypass [find_inst $synchronizer.u_bypass.u_mux]
if {[[pin $bypass A0] getNet] ne [q_net $synchronizer.held]} {
  error "eco: $synchronizer.u_bypass.u_mux does not pass $synchronizer.held"
}
set fb_reset_pins {}
set frontier [list [[pin $bypass X] getNet]]
while {$frontier ne {}} {
  set net [lindex $frontier 0]
  set frontier [lrange $frontier 1 end]
  foreach iterm [readers $net] {
    set inst [$iterm getInst]
    if {[regexp {^sg13g2_buf_} [master_of $inst]]} {
      lappend frontier [[pin $inst X] getNet]
    } elseif {[[$iterm getMTerm] getName] eq "RESET_B"} {
      lappend fb_reset_pins [list $net {*}[centre $inst]]
    }
  }
}
set demodulator_pins 0
foreach item $fb_reset_pins {
  foreach iterm [readers [lindex $item 0]] {
    if {[string match u_core.u_feedback_demod.* [[$iterm getInst] getName]]} {
      incr demodulator_pins
    }
  }
}
if {$demodulator_pins == 0} {
  error "eco: no flop of the demodulator resets from $synchronizer"
}
puts "eco: rst_fb_n reaches [llength $fb_reset_pins] reset pins from $synchronizer.held"

# Aim the change at the middle of the cells it reads and feeds.
set points {}
foreach net [list $fb_valid_n $run_clear $enable_before $env_mute_n $hard_mute_n $gain_full] {
  lappend points [centre [[driver $net] getInst]]
}
foreach iterm $enable_readers {
  lappend points [centre [$iterm getInst]]
}
set aim [middle $points]
set enable_aim [middle [lmap iterm $enable_readers {centre [$iterm getInst]}]]
puts [format "eco: logic centre %.1f %.1f um, estimator enable readers at %.1f %.1f um" \
  {*}[lmap value [concat $aim $enable_aim] {expr {$value / double($dbu)}}]]

# Walk each scan chain from its input gate, through buffers and
# inverters, to its output multiplexer.
proc scan_next {net chain} {
  set frontier [list $net]
  for {set depth 0} {$depth < 8} {incr depth} {
    set following {}
    foreach current $frontier {
      foreach iterm [$current getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [master_of $inst]
        set pin_name [[$iterm getMTerm] getName]
        if {$pin_name eq "SCD"} {
          return $inst
        }
        if {[$inst getName] eq "u_scan_out_mux_$chain" && $pin_name eq "A1"} {
          return $inst
        }
        if {$pin_name eq "A" && [regexp {^sg13g2_(buf_|dlygate|dlyb|inv_)} $master]} {
          set output [expr {[string match sg13g2_inv_* $master] ? "Y" : "X"}]
          lappend following [[pin $inst $output] getNet]
        }
      }
    }
    set frontier $following
  }
  error "eco: chain $chain breaks at [$net getName]"
}
set chains {}
set chain_of {}
set previous_of {}
set carried {}
for {set chain 0} {$chain < 6} {incr chain} {
  set net [[pin [find_inst u_scan_in_gate_$chain] X] getNet]
  set flops {}
  set previous NULL
  while 1 {
    set next [scan_next $net $chain]
    if {[$next getName] eq "u_scan_out_mux_$chain"} break
    if {$previous ne "NULL" && [string match spare_* [$previous getName]]} {
      dict set carried [$previous getName] [list $chain [[lindex $flops end-1] getName] [$next getName]]
    }
    lappend flops $next
    dict set chain_of [$next getName] $chain
    dict set previous_of [$next getName] $previous
    set previous $next
    set net [[pin $next Q] getNet]
  }
  dict set chains $chain $flops
  puts "eco: chain $chain holds [llength $flops] flops"
}
puts "eco: [dict size $carried] spare flops on the chains from the releases before"

# Leaf hold slack at the fast corner in each mode, from the start layout.
set hold_margin $::env(HOLD_MARGIN)
set leaf_hold {}
foreach mode {func shift bist} {
  set file [open $::env(LEAF_HOLD)/leaf_hold_$mode.txt]
  while {[gets $file line] >= 0} {
    if {[string index $line 0] eq "#"} continue
    lassign $line name sinks slack
    if {![dict exists $leaf_hold $name] || $slack < [dict get $leaf_hold $name]} {
      dict set leaf_hold $name $slack
    }
  }
  close $file
}

# Trace a leaf up its tree: the clk_core port with no clock gate, clock
# multiplexer or RF DAC trunk on the way.
set root [[$block findBTerm clk_core] getNet]
proc ungated_core_leaf {net} {
  global root
  for {set depth 0} {$depth < 40} {incr depth} {
    if {$net eq $root} {
      return 1
    }
    set source [driver $net]
    if {$source eq "NULL"} {
      # the clock pad drives the tree's root net
      foreach bterm [$net getBTerms] {
        return [expr {[$bterm getName] eq "clk_core"}]
      }
      return 0
    }
    set inst [$source getInst]
    set master [master_of $inst]
    if {[string match *gcp* $master] || [string match *mux* $master] || [string match *rfdac* [$inst getName]]} {
      return 0
    }
    if {[string match sg13g2_IOPad* $master]} {
      return [string match *clk_core* [$inst getName]]
    }
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      return 0
    }
    set net [$input getNet]
  }
  return 0
}

# Note the leaves that can take a spare flop: ungated clk_core, at most
# seven sinks, fast hold margin at every sink in every mode, and two
# neighbours of a chain on them, neither a spare, one of whose scan enable
# nets can take one more pin.
set leaves {}
foreach net [$block getNets] {
  set name [$net getName]
  if {![string match clknet_leaf_* $name]} continue
  set sinks [lmap iterm [readers $net] {$iterm getInst}]
  if {[llength $sinks] > 7 || ![dict exists $leaf_hold $name]} continue
  if {[dict get $leaf_hold $name] < $hold_margin} continue
  set pairs {}
  foreach inst $sinks {
    set key [$inst getName]
    if {![dict exists $chain_of $key]} continue
    set previous [dict get $previous_of $key]
    if {$previous eq "NULL" || [lsearch -exact $sinks $previous] < 0} continue
    if {[string match spare_* $key] || [string match spare_* [$previous getName]]} continue
    set enables [lmap flop [list $inst $previous] {
      set enable_net [[pin $flop SCE] getNet]
      if {![room $enable_net]} continue
      set enable_net
    }]
    if {$enables eq {}} continue
    lappend pairs [list [dict get $chain_of $key] $previous $inst [lindex $enables 0]]
  }
  if {$pairs eq {} || ![ungated_core_leaf $net]} continue
  dict set leaves $name [list $net [llength $sinks] [middle [lmap inst $sinks {centre $inst}]] $pairs]
}
puts "eco: [dict size $leaves] clk_core leaves can take a spare flop"

# A spare is free while its inputs sit on its group's ties and its output
# reaches nothing.
proc free_spare {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {[$iterm isOutputSignal]} {
      if {[llength [$net getITerms]] > 1} {
        return 0
      }
    } elseif {![regexp {^spare_.*_tie(lo\d|hi)_out$} [$net getName]]} {
      return 0
    }
  }
  return 1
}

# For each free spare flop, the nearest leaf within reach on each chain.
set leaf_reach [expr {120 * $dbu}]
set flop_options {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_(c\d+_r\d+|e\d+)_flop$} [$inst getName]] || ![free_spare $inst]} continue
  set place [centre $inst]
  set options {}
  dict for {name item} $leaves {
    lassign $item net sinks leaf_place pairs
    set reach [distance $place $leaf_place]
    if {$reach > $leaf_reach} continue
    foreach pair $pairs {
      set chain [lindex $pair 0]
      if {![dict exists $options $chain] || $reach < [lindex [dict get $options $chain] 0]} {
        dict set options $chain [list $reach $name $pair]
      }
    }
  }
  if {$options ne {}} {
    dict set flop_options $inst $options
  }
}
set candidates [lsort -command {apply {{a b} {
  global aim
  expr {[distance [centre $a] $aim] - [distance [centre $b] $aim]}
}}} [dict keys $flop_options]]
set candidates [lrange $candidates 0 11]
puts "eco: [dict size $flop_options] free spare flops have a leaf within [expr {$leaf_reach / $dbu}] um, the nearest [llength $candidates] are tried"

# Length of the shortest closed path through some places.
proc ring {places} {
  set first [lindex $places 0]
  set best inf
  set best_order {}
  foreach order [permutations [lrange $places 1 end]] {
    set path [list $first {*}$order $first]
    set length 0
    for {set index 1} {$index < [llength $path]} {incr index} {
      incr length [distance [lindex $path [expr {$index - 1}]] [lindex $path $index]]
    }
    if {$length < $best} {
      set best $length
      set best_order [list $first {*}$order]
    }
  }
  return [list $best $best_order]
}
proc permutations {items} {
  if {[llength $items] <= 1} {
    return [list $items]
  }
  set found {}
  foreach item $items {
    set index [lsearch -exact $items $item]
    foreach rest [permutations [lreplace $items $index $index]] {
      lappend found [list $item {*}$rest]
    }
  }
  return $found
}
proc combinations {items count} {
  if {$count == 0} {
    return [list {}]
  }
  set found {}
  for {set index 0} {$index <= [llength $items] - $count} {incr index} {
    foreach rest [combinations [lrange $items [expr {$index + 1}] end] [expr {$count - 1}]] {
      lappend found [list [lindex $items $index] {*}$rest]
    }
  }
  return $found
}

# Give each flop of a set a chain and leaf, all leaves apart, such that
# the chains end within one flop of each other; the least leaf distance
# wins.
set start_lengths [lmap chain [dict keys $chains] {llength [dict get $chains $chain]}]
proc assign {flops taken lengths} {
  global flop_options
  if {$flops eq {}} {
    if {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
      return {}
    }
    return [list 0 {}]
  }
  set best {}
  set flop [lindex $flops 0]
  dict for {chain option} [dict get $flop_options $flop] {
    lassign $option reach leaf pair
    if {$leaf in $taken} continue
    set grown [lreplace $lengths $chain $chain [expr {[lindex $lengths $chain] + 1}]]
    set rest [assign [lrange $flops 1 end] [list {*}$taken $leaf] $grown]
    if {$rest eq {}} continue
    set cost [expr {$reach + [lindex $rest 0]}]
    if {$best eq {} || $cost < [lindex $best 0]} {
      set best [list $cost [list $chain {*}[lindex $rest 1]]]
    }
  }
  return $best
}

# Choose the five flops: of the sets that the chains allow, the one with
# the shortest closed path through them, which the carry follows from bit
# to bit and back through bit 4 to bit 0, plus their distances from the
# logic.
set best_cost inf
foreach set_of [combinations $candidates 5] {
  set chosen [assign $set_of {} $start_lengths]
  if {$chosen eq {}} continue
  set places [lmap flop $set_of {centre $flop}]
  lassign [ring $places] ring_length order
  set cost $ring_length
  foreach place $places {
    incr cost [distance $place $aim]
  }
  if {$cost < $best_cost} {
    set best_cost $cost
    set best_set $set_of
    set best_chains [lindex $chosen 1]
    set best_order $order
    set best_ring $ring_length
  }
}
if {$best_cost == inf} {
  error "eco: no five spare flops near the logic fit the chains"
}

# Bit 4, which the estimator's enable reads, is the flop nearest its
# readers; bits 0 to 3 follow round the ring from the side nearer fb_valid.
set ring_flops [lmap place $best_order {
  set index [lsearch -exact [lmap flop $best_set {centre $flop}] $place]
  lindex $best_set $index
}]
set top_index 0
for {set index 1} {$index < 5} {incr index} {
  if {[distance [centre [lindex $ring_flops $index]] $enable_aim] < \
      [distance [centre [lindex $ring_flops $top_index]] $enable_aim]} {
    set top_index $index
  }
}
set ring_flops [concat [lrange $ring_flops $top_index end] [lrange $ring_flops 0 [expr {$top_index - 1}]]]
set valid_place [centre [[driver $fb_valid_n] getInst]]
if {[distance [centre [lindex $ring_flops 4]] $valid_place] < [distance [centre [lindex $ring_flops 1]] $valid_place]} {
  set ring_flops [list [lindex $ring_flops 0] {*}[lreverse [lrange $ring_flops 1 end]]]
}
set bit_flops [list {*}[lrange $ring_flops 1 end] [lindex $ring_flops 0]]
puts [format "eco: ring through the five flops %.1f um" [expr {$best_ring / double($dbu)}]]

# Note each bit's leaf and chain neighbours.
set splices {}
for {set bit 0} {$bit < 5} {incr bit} {
  set flop [lindex $bit_flops $bit]
  set chain [lindex $best_chains [lsearch -exact $best_set $flop]]
  lassign [dict get $flop_options $flop $chain] reach leaf_name pair
  lassign $pair - previous next enable
  lassign [dict get $leaves $leaf_name] leaf sinks
  dict set splices $bit [list $flop $leaf $chain $previous $next $enable]
  puts [format "eco: leaf %s, %d sinks, worst fast hold %.3f ns over the modes, %.1f um from %s (bit %d)" \
    $leaf_name $sinks [dict get $leaf_hold $leaf_name] [expr {$reach / double($dbu)}] [$flop getName] $bit]
  puts "eco: bit $bit [$flop getName] joins chain $chain between [$previous getName] and [$next getName]"
}

# Hand out the spare gates, each the nearest free one of its kind to
# where it is wanted.
set claimed {}
set spare_cells {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    lappend spare_cells $inst
  }
}
proc spare_gate {kind place} {
  global spare_cells claimed
  set pattern [expr {$kind eq "inv" ? "inv\[01\]" : $kind}]
  set best inf
  set found NULL
  foreach inst $spare_cells {
    if {![regexp "^spare_(c\\d+_r\\d+|e\\d+)_${pattern}\$" [$inst getName]]} continue
    if {[dict exists $claimed [$inst getName]] || ![free_spare $inst]} continue
    set reach [distance [centre $inst] $place]
    if {$reach < $best} {
      set best $reach
      set found $inst
    }
  }
  if {$found eq "NULL"} {
    error "eco: no free spare $kind"
  }
  dict set claimed [$found getName] 1
  return $found
}

# Open a session of edits whose nets the router takes up at its end.
set_routing_values
global_route -start_incremental

# Free the used spares' inputs from their ties.
set used {}
set touched {}
proc take {inst function} {
  global used touched
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] || ![$iterm isConnected]} continue
    set net [$iterm getNet]
    if {[$net getSigType] in {POWER GROUND}} continue
    dict set touched [$net getName] $net
    $iterm disconnect
  }
  dict set used [$inst getName] $function
}
proc attach {inst pin_name net} {
  global touched
  [pin $inst $pin_name] connect $net
  dict set touched [$net getName] $net
}
proc new_net {name} {
  global block
  if {[$block findNet [db_name $name]] ne "NULL"} {
    error "eco: net $name is in the start already"
  }
  return [odb::dbNet_create $block [db_name $name]]
}

# Wire a spare gate: output net first, then the inputs in pin order.
proc gate {kind place function output args} {
  set inst [spare_gate $kind $place]
  take $inst $function
  set pins [dict get {
    inv {A Y} nand2 {A B Y} nor2 {A B Y} and2 {A B X} or2 {A B X} xor2 {A B X} mux2 {S A0 A1 X} aoi21 {A1 A2 B1 Y}
  } $kind]
  foreach pin_name [lrange $pins 0 end-1] net $args {
    attach $inst $pin_name $net
  }
  attach $inst [lindex $pins end] $output
  return $inst
}

# Count register: each flop on its leaf, reset by rst_fb_n at the
# nearest reset pin of the tree whose net has room, and spliced into its
# chain.
set count {}
set next_count {}
for {set bit 0} {$bit < 5} {incr bit} {
  dict set count $bit [new_net u_core.fb_settle_count\[$bit\]]
  dict set next_count $bit [new_net u_core.fb_settle_next\[$bit\]]
}
set resets {}
dict for {bit splice} $splices {
  lassign $splice flop leaf chain previous next enable
  take $flop fb_settle_count\[$bit\]
  set place [centre $flop]
  set reset_net [lindex [lindex [lsort -integer -index 0 [lmap item $fb_reset_pins {
    if {![room [lindex $item 0]]} continue
    list [distance $place [lrange $item 1 2]] [lindex $item 0]
  }]] 0] 1]
  dict set resets [$flop getName] $reset_net
  attach $flop Q [dict get $count $bit]
  attach $flop D [dict get $next_count $bit]
  attach $flop CLK $leaf
  attach $flop RESET_B $reset_net
  attach $flop SCE $enable
  set chain_net [[pin $next SCD] getNet]
  [pin $next SCD] disconnect
  attach $flop SCD $chain_net
  attach $next SCD [dict get $count $bit]
}

# Estimator enable: estimate_en & ~bist & run & ~env_mute & gain[15] &
# fb_settled & ~hard_mute. Its gates take the group nearest the
# estimator's readers first, and ~hard_mute, which comes last through the
# fault trip, enters the last gate.
set stop_soft [new_net u_core.estimate_stop_soft]
set stop_gain [new_net u_core.estimate_stop_gain]
set stop [new_net u_core.estimate_stop]
set ready [new_net u_core.estimate_ready]
set estimate_run [new_net u_core.estimate_run]
gate and2 $enable_aim estimate_run $estimate_run $ready $hard_mute_n
gate nor2 $enable_aim estimate_ready $ready $stop $run_clear
gate or2 $enable_aim estimate_stop $stop $stop_soft $stop_gain
gate nand2 $enable_aim estimate_stop_soft $stop_soft $enable_before $env_mute_n
gate nand2 $enable_aim estimate_stop_gain $stop_gain $gain_full [dict get $count 4]
foreach iterm [concat $enable_readers $folded] {
  $iterm disconnect
  $iterm connect $estimate_run
}
dict set touched [$enable_before getName] $enable_before
dict set touched [[q_net u_core.u_reg_file.cfg_estimate_en] getName] [q_net u_core.u_reg_file.cfg_estimate_en]

# Next count: c[i]' = run & (c[i] ^ t[i]) with t[0] = fb_valid & ~c[4] and
# t[i+1] = t[i] & c[i]; c[4]' = run & (c[4] | (t[3] & c[3])). An AND of
# t and c is a multiplexer selected by t. Bit 4 takes run where its hold
# term is high and c[4], which is then low, where it is not.
set run [new_net u_core.fb_settle_run]
set carry {}
for {set bit 0} {$bit < 4} {incr bit} {
  dict set carry $bit [new_net u_core.fb_settle_carry\[$bit\]]
}
set flop_place [lmap bit {0 1 2 3 4} {centre [lindex $bit_flops $bit]}]
gate nor2 [lindex $flop_place 0] fb_settle_carry\[0\] [dict get $carry 0] $fb_valid_n [dict get $count 4]
set run_readers {}
for {set bit 0} {$bit < 4} {incr bit} {
  set place [lindex $flop_place $bit]
  set sum [new_net u_core.fb_settle_sum\[$bit\]]
  gate xor2 $place fb_settle_sum\[$bit\] $sum [dict get $count $bit] [dict get $carry $bit]
  lappend run_readers [gate and2 $place fb_settle_next\[$bit\] [dict get $next_count $bit] $sum $run]
  if {$bit < 3} {
    gate mux2 $place fb_settle_carry\[[expr {$bit + 1}]\] [dict get $carry [expr {$bit + 1}]] \
      [dict get $carry $bit] [dict get $carry $bit] [dict get $count $bit]
  }
}
set hold_n [new_net u_core.fb_settle_hold_n]
gate aoi21 [lindex $flop_place 4] fb_settle_hold_n $hold_n [dict get $carry 3] [dict get $count 3] [dict get $count 4]
lappend run_readers [gate mux2 [lindex $flop_place 4] fb_settle_next\[4\] [dict get $next_count 4] \
  $hold_n $run [dict get $count 4]]
gate inv [middle [lmap inst $run_readers {centre $inst}]] fb_settle_run $run $run_clear

puts "eco: [dict size $used] spare cells used, [expr {[llength $enable_readers] + [llength $folded]}] estimator pins moved to [$estimate_run getName]"

# Revision 0x0202: bit 0 goes back to its low tie and bit 1 to its high
# tie. For each, split the tie it reads off onto a net of its own, route
# the bit's net and both tie nets to three Metal3 stubs again, then draw
# the jumper to the wanted tie's stub; the other tie keeps a short stub.
set revision_before 0x0201
set revision_value 0x0202
set stub_layer [$tech findLayer Metal3]
set stub_width [$stub_layer getWidth]
set tracks [[$block findTrackGrid $stub_layer] getGridY]
set stub_places {0.20 1.10 1.47 2.37 2.74 3.64}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set stubs {}
for {set bit 0} {$bit < 16} {incr bit} {
  set before [expr {($revision_before >> $bit) & 1}]
  set value [expr {($revision_value >> $bit) & 1}]
  if {$before == $value} continue
  set prefix u_core.u_reg_file.u_revision_ties.g_bit\[$bit\]
  set ties [dict create high [list [find_inst $prefix.u_hi] L_HI] low [list [find_inst $prefix.u_lo] L_LO]]
  set bit_net [find_net u_core.u_reg_file.revision\[$bit\]]
  set chosen [expr {$value ? "high" : "low"}]
  set other [expr {$value ? "low" : "high"}]
  lassign [dict get $ties $other] tie tie_pin
  if {[[pin $tie $tie_pin] getNet] ne $bit_net} {
    error "eco: bit $bit does not read its $other tie in the start"
  }
  set chosen_net [find_net $prefix.$chosen]
  lassign [dict get $ties $chosen] chosen_tie chosen_pin
  if {[[pin $chosen_tie $chosen_pin] getNet] ne $chosen_net} {
    error "eco: the $chosen tie of bit $bit is not on $prefix.$chosen"
  }
  [pin $tie $tie_pin] disconnect
  set other_net [new_net $prefix.$other]
  [pin $tie $tie_pin] connect $other_net
  foreach net [list $bit_net $chosen_net] {
    odb::dbWire_destroy [$net getWire]
  }

  lassign [[lindex [dict get $ties high] 0] getLocation] x y
  set middle [expr {$y + $row_height / 2}]
  set track [lindex $tracks 0]
  foreach candidate $tracks {
    if {abs($candidate - $middle) < abs($track - $middle)} {
      set track $candidate
    }
  }
  set index 0
  foreach kind {high landing low} {
    set net [dict get [dict create high [find_net $prefix.high] landing $bit_net low [find_net $prefix.low]] $kind]
    set left [expr {$x + round([lindex $stub_places $index] * $dbu)}]
    set right [expr {$x + round([lindex $stub_places [expr {$index + 1}]] * $dbu)}]
    set box [list $left [expr {$track - $stub_width / 2}] $right [expr {$track + $stub_width / 2}]]
    set bterm [odb::dbBTerm_create $net eco_stub_${kind}_$bit]
    $bterm setIoType [expr {$kind eq "landing" ? "INPUT" : "OUTPUT"}]
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $stub_layer {*}$box
    $bpin setPlacementStatus FIRM
    dict set stubs $bit $kind [list $net $bterm $box]
    incr index 2
  }
  dict set stubs $bit value $value
}

# Route every net whose pins changed anew.
set rerouted 0
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "eco: $rerouted start nets with new or lost pins and the revision bits' nets are routed again"

global_route -end_incremental -congestion_report_file $out/congestion.rpt -allow_congestion
detailed_route -output_drc $out/drc.rpt -verbose 1

# Find where the router reached a stub on Metal3: a via's middle, else
# the end of a wire that runs into the stub along its track.
proc reach_point {net box} {
  global stub_layer stub_width
  lassign $box x0 y0 x1 y1
  set shape [odb::dbShape]
  set iterator [odb::dbWireShapeItr]
  $iterator begin [$net getWire]
  set vias {}
  set ends {}
  while {[$iterator next $shape]} {
    if {[$shape xMax] < $x0 || [$shape xMin] > $x1 || [$shape yMax] < $y0 || [$shape yMin] > $y1} continue
    if {[$shape isVia]} {
      set layers [list [[$shape getTechVia] getBottomLayer] [[$shape getTechVia] getTopLayer]]
      if {$stub_layer in $layers} {
        lappend vias [expr {([$shape xMin] + [$shape xMax]) / 2}]
      }
    } elseif {[$shape getTechLayer] eq $stub_layer} {
      foreach end [list [expr {[$shape xMin] + $stub_width / 2}] [expr {[$shape xMax] - $stub_width / 2}]] {
        if {$end >= $x0 && $end <= $x1} {
          lappend ends $end
        }
      }
    }
  }
  if {$vias ne {}} {
    return [lindex [lsort -integer $vias] 0]
  }
  if {$ends ne {}} {
    return [lindex [lsort -integer $ends] 0]
  }
  error "eco: the router did not reach the stub of [$net getName]"
}

proc add_path {net layer x0 x1 y} {
  set encoder [odb::dbWireEncoder]
  $encoder append [$net getWire]
  $encoder newPath $layer ROUTED
  $encoder addPoint $x0 $y
  $encoder addPoint $x1 $y
  $encoder end
}

# Draw each jumper from the landing to the wanted tie's stub and join its
# net to the bit's; the other tie's stub gets a short wire outwards, for
# Metal3's minimum area.
set stub_length [expr {round(0.8 * $dbu)}]
set jumpers [open $out/jumpers.txt w]
puts $jumpers "# revision jumpers redrawn by eco/release-1.4/eco_metal.tcl: bit value layer x0 x1 y (um)"
dict for {bit kinds} $stubs {
  set points {}
  foreach kind {high landing low} {
    lassign [dict get $kinds $kind] net bterm box
    dict set points $kind [reach_point $net $box]
    odb::dbBTerm_destroy $bterm
  }
  set value [dict get $kinds value]
  set chosen [expr {$value ? "high" : "low"}]
  set other [expr {$value ? "low" : "high"}]
  lassign [dict get $kinds landing] bit_net - box
  set y [expr {([lindex $box 1] + [lindex $box 3]) / 2}]
  set from [dict get $points landing]
  set to [dict get $points $chosen]
  add_path $bit_net $stub_layer $from $to $y
  set chosen_net [lindex [dict get $kinds $chosen] 0]
  [$bit_net getWire] append [$chosen_net getWire]
  $bit_net mergeNet $chosen_net
  set other_net [lindex [dict get $kinds $other] 0]
  set start [dict get $points $other]
  add_path $other_net $stub_layer $start [expr {$start + ($other eq "low" ? $stub_length : -$stub_length)}] $y
  puts $jumpers [format "%d %d %s %.3f %.3f %.3f" $bit $value [$stub_layer getName] \
    [expr {min($from, $to) / double($dbu)}] [expr {max($from, $to) / double($dbu)}] [expr {$y / double($dbu)}]]
}
close $jumpers
puts "eco: revision jumpers of bits [join [dict keys $stubs] { and }] redrawn for $revision_value"

# Keep the used spares from later repairs, as the others.
foreach name [dict keys $used] {
  [find_inst $name] setDoNotTouch 1
}

# No changed net may drive more than the kit allows.
dict for {name net} $touched {
  if {[llength [readers $net]] > 8} {
    error "eco: $name drives [llength [readers $net]] input pins"
  }
}

# Nothing may be added, removed, moved or resized.
set changed 0
foreach inst [$block getInsts] {
  if {![dict exists $start_cells [$inst getName]]} {
    puts "eco: cell [$inst getName] added"
    incr changed
  }
}
dict for {name place} $start_cells {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    puts "eco: cell $name removed"
    incr changed
    continue
  }
  lassign $place x y orient master
  if {[$inst getLocation] ne [list $x $y] || [$inst getOrient] ne $orient || [master_of $inst] ne $master} {
    puts "eco: cell $name moved or resized"
    incr changed
  }
}
if {$changed} {
  error "eco: $changed cells added, removed, moved or resized"
}
puts "eco: cells added 0, removed 0, moved 0, resized 0"

# Carry the spares that the releases before used, with their functions.
set before_list $::env(USED_BEFORE)
set file [open $before_list]
while {[gets $file line] >= 0} {
  if {[string index $line 0] eq "#" || [string trim $line] eq ""} continue
  lassign $line name cell function
  set inst [find_inst $name]
  if {[free_spare $inst]} {
    error "eco: $name of $before_list is free in the start"
  }
  if {[string match sg13g2_sdf* $cell] && ![dict exists $carried $name]} {
    error "eco: spare flop $name of $before_list sits between no two flops of a chain"
  }
  dict set used $name $function
}
close $file
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name] || [regexp {_tie(lo\d|hi)$} $name]} continue
  if {![dict exists $used $name] && ![free_spare $inst]} {
    error "eco: spare $name is used in the start but not in $before_list"
  }
}

# Write the used spares and the chain record, each spliced flop with the
# reset net it takes.
set list [open $out/used_spares.txt w]
puts $list "# spare cells used by releases 1.3 and 1.4 (eco/release-1.4/eco_metal.tcl): instance cell function pin=net"
foreach name [lsort [dict keys $used]] {
  set inst [find_inst $name]
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    lappend pins "[[$iterm getMTerm] getName]=[$net getName]"
  }
  puts $list "$name [master_of $inst] [dict get $used $name] [join [lsort $pins] { }]"
}
close $list
set record [open $out/chains.txt w]
for {set index 0} {$index < 6} {incr index} {
  set flops [dict get $chains $index]
  dict for {bit splice} $splices {
    lassign $splice flop leaf chain previous next enable
    if {$chain == $index} {
      set flops [linsert $flops [lsearch -exact $flops $next] $flop]
    }
  }
  puts $record "scan stitch: chain $index, [llength $flops] flops, adc_data\[$index\] to envdac_data\[$index\], ends on [[lindex $flops end] getName]"
}
dict for {name splice} $carried {
  lassign $splice chain previous next
  puts $record "scan eco: $name joins chain $chain after $previous before $next"
}
dict for {bit splice} $splices {
  lassign $splice flop leaf chain previous next enable
  puts $record "scan eco: [$flop getName] joins chain $chain after [$previous getName] before [$next getName]"
}
dict for {name splice} $carried {
  set net [[pin [find_inst $name] RESET_B] getNet]
  puts $record "scan reset: $name on [$net getName] from [[reset_source $net] getName]"
}
dict for {name net} $resets {
  puts $record "scan reset: $name on [$net getName] from [[reset_source $net] getName]"
}
close $record

check_routed_wiring
check_routes $out/drc_check.rpt
save_stage
