# Scan chain order along the clock tree

# Put the flops of every chain segment that shares a clock leaf next to each other, once the tree is built. The stitch
# orders flops by position before the tree exists, so neighbours in a chain often sit on different leaves, and each SI
# path between two leaves needs hold delay for their skew. Each segment keeps its first and last flop, so whatever
# drives the segment and whatever it drives (a partition pin, a lockup latch or a port buffer) stay as stitched.

# the scan flop driven by a net through its SI pin, or an empty string
proc scan_order_successor {net} {
  set next ""
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] ne "SI"} continue
    if {![string match SDFH* [[[$iterm getInst] getMaster] getName]]} continue
    if {$next ne ""} {
      utl::error FLW 991 "scan order: [$net getName] drives two SI pins"
    }
    set next [$iterm getInst]
  }
  return $next
}

proc scan_order_chains {block} {
  # find each segment's first flop, whose SI is not driven by another scan flop's QN
  set flops {}
  set heads {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    lappend flops $inst
    set net [[$inst findITerm SI] getNet]
    set driven 0
    if {$net ne "NULL"} {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [[$iterm getMTerm] getName] eq "QN" &&
            [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
          set driven 1
        }
      }
    }
    if {!$driven} { lappend heads $inst }
  }

  # walk each segment
  set moved 0
  set leaves_before 0
  set leaves_after 0
  set seen 0
  foreach head $heads {
    set segment [list $head]
    set inst $head
    while {1} {
      set net [[$inst findITerm QN] getNet]
      if {$net eq "NULL"} break
      set inst [scan_order_successor $net]
      if {$inst eq ""} break
      lappend segment $inst
      if {[llength $segment] > [llength $flops]} {
        utl::error FLW 992 "scan order: the segment from [$head getName] loops"
      }
    }
    incr seen [llength $segment]
    if {[llength $segment] < 4} continue

    # group the inner flops by clock leaf, groups in the order of their mean position along the segment
    set inner [lrange $segment 1 end-1]
    set groups [dict create]
    set index 0
    foreach inst $inner {
      set leaf [[[$inst findITerm CLK] getNet] getName]
      dict lappend groups $leaf [list $index $inst]
      incr index
    }
    set keyed {}
    dict for {leaf members} $groups {
      set sum 0
      foreach member $members { incr sum [lindex $member 0] }
      lappend keyed [list [expr {double($sum) / [llength $members]}] [lmap member $members { lindex $member 1 }]]
    }
    set order [list [lindex $segment 0]]
    foreach entry [lsort -real -index 0 $keyed] { lappend order {*}[lindex $entry 1] }
    lappend order [lindex $segment end]

    # count leaf changes along the segment before and after
    foreach list [list $segment $order] counter {leaves_before leaves_after} {
      set previous ""
      foreach inst $list {
        set leaf [[$inst findITerm CLK] getNet]
        if {$previous ne "" && $leaf ne $previous} { incr $counter }
        set previous $leaf
      }
    }

    # reconnect SI pins in the new order
    for {set position 1} {$position < [llength $order]} {incr position} {
      set inst [lindex $order $position]
      set source [[[lindex $order [expr {$position - 1}]] findITerm QN] getNet]
      set pin [$inst findITerm SI]
      if {[$pin getNet] ne $source} {
        $pin disconnect
        $pin connect $source
        incr moved
      }
    }
  }
  if {$seen != [llength $flops]} {
    utl::error FLW 993 "scan order: the segments hold $seen of [llength $flops] scan flops"
  }
  puts "scan order: [llength $heads] segments, [llength $flops] flops, $moved SI pins moved,\
    leaf changes along the chains $leaves_before before and $leaves_after after"
}

scan_order_chains [ord::get_db_block]
