# Clock tree finish

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set early $::env(PARTITION_MACRO_EARLY)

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

# latest clock arrival at a register file
proc macro_arrival {inst} {
  set arrival 0.0
  foreach pin {rclk wclk} {
    set arrival [expr {max($arrival, [get_property [get_pins "[$inst getName]/$pin"] arrival_max_rise])}]
  }
  return $arrival
}

# Give each register file a BUFx12 of its own just outside the 2 um row halo beside its clock pins, behind the bank clock gate of the RTL. Move the gate next
# to it and feed the gate from the tree buffer whose output arrives early enough. The macros' inputs need 50 ps of hold, which a clock about 40 ps ahead of the
# lane's flops gives them. The delay of the gate, the buffer and their wires is measured after each choice, and the choice is made again with that delay, up to
# five times. The best tap seen is kept.
set buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set halo [expr {round(2.3 * $dbu)}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  regexp {^g_lane\\\[(\d)\\\]\.u_bin_engine/u_bank_([ab])/} [$inst getName] -> lane bank
  set target [expr {$lane_mean($lane) - $early}]

  # find the bank clock gate that drove both clock pins
  set pins {}
  set gated {}
  foreach entry $::partition_macro_clocks {
    lassign $entry iterm name
    if {[$iterm getInst] ne $inst} continue
    lappend pins $iterm
    lappend gated $name
  }
  set gated [lsort -unique $gated]
  set net [$block findNet [lindex $gated 0]]
  if {[llength $gated] != 1 || $net eq "NULL"} {
    utl::error FLW 952 "cts finish: [$inst getName] had its clock pins on [join $gated {, }]"
  }
  set gate ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set gate [$iterm getInst] }
  }
  if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]]} {
    utl::error FLW 953 "cts finish: [$net getName] is not driven by a clock gate"
  }

  # put the pins on a buffer behind the gate
  set branch [odb::dbNet_create $block "macro_clock_${lane}_${bank}"]
  $branch setSigType CLOCK
  foreach iterm $pins {
    $iterm connect $branch
    lassign [$iterm getAvgXY] found pin_x pin_y
  }
  set buffer [odb::dbInst_create $block $buffer_master "macro_clock_buffer_${lane}_${bank}"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $branch
  set box [$inst getBBox]
  set mirrored [expr {[$inst getOrient] eq "MY"}]
  set x [expr {$mirrored ? [$box xMax] + $halo : [$box xMin] - $halo - [$buffer_master getWidth]}]
  set y [expr {$pin_y - [$buffer_master getHeight] / 2}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set gate_width [[$gate getMaster] getWidth]
  $gate setLocation [expr {$mirrored ? $x + [$buffer_master getWidth] : $x - $gate_width}] $y
  $gate setPlacementStatus PLACED

  # choose the tap, time the branch and choose again
  set input [$gate findITerm CLK]
  $input disconnect
  set delay 80.0
  set chosen ""
  set tried {}
  set best_miss ""
  for {set round 0} {$round < 5} {incr round} {
    set pick ""
    set closest ""
    foreach tap $taps {
      set miss [expr {abs([get_property [get_pins [[$tap getInst] getName]/Y] arrival_max_rise] + $delay - $target)}]
      if {$closest eq "" || $miss < $closest} {
        set closest $miss
        set pick $tap
      }
    }
    if {$pick in $tried} break
    lappend tried $pick
    if {$chosen ne ""} { $input disconnect }
    $input connect [$pick getNet]
    set chosen $pick
    estimate_parasitics -placement
    set arrival [macro_arrival $inst]
    set delay [expr {$arrival - [get_property [get_pins [[$chosen getInst] getName]/Y] arrival_max_rise]}]
    set miss [expr {abs($arrival - $target)}]
    if {$best_miss eq "" || $miss < $best_miss} {
      set best_miss $miss
      set best $chosen
    }
  }
  if {$chosen ne $best} {
    $input disconnect
    $input connect [$best getNet]
  }
  puts [format "cts finish: %s behind %s, fed from %s, %.1f ps from the target" [$inst getName] [$gate getName] \
    [[$best getInst] getName] $best_miss]
}

# report how early each register file clock arrives
estimate_parasitics -placement
foreach entry $::partition_macro_clocks {
  set iterm [lindex $entry 0]
  set inst [$iterm getInst]
  regexp {^g_lane\\\[(\d)\\\]} [$inst getName] -> lane
  set name "[$inst getName]/[[$iterm getMTerm] getName]"
  set arrival [get_property [get_pins $name] arrival_max_rise]
  puts [format "cts finish: %s on %s at %.1f ps, %.1f ps before lane %d flops" $name [[$iterm getNet] getName] \
    $arrival [expr {$lane_mean($lane) - $arrival}] $lane]
}

# order each scan chain along the clock leaves
source $::env(PROJECT_ROOT)/flow/scan_order.tcl

# Source the constraints again with the tree built, so the port budgets count from the registers' mean clock arrival.
set ::clock_tree_built 1
source $::env(PARTITION_FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

puts "cts finish: before repair"
report_worst_slack -max
report_tns
report_worst_slack -min

# repair setup and hold at both corners, and connect the supplies of the new cells
repair_timing_helper
global_connect
detailed_placement
check_placement -verbose

estimate_parasitics -placement
puts "cts finish: after repair"
report_worst_slack -max
report_tns
report_worst_slack -min
report_clock_skew
