# Partition floorplan and scan check

set root [file normalize [file join [file dirname [info script]] ..]]
set placed_path [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$root/build/nse_partition/placed.odb"}]
set synth_path [expr {[info exists ::env(CHECK_SYNTH)] ? $::env(CHECK_SYNTH) : "$root/build/nse_partition/synth.odb"}]
set config_path [expr {[info exists ::env(CHECK_CONFIG)] ? $::env(CHECK_CONFIG) : "$root/flow/nse_partition/config.mk"}]

# targets
set target_utilization 0.52
set utilization_tolerance 0.01
set top_layer M5
set macro_master fakeregfile_64x64
set macro_keepout 2.0
set channel_width 16.0
set channel_tolerance 1.0
# Keep a fifth of each region's rows free for the clock tree, hold buffers and the overflow change.
set density_limit 0.80
set slvt_limit 0.35

set failures 0

# report one item and count a miss
proc verdict {ok text} {
  global failures
  if {$ok} {
    puts "  pass  $text"
  } else {
    puts "  FAIL  $text"
    incr failures
  }
}

# give up on an input that can't be read
proc refuse {text} {
  puts "check_floorplan: $text"
  puts "check_floorplan: FAIL"
  exit 1
}

foreach path [list $placed_path $synth_path $config_path] {
  if {![file readable $path]} { refuse "cannot read $path" }
}

# read the flow settings
puts "settings: $config_path"
set settings {}
set config [open $config_path]
while {[gets $config line] >= 0} {
  if {[regexp {^\s*(?:export\s+)?([A-Z_0-9]+)\s*[:?]?=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $config

# Layers count from the technology, so the settings are compared by routing level.
set tech_db [odb::dbDatabase_create]
odb::read_db $tech_db $synth_path
set tech [$tech_db getTech]
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
proc level_of {tech name} {
  set layer [$tech findLayer $name]
  if {$layer eq "NULL"} { return 99 }
  return [$layer getRoutingLevel]
}
foreach name {MAX_ROUTING_LAYER IO_PLACER_H IO_PLACER_V} {
  if {![dict exists $settings $name]} {
    verdict 0 "$name is not set, so the platform default applies"
    continue
  }
  set value [dict get $settings $name]
  verdict [expr {[level_of $tech $value] <= $top_level}] "$name = $value, at most $top_layer"
}

# sum the synthesized cell area
set synth_area 0.0
set synth_block [[$tech_db getChip] getBlock]
set synth_dbu [$synth_block getDbUnitsPerMicron]
foreach inst [$synth_block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set synth_area [expr {$synth_area + double([$master getWidth]) * [$master getHeight] / $synth_dbu / $synth_dbu}]
}

# open the placed partition
puts "layout: $placed_path"
read_db $placed_path
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
proc um {value} { return [expr {double($value) / $::dbu}] }

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}

# starting utilization
puts "utilization"
set macro_area 0.0
foreach macro $macros {
  set box [$macro getBBox]
  set macro_area [expr {$macro_area + [um [$box getDX]] * [um [$box getDY]]}]
}
set free_area [expr {[um [$core dx]] * [um [$core dy]] - $macro_area}]
set utilization [expr {$synth_area / $free_area}]
verdict [expr {abs($utilization - $target_utilization) <= $utilization_tolerance}] \
  [format "start utilization %.1f%% (%.0f um2 of cells over %.0f um2 free), target %.0f%% within a point" \
    [expr {100 * $utilization}] $synth_area $free_area [expr {100 * $target_utilization}]]

# macros: count, orientation, columns
puts "macros"
verdict [expr {[llength $macros] == 8}] "[llength $macros] register files, 8 planned"
set lanes {}
foreach macro $macros {
  set name [$macro getName]
  set orientation [$macro getOrient]
  verdict [expr {$orientation in {R0 MY MX R180}}] "$name in $orientation, pins reached from the side"
  verdict [expr {[[$macro getMaster] getName] eq $macro_master && [$macro getPlacementStatus] in {FIRM LOCKED COVER}}] \
    "$name is a fixed $macro_master"
  if {[regexp {g_lane\\?\[(\d)\\?\]\.u_bin_engine/u_bank_([ab])/} $name -> lane bank]} {
    dict set lanes $lane $bank $macro
  } else {
    verdict 0 "$name belongs to no lane"
  }
}

set track [[$tech findLayer M4] getPitch]

# Lanes 0 and 2 are mirrored so that their pins face east, and lanes 1 and 3 face west, so each pair shares a channel.
set planned {0 MY 1 R0 2 MY 3 R0}
set previous_east ""
foreach lane {0 1 2 3} {
  if {![dict exists $lanes $lane a] || ![dict exists $lanes $lane b]} {
    verdict 0 "lane $lane has both banks"
    continue
  }
  set upper [[dict get $lanes $lane a] getBBox]
  set lower [[dict get $lanes $lane b] getBBox]
  foreach bank {a b} {
    set orientation [[dict get $lanes $lane $bank] getOrient]
    verdict [expr {$orientation eq [dict get $planned $lane]}] "lane $lane bank $bank in $orientation, planned [dict get $planned $lane]"
  }
  verdict [expr {[$upper xMin] == [$lower xMin] && [$upper yMin] >= [$lower yMax]}] "lane $lane has bank A above bank B in one column"
  verdict [expr {[$lower yMin] >= [$core yMin] && [$lower yMin] - [$core yMin] < $track}] "lane $lane bank B on the south core edge, within one M4 track"
  if {$previous_east ne ""} {
    set gap [um [expr {[$lower xMin] - $previous_east}]]
    if {$lane == 1 || $lane == 3} {
      verdict [expr {abs($gap - $channel_width) <= $channel_tolerance}] [format "channel before lane %d is %.2f um, planned %.0f" $lane $gap $channel_width]
    } else {
      verdict [expr {$gap > 0}] [format "band before lane %d is %.2f um" $lane $gap]
    }
  }
  set previous_east [$lower xMax]
}
if {[dict exists $lanes 0 b] && [dict exists $lanes 3 b]} {
  verdict [expr {[[[dict get $lanes 0 b] getBBox] xMin] == [$core xMin]}] "lane 0 flush with the west core edge"
  verdict [expr {[[[dict get $lanes 3 b] getBBox] xMax] == [$core xMax]}] "lane 3 flush with the east core edge"
}

# keep-outs: no standard cell near a macro
puts "keep-outs"
set keepout [expr {round($macro_keepout * $dbu)}]
foreach macro $macros {
  set box [$macro getBBox]
  set x0 [expr {[$box xMin] - $keepout}]
  set y0 [expr {[$box yMin] - $keepout}]
  set x1 [expr {[$box xMax] + $keepout}]
  set y1 [expr {[$box yMax] + $keepout}]
  set intruders {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set cell [$inst getBBox]
    if {[$cell xMin] < $x1 && [$cell xMax] > $x0 && [$cell yMin] < $y1 && [$cell yMax] > $y0} {
      lappend intruders [$inst getName]
    }
  }
  verdict [expr {![llength $intruders]}] "[llength $intruders] cells within $macro_keepout um of [$macro getName][expr {[llength $intruders] ? ": [lindex $intruders 0]" : ""}]"
}

# pins: north edge, M5 or below
puts "pins"
set misplaced {}
set high {}
set count 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach pin [$bterm getBPins] {
    incr count
    foreach box [$pin getBoxes] {
      if {[$box yMax] != [$die yMax]} { lappend misplaced [$bterm getName] }
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} { lappend high [$bterm getName] }
    }
  }
  if {![llength [$bterm getBPins]]} { lappend misplaced [$bterm getName] }
}
verdict [expr {![llength $misplaced]}] "$count signal pins, [llength $misplaced] off the north edge[expr {[llength $misplaced] ? ": [lindex $misplaced 0]" : ""}]"
verdict [expr {![llength $high]}] "[llength $high] signal pins above $top_layer"

# Measure each pin's gap to the supply straps on its layer. The router can move neither, so a pin needs the wide-metal spacing to a strap.
set straps {}
foreach name {VDD VSS} {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq $top_layer} { lappend straps $box }
    }
  }
}
set crowded {}
set closest ""
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [$box getTechLayer]
      foreach strap $straps {
        if {[$strap getTechLayer] ne $layer || [$strap yMax] <= [$box yMin] || [$strap yMin] >= [$box yMax]} continue
        set gap [expr {max([$strap xMin] - [$box xMax], [$box xMin] - [$strap xMax])}]
        if {$closest eq "" || $gap < $closest} { set closest $gap }
        if {$gap < [$layer getSpacing [$strap getDX]]} { lappend crowded [$bterm getName] }
      }
    }
  }
}
verdict [expr {[llength $straps] && ![llength $crowded]}] [format "%d signal pins within spacing of %d %s straps, closest gap %.3f um%s" \
  [llength $crowded] [llength $straps] $top_layer [expr {$closest eq "" ? 0 : [um $closest]}] \
  [expr {[llength $crowded] ? ": [lindex $crowded 0]" : ""}]]

