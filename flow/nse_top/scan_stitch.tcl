# Top scan chain stitch

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# find the port that clocks a net, through clock gates and buffers
proc clock_source {net} {
  while {1} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
    if {$net eq "NULL"} { return "" }
  }
}

# sort flops west to east in columns, down and up in turn
proc serpentine {flops column} {
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set index [expr {$x / $column}]
    set key [expr {$index % 2 ? $y : -$y}]
    lappend keyed [list $index $key $inst]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }]
}

# cut a list into parts of nearly equal length
proc split_even {items parts} {
  set result {}
  set total [llength $items]
  for {set part 0} {$part < $parts} {incr part} {
    set first [expr {$part * $total / $parts}]
    set last [expr {($part + 1) * $total / $parts - 1}]
    lappend result [lrange $items $first $last]
  }
  return $result
}

# the driver of a net, or an empty string
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

# sort the top's scan flops by clock
set domains {clk {} ring_clk {}}
set first_stages {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set source [clock_source [[$inst findITerm CLK] getNet]]
  if {![dict exists $domains $source]} {
    utl::error FLW 981 "scan stitch: [$inst getName] is clocked from '$source'"
  }
  dict lappend domains $source $inst
  if {[string match */stage1* [$inst getName]]} { lappend first_stages $inst }
}
puts "scan stitch: [llength [dict get $domains clk]] clk flops, [llength [dict get $domains ring_clk]] ring_clk flops,\
  [llength $first_stages] synchronizer first stages"

# Find the partition pin behind each scan_out port. Placement has put a port buffer between them, and on long runs repeaters too.
set chains 16
set tails {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set port [$block findBTerm "scan_out\[$chain\]"]
  if {$port eq "NULL"} {
    utl::error FLW 982 "scan stitch: no port scan_out\[$chain\]"
  }
  set port_buffer ""
  set repeaters {}
  set driver [net_driver [$port getNet]]
  while {$driver ne "" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    if {$port_buffer eq ""} {
      set port_buffer [$driver getInst]
    } else {
      lappend repeaters [$driver getInst]
    }
    set driver [net_driver [[[$driver getInst] findITerm A] getNet]]
  }
  if {$driver eq "" || [[[$driver getInst] getMaster] getName] ne "nse_partition"} {
    utl::error FLW 983 "scan stitch: scan_out\[$chain\] is not driven by a partition"
  }

  # Remove the repeaters, because the chain now runs through the top's flops instead.
  if {$port_buffer ne ""} {
    [$port_buffer findITerm A] disconnect
  }
  foreach repeater $repeaters {
    set net [[$repeater findITerm Y] getNet]
    odb::dbInst_destroy $repeater
    if {$net ne "NULL" && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
      odb::dbNet_destroy $net
    }
  }
  lassign [$driver getAvgXY] found x y
  dict set tails $chain [list $driver $port_buffer $x]
}

# Give the flops to the chains by position, so each chain takes the flops nearest its partition's scan_out pin.
set by_position [lsort -integer -index 1 [lmap chain [dict keys $tails] { list $chain [lindex [dict get $tails $chain] 2] }]]
set order [lmap entry $by_position { lindex $entry 0 }]
set column [expr {4 * $dbu}]
set shares {}
foreach domain {clk ring_clk} {
  set parts [split_even [serpentine [dict get $domains $domain] $column] $chains]
  foreach chain $order part $parts {
    dict set shares $chain $domain $part
  }
}

set buffer_master [$db findMaster BUFx4_ASAP7_75t_L]
set latch_master [$db findMaster DLLx1_ASAP7_75t_L]
set ring_clock [[$block findBTerm ring_clk] getNet]
set core [$block getCoreArea]

foreach chain [lsort -integer [dict keys $tails]] {
  lassign [dict get $tails $chain] partition_pin port_buffer x
  set ring_part [dict get $shares $chain ring_clk]
  set clk_part [dict get $shares $chain clk]

  # Move a synchronizer first stage off the end of the chain, because its capture would then reach scan_out.
  if {[lindex $clk_part end] in $first_stages} {
    set clk_part [lreplace $clk_part end-1 end [lindex $clk_part end] [lindex $clk_part end-1]]
  }

  # Add a port buffer where placement left none.
  set previous [$partition_pin getNet]
  if {$port_buffer eq ""} {
    set port [$block findBTerm "scan_out\[$chain\]"]
    $port disconnect
    set out_net [odb::dbNet_create $block "scan_out_$chain"]
    $port connect $out_net
    set port_buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
    [$port_buffer findITerm Y] connect $out_net
    lassign [$partition_pin getAvgXY] found pin_x pin_y
    $port_buffer setLocation $pin_x [$core yMin]
    $port_buffer setPlacementStatus PLACED
  }

  # The partition chains end on ring_clk flops, so the top's ring_clk flops come first.
  set count 0
  foreach inst $ring_part {
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [[$inst findITerm QN] getNet]
    incr count
  }

  # The latch is clocked on ring_clk and opens while it is low, so the clk flop after it takes the value of the ring_clk cycle before.
  set latch [odb::dbInst_create $block $latch_master "scan_lockup_top_$chain"]
  [$latch findITerm D] connect $previous
  [$latch findITerm CLK] connect $ring_clock
  set previous [odb::dbNet_create $block "scan_lockup_top_out_$chain"]
  [$latch findITerm Q] connect $previous
  lassign [[lindex $clk_part 0] getLocation] latch_x latch_y
  $latch setLocation $latch_x $latch_y
  $latch setPlacementStatus PLACED

  # Feed each SI from the QN before it. SDFH has no Q, so a bit comes out inverted after an odd number of flops.
  foreach inst $clk_part {
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [[$inst findITerm QN] getNet]
    incr count
  }
  [$port_buffer findITerm A] connect $previous

  puts "scan stitch: chain $chain runs through [[$partition_pin getInst] getName]/[[$partition_pin getMTerm] getName],\
    then $count top flops and one lockup latch, ends on [[lindex $clk_part end] getName]"
}
