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
set utilization $::env(TOP_UTILIZATION)
if {$channel > 12.0} {
  utl::error FLW 933 "floorplan: channel of $channel um is over the 12 um limit"
}

# The strip spans the core and holds the top's cells at the start utilization, so with core width w its rows are area / (utilization w) high.
# The row halo along both partition edges comes on top. The die is aspect times as wide as tall, which gives a quadratic in w:
# w + 2 margin = aspect (2 partition_height + 2 margin + 2 halo + area / (utilization w))
set halo $::env(MACRO_ROWS_HALO_Y)
set linear [expr {2.0 * $margin - $aspect * (2.0 * $partition_height + 2.0 * $margin + 2.0 * $halo)}]
set constant [expr {-$aspect * $cell_area / $utilization}]
set core_width [expr {(-$linear + sqrt($linear * $linear - 4.0 * $constant)) / 2.0}]

# Both rows of four partitions and their three channels must fit, and then the strip takes whatever height the aspect leaves.
set rows_width [expr {4.0 * $partition_width + 3.0 * $channel}]
if {$core_width < $rows_width} {
  set core_width $rows_width
}

# snap to rows and sites
set die_height [expr {ceil(($core_width + 2.0 * $margin) / $aspect / $row_height) * $row_height}]
set die_width [expr {ceil($aspect * $die_height / $site_width) * $site_width}]
set strip [expr {$die_height - 2.0 * $margin - 2.0 * $partition_height - 2.0 * $halo}]
set strip_needed [expr {$cell_area / $utilization / ($die_width - 2.0 * $margin)}]
set bay [expr {($die_width - 2.0 * $margin - $rows_width) / 2.0}]

puts "floorplan: partition [format %.3f $partition_width] x [format %.3f $partition_height] um, top cell area [format %.1f $cell_area] um2"
puts "floorplan: die [format %.3f $die_width] x [format %.3f $die_height] um, aspect [format %.3f [expr {$die_width / $die_height}]]"
puts "floorplan: strip rows [format %.2f $strip] um high, [format %.2f $strip_needed] um needed at [format %.0f [expr {100.0 * $utilization}]]%"
puts "floorplan: channels [format %.2f $channel] um, end bays [format %.2f $bay] um wide"

set ::env(DIE_AREA) [list 0 0 $die_width $die_height]
set ::env(CORE_AREA) [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