# supply grid: straps and pins no higher than M5
puts "grid"
set layers {}
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getBlockVia]
        set layer [expr {$via eq "NULL" ? [[$box getTechVia] getTopLayer] : [$via getTopLayer]}]
      } else {
        set layer [$box getTechLayer]
      }
      dict incr layers [$layer getName]
    }
  }
}
set over {}
dict for {name count} $layers {
  if {[level_of $tech $name] > $top_level} { lappend over $name }
}
verdict [expr {[dict size $layers] && ![llength $over]}] "supply shapes on [join [lsort [dict keys $layers]] { }], none above $top_layer"
foreach name {VDD VSS} {
  set net [$block findNet $name]
  set pins 0
  set wrong 0
  if {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
          incr pins
          if {[[$box getTechLayer] getName] ne $top_layer} { incr wrong }
        }
      }
    }
  }
  verdict [expr {$pins > 0 && !$wrong}] "$name has $pins pin shapes, all on $top_layer straps"
}

# Scan: every flop a scan flop with SE from scan_en. The stitch's lockup latches are the only plain latches allowed.
puts "scan"
set scan_flops 0
set plain {}
set loose {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    incr scan_flops
    foreach pin {SE SI} {
      if {[[$inst findITerm $pin] getNet] eq "NULL"} { lappend loose "[$inst getName]/$pin" }
    }
  } elseif {[regexp {^(DFF|DHL|DLL|SDFL)} $master] && ![string match scan_lockup_* [$inst getName]]} {
    lappend plain "[$inst getName] ($master)"
  }
}
verdict [expr {$scan_flops > 0 && ![llength $plain]}] "$scan_flops SDFH flops, [llength $plain] flops without scan[expr {[llength $plain] ? ": [lindex $plain 0]" : ""}]"
verdict [expr {![llength $loose]}] "[llength $loose] scan pins left open"

