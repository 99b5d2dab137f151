# Top placement regions

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set utilization $::env(TOP_UTILIZATION)

# Take the strip from the rows between the two partition rows, because the row halo leaves a gap along each partition edge.
set west_column [[$block findInst u_part_x0] getBBox]
set south_edge [$west_column yMax]
set north_edge [[[$block findInst u_part_y0] getBBox] yMin]
set centre [expr {([$west_column xMin] + [$west_column xMax]) / 2}]
set strip_south $north_edge
set strip_north $south_edge
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $south_edge && [$box yMax] <= $north_edge && [$box xMin] <= $centre && [$box xMax] >= $centre} {
    set strip_south [expr {min($strip_south, [$box yMin])}]
    set strip_north [expr {max($strip_north, [$box yMax])}]
  }
}
if {$strip_north <= $strip_south} {
  utl::error FLW 962 "regions: no rows between the partition rows"
}

# list the cells of one top-level instance, and their area in dbu squared
proc members {block name} {
  set found {}
  set area 0
  foreach inst [$block getInsts] {
    if {[string match "$name/*" [$inst getName]]} {
      lappend found $inst
      set master [$inst getMaster]
      set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
  }
  if {![llength $found]} {
    utl::error FLW 961 "regions: no cells under $name"
  }
  return [list $found $area]
}

# Fence some cells into a box, under a region of the given name
proc fence_cells {block name found area left bottom right top} {
  set region [odb::dbRegion_create $block "${name}_region"]
  odb::dbBox_create $region [expr {int($left)}] [expr {int($bottom)}] [expr {int($right)}] [expr {int($top)}]
  $region setRegionType INCLUSIVE
  set group [odb::dbGroup_create $region "${name}_group"]
  foreach inst $found {
    $group addInst $inst
  }
  set dbu [$block getDbUnitsPerMicron]
  set box_area [expr {double($right - $left) * ($top - $bottom)}]
  puts "regions: $name, [llength $found] cells at [format %.0f [expr {100.0 * $area / $box_area}]]% in [format {%.2f %.2f %.2f %.2f} \
    [expr {double($left) / $dbu}] [expr {double($bottom) / $dbu}] [expr {double($right) / $dbu}] [expr {double($top) / $dbu}]] um"
}

# Fence the cells of one instance into a box
proc fence {block name left bottom right top} {
  lassign [members $block $name] found area
  fence_cells $block $name $found $area $left $bottom $right $top
}

# The soft-bit stages take the end bays and the middle channel over the whole core height, so each bit runs straight on M6
# from pin to pin. The pre-detail-placement hook then puts every stage flop at the height of its bit.
set west_partition [[$block findInst u_part_x0] getBBox]
set east_partition [[$block findInst u_part_x3] getBBox]
set middle_left [[[$block findInst u_part_x1] getBBox] xMax]
set middle_right [[[$block findInst u_part_x2] getBBox] xMin]
fence $block u_softbit_west [$core xMin] [$core yMin] [$west_partition xMin] [$core yMax]

# Fence the middle stage in two boxes, one over each partition row, and leave the strip free where the channel crosses it.
# A single box cut the strip in two, so the placer packed the drain combiner and fit engine in halves on either side and
# every net between the halves crossed the 12 um gap, which global routing cleared only after some 50 minutes (run top-08).
lassign [members $block u_softbit_middle] found area
set side {}
foreach inst $found {
  if {![regexp {/out_(valid|data\\?\[(\d+)\\?\])} [$inst getName] -> field index]} continue
  if {[$inst findITerm CLK] eq "NULL"} continue
  set port [expr {$field eq "valid" ? "softbit_in_valid" : "softbit_in_data\[$index\]"}]
  lassign [[$block findBTerm $port] getFirstPinLocation] located pin_x pin_y
  set north [expr {$pin_y >= $north_edge}]
  dict set side $inst $north
  set output [$inst findITerm QN]
  if {$output ne "NULL" && [$output getNet] ne "NULL"} {
    foreach iterm [[$output getNet] getITerms] { dict set side [$iterm getInst] $north }
  }
}
foreach {suffix north bottom top} [list south 0 [$core yMin] $south_edge north 1 $north_edge [$core yMax]] {
  set cells {}
  set cells_area 0
  foreach inst $found {
    if {([dict exists $side $inst] ? [dict get $side $inst] : 0) != $north} continue
    lappend cells $inst
    set master [$inst getMaster]
    set cells_area [expr {$cells_area + double([$master getWidth]) * [$master getHeight]}]
  }
  fence_cells $block u_softbit_middle_$suffix $cells $cells_area $middle_left $bottom $middle_right $top
}
fence $block u_softbit_east [$east_partition xMax] [$core yMin] [$core xMax] [$core yMax]

# The tap registers sit in bands along their own column, X against the south row and Y against the north row.
# Keep the bands no deeper than the cells need, because the legalizer keeps every other cell out of a region and the rest of the strip must stay open.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
for {set column 0} {$column < 4} {incr column} {
  set box [[$block findInst "u_part_x$column"] getBBox]
  set left [$box xMin]
  set right [$box xMax]

  foreach name [list "u_tap_x$column" "u_tap_y$column"] {
    lassign [members $block $name] found area
    set depth [expr {ceil($area / $utilization / ($right - $left) / $row_height) * $row_height}]
    if {[string match u_tap_x* $name]} {
      fence $block $name $left $strip_south $right [expr {$strip_south + $depth}]
    } else {
      fence $block $name $left [expr {$strip_north - $depth}] $right $strip_north
    }
    set band_depth($name) $depth
  }
}

# Fence the reset control at the east end of column 1, between its tap bands. Left free, the pull of the reset pins on the
# south edge takes it into the corners of the end bays, 200 um from the registers that it resets.
lassign [members $block u_reset_ctrl] found area
set bottom [expr {$strip_south + $band_depth(u_tap_x1)}]
set top [expr {$strip_north - $band_depth(u_tap_y1)}]
set width [expr {max(6 * $dbu, ceil($area / $utilization / ($top - $bottom)))}]
set right [[[$block findInst u_part_x1] getBBox] xMax]
fence $block u_reset_ctrl [expr {$right - $width}] $bottom $right $top
