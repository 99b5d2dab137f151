# Clock tree finish

set block [ord::get_db_block]
set early $::env(PARTITION_MACRO_EARLY)
set reach [expr {$::env(PARTITION_MACRO_REACH) * [$block getDbUnitsPerMicron]}]

# time the tree as built
estimate_parasitics -placement

# tell whether a net is clk through buffers only, with no clock gate on the way
proc free_running {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "clk"} { return 1 }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} { return 0 }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}

# List the outputs of the tree buffers ahead of every clock gate, because a register file must never lose its clock.
set taps {}
foreach inst [$block getInsts] {
  if {![string match clkbuf* [$inst getName]]} continue
  set output [$inst findITerm Y]
  if {$output eq "NULL" || [$output getNet] eq "NULL" || ![free_running [$output getNet]]} continue
  lappend taps $output
}
puts "cts finish: [llength $taps] free-running tree buffers"

# mean clock arrival of each lane's bin engine flops
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  if {![regexp {^g_lane\\\[(\d)\\\]\.u_bin_engine/} [$inst getName] -> lane]} continue
  set arrival [get_property [get_pins "[$inst getName]/CLK"] arrival_max_rise]
  set lane_total($lane) [expr {[info exists lane_total($lane)] ? $lane_total($lane) + $arrival : $arrival}]
  incr lane_count($lane)
}
foreach lane [lsort [array names lane_total]] {
  set lane_mean($lane) [expr {$lane_total($lane) / $lane_count($lane)}]
  puts [format "cts finish: lane %d flops at %.1f ps on average" $lane $lane_mean($lane)]
}

# Hang each register file on the tree buffer nearby whose output runs closest to the planned lead over its lane's flops. The macros' inputs need 50 ps of hold, which the earlier clock gives them against flops of the lane.
foreach iterm $::partition_macro_clocks {
  set inst [$iterm getInst]
  regexp {^g_lane\\\[(\d)\\\]} [$inst getName] -> lane
  set target [expr {$lane_mean($lane) - $early}]
  lassign [$iterm getAvgXY] found x y
  set best ""
  foreach tap $taps {
    lassign [[$tap getInst] getLocation] tap_x tap_y
    if {abs($tap_x - $x) + abs($tap_y - $y) > $reach} continue
    set arrival [get_property [get_pins [[$tap getInst] getName]/Y] arrival_max_rise]
    set miss [expr {abs($arrival - $target)}]
    if {$best eq "" || $miss < $best} {
      set best $miss
      set chosen $tap
    }
  }
  if {$best eq ""} {
    utl::error FLW 951 "cts finish: no tree buffer within reach of [$inst getName]/[[$iterm getMTerm] getName]"
  }
  $iterm connect [$chosen getNet]
}

# report how early each register file clock arrives
estimate_parasitics -placement
foreach iterm $::partition_macro_clocks {
  set inst [$iterm getInst]
  regexp {^g_lane\\\[(\d)\\\]} [$inst getName] -> lane
  set name "[$inst getName]/[[$iterm getMTerm] getName]"
  set arrival [get_property [get_pins $name] arrival_max_rise]
  puts [format "cts finish: %s on %s at %.1f ps, %.1f ps before lane %d flops" $name [[$iterm getNet] getName] \
    $arrival [expr {$lane_mean($lane) - $arrival}] $lane]
}

# Source the constraints again with the tree built, so the port budgets count from the registers' mean clock arrival.
set ::clock_tree_built 1
source $::env(PARTITION_FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

puts "cts finish: before repair"
report_worst_slack -max
report_tns
report_worst_slack -min

# repair setup and hold at both corners
repair_timing_helper
detailed_placement
check_placement -verbose

estimate_parasitics -placement
puts "cts finish: after repair"
report_worst_slack -max
report_tns
report_worst_slack -min
report_clock_skew
