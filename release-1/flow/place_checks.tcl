# Placement checks

set failures {}

# Every endpoint is constrained. The ports of forwarded clocks carry the
# clock itself and count as none.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [$clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
with_output_to_variable report {check_setup -verbose -unconstrained_endpoints}
set unconstrained {}
foreach line [lrange [split $report \n] 1 end] {
  set endpoint [string trim $line]
  if {$endpoint ne "" && $endpoint ni $clock_ports} {
    lappend unconstrained $endpoint
  }
}
if {[llength $unconstrained]} {
  lappend failures "[llength $unconstrained] unconstrained endpoints: [lrange $unconstrained 0 4]"
}

# every constraint matches an object
set log [open $out/$stage.log]
set unmatched [lsearch -all -inline -regexp [split [read $log] \n] {STA-\d+\].*(not found|matched nothing|no objects)}]
close $log
if {[llength $unmatched]} {
  lappend failures "[llength $unmatched] constraints match nothing: [lindex $unmatched 0]"
}

# every macro lies inside the core, unturned or mirrored, and apart
set macro_boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getOrient] ni {R0 MX}} {
    lappend failures "$name has orientation [$inst getOrient]"
  }
  if {![$inst isFixed]} {
    lappend failures "$name is not fixed"
  }
  set core [$block getCoreArea]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "$name lies outside the core"
  }
  foreach {other other_box} $macro_boxes {
    if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax]
        && [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
      lappend failures "$name overlaps $other"
    }
  }
  lappend macro_boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# every supply pin is on a supply net
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$net isSpecial]} {
      incr open_supplies
      if {$open_supplies == 1} {
        lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
      }
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend failures "grid $net: $message"
  }
}

foreach failure $failures {
  puts "place check: FAIL $failure"
}
if {[llength $failures]} {
  error "place check: [llength $failures] failures"
}
puts "place check: endpoints constrained, constraints matched, macros legal, supplies connected"
