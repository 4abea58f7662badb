# Scan chain stitching

set chain_count 6
set db [ord::get_db]

# net on a pad's core-side pin, made if the pad has none
proc pad_net {pad pin name} {
  global block
  set iterm [[$block findInst $pad] findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
  }
  return $net
}

# net on a flop's output, made if nothing reads it yet
proc output_net {inst} {
  global block db
  set iterm [$inst findITerm Q]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block [$inst getName]_scan]
    $iterm connect $net
    return $net
  }

  # A clock divider's register drives a clock, whose net repair leaves
  # alone, so its scan link could get no hold buffer. Tap it through a
  # buffer of its own.
  foreach load [$net getITerms] {
    if {[string match *u_clk_*_buffer [[$load getInst] getName]] || [string match *u_adc_sclk_buffer [[$load getInst] getName]]} {
      set tap [odb::dbInst_create $block [$db findMaster sg13g2_buf_1] [$inst getName]_scan_tap]
      set tapped [odb::dbNet_create $block [$inst getName]_scan]
      [$tap findITerm A] connect $net
      [$tap findITerm X] connect $tapped
      lassign [$inst getLocation] x y
      $tap setLocation $x $y
      $tap setPlacementStatus PLACED
      puts "scan stitch: [$inst getName] drives a clock; its scan link is tapped through a buffer"
      return $tapped
    }
  }
  return $net
}

# find the registers of the divided envelope clock behind its mux
set envelope_clock ""
foreach inst [$block getInsts] {
  if {[string match *u_clk_env_mux* [$inst getName]] && [string match sg13g2_mux2* [[$inst getMaster] getName]]} {
    set envelope_clock [[$inst findITerm X] getNet]
  }
}
if {$envelope_clock eq ""} {
  error "scan stitch: no envelope clock mux found"
}

# collect the scan flops with their places, the envelope clock's apart
set flops {}
set envelope_flops {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    if {[[$inst findITerm CLK] getNet] eq $envelope_clock} {
      lappend envelope_flops [list $y $inst]
    } else {
      lappend flops [list $x $y $inst]
    }
  }
}
set total [expr {[llength $flops] + [llength $envelope_flops]}]
puts "scan stitch: $total scan flops in $chain_count chains, [llength $envelope_flops] on the envelope clock"

# Cut the core into columns of equal flop counts, and order each column
# from south to north, snaking east and west in bands of 30 um.
set band [expr {int(30 * [[ord::get_db_tech] getDbUnitsPerMicron])}]
set flops [lsort -integer -index 0 $flops]
set skipped [llength $envelope_flops]
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set first [expr {max($chain * $total / $chain_count - $skipped, 0)}]
  set last [expr {($chain + 1) * $total / $chain_count - 1 - $skipped}]
  set column {}
  foreach flop [lrange $flops $first $last] {
    lassign $flop x y inst
    set row [expr {$y / $band}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend column [list $row $key $inst]
  }
  set column [lsort -integer -index 1 $column]
  set column [lsort -integer -index 0 $column]
  lappend chains [lmap entry $column { lindex $entry 2 }]
}

# Start the west chain with the envelope clock's registers, which lie by
# the envelope DAC pads. Its scan input is gated off in operation, so no
# scan link then runs from the core clock into the divided clock, whose
# later edge the Liberty view would check for hold on every scan input.
set envelope_segment [lmap entry [lsort -integer -index 0 $envelope_flops] { lindex $entry 1 }]
lset chains 0 [concat $envelope_segment [lindex $chains 0]]

# A chain must not end on a synchronizer's first stage, whose output may
# be metastable at capture: end it on the last flop that is none.
proc first_stage {inst} {
  regexp {^meta(\\?\[\d+\\?\])?(\$|$)} [lindex [split [$inst getName] .] end]
}
set chains [lmap chain $chains {
  set end [llength $chain]
  while {[first_stage [lindex $chain [incr end -1]]]} {}
  set last [lindex $chain $end]
  concat [lreplace $chain $end $end] [list $last]
}]

set scan_enable [pad_net u_pad_scan_en p2c scan_enable]
set mux_master [$db findMaster sg13g2_mux2_1]
set gate_master [$db findMaster sg13g2_and2_1]

for {set chain 0} {$chain < $chain_count} {incr chain} {
  set members [lindex $chains $chain]

  # Take the scan input from adc_data[chain] through a gate on scan_en, so
  # that in operation no path runs from the ADC bank into the core clock.
  set adc [pad_net u_pad_adc_data_$chain p2c adc_scan_in_$chain]
  set gate [odb::dbInst_create $block $gate_master u_scan_in_gate_$chain]
  set previous [odb::dbNet_create $block scan_in_$chain]
  [$gate findITerm A] connect $adc
  [$gate findITerm B] connect $scan_enable
  [$gate findITerm X] connect $previous
  lassign [[$block findInst u_pad_adc_data_$chain] getLocation] pad_x pad_y
  $gate setLocation $pad_x [[$block getCoreArea] yMin]
  $gate setPlacementStatus PLACED
  foreach inst $members {
    [$inst findITerm SCE] connect $scan_enable
    [$inst findITerm SCD] connect $previous
    set previous [output_net $inst]
  }

  # scan output onto envdac_data[chain] through a mux on scan_en
  set pad [$block findInst u_pad_envdac_data_$chain]
  set pad_input [$pad findITerm c2p]
  set functional [$pad_input getNet]
  set mux [odb::dbInst_create $block $mux_master u_scan_out_mux_$chain]
  set mux_output [odb::dbNet_create $block scan_out_$chain]
  [$mux findITerm A0] connect $functional
  [$mux findITerm A1] connect $previous
  [$mux findITerm S] connect $scan_enable
  $pad_input disconnect
  $pad_input connect $mux_output
  [$mux findITerm X] connect $mux_output
  lassign [$pad getLocation] pad_x pad_y
  set core [$block getCoreArea]
  $mux setLocation [$core xMin] [expr {$pad_y + 40 * [[ord::get_db_tech] getDbUnitsPerMicron]}]
  $mux setPlacementStatus PLACED

  puts [format "scan stitch: chain %d, %d flops, adc_data\[%d\] to envdac_data\[%d\], ends on %s" \
    $chain [llength $members] $chain $chain [[lindex $members end] getName]]
}
