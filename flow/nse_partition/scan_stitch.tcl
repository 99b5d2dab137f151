# Scan chain stitch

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

# place a new cell for the legalizer
proc place_at {inst x y} {
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# sort the scan flops by clock
set domains {clk {} ring_clk {}}
set first_stages {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set source [clock_source [[$inst findITerm CLK] getNet]]
  if {![dict exists $domains $source]} {
    utl::error FLW 941 "scan stitch: [$inst getName] is clocked from '$source'"
  }
  dict lappend domains $source $inst
  if {[string match */stage1* [$inst getName]]} { lappend first_stages $inst }
}
puts "scan stitch: [llength [dict get $domains clk]] clk flops, [llength [dict get $domains ring_clk]] ring_clk flops,\
  [llength $first_stages] synchronizer first stages"

# Split each domain in halves along a serpentine of 4 um columns, so chain 0 takes the west and chain 1 the east.
set column [expr {4 * $dbu}]
set halves {}
foreach domain {clk ring_clk} {
  set ordered [serpentine [dict get $domains $domain] $column]
  set middle [expr {[llength $ordered] / 2}]
  dict set halves $domain [list [lrange $ordered 0 $middle-1] [lrange $ordered $middle end]]
}

set buffer_master [$db findMaster BUFx4_ASAP7_75t_L]
set latch_master [$db findMaster DLLx1_ASAP7_75t_L]
set core [$block getCoreArea]

foreach chain {0 1} {
  set clk_part [lindex [dict get $halves clk] $chain]
  set ring_part [lindex [dict get $halves ring_clk] $chain]

  # Move a synchronizer first stage off the end of the chain, because its capture would then reach scan_out.
  if {[lindex $ring_part end] in $first_stages} {
    set ring_part [lreplace $ring_part end-1 end [lindex $ring_part end] [lindex $ring_part end-1]]
  }

  # split scan_in from scan_out, which the RTL ties together
  set in_port [$block findBTerm "scan_in\[$chain\]"]
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  $out_port disconnect
  set out_net [odb::dbNet_create $block "scan_out_$chain"]
  $out_port connect $out_net

  # buffer the input port beside its pin
  set pin_box [[lindex [$in_port getBPins] 0] getBBox]
  set pin_x [expr {max([$core xMin], min([$core xMax] - 2 * $dbu, [$pin_box xMin]))}]
  set pin_y [expr {[$core yMax] - 2 * $dbu}]
  set in_buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$chain"]
  [$in_buffer findITerm A] connect [$in_port getNet]
  set previous [odb::dbNet_create $block "scan_in_buffered_$chain"]
  [$in_buffer findITerm Y] connect $previous
  place_at $in_buffer $pin_x $pin_y

  # chain the clk half, then a lockup latch, then the ring_clk half
  set count 0
  foreach part [list $clk_part $ring_part] domain {clk ring_clk} {
    if {$domain eq "ring_clk"} {
      # The latch is clocked like the last clk flop and opens while clk is low, so the ring_clk flop after it takes the value of the cycle before.
      set last [lindex $clk_part end]
      set latch [odb::dbInst_create $block $latch_master "scan_lockup_$chain"]
      [$latch findITerm D] connect $previous
      [$latch findITerm CLK] connect [[$last findITerm CLK] getNet]
      set previous [odb::dbNet_create $block "scan_lockup_out_$chain"]
      [$latch findITerm Q] connect $previous
      lassign [$last getLocation] x y
      place_at $latch $x $y
    }
    # Feed each SI from the QN before it. SDFH has no Q, so a bit comes out inverted after an odd number of flops.
    foreach inst $part {
      set scan_input [$inst findITerm SI]
      $scan_input disconnect
      $scan_input connect $previous
      set previous [[$inst findITerm QN] getNet]
      incr count
    }
  }

  # buffer the output port beside its pin
  set pin_box [[lindex [$out_port getBPins] 0] getBBox]
  set pin_x [expr {max([$core xMin], min([$core xMax] - 2 * $dbu, [$pin_box xMin]))}]
  set out_buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
  [$out_buffer findITerm A] connect $previous
  [$out_buffer findITerm Y] connect $out_net
  place_at $out_buffer $pin_x $pin_y

  set tail [lindex $ring_part end]
  puts "scan stitch: chain $chain has $count flops and one lockup latch, ends on [$tail getName]"
}
