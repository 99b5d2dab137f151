# Top outline

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# partition size from its abstract
set partition [$db findMaster nse_partition]
if {$partition eq "NULL"} {
  utl::error FLW 931 "floorplan: no nse_partition abstract is loaded"
}
set partition_width [expr {double([$partition getWidth]) / $dbu}]
set partition_height [expr {double([$partition getHeight]) / $dbu}]

# sum the top's own cell area
set cell_area 0.0
set partitions 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq "nse_partition"} {
    incr partitions
    continue
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
if {$partitions != 8} {
  utl::error FLW 932 "floorplan: expected 8 partitions, found $partitions"
}

# find the row site
set site NULL
foreach lib [$db getLibs] {
  set found [$lib findSite $::env(PLACE_SITE)]
  if {$found ne "NULL"} { set site $found }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

set aspect $::env(TOP_ASPECT)
set channel $::env(TOP_CHANNEL)
set margin $::env(TOP_MARGIN)
set strip $::env(TOP_STRIP)
set halo $::env(MACRO_ROWS_HALO_Y)
if {$channel > 12.0} {
  utl::error FLW 933 "floorplan: channel of $channel um is over the 12 um limit"
}

# The soft-bit bus runs over the partitions, so the strip holds only the top's own logic and its height is set by its
# horizontal wires. The die is two partition rows, their row halos, the strip and the margins high, and aspect times as wide.
set die_height [expr {ceil((2.0 * $partition_height + 2.0 * $halo + $strip + 2.0 * $margin) / $row_height) * $row_height}]
set die_width [expr {ceil($aspect * $die_height / $site_width) * $site_width}]
set strip [expr {$die_height - 2.0 * $margin - 2.0 * $partition_height - 2.0 * $halo}]
set rows_width [expr {4.0 * $partition_width + 3.0 * $channel}]
set bay [expr {($die_width - 2.0 * $margin - $rows_width) / 2.0}]
set strip_needed [expr {$cell_area / ($die_width - 2.0 * $margin)}]

# The end bays hold the first and last soft-bit stages, a column of flops each.
if {$bay < 5.0} {
  utl::error FLW 934 "floorplan: end bays of [format %.2f $bay] um leave no room for the soft-bit stages"
}

puts "floorplan: partition [format %.3f $partition_width] x [format %.3f $partition_height] um, top cell area [format %.1f $cell_area] um2"
puts "floorplan: die [format %.3f $die_width] x [format %.3f $die_height] um, aspect [format %.3f [expr {$die_width / $die_height}]]"
puts "floorplan: strip rows [format %.2f $strip] um high, [format %.2f $strip_needed] um of it filled by all top cells"
puts "floorplan: channels [format %.2f $channel] um, end bays [format %.2f $bay] um wide"

set ::env(DIE_AREA) [list 0 0 $die_width $die_height]
set ::env(CORE_AREA) [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
