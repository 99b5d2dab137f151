# Setup repair after placement

estimate_parasitics -placement

puts "repair: before"
report_worst_slack -max
report_tns

# Over-fix by a margin because detailed placement still moves cells after this step.
repair_timing -setup -setup_margin $::env(PARTITION_SETUP_MARGIN) -repair_tns 100

puts "repair: after"
report_worst_slack -max
report_tns

# Repair buffers join no group, and the legalizer keeps cells without a group out of every fence. Hand each new cell that sits in a fence, or over a register file next to one, to the nearest fence, because the rows outside are up to 28 um away.
set block [ord::get_db_block]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros [$inst getBBox] }
}

# distance from a point to a box, zero inside
proc distance_to {box x y} {
  set dx [expr {max([$box xMin] - $x, 0, $x - [$box xMax])}]
  set dy [expr {max([$box yMin] - $y, 0, $y - [$box yMax])}]
  return [expr {hypot($dx, $dy)}]
}

set adopted {}
foreach inst [$block getInsts] {
  if {[$inst getGroup] ne "NULL" || [$inst isFixed] || [[$inst getMaster] isBlock]} continue
  lassign [$inst getLocation] x y
  set over_macro 0
  foreach box $macros {
    if {[distance_to $box $x $y] == 0} { set over_macro 1 }
  }
  set nearest ""
  set best ""
  foreach region [$block getRegions] {
    set distance [distance_to [lindex [$region getBoundaries] 0] $x $y]
    if {$best eq "" || $distance < $best} {
      set best $distance
      set nearest $region
    }
  }
  if {$nearest eq "" || ($best > 0 && !$over_macro)} continue
  [lindex [$nearest getGroups] 0] addInst $inst
  dict incr adopted [$nearest getName]
}
dict for {name count} $adopted {
  puts "repair: $name takes $count new cells"
}

# legalize the repaired cells in their fences
detailed_placement
check_placement -verbose

puts "repair: legalized"

# Connect the supply pins of the cells that repair added, which the grid's connection rules do not reach by themselves.
global_connect
estimate_parasitics -placement
report_worst_slack -max
report_tns
