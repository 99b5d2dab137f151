# Partition pins on the strip-facing edge

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set north [expr {double([$die yMax]) / $dbu}]

# list a bus bit by bit, in index order
proc bus_bits {block name} {
  set bits {}
  foreach bterm [$block getBTerms] {
    if {[regexp "^${name}\\\[(\\d+)\\\]$" [$bterm getName] -> index]} {
      lappend bits [list $index [$bterm getName]]
    }
  }
  if {![llength $bits] && [$block findBTerm $name] ne "NULL"} {
    return [list $name]
  }
  return [lmap bit [lsort -integer -index 0 $bits] { lindex $bit 1 }]
}

# Order the pins west to east. The ring enters at the west end and leaves at the east end, and the tap bits sit in symbol order across the middle, so each tap wire from the strip runs straight down.
set order {}
foreach name {ring_in_valid ring_in_data ring_rst ring_cross_rst rst cross_rst scan_en scan_in
              sym_valid window_end sym_data clk ring_clk drain_valid drain_addr drain_count drain_sum
              scan_out ring_out_valid ring_out_data} {
  lappend order {*}[bus_bits $block $name]
}

# check that every port has its place
set missing {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getName] ni $order} { lappend missing [$bterm getName] }
}
if {[llength $missing]} {
  utl::error FLW 901 "pins: no place for [join $missing {, }]"
}

# Spread the pins evenly on whole M5 tracks, leaving the corners free for the grid and the neighbours' channels.
set layer [[$block getTech] findLayer M5]
set track [$layer getPitch]
set origin [lindex [[$block findTrackGrid $layer] getGridX] 0]
set margin [expr {5.0 * $dbu}]
set span [expr {[$die dx] - 2 * $margin}]
set step [expr {int($span / ([llength $order] - 1) / $track) * $track}]
set offset [expr {[$die xMin] + $margin + ($span - $step * ([llength $order] - 1)) / 2}]
set offset [expr {$origin + int(ceil(double($offset - $origin) / $track)) * $track}]

puts "pins: [llength $order] pins on M5 along the north edge, [format %.3f [expr {double($step) / $dbu}]] um apart"

set position 0
foreach name $order {
  set x [expr {double($offset + $position * $step) / $dbu}]
  place_pin -pin_name $name -layer M5 -location [list $x $north] -pin_size {0.024 0.240} -force_to_die_boundary
  incr position
}
