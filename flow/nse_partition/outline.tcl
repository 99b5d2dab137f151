# Partition outline

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# sum standard cell and macro area of the netlist
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# find the row site
set site NULL
foreach lib [[ord::get_db] getLibs] {
  set found [$lib findSite $::env(PLACE_SITE)]
  if {$found ne "NULL"} { set site $found }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

# Keep the planned width, which holds four macro columns and two channels, and size the depth for the start utilization.
set width [expr {floor($::env(PARTITION_WIDTH) / $site_width) * $site_width}]
set free_area [expr {$cell_area / $::env(PARTITION_UTILIZATION)}]
set depth [expr {ceil(($free_area + $macro_area) / $width / $row_height) * $row_height}]

# Keep the depth of the built abstract when one is given, so that a small change in the netlist leaves the top's floorplan as it is.
if {[info exists ::env(PARTITION_DEPTH)] && $::env(PARTITION_DEPTH) ne ""} {
  set depth [expr {round($::env(PARTITION_DEPTH) / $row_height) * $row_height}]
}

puts "outline: cell area [format %.1f $cell_area] um2, macro area [format %.1f $macro_area] um2"
puts "outline: [format %.3f $width] x [format %.3f $depth] um at [format %.1f [expr {100.0 * $cell_area / ($width * $depth - $macro_area)}]]% start utilization"

# Leave two rows between the core and every die edge. The rails on the core edges then stay inside the die and keep their vias, and the M5 straps, which run to the die edge, are the only supply pins.
set margin [expr {2 * $row_height}]
set ::env(DIE_AREA) [list 0 0 [expr {$width + 2 * $margin}] [expr {$depth + 2 * $margin}]]
set ::env(CORE_AREA) [list $margin $margin [expr {$width + $margin}] [expr {$depth + $margin}]]
