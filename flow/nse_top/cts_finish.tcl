# Top clock tree finish

set block [ord::get_db_block]
set db [ord::get_db]

# Measure mean clock arrivals with the procedures that the constraints use, so the balance is judged as the port budgets are.
source /opt/signoff/sdc.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Read a partition pin's insertion delay from a view, midway between its min and max clock tree paths, in ps.
proc view_insertion {file pin} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  set scale [expr {[regexp {time_unit\s*:\s*"?1ns"?} $text] ? 1000.0 : 1.0}]
  if {![regexp -indices "pin\\s*\\(\\s*\"?$pin\"?\\s*\\)" $text span]} {
    utl::error FLW 991 "cts finish: no pin $pin in $file"
  }
  set group [string range $text [lindex $span 1] end]
  if {[regexp -indices {\n\s*(pin|bus)\s*\(} $group next]} {
    set group [string range $group 0 [lindex $next 0]]
  }
  set sides {}
  foreach side {min max} {
    set at [string first "${side}_clock_tree_path" $group]
    if {$at < 0} {
      utl::error FLW 992 "cts finish: $file gives $pin no ${side}_clock_tree_path"
    }
    if {![regexp {cell_rise[^\{]*\{\s*values\s*\(\s*"([^"]*)"} [string range $group $at end] -> values]} {
      utl::error FLW 993 "cts finish: no cell_rise table under ${side}_clock_tree_path of $pin in $file"
    }
    lappend sides [expr {$scale * [tcl::mathfunc::max {*}[string map {, " "} $values]]}]
  }
  return [expr {([lindex $sides 0] + [lindex $sides 1]) / 2.0}]
}

# mean of a list of numbers
proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# mean arrival in ps at each corner over some pins, for one clock
proc pin_arrivals {clock names} {
  # bring the arrivals up to date, as those procedures do before they read them
  sta::worst_slack_cmd max
  set times {}
  foreach name $names {
    set vertex [lindex [[get_pins $name] vertices] 0]
    set found [::clock_arrival::at_vertex $vertex rise]

    # The trial abstract has no Liberty, so the timer does not reach its pins. Take the branch buffer's output instead.
    if {![dict exists $found $clock] && [info exists ::env(TOP_TRIAL_INSERTION)]} {
      lassign [split $name /] instance pin
      set net [[[[ord::get_db_block] findInst $instance] findITerm $pin] getNet]
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
      }
      set found [::clock_arrival::at_vertex [lindex [[get_pins $driver] vertices] 0] rise]
    }
    if {![dict exists $found $clock]} {
      utl::error FLW 994 "cts finish: $clock does not reach $name"
    }
    dict for {corner time} [dict get $found $clock] { dict lappend times $corner [expr {$time * 1e12}] }
  }
  return [dict map {corner values} $times { mean $values }]
}

# mean arrival in ps at each corner at the top's own registers
proc register_arrivals {clock} {
  lassign [::clock_arrival::measure $clock] name pins means
  if {![dict size $means]} {
    utl::error FLW 995 "cts finish: $clock reaches no register through a built tree"
  }
  return [dict map {corner time} $means { expr {$time * 1e12} }]
}

# place a new cell for the legalizer
proc place_at {inst x y} {
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
}

# Put a chain of buffers between a net and some of its loads, step apart in x, and return the last net of the chain.
proc delay_chain {source loads count prefix x y {cell BUFx2_ASAP7_75t_SL} {step 0}} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  set net $source
  for {set index 0} {$index < $count} {incr index} {
    set name "${prefix}_[incr ::top_chain_count]"
    set buffer [odb::dbInst_create $block $master $name]
    [$buffer findITerm A] connect $net
    # Give the net a name of its own, because Verilog allows no cell and net of one name.
    set net [odb::dbNet_create $block "${name}_net"]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    place_at $buffer [expr {$x + $index * $step}] $y
  }
  foreach load $loads {
    $load disconnect
    $load connect $net
  }
  return $net
}
set ::top_chain_count 0

# Group the registers of a clock by the net that clocks them, with their mean arrival in ps at SS.
proc leaf_arrivals {clock} {
  lassign [::clock_arrival::measure $clock] name pins means
  set leaves {}
  dict for {pin corners} $pins {
    set net [[sta::sta_to_db_pin $pin] getNet]
    dict lappend leaves $net [expr {[dict get $corners slow] * 1e12}]
  }
  return [dict map {net times} $leaves { mean $times }]
}

# Share of a leaf's registers whose names match a pattern
proc leaf_share {net pattern} {
  set matched 0
  set total 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    incr total
    if {[string match $pattern [[$iterm getInst] getName]]} { incr matched }
  }
  return [expr {$total ? double($matched) / $total : 0.0}]
}

