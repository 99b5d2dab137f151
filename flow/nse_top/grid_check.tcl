# Top rail reach

read_db $::env(GRID_CHECK_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Every M2 rail outside the partitions must meet a via stack down from an M5 strap of its net at least once a strap pitch.
set pitch [expr {round(5.4 * $dbu)}]
set allowed [expr {$pitch + round(0.1 * $dbu)}]

# Take the stacks off the outermost VDD rail of the strip in the broken case, as the grid of run top-06 left it.
set strip_north [[[$block findInst u_part_y0] getBBox] yMin]
set broken_rail ""
if {[info exists ::env(GRID_CHECK_BREAK)]} {
  set best ""
  foreach swire [[$block findNet VDD] getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne "M2" || [$sbox yMax] > $strip_north} continue
      if {[$sbox getDX] < [[$block getDieArea] dx] / 2} continue
      if {$best eq "" || [$sbox yMin] > [lindex $best 0]} { set best [list [$sbox yMin] [$sbox yMax]] }
    }
  }
  set broken_rail $best
  puts "grid check: stacks on the VDD rail at y [format %.3f [expr {double([lindex $best 0]) / $dbu}]] um left out"
}

set failed 0
foreach name {VDD VSS} {
  set rails {}
  set stacks {}
  foreach swire [[$block findNet $name] getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        set via [$sbox getTechVia]
        if {$via eq "NULL"} { set via [$sbox getBlockVia] }
        if {[[$via getBottomLayer] getName] ne "M2"} continue
        lassign [$sbox getViaXY] x y
        if {$name eq "VDD" && $broken_rail ne "" && $y >= [lindex $broken_rail 0] && $y <= [lindex $broken_rail 1]} continue
        dict lappend stacks $y $x
      } elseif {[[$sbox getTechLayer] getName] eq "M2"} {
        lappend rails [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      }
    }
  }

  # largest stretch of each rail without a stack, its ends included
  set count 0
  set worst 0
  set misses {}
  foreach rail $rails {
    lassign $rail left bottom right top
    set xs {}
    dict for {y list} $stacks {
      if {$y < $bottom || $y > $top} continue
      foreach x $list {
        if {$x >= $left && $x <= $right} { lappend xs $x }
      }
    }
    set gap 0
    set previous $left
    foreach x [concat [lsort -integer $xs] $right] {
      set gap [expr {max($gap, $x - $previous)}]
      set previous $x
    }
    incr count
    set worst [expr {max($worst, $gap)}]
    if {$gap > $allowed} {
      lappend misses [format "y %.3f x %.2f to %.2f (%d stacks, %.2f um apart)" [expr {double($bottom) / $dbu}] \
        [expr {double($left) / $dbu}] [expr {double($right) / $dbu}] [llength $xs] [expr {double($gap) / $dbu}]]
    }
  }
  puts [format "grid check: %s, %d rails, at most %.2f um of rail without a stack" $name $count [expr {double($worst) / $dbu}]]
  foreach miss [lrange $misses 0 9] { puts "grid check: $name rail at $miss" }
  if {[llength $misses]} { set failed 1 }
}

if {$failed} {
  utl::error FLW 982 "grid check: some rails lack via stacks from the M5 straps"
}
puts "grid check: every rail meets a stack at least every [format %.2f [expr {double($allowed) / $dbu}]] um"
