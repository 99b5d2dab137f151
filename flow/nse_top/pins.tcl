# Top pins

set block [ord::get_db_block]
set tech [$block getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_west [expr {double([$die xMin]) / $dbu}]
set die_east [expr {double([$die xMax]) / $dbu}]
set die_south [expr {double([$die yMin]) / $dbu}]
set die_north [expr {double([$die yMax]) / $dbu}]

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

# Place pins along one edge of the die, tracks apart on one layer and centred on a point. Return the first and last position.
proc place_edge {names layer edge centre tracks} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set pitch [expr {double([[[$block getTech] findLayer $layer] getPitch]) / $dbu}]
  set step [expr {max(1, $tracks) * $pitch}]
  set first [expr {round(($centre - $step * ([llength $names] - 1) / 2.0) / $pitch) * $pitch}]
  set size [expr {$edge in {north south} ? {0.032 0.256} : {0.256 0.032}}]
  set position 0
  foreach name $names {
    set offset [expr {$first + $position * $step}]
    switch $edge {
      north { set location [list $offset [expr {double([$die yMax]) / $dbu}]] }
      south { set location [list $offset [expr {double([$die yMin]) / $dbu}]] }
      west { set location [list [expr {double([$die xMin]) / $dbu}] $offset] }
      east { set location [list [expr {double([$die xMax]) / $dbu}] $offset] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr position
  }
  return [list $first [expr {$first + $step * ([llength $names] - 1)}]]
}

# partition columns from the placed partitions
set columns {}
for {set column 0} {$column < 4} {incr column} {
  set inst [$block findInst "u_part_x$column"]
  if {$inst eq "NULL"} {
    utl::error FLW 951 "pins: no instance u_part_x$column, so the partitions must be placed first"
  }
  set box [$inst getBBox]
  lappend columns [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}]]
}
set strip_south [expr {double([[[$block findInst u_part_x0] getBBox] yMax]) / $dbu}]
set strip_north [expr {double([[[$block findInst u_part_y0] getBBox] yMin]) / $dbu}]
set strip_centre [expr {($strip_south + $strip_north) / 2}]
set die_centre [expr {($die_west + $die_east) / 2}]

# Give each tap bit the column whose partition takes it. Column 0 takes the history and current symbols 0 to 3, and column k current symbols 4k to 4k + 3.
set tap_bits [bus_bits $block tap_data]
set symbols [expr {[llength $tap_bits] / 40}]
set history [expr {$symbols - 16}]
set column_bits [lrepeat 4 {}]
foreach pol {0 1} {
  for {set symbol 0} {$symbol < $symbols} {incr symbol} {
    set column [expr {$symbol < $history + 4 ? 0 : ($symbol - $history) / 4}]
    for {set bit 0} {$bit < 20} {incr bit} {
      set name "tap_data\[[expr {($pol * $symbols + $symbol) * 20 + $bit}]\]"
      lset column_bits $column [concat [lindex $column_bits $column] [list $name]]
    }
  }
}
puts "pins: $symbols tap symbols a polarization, history $history"

# check each tap bit against the tap register that loads it
set checked 0
for {set column 0} {$column < 4} {incr column} {
  foreach name [lindex $column_bits $column] {
    set owners 0
    foreach iterm [[$block findNet $name] getITerms] {
      set load [[$iterm getInst] getName]
      if {[regexp {^u_tap_[xy](\d)} $load -> owner]} {
        if {$owner != $column} {
          utl::error FLW 952 "pins: $name belongs to column $column but loads $load"
        }
        incr owners
      }
    }
    if {!$owners} {
      utl::error FLW 955 "pins: $name loads no tap register"
    }
    incr checked
  }
}
puts "pins: $checked tap bits load the tap register of their column"

# tap north on M7, each column's bits above it in index order, with X and Y sharing the column
set m7_pitch [expr {double([[$tech findLayer M7] getPitch]) / $dbu}]
set placed {}
for {set column 0} {$column < 4} {incr column} {
  lassign [lindex $columns $column] left right
  set names [lindex $column_bits $column]
  set tracks [expr {int(($right - $left - 4.0) / [llength $names] / $m7_pitch)}]
  lassign [place_edge $names M7 north [expr {($left + $right) / 2}] $tracks] first last
  if {$first < $left || $last > $right} {
    utl::error FLW 953 "pins: tap column $column runs past its partition"
  }
  puts "pins: tap column $column, [llength $names] pins from [format %.3f $first] to [format %.3f $last] um"
  lappend placed {*}$names
}
place_edge [list tap_valid] M7 north $die_centre 1
lappend placed tap_valid

