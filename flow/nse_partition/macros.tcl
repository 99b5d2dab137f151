# Register file placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set west [expr {double([$core xMin]) / $dbu}]
set east [expr {double([$core xMax]) / $dbu}]
set south [expr {double([$core yMin]) / $dbu}]
set channel $::env(PARTITION_CHANNEL)

set master [[ord::get_db] findMaster fakeregfile_64x64]
set width [expr {double([$master getWidth]) / $dbu}]
set height [expr {double([$master getHeight]) / $dbu}]

# M4 track pitch, to keep the register file pins on track
set pitch [expr {double([[[$block getTech] findLayer M4] getPitch]) / $dbu}]

# Lanes run west to east as MY, channel, R0, band, MY, channel, R0. The pins are on the west edge in R0, so each pair of lanes faces its channel.
set columns [list \
  0 $west MY \
  1 [expr {$west + $width + $channel}] R0 \
  2 [expr {$east - 2 * $width - $channel}] MY \
  3 [expr {$east - $width}] R0]

# Bank B sits on the south edge and bank A right above it. Both go on the M4 track grid, so bank B may stand up to one track above the core edge.
set lower [expr {ceil($south / $pitch - 1e-6) * $pitch}]
set upper [expr {$lower + ceil($height / $pitch) * $pitch}]

foreach {lane x orientation} $columns {
  foreach {bank y} [list b $lower a $upper] {
    set name "g_lane\\\[$lane\\\].u_bin_engine/u_bank_$bank/u_macro"
    if {[$block findInst $name] eq "NULL"} {
      utl::error FLW 921 "macros: no instance $name"
    }
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation
    puts "macros: lane $lane bank $bank at [format {%.3f %.3f} $x $y] $orientation"
  }
}
