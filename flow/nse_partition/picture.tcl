# Placement picture boxes

read_db $::env(PICTURE_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $::env(PICTURE_BOXES) w]

# write one box in microns
proc box_line {channel group rect dbu} {
  puts $channel [format "%s %.3f %.3f %.3f %.3f" $group \
    [expr {double([$rect xMin]) / $dbu}] [expr {double([$rect yMin]) / $dbu}] \
    [expr {double([$rect xMax]) / $dbu}] [expr {double([$rect yMax]) / $dbu}]]
}

box_line $out outline [$block getDieArea] $dbu

# sort cells into the units of the data flow
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  if {[$master isBlock]} {
    set group macro
  } elseif {[$master getType] ne "CORE"} {
    set group physical
  } elseif {[regexp {^g_lane\\\[(\d)\\\]\.u_bin_engine/} $name -> lane]} {
    set group "lane$lane"
  } elseif {[regexp {^u_lag_correlator/lag_(accumulator|snapshot)} $name]} {
    set group accumulator
  } elseif {[string match u_lag_correlator/* $name]} {
    set group correlator
  } elseif {[string match g_symbol* $name]} {
    set group error
  } else {
    set group other
  }
  box_line $out $group [$inst getBBox] $dbu
}

# mark the pin side of every macro
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set edge [expr {[$inst getOrient] in {MY R180} ? [$box xMax] - $dbu / 2 : [$box xMin]}]
  puts $out [format "pins %.3f %.3f %.3f %.3f" [expr {double($edge) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double($edge) / $dbu + 0.5}] [expr {double([$box yMax]) / $dbu}]]
}

# signal ports
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach pin [$bterm getBPins] {
    box_line $out port [$pin getBBox] $dbu
  }
}
close $out