# M6 tracks along a side edge that stay clear of the top's M6 straps and lie over a partition row, so each bus bit can run
# straight over the partitions. Bits at the strip's height crossed the strip's own M6 wires at the middle stage and left
# 2,071 M6 overflows in the first pass of global routing (run top-08).
proc clear_tracks {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set rows {}
  foreach name {u_part_x0 u_part_y0} {
    set box [[$block findInst $name] getBBox]
    lappend rows [list [$box yMin] [$box yMax]]
  }
  set grid [$block findTrackGrid [[$block getTech] findLayer M6]]
  set width [expr {round($::env(TOP_M6_STRAP_WIDTH) * $dbu)}]
  set period [expr {round($::env(TOP_M6_STRAP_PITCH) * $dbu)}]
  set first [expr {[$core yMin] + round($::env(TOP_M6_STRAP_OFFSET) * $dbu)}]
  set covered [expr {2 * $width + round($::env(TOP_M6_STRAP_SPACING) * $dbu)}]
  set keep [expr {round(0.1 * $dbu)}]
  set tracks {}
  foreach y [$grid getGridY] {
    if {$y < [$core yMin] + $keep || $y > [$core yMax] - $keep} continue
    set phase [expr {($y - $first) % $period}]
    if {$phase > $period - $keep || $phase < $covered + $keep} continue
    set over 0
    foreach row $rows {
      lassign $row low high
      if {$y > $low + $keep && $y < $high - $keep} { set over 1 }
    }
    if {!$over} continue
    lappend tracks $y
  }
  return $tracks
}

# Place a bus on one side edge, spread evenly over the clear tracks of both partition rows in index order.
proc place_side {names edge} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set tracks [clear_tracks]
  set step [expr {double([llength $tracks] - 1) / ([llength $names] - 1)}]
  if {$step < 2.0} {
    utl::error FLW 956 "pins: [llength $tracks] clear M6 tracks hold no [llength $names] pins two tracks apart"
  }
  set x [expr {$edge eq "west" ? [$die xMin] : [$die xMax]}]
  set index 0
  foreach name $names {
    set y [lindex $tracks [expr {int(round($index * $step))}]]
    place_pin -pin_name $name -layer M6 -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -pin_size {0.256 0.032} -force_to_die_boundary
    incr index
  }
  return [list [expr {double([lindex $tracks 0]) / $dbu}] [expr {double([lindex $tracks end]) / $dbu}] [llength $tracks]]
}

# soft-bit bus on M6 over the partition rows, in on the west edge and out on the east
set names [concat softbit_in_valid [bus_bits $block softbit_in_data]]
lassign [place_side $names west] first last tracks
puts "pins: soft-bit in, [llength $names] pins on the west edge from [format %.3f $first] to [format %.3f $last] um on $tracks clear tracks"
lappend placed {*}$names

set names [concat softbit_out_valid [bus_bits $block softbit_out_data]]
lassign [place_side $names east] first last tracks
puts "pins: soft-bit out, [llength $names] pins on the east edge from [format %.3f $first] to [format %.3f $last] um on $tracks clear tracks"
lappend placed {*}$names

# everything else south on M7, centred
set names {}
foreach name {ring_out_valid ring_out_data scan_in scan_out scan_en test_mode rst_n clk
              ring_clk ring_rst_n ring_in_valid ring_in_data window_done} {
  lappend names {*}[bus_bits $block $name]
}
lassign [place_edge $names M7 south $die_centre 8] first last
puts "pins: [llength $names] pins on the south edge from [format %.3f $first] to [format %.3f $last] um"
lappend placed {*}$names

# check that every port has its place
set missing {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getName] ni $placed} { lappend missing [$bterm getName] }
}
if {[llength $missing]} {
  utl::error FLW 954 "pins: no place for [join [lrange $missing 0 9] {, }]"
}
