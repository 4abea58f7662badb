# Clock skew trim on the routed chip, fast corner

source flow/setup.tcl

# The tree is balanced at the slow corner, where gated branches and long
# wires keep their share of the delay. At the fast corner the cells speed
# up more than the wires, so the gated branches come late and the skew
# among balanced registers passes its fast limit (0.10 ns) while the slow
# one (0.30 ns) has room. Leaves that come early at the fast corner get a
# buffer in front, so that all registers fall in one window below the
# latest, before hold and setup are repaired.
read_one_corner fast
read_db $build/droute/$top.odb
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
set_wire_values
set block [ord::get_db_block]
set rules $platform/rcx_patterns.rules
extract_for_timing $rules
set_timing_derate -early 1.0
set_timing_derate -late 1.0

# window below the latest register, and the least trim worth a cell
set window 0.080
set least 0.005

# A buffer in front of one leaf buffer delays its registers by 35 to
# 47 ps at the fast corner, 39 ps in the mean, whether it is a buf_1 or a
# buf_2 (first run, runs/skew-1.rst), so the smaller one serves and a leaf
# that needs more gets two in a row.
set trim_cell sg13g2_buf_1
set trim_delay 0.039

# The divider of clk_env is clocked early on purpose by its branch's delay
# and the RF DAC bank hangs on a trunk of its own: both stay out, as in
# the clock report. Walk back from the clk_env branch buffer through any
# buffers on the divider's output to the divider register.
set apart {}
set divider_input [get_pins -of_objects [get_cells -hierarchical *u_clk_env_buffer] -filter "direction == input"]
for {set level 0} {$level < 8 && [llength $divider_input]} {incr level} {
  set drivers [get_pins -of_objects [get_nets -of_objects $divider_input] -filter "direction == output"]
  set divider_input {}
  foreach driver $drivers {
    set cell [get_cells -of_objects $driver]
    set clock_pins [get_pins -of_objects $cell -filter "is_register_clock"]
    foreach pin $clock_pins {
      lappend apart [get_full_name $pin]
    }
    if {![llength $clock_pins]} {
      set divider_input [get_pins -of_objects $cell -filter "direction == input"]
    }
  }
}
if {![llength $apart]} {
  error "skew trim: no divider register of clk_env found"
}

# Group the registers of clk_core alone by the cell that drives their
# clock pin.
proc leaf_arrivals {} {
  global apart
  set leaves [dict create]
  foreach pin [all_registers -clock clk_core -clock_pins] {
    if {[lmap clock [get_property $pin clocks] { get_name $clock }] ne {clk_core}} continue
    if {[get_full_name $pin] in $apart} continue
    set net [get_nets -of_objects $pin]
    if {[string match rfdac_clock_* [get_full_name $net]]} continue
    set driver [get_pins -of_objects $net -filter "direction == output"]
    set cell [get_full_name [get_cells -of_objects $driver]]
    dict lappend leaves $cell [list [get_property $pin arrival_max_rise] [get_full_name [get_cells -of_objects $pin]]]
  }
  return $leaves
}

proc spread {leaves} {
  set low 1e9
  set high -1e9
  dict for {cell sinks} $leaves {
    foreach sink $sinks {
      set arrival [lindex $sink 0]
      set low [expr {min($low, $arrival)}]
      set high [expr {max($high, $arrival)}]
    }
  }
  return [list $low $high]
}

set leaves [leaf_arrivals]
lassign [spread $leaves] low high
puts [format "skew trim: before, clk_core registers %.3f to %.3f ns, skew %.3f" $low $high [expr {$high - $low}]]
set floor [expr {$high - $window}]

# Give each early leaf as many trim cells as bring it nearest the floor
# without taking its latest register past the latest of all. Only a leaf
# whose loads are all pins of these registers is trimmed, so that nothing
# further down the tree moves with it (a macro's BIST clock pin shares its
# leaf). A free leaf buffer gets the cells in front of it. A clock gate
# that drives its registers directly gets them behind it, on its own net.
set trims {}
dict for {cell sinks} $leaves {
  set arrivals [lmap sink $sinks { lindex $sink 0 }]
  set members [lmap sink $sinks { lindex $sink 1 }]
  set first [tcl::mathfunc::min {*}$arrivals]
  set last [tcl::mathfunc::max {*}$arrivals]
  set need [expr {$floor - $first}]
  if {$need < $least} continue
  set inst [$block findInst $cell]
  if {$inst eq "NULL"} {
    puts [format "skew trim: %s at %.3f ns left, not a cell of the block" $cell $first]
    continue
  }
  set output [get_pins -of_objects [get_cells $cell] -filter "direction == output"]
  set loads [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"]
  set others 0
  foreach load $loads {
    if {[get_full_name [get_cells -of_objects $load]] ni $members} {
      incr others
    }
  }
  if {$others} {
    puts [format "skew trim: %s at %.3f ns left, it also drives %d cells of the tree" $cell $first $others]
    continue
  }
  set master [[$inst getMaster] getName]
  if {![$inst isDoNotTouch] && [string match sg13g2_buf_* $master]} {
    set load_pins [get_pins $cell/A]
  } elseif {[string match sg13g2_slgcp* $master]} {
    set load_pins $loads
  } else {
    puts [format "skew trim: %s at %.3f ns left, neither a free buffer nor a clock gate" $cell $first]
    continue
  }
  set count [expr {max(1, round($need / $trim_delay))}]
  while {$count > 0 && $last + $count * $trim_delay > $high} {
    incr count -1
  }
  if {$count > 0} {
    lappend trims [list $cell $count $first $need $load_pins]
  } else {
    puts [format "skew trim: %s at %.3f ns left, a cell would take it past the latest" $cell $first]
  }
}
puts "skew trim: [llength $trims] leaves below [format %.3f $floor] ns get a cell in front"

# Insert the cells, place them and route the touched nets again.
if {[llength $trims]} {
  global_route -start_incremental
  set index 0
  set inserted {}
  foreach trim $trims {
    lassign $trim cell count first need load_pins
    for {set step 0} {$step < $count} {incr step} {
      lappend inserted [insert_buffer -buffer_cell $trim_cell -load_pins $load_pins \
        -buffer_name skew_trim_$index -net_name skew_trim_$index]
      incr index
    }
    puts [format "skew trim: %s at %.3f ns, need %.3f, %d cells" $cell $first $need $count]
  }
  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc $out/drc.rpt -verbose 0

  # Keep the trim cells from the later stages' repair, which would take
  # them for buffers that do nothing.
  foreach inst $inserted {
    set_dont_touch $inst
  }
}

# Save before extraction, which drops the router's patches.
save_stage

extract_for_timing $rules
set_timing_derate -early 1.0
set_timing_derate -late 1.0
lassign [spread [leaf_arrivals]] low high
puts [format "skew trim: after, clk_core registers %.3f to %.3f ns, skew %.3f" $low $high [expr {$high - $low}]]
