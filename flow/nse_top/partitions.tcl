# Partition placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set west [expr {double([$core xMin]) / $dbu}]
set east [expr {double([$core xMax]) / $dbu}]
set south [expr {double([$core yMin]) / $dbu}]
set north [expr {double([$core yMax]) / $dbu}]
set channel $::env(TOP_CHANNEL)

set master [[ord::get_db] findMaster nse_partition]
set width [expr {double([$master getWidth]) / $dbu}]
set height [expr {double([$master getHeight]) / $dbu}]

# Centre the two rows of four, so the end bays left by the outline are equal.
set site_width [expr {double([[[lindex [$block getRows] 0] getSite] getWidth]) / $dbu}]
set pitch [expr {floor(($width + $channel) / $site_width) * $site_width}]
set rows_width [expr {3 * $pitch + $width}]
set start [expr {$west + floor(($east - $west - $rows_width) / 2 / $site_width) * $site_width}]

# The partition ports are on its north edge. The X row sits on the south edge in R0 and the Y row on the north edge in MX, so every port edge faces the strip.
foreach {row y orientation} [list x $south R0 y [expr {$north - $height}] MX] {
  for {set column 0} {$column < 4} {incr column} {
    set name "u_part_$row$column"
    if {[$block findInst $name] eq "NULL"} {
      utl::error FLW 941 "partitions: no instance $name"
    }
    set x [expr {$start + $column * $pitch}]
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation
    puts "partitions: $name at [format {%.3f %.3f} $x $y] $orientation"
  }
}

# Check that every partition pin is connected, because an abstract of another configuration links with whole buses left open.
set open {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "nse_partition"} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    if {[$iterm getNet] eq "NULL"} { lappend open "[$inst getName]/[[$iterm getMTerm] getName]" }
  }
}
if {[llength $open]} {
  utl::error FLW 943 "partitions: [llength $open] partition pins are open, so the abstract does not match the netlist: [join [lrange $open 0 4] {, }]"
}

# check that every signal pin lies on the strip-facing edge
set strip_south [expr {round(($south + $height) * $dbu)}]
set strip_north [expr {round(($north - $height) * $dbu)}]
set stray {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "nse_partition"} continue
  set edge [expr {[string match "u_part_x*" [$inst getName]] ? $strip_south : $strip_north}]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set box [$iterm getBBox]
    if {[$box yMin] > $edge || [$box yMax] < $edge} {
      lappend stray "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $stray]} {
  utl::error FLW 942 "partitions: [llength $stray] pins miss the strip edge: [join [lrange $stray 0 9] {, }]"
}
puts "partitions: every signal pin faces the strip"
