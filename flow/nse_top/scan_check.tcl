# Top scan chain check

read_db $::env(SCAN_CHECK_ODB)
set block [ord::get_db_block]

# find the port that clocks a net, through clock gates and buffers
proc clock_source {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set input [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
    if {$input eq "NULL"} { return "" }
    set net [$input getNet]
  }
  return ""
}

# the driver of a net, or an empty string
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

# Break one link on request, so the negative case shows that the check fails.
if {[info exists ::env(SCAN_CHECK_BREAK)]} {
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set scan_input [$inst findITerm SI]
    set net [$scan_input getNet]
    $scan_input disconnect
    $scan_input connect [[$inst findITerm QN] getNet]
    puts "scan check: SI of [$inst getName] looped back to its own QN"
    break
  }
}

set failures {}
set seen {}
set partitions {u_part_x0 u_part_x0 u_part_x1 u_part_x1 u_part_x2 u_part_x2 u_part_x3 u_part_x3
                u_part_y0 u_part_y0 u_part_y1 u_part_y1 u_part_y2 u_part_y2 u_part_y3 u_part_y3}

# walk each chain from its scan_out port back to the partition that starts it
for {set chain 0} {$chain < 16} {incr chain} {
  set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set flops {}
  set latches {}
  set start ""
  while {1} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      lappend failures "chain $chain: [$net getName] has no driver"
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {$master eq "nse_partition"} {
      set start "[$inst getName]/[[$driver getMTerm] getName]"
      break
    } elseif {[string match SDFH* $master]} {
      if {[dict exists $seen [$inst getName]]} {
        lappend failures "chain $chain: [$inst getName] is also on chain [dict get $seen [$inst getName]]"
        break
      }
      dict set seen [$inst getName] $chain
      lappend flops $inst
      set net [[$inst findITerm SI] getNet]
    } elseif {[string match DLL* $master]} {
      lappend latches [list $inst [llength $flops]]
      set net [[$inst findITerm D] getNet]
    } elseif {[regexp {^(BUF|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      lappend failures "chain $chain: $master [$inst getName] sits in the chain"
      break
    }
  }

  # check the partition that starts the chain and its scan_in side
  set expected "[lindex $partitions $chain]/scan_out\[[expr {$chain % 2}]\]"
  if {$start ne $expected} {
    lappend failures "chain $chain: starts at '$start', not $expected"
  }
  set in_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set reached 0
  set nets [list $in_net]
  while {[llength $nets]} {
    set nets [lassign $nets current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {"[$inst getName]/[[$iterm getMTerm] getName]" eq "[lindex $partitions $chain]/scan_in\[[expr {$chain % 2}]\]"} {
        set reached 1
      } elseif {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  if {!$reached} {
    lappend failures "chain $chain: scan_in\[$chain\] does not reach [lindex $partitions $chain]"
  }

  # One latch, with the clk flops after it and the ring_clk flops before it. The walk runs backwards, so the clk flops come first.
  if {[llength $latches] != 1} {
    lappend failures "chain $chain: [llength $latches] lockup latches"
  } else {
    lassign [lindex $latches 0] latch position
    set order [lreverse $flops]
    set ring_count [expr {[llength $flops] - $position}]
    foreach inst [lrange $order 0 $ring_count-1] {
      set source [clock_source [[$inst findITerm CLK] getNet]]
      if {$source ne "ring_clk"} { lappend failures "chain $chain: [$inst getName] before the latch is clocked from '$source'" }
    }
    foreach inst [lrange $order $ring_count end] {
      set source [clock_source [[$inst findITerm CLK] getNet]]
      if {$source ne "clk"} { lappend failures "chain $chain: [$inst getName] after the latch is clocked from '$source'" }
    }
    if {[clock_source [[$latch findITerm CLK] getNet]] ne "ring_clk"} {
      lappend failures "chain $chain: the lockup latch is not on ring_clk"
    }
  }
  if {[llength $flops] && [string match */stage1* [[lindex $flops 0] getName]]} {
    lappend failures "chain $chain: ends on the synchronizer first stage [[lindex $flops 0] getName]"
  }
  puts "scan check: chain $chain from $start, [llength $flops] top flops, [llength $latches] latch"
}

# every top scan flop lies on exactly one chain
set total 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  incr total
  if {![dict exists $seen [$inst getName]]} { lappend failures "[$inst getName] is on no chain" }
}
puts "scan check: [dict size $seen] of $total top scan flops on the chains"

if {[llength $failures]} {
  foreach failure [lrange $failures 0 19] { puts "scan check: FAIL $failure" }
  puts "scan check: [llength $failures] failures"
  exit 1
}
puts "scan check: pass"