# Follow SE back through repair buffers, which may stand between the port and the flops.
proc driver_root {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    if {[llength [$net getBTerms]]} { return [[lindex [$net getBTerms] 0] getName] }
    set source ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set source $candidate }
    }
    if {$source eq ""} { return "" }
    set inst [$source getInst]
    set input ""
    foreach candidate [$inst getITerms] {
      if {[$candidate isInputSignal]} { lappend input $candidate }
    }
    if {[llength $input] != 1 || ![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} { return "" }
    set iterm [lindex $input 0]
  }
  return ""
}
set strays 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  if {[driver_root [$inst findITerm SE]] ne "scan_en"} { incr strays }
}
verdict [expr {!$strays}] "$strays scan flops whose SE is not driven from scan_en"

# threshold voltage mix
puts "threshold voltage"
set logic 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  incr logic
  if {[string match *_SL [$master getName]]} { incr slvt }
}
verdict [expr {$logic > 0 && $slvt <= $slvt_limit * $logic}] \
  [format "%d of %d cells SLVT (%.1f%%), at most %.0f%%" $slvt $logic [expr {$logic ? 100.0 * $slvt / $logic : 0}] [expr {100 * $slvt_limit}]]

# Measure local density by region. Filler and decap cells from the fill step are left out, so the routed partition can be measured too.
puts "density"
if {[llength $macros] == 8 && [dict size $lanes] == 4} {
  set band_top [[[dict get $lanes 0 a] getBBox] yMax]
  set regions [list \
    "channel 0" [[[dict get $lanes 0 b] getBBox] xMax] [$core yMin] [[[dict get $lanes 1 b] getBBox] xMin] $band_top \
    "band" [[[dict get $lanes 1 b] getBBox] xMax] [$core yMin] [[[dict get $lanes 2 b] getBBox] xMin] $band_top \
    "channel 1" [[[dict get $lanes 2 b] getBBox] xMax] [$core yMin] [[[dict get $lanes 3 b] getBBox] xMin] $band_top \
    "strip side" [$core xMin] $band_top [$core xMax] [$core yMax]]

  # clip a box to a window and give its area in um2
  proc overlap {box x0 y0 x1 y1} {
    set dx [expr {min([$box xMax], $x1) - max([$box xMin], $x0)}]
    set dy [expr {min([$box yMax], $y1) - max([$box yMin], $y0)}]
    if {$dx <= 0 || $dy <= 0} { return 0.0 }
    return [expr {double($dx) * $dy / $::dbu / $::dbu}]
  }

  foreach {name x0 y0 x1 y1} $regions {
    set rows 0.0
    foreach row [$block getRows] {
      set rows [expr {$rows + [overlap [$row getBBox] $x0 $y0 $x1 $y1]}]
    }
    set cells 0.0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock] || [regexp {^(FILLER|DECAP)} [$master getName]]} continue
      set cells [expr {$cells + [overlap [$inst getBBox] $x0 $y0 $x1 $y1]}]
    }
    set density [expr {$rows > 0 ? $cells / $rows : 1.0}]
    verdict [expr {$density <= $density_limit}] \
      [format "%s: %.0f um2 of cells on %.0f um2 of rows, %.0f%%, limit %.0f%%" $name $cells $rows [expr {100 * $density}] [expr {100 * $density_limit}]]
  }
} else {
  verdict 0 "regions need all eight register files in their lanes"
}

# supply connectivity: every cell on both nets, and each net one grid
puts "check_floorplan: supply connectivity"
set unconnected {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
verdict [expr {![llength $unconnected]}] "[llength $unconnected] supply pins on no net [lrange $unconnected 0 4]"
foreach net {VDD VSS} {
  set ok [expr {![catch {check_power_grid -net $net} message]}]
  verdict $ok "$net passes check_power_grid[expr {$ok ? {} : ": $message"}]"
}

if {$failures} {
  puts "check_floorplan: $failures FAIL"
  exit 1
}
puts "check_floorplan: PASS"
