# Top layout picture boxes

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

# sort cells into the top's units
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  if {[$master isBlock]} {
    set group partition
  } elseif {[$master getType] ne "CORE"} {
    set group physical
  } elseif {[regexp {^(clkbuf|clkload|clk_|ring_clk_)} $name]} {
    set group clock
  } elseif {[string match u_softbit_* $name]} {
    set group softbit
  } elseif {[string match u_tap_* $name]} {
    set group tap
  } elseif {[string match u_drain_combiner/* $name]} {
    set group drain
  } elseif {[string match u_fit_engine/* $name]} {
    set group fit
  } elseif {[regexp {^u_(top_regs|window_ctrl|reset_ctrl)/} $name]} {
    set group control
  } else {
    set group other
  }
  box_line $out $group [$inst getBBox] $dbu
}

# signal ports
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach pin [$bterm getBPins] {
    box_line $out port [$pin getBBox] $dbu
  }
}
close $out