# Clock two groups of registers 15 ps early at SS, which keeps them inside the 30 ps that registers on port paths and across a
# partition port may lie from the mean. The tap registers capture ports whose hold budget counts from another register's
# early clock, so OCV on about 500 ps of insertion takes about 50 ps of it, while their outputs reach the partitions with over
# 100 ps of hold to spare (run top-06). The drain combiner's return registers capture the partitions' drain outputs, which
# took most of the hold repair at FF. The first soft-bit stage captures ports like the tap's, and took 858 of the 4,411 hold
# buffers of the tree stage of run top-07.
set leaf_advance {u_tap_* 15.0 u_drain_combiner/return_* 15.0 u_softbit_west/* 15.0}

# Give each flop that hangs over 40 um from the tree buffer driving it a clock buffer of its own beside it, before the leaves
# are balanced, so that the balance counts the buffer. The soft-bit middle stage's valid flop sat alone at the die's south
# edge on a 98 um level-5 net of the tree and saw 149 ps of clock slew at TT against 60 ps (run top-15).
set lone 0
foreach inst [$block getInsts] {
  if {![regexp {^(SDF|DFF|ASYNC_DFF)} [[$inst getMaster] getName]]} continue
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL" || [[$clock_pin getNet] getSigType] ne "CLOCK"} continue
  set driver ""
  foreach iterm [[$clock_pin getNet] getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  if {$driver eq ""} continue
  lassign [$inst getLocation] x y
  lassign [$driver getLocation] driver_x driver_y
  if {abs($x - $driver_x) + abs($y - $driver_y) <= 40 * [$block getDbUnitsPerMicron]} continue
  delay_chain [$clock_pin getNet] [list $clock_pin] 1 clock_lone_buffer $x $y BUFx4_ASAP7_75t_SL
  incr lone
}
puts "cts finish: $lone flops far from their tree buffer given a clock buffer of their own"
if {$lone} {
  detailed_placement
  estimate_parasitics -placement
}

# Delay every leaf of the top's tree that reaches its registers early, up to the latest leaf's mean arrival, less its advance.
# The tree builder leaves about 120 ps between the ends and the middle of the strip, and the registers at the ports must lie
# within 45 ps of the mean. A target at the arrival that all but a twentieth of the registers meet (runs top-06 to top-15)
# left the latest leaves of the first soft-bit stage, behind a long-wire repeater of the tree in the west bay, 64 ps after
# the mean on placement estimates and 95 ps after it once routed, which broke the port skew limit at every corner (run top-15).
# The target is set once, from the arrivals before any chain, and the first round fills only three quarters of each gap
# on a guess of 20 ps a buffer: ring_clk's leaves took more than that, overshot in the first round, and a target taken
# anew each round then climbed from 336 to 390 ps and left ring_clk's registers 100 ps apart (first tree of run top-16).
foreach clock {clk ring_clk} {
  for {set round 0} {$round < 3} {incr round} {
    set leaves [leaf_arrivals $clock]
    if {$round == 0} { set target [tcl::mathfunc::max {*}[dict values $leaves]] }
    set per_buffer [expr {$round == 0 ? 20.0 : $measured_per_buffer}]
    set share [expr {$round == 0 ? 0.75 : 1.0}]
    set added 0
    set moved {}
    dict for {net time} $leaves {
      set advance 0.0
      foreach {pattern early} $leaf_advance {
        if {[leaf_share $net $pattern] >= 0.5} { set advance $early }
      }
      set count [expr {int(round($share * ($target - $advance - $time) / $per_buffer))}]
      if {$count < 1} continue

      # delay the leaf driver's clock input
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
      }
      if {$driver eq ""} continue
      set input [$driver findITerm A]
      if {$input eq "NULL"} { set input [$driver findITerm CLK] }
      if {$input eq "NULL" || [$input getNet] eq "NULL"} continue
      lassign [$driver getLocation] x y
      delay_chain [$input getNet] [list $input] $count "${clock}_leaf_delay" $x $y
      dict set moved $net [list $time $count]
      incr added $count
    }
    puts [format "cts finish: %s leaves, round %d, target %.1f ps at SS, %d delay buffers on %d leaves" \
      $clock $round $target $added [dict size $moved]]
    if {!$added} break

    detailed_placement
    estimate_parasitics -placement

    # take the delay a buffer gave from the leaves just moved
    set after [leaf_arrivals $clock]
    set gains {}
    dict for {net entry} $moved {
      lassign $entry time count
      if {[dict exists $after $net]} { lappend gains [expr {([dict get $after $net] - $time) / $count}] }
    }
    set measured_per_buffer [expr {max(5.0, [mean $gains])}]
  }
  lassign [::clock_arrival::measure $clock] name pins means
  set times [lmap {pin corners} $pins { expr {[dict get $corners slow] * 1e12} }]
  puts [format "cts finish: %s registers from %.1f to %.1f ps at SS, mean %.1f ps" $clock \
    [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [mean $times]]
}

# Give each lockup latch a clock buffer of its own beside it. The latches sit where their chains change clock, away from the
# other sinks of their leaf, and the long leaf wire broke the clock slew limit at TT (run top-06). The buffer's delay is
# harmless, because a lockup latch holds its data for half a shift cycle.
set buffered 0
foreach inst [$block getInsts] {
  if {![string match scan_lockup_* [$inst getName]]} continue
  set clock_pin [$inst findITerm CLK]
  lassign [$inst getLocation] x y
  delay_chain [$clock_pin getNet] [list $clock_pin] 1 "[$inst getName]_clock" $x $y BUFx4_ASAP7_75t_SL
  incr buffered
}
puts "cts finish: $buffered lockup latches given a clock buffer of their own"
detailed_placement

# partition insertion delay at each corner from the views
set insertion {}
foreach {corner variable} {slow TOP_PARTITION_SLOW fast TOP_PARTITION_FAST} {
  foreach pin {clk ring_clk} {
    if {[info exists ::env($variable)]} {
      dict set insertion $pin $corner [view_insertion $::env($variable) $pin]
    } elseif {[info exists ::env(TOP_TRIAL_INSERTION)]} {
      dict set insertion $pin $corner $::env(TOP_TRIAL_INSERTION)
    } else {
      utl::error FLW 996 "cts finish: no partition view gives the insertion delay of $pin"
    }
    puts [format "cts finish: partition %s insertion %.1f ps at %s" $pin [dict get $insertion $pin $corner] $corner]
  }
}

# Drive each clock's partition pins from a trunk of their own: a root buffer in the middle of the strip and a branch buffer between each pair of columns. Every pin then lies at the same wire length from its branch.
set root_master [$db findMaster BUFx12_ASAP7_75t_SL]
set branch_master [$db findMaster BUFx12_ASAP7_75t_SL]
set roots {}
dict for {pin iterms} $::top_partition_clocks {
  set keyed {}
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    lappend keyed [list $x $y $iterm]
  }
  set keyed [lsort -real -index 0 $keyed]

  set source [[$block findBTerm $pin] getNet]
  set root [odb::dbInst_create $block $root_master "${pin}_partition_root"]
  [$root findITerm A] connect $source
  set trunk [odb::dbNet_create $block "${pin}_partition_trunk"]
  $trunk setSigType CLOCK
  [$root findITerm Y] connect $trunk
  dict set roots $pin $root

  set branch_xs {}
  set branch_ys {}
  foreach side {west east} members [list [lrange $keyed 0 3] [lrange $keyed 4 7]] {
    set x [mean [lmap member $members { lindex $member 0 }]]
    set y [mean [lmap member $members { lindex $member 1 }]]
    set branch [odb::dbInst_create $block $branch_master "${pin}_partition_${side}_branch"]
    [$branch findITerm A] connect $trunk
    set net [odb::dbNet_create $block "${pin}_partition_$side"]
    $net setSigType CLOCK
    [$branch findITerm Y] connect $net
    foreach member $members { [lindex $member 2] connect $net }
    place_at $branch $x $y
    lappend branch_xs $x
    lappend branch_ys $y
  }
  place_at $root [mean $branch_xs] [mean $branch_ys]
}

detailed_placement
estimate_parasitics -placement

# Delay the top's tree, or the partition trunk if the top's tree is the slower, until the registers on both sides of a partition port
# see the same clock on average over SS and FF. The delay chains scale less from SS to FF than the partition's own tree, so a
# balance at SS alone left the top 31 ps early at FF, and the mean of the two misses splits that between the corners.
foreach pin {clk ring_clk} {
  set names [lmap iterm [dict get $::top_partition_clocks $pin] { string cat [[$iterm getInst] getName] / $pin }]
  set source [[$block findBTerm $pin] getNet]
  set root [dict get $roots $pin]

  for {set round 0} {$round < 3} {incr round} {
    set source [[$block findBTerm $pin] getNet]
    set partitions [pin_arrivals $pin $names]
    set registers [register_arrivals $pin]
    set misses {}
    foreach corner {slow fast} {
      lappend misses [expr {[dict get $partitions $corner] + [dict get $insertion $pin $corner] - [dict get $registers $corner]}]
    }
    set miss [mean $misses]
    puts [format "cts finish: %s round %d, partition registers %.1f ps later than the top's at SS and %.1f ps at FF" \
      $pin $round {*}$misses]
    if {abs($miss) < 8.0} break

    # Start with a guess of 20 ps a buffer, then take the delay that the first buffers gave.
    if {$round == 0} {
      set per_buffer 20.0
    } else {
      set per_buffer [expr {max(5.0, abs($previous_miss - $miss) / $previous_count)}]
    }
    set count [expr {max(1, int(round(abs($miss) / $per_buffer)))}]
    if {$round == 0} { set count [expr {max(1, int(abs($miss) / $per_buffer))}] }

    # the loads behind the chain, and a spot next to the first of them
    if {$miss > 0} {
      set loads {}
      foreach iterm [$source getITerms] {
        if {[$iterm getInst] ne $root} { lappend loads $iterm }
      }
    } else {
      # Chain ahead of the root's own input, so that a chain from an earlier round stays in front of it and keeps its load.
      set loads [list [$root findITerm A]]
      set source [[$root findITerm A] getNet]
    }
    lassign [[[lindex $loads 0] getInst] getLocation] x y
    # Build the balancing delay from the partition tree's own buffer, 10 um apart on its wire layer, so that it scales from SS to FF as that tree does.
    set prefix [expr {$miss > 0 ? "${pin}_register_delay" : "${pin}_partition_delay"}]
    delay_chain $source $loads $count $prefix $x $y BUFx8_ASAP7_75t_SL [expr {10 * [$block getDbUnitsPerMicron]}]
    puts "cts finish: $pin, $count delay buffers ahead of the [expr {$miss > 0 ? {top's tree} : {partition trunk}}]"

    detailed_placement
    estimate_parasitics -placement
    set previous_miss $miss
    set previous_count $count
  }
}

# report the balance at both corners
foreach pin {clk ring_clk} {
  set registers [register_arrivals $pin]
  foreach corner {slow fast} {
    set times {}
    foreach iterm [dict get $::top_partition_clocks $pin] {
      set name "[[$iterm getInst] getName]/$pin"
      set time [dict get [pin_arrivals $pin [list $name]] $corner]
      lappend times $time
    }
    set partition_mean [mean $times]
    puts [format "cts finish: %s at %s, partition pins %.1f to %.1f ps (skew %.1f), partition registers %.1f ps, top registers %.1f ps, difference %.1f ps" \
      $pin $corner [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] \
      [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}] \
      [expr {$partition_mean + [dict get $insertion $pin $corner]}] [dict get $registers $corner] \
      [expr {[dict get $registers $corner] - $partition_mean - [dict get $insertion $pin $corner]}]]
  }
}

# order each scan chain along the clock leaves
source $::env(PROJECT_ROOT)/flow/scan_order.tcl

# Source the constraints again with the tree built, so the port budgets count from the registers' mean clock arrival.
set ::clock_tree_built 1
source $::env(TOP_FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

puts "cts finish: before repair"
report_worst_slack -max
report_tns
report_worst_slack -min

# Remove buffers and inverters that drive nothing, which placement repair leaves behind once the scan stitch and the moves
# above have taken their loads, so that every cell serves the function.
source [file join [file dirname [info script]] dead_cells.tcl]
puts "cts finish: [remove_dead_cells {cts finish}] buffers and inverters without a load removed"
estimate_parasitics -placement

# Repair slew and capacitance here, because placement repaired before the soft-bit rows, the scan stitch and the moves
# above, and the route stage skips its own repair. Without this the tree stage left 4,145 slew violations (run top-10).
puts "cts finish: [sta::max_slew_violation_count] slew violations before repair"
repair_design_helper
estimate_parasitics -placement

# Repair setup, then hold with the delay cells allowed. An input whose hold budget is 0 ps against the mean clock arrival
# needs about 60 ps of delay at SS, because OCV takes some 48 ps of the 480 ps insertion. The platform bars the HB delay
# cells with the weak cells, and hold repair then strings five BUFx2 on each soft-bit input in the west bay, whose 4,600
# buffers overflowed global routing there (run top-08).
# HB4xp67 stays barred: one of them took 238 ps at SS on a tap input whose hold it repaired at FF, and left 170 tap inputs
# up to 62 ps short of setup (first tree of run top-16), so the repair strings the shorter HB1 to HB3 instead.
repair_timing_helper -setup
set delay_cells [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_*}]
unset_dont_use $delay_cells
repair_timing_helper -hold
set_dont_use $delay_cells

# Hold repair puts its delay cells at the port end of an input's wire, and the legalizer then finds them a row half way down:
# an HB3 on a tap input drove 29 fF of the wire from the north edge with a 550 ps slew and took 316 ps at SS, and 144 tap
# inputs missed setup by up to 206 ps once routed (run top-16). Move each input's delay cells, and the buffers between them,
# next to the cells they serve, as the tree stage's preparation does for the port buffers, so that the port's own driver
# drives the long wire.
set moved 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND CLOCK} || [$bterm getName] in {clk ring_clk}} continue
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  set chain {}
  set ends {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        lappend chain $inst
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} { lappend nets $output }
      } else {
        lappend ends $iterm
      }
    }
  }
  if {![llength $ends] || [llength $ends] > 50} continue
  if {![llength [lsearch -all -inline -regexp [lmap inst $chain { [$inst getMaster] getName }] {^HB}]]} continue
  lassign [pins_centre $ends] x y
  foreach inst $chain {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr moved
  }
}
puts "cts finish: $moved delay cells and buffers on input wires moved next to the cells they serve"

# Give every inverter or buffer of drive 2 or less whose net spans over 80 um (half perimeter) the drive-4 cell of its
# flavour. Repair sizes drivers on estimated wires, and four INVx2 cells of the soft-bit bus's west stage, each driving one
# repeater 90 um east and 45 um north, came out at up to 394 ps of slew once routed against 320 ps (run top-19).
set dbu [$block getDbUnitsPerMicron]
set upsized 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  set driver ""
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      lassign [[$iterm getInst] getLocation] x y
    }
    lappend xs $x
    lappend ys $y
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  if {$driver eq "" || [llength $xs] < 2} continue
  set span [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu}]
  if {$span <= 80.0} continue
  set master [[$driver getMaster] getName]
  if {![regexp {^(INV|BUF)x(1|2|p33|p67|1p5)_ASAP7_75t_(\w+)$} $master -> kind drive flavour]} continue
  set bigger [[ord::get_db] findMaster ${kind}x4_ASAP7_75t_$flavour]
  if {$bigger eq "NULL"} continue
  $driver swapMaster $bigger
  incr upsized
}
puts "cts finish: $upsized weak inverters and buffers on nets over 80 um given drive 4"
detailed_placement
check_placement -verbose

puts "cts finish: [remove_dead_cells {cts finish}] buffers and inverters without a load removed after repair"
check_dead_cells "cts finish"
estimate_parasitics -placement

# Connect the supply pins of the new cells, which the grid's connection rules do not reach by themselves.
global_connect

estimate_parasitics -placement
puts "cts finish: after repair, [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations"
report_worst_slack -max
report_tns
report_worst_slack -min
report_clock_skew
