# Soft-bit stage placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set core [$block getCoreArea]

# Drop the stage fences, which have served global placement, because the legalizer keeps every other cell out of a region
# and the port buffers beside the bus pins then find no row in the bays.
foreach region [$block getRegions] {
  if {![string match u_softbit_* [$region getName]]} continue
  foreach group [$region getGroups] { odb::dbGroup_destroy $group }
  odb::dbRegion_destroy $region
}

# Put every stage flop in the row of its bit's pins, and the inverter behind its QN beside it, so that each bit runs straight
# on M6 from the west pins through the three stages to the east pins. Detailed placement then legalizes them.
set snapped 0
set spread {}
foreach stage {u_softbit_west u_softbit_middle u_softbit_east} {
  foreach inst [$block getInsts] {
    set name [$inst getName]
    # The database keeps the brackets of a flattened name escaped.
    if {![regexp "^$stage/out_(valid|data\\\\?\\\[(\\d+)\\\\?\\\])" $name -> field index]} continue
    if {[$inst findITerm CLK] eq "NULL"} continue
    set port [expr {$field eq "valid" ? "softbit_in_valid" : "softbit_in_data\[$index\]"}]
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} {
      utl::error FLW 971 "softbit place: no port $port for $name"
    }
    lassign [$bterm getFirstPinLocation] found pin_x pin_y
    set row [expr {int(($pin_y - [$core yMin]) / $row_height)}]
    set y [expr {[$core yMin] + $row * $row_height}]
    lassign [$inst getLocation] x old_y
    lappend spread [expr {abs($old_y - $y)}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr snapped

    # the inverter that turns QN into the stage output
    set output [$inst findITerm QN]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    foreach iterm [[$output getNet] getITerms] {
      set load [$iterm getInst]
      if {$load eq $inst || ![$iterm isInputSignal] || ![string match INV* [[$load getMaster] getName]]} continue
      $load setLocation [expr {$x + [[$inst getMaster] getWidth]}] $y
      $load setPlacementStatus PLACED
    }
  }
}
if {$snapped != 3 * 513} {
  utl::error FLW 972 "softbit place: found $snapped stage flops, expected [expr {3 * 513}]"
}
set spread [lsort -integer $spread]
puts [format "softbit place: %d flops moved to their bit's row, by %.2f um at the median and %.2f um at most" $snapped \
  [expr {double([lindex $spread [expr {[llength $spread] / 2}]]) / $dbu}] [expr {double([lindex $spread end]) / $dbu}]]

# Move the cells that global placement left over a partition, where no row lies, to the partition's edge on the strip side,
# so the legalizer finds them a row within its default reach. Given a reach over the whole die, it searched for over ten
# minutes without an end.
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend partitions [$inst getBBox] [string match u_part_x* [$inst getName]] }
}
set lifted 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE" || [$inst isFixed] || [$inst getGroup] ne "NULL"} continue
  lassign [$inst getLocation] x y
  foreach {box south} $partitions {
    if {$x < [$box xMin] || $x >= [$box xMax] || $y < [$box yMin] || $y >= [$box yMax]} continue
    $inst setLocation $x [expr {$south ? [$box yMax] : [$box yMin] - [$master getHeight]}]
    incr lifted
    break
  }
}
puts "softbit place: $lifted cells moved off the partitions to the strip's edge"
