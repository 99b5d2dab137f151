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

# Keep every pin clear of the M5 supply straps, which run to the die edge and which the router can't move. A pin needs the wide-metal spacing to a strap, and one more track to leave room for its via.
set layer [[$block getTech] findLayer M5]
set track [$layer getPitch]
set pin_width [$layer getWidth]
set strap_width [expr {round($::env(PARTITION_STRAP_WIDTH) * $dbu)}]
set strap_spacing [expr {round($::env(PARTITION_STRAP_SPACING) * $dbu)}]
set strap_pitch [expr {round($::env(PARTITION_STRAP_PITCH) * $dbu)}]
set clearance [expr {[$layer getSpacing $strap_width] + $track}]

# list the strap pairs from the grid settings, each from the west edge of its first strap to the east edge of its second
set core [$block getCoreArea]
set first [expr {[$core xMin] + round($::env(PARTITION_STRAP_OFFSET) * $dbu) - $strap_width / 2}]
set pairs {}
for {set west $first} {$west < [$die xMax]} {incr west $strap_pitch} {
  lappend pairs [list $west [expr {$west + 2 * $strap_width + $strap_spacing}]]
}

# collect the free M5 tracks, leaving the corners free for the grid and the neighbours' channels
set origin [lindex [[$block findTrackGrid $layer] getGridX] 0]
set margin [expr {5 * $dbu}]
set start [expr {$origin + int(ceil(double([$die xMin] + $margin - $origin) / $track)) * $track}]
set free {}
for {set x $start} {$x <= [$die xMax] - $margin} {incr x $track} {
  set clear 1
  foreach pair $pairs {
    lassign $pair west east
    if {$x + $pin_width / 2 > $west - $clearance && $x - $pin_width / 2 < $east + $clearance} { set clear 0 }
  }
  if {$clear} { lappend free $x }
}
if {[llength $free] < [llength $order]} {
  utl::error FLW 902 "pins: [llength $free] free M5 tracks for [llength $order] pins"
}

puts "pins: [llength $order] pins on [llength $free] free M5 tracks along the north edge, [llength $pairs] strap pairs,\
  [format %.3f [expr {double($clearance) / $dbu}]] um clearance"

# spread the pins evenly over the free tracks, in order
set last [expr {[llength $order] - 1}]
set position 0
foreach name $order {
  set index [expr {int(round(double($position) * ([llength $free] - 1) / $last))}]
  set x [expr {double([lindex $free $index]) / $dbu}]
  place_pin -pin_name $name -layer M5 -location [list $x $north] -pin_size {0.024 0.240} -force_to_die_boundary
  incr position
}
