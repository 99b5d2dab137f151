# Targets of one level

source [file join [file dirname [info script]] common.tcl]

set level $::env(TARGETS_LEVEL)
set odb_path $::env(TARGETS_ODB)
set supply 0.7

# Each register file counts 2 mW, and the 2% drop a rail is shared as 0.6% in a partition and 1.4% in the top.
set macro_power 0.002
set ir_limit [dict get {partition 0.6 top 1.4} $level]

if {![file readable $odb_path]} {
  progress "cannot read $odb_path"
  exit 1
}

# read the typical corner and the database
progress "reading $odb_path"
read_corner TT
if {$level eq "top"} {
  set view $::env(TARGETS_PARTITION_LIB)
  if {[file readable $view]} {
    read_liberty $view
  } else {
    progress "no partition view $view, so the partitions have no arcs"
  }
}
read_db $odb_path
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { return [expr {double($value) / $::dbu}] }

# cells and threshold voltage
lassign [vt_count $block] cells slvt area slvt_area
figure ${level}_cells $cells
figure ${level}_slvt $slvt
figure ${level}_area $area
figure ${level}_slvt_area $slvt_area
set share [expr {100.0 * $slvt / max($cells, 1)}]
at_most targets_slvt_$level $share 35.0 [format "%d of %d cells SLVT, %.1f%% by count (%.1f%% by area), plan at most 35%% of cells" \
  $slvt $cells $share [expr {100.0 * $slvt_area / max($area, 1e-9)}]]

if {$level eq "partition"} {
  # Starting utilization is synthesized cell area over core area less macro area.
  set synth_path $::env(TARGETS_SYNTH)
  if {![file readable $synth_path]} {
    item MISS targets_partition_utilization "cannot read $synth_path"
  } else {
    set synth_db [odb::dbDatabase_create]
    odb::read_db $synth_db $synth_path
    set synth_block [[$synth_db getChip] getBlock]
    set synth_dbu [$synth_block getDbUnitsPerMicron]
    set synth_area 0.0
    foreach inst [$synth_block getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock]} continue
      set synth_area [expr {$synth_area + double([$master getWidth]) * [$master getHeight] / $synth_dbu / $synth_dbu}]
    }
    set macro_area 0.0
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        set macro_area [expr {$macro_area + [um [$box getDX]] * [um [$box getDY]]}]
      }
    }
    set core [$block getCoreArea]
    set free [expr {[um [$core dx]] * [um [$core dy]] - $macro_area}]
    set utilization [expr {100.0 * $synth_area / $free}]

    # The outline is rounded up to whole rows, so the start lies at most a point under 52%.
    item [expr {$utilization <= 52.0 && $utilization >= 51.0 ? "PASS" : "MISS"}] targets_partition_utilization \
      [format "start utilization %.2f%% (%.0f um2 of synthesized cells over %.0f um2 of core less macros), plan 52%% within a point below" \
        $utilization $synth_area $free]
  }
} else {
  # die aspect
  set die [$block getDieArea]
  set aspect [expr {double([$die dx]) / [$die dy]}]
  item [expr {abs($aspect - 1.6) <= 0.016 ? "PASS" : "MISS"}] targets_top_aspect \
    [format "die %.2f x %.2f um, aspect %.3f, plan 1.6 within 1%%" [um [$die dx]] [um [$die dy]] $aspect]

  # channels between neighbouring partitions
  set rows {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "nse_partition"} continue
    if {[regexp {^u_part_([xy])(\d)$} [$inst getName] -> row column]} {
      dict set rows $row $column [$inst getBBox]
    }
  }
  set widths {}
  set count 0
  foreach row {x y} {
    for {set column 0} {$column < 3} {incr column} {
      if {![dict exists $rows $row $column] || ![dict exists $rows $row [expr {$column + 1}]]} continue
      set west [dict get $rows $row $column]
      set east [dict get $rows $row [expr {$column + 1}]]
      lappend widths [um [expr {[$east xMin] - [$west xMax]}]]
      incr count
    }
  }
  if {$count != 6} {
    item MISS targets_top_channels "found $count of 6 channels, partitions u_part_x0..y3 not all placed"
  } else {
    set widest [tcl::mathfunc::max {*}$widths]
    set narrowest [tcl::mathfunc::min {*}$widths]
    item [expr {$widest <= 12.0 && $narrowest > 0 ? "PASS" : "MISS"}] targets_top_channels \
      [format "6 channels from %.2f to %.2f um, plan at most 12 um" $narrowest $widest]
  }

  # Walk forward from each input bit, one register stage at a time, and note the stage at which its output bit is first reached.
  proc stage_of {block from to} {
    set frontier [list [[$block findBTerm $from] getNet]]
    set seen [dict create]
    set target [$block findBTerm $to]
    for {set stage 0} {$stage <= 4} {incr stage} {
      set next {}
      while {[llength $frontier]} {
        set net [lindex $frontier end]
        set frontier [lrange $frontier 0 end-1]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
          if {$bterm eq $target} { return [list $stage $::stage_cells] }
        }
        foreach iterm [$net getITerms] {
          if {![$iterm isInputSignal]} continue
          set inst [$iterm getInst]
          set master [$inst getMaster]
          if {[$master isBlock]} continue
          set sequential [regexp {^(SDF|DFF|DHL|DLL)} [$master getName]]
          if {$sequential && [[$iterm getMTerm] getName] ne "D"} continue
          foreach output [$inst getITerms] {
            if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
            if {$sequential} {
              lappend next [$output getNet]
              lappend ::stage_cells [list [expr {$stage + 1}] $inst]
            } else {
              lappend frontier [$output getNet]
            }
          }
        }
      }
      set frontier $next
    }
    return [list -1 $::stage_cells]
  }
  set stages {}
  set positions {}
  set bits 0
  foreach bterm [$block getBTerms] {
    if {![regexp {^softbit_in_(valid|data\[(\d+)\])$} [$bterm getName] -> name]} continue
    set ::stage_cells {}
    lassign [stage_of $block [$bterm getName] "softbit_out_$name"] stage cells
    dict incr stages $stage
    foreach entry $cells {
      lassign $entry depth inst
      if {$depth > 3} continue
      lassign [$inst getLocation] x y
      dict lappend positions $depth [um $x]
    }
    incr bits
  }
  set summary [lmap {stage count} $stages { expr {$stage < 0 ? "$count bits never reach their output" : "$count bits in $stage cycles"} }]
  set where {}
  foreach depth {1 2 3} {
    if {[dict exists $positions $depth]} {
      set xs [dict get $positions $depth]
      lappend where [format "stage %d at x %.0f um" $depth [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]]
    }
  }
  item [expr {$bits == 513 && [dict size $stages] == 1 && [dict exists $stages 3] ? "PASS" : "MISS"}] targets_softbit_latency \
    "[join $summary {, }] of $bits ([join $where {, }]), plan exactly 3 and the FEC ceiling 3"
}

# Power at TT on the functional constraints, with the SPEF when there is one.
set ::clock_tree_built 1
read_sdc $::env(TARGETS_SDC)
set_propagated_clock [all_clocks]
if {[info exists ::env(TARGETS_SPEF)] && [file readable $::env(TARGETS_SPEF)]} {
  progress "reading $::env(TARGETS_SPEF)"
  read_spef $::env(TARGETS_SPEF)
  set parasitics "extracted"
} else {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

# The activity is OpenSTA's vectorless default, so these drops are estimates.
set macros {}
set partitions {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {$name eq "fakeregfile_64x64"} { lappend macros [$inst getName] }
  if {$name eq "nse_partition"} { lappend partitions [$inst getName] }
}

# Take each partition's power from its own run, with macros as stated.
if {$level eq "top"} {
  set partition_power {}
  set file [open $::env(CHECKS_FIGURES)]
  while {[gets $file line] >= 0} {
    if {[regexp {^partition_power_(\w+) (\S+)$} $line -> basis value]} { dict set partition_power $basis $value }
  }
  close $file
  if {![dict exists $partition_power counted] || ![dict exists $partition_power liberty]} {
    item MISS targets_ir_top_VDD "no partition power figure, so the partition level must run first"
    item MISS targets_ir_top_VSS "no partition power figure, so the partition level must run first"
    exit 0
  }
}

# Find the macros' Liberty power with both clocks free-running, design review R11. The top takes the partition's figure.
set liberty_macro 0.0
if {$level eq "top" && [info exists partition_power]} {
  set file [open $::env(CHECKS_FIGURES)]
  while {[gets $file line] >= 0} {
    if {[lindex $line 0] eq "macro_liberty"} { set liberty_macro [lindex $line 1] }
  }
  close $file
}
if {[llength $macros]} {
  set_power_activity -pins [get_pins -hierarchical */rclk] -activity 2 -duty 0.5 -clock clk
  set_power_activity -pins [get_pins -hierarchical */wclk] -activity 2 -duty 0.5 -clock clk
  set total 0.0
  foreach cell [get_cells -hierarchical -filter "ref_name == fakeregfile_64x64"] {
    set total [expr {$total + [lindex [sta::instance_power $cell [sta::cmd_scene]] 3]}]
  }
  set liberty_macro [expr {$total / [llength $macros]}]
  figure macro_liberty $liberty_macro
  progress [format "register file Liberty power %.2f mW each with both clocks free-running" [expr {1000 * $liberty_macro}]]
}

# Feed points of a rail, as the level's sign-off configuration gives them
proc feed_points {net} {
  set points {}
  set file [open $::env(TARGETS_POWER)]
  while {[gets $file line] >= 0} {
    if {![regexp "^sources\\.$net = (.*)\$" $line -> entries]} continue
    foreach {- layer x y} [regexp -all -inline {\["(\w+)", ([-0-9.]+), ([-0-9.]+)\]} $entries] { lappend points [list $layer $x $y] }
  }
  close $file
  return $points
}

# Feed a rail only at its points: its pins become plain wires, and one new pin holds a square of strap width at each point.
proc feed_rail {net_name points} {
  set net [$::block findNet $net_name]
  set tech [ord::get_db_tech]
  set wire [odb::dbSWire_create $net ROUTED]
  set port ""
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
      }
      odb::dbBPin_destroy $bpin
    }
    if {$port eq ""} { set port $bterm }
  }
  if {$port eq ""} { set port [odb::dbBTerm_create $net ${net_name}_feed] }

  # straps by layer, and the centres of the vias that land on each layer, where the solver puts its nodes
  set straps {}
  set vias {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        dict lappend straps [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        continue
      }
      set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
      foreach layer [list [$via getTopLayer] [$via getBottomLayer]] {
        dict lappend vias [$layer getName] [$box getViaXY]
      }
    }
  }

  # A source square that holds no node feeds nothing, so stretch it along its strap to the nearest via.
  set pin [odb::dbBPin_create $port]
  set placed 0
  set stretched 0
  foreach point $points {
    lassign $point layer x y
    set px [expr {round($x * $::dbu)}]
    set py [expr {round($y * $::dbu)}]
    if {![dict exists $straps $layer]} continue
    foreach strap [dict get $straps $layer] {
      lassign $strap x0 y0 x1 y1
      if {$px < $x0 || $px > $x1 || $py < $y0 || $py > $y1} continue
      set vertical [expr {$y1 - $y0 > $x1 - $x0}]
      set half [expr {min($x1 - $x0, $y1 - $y0) / 2}]
      set box [expr {$vertical ? [list $x0 [expr {$py - $half}] $x1 [expr {$py + $half}]] \
                               : [list [expr {$px - $half}] $y0 [expr {$px + $half}] $y1]}]
      set nearest ""
      foreach centre [expr {[dict exists $vias $layer] ? [dict get $vias $layer] : {}}] {
        lassign $centre vx vy
        if {$vx < $x0 || $vx > $x1 || $vy < $y0 || $vy > $y1} continue
        set distance [expr {$vertical ? abs($vy - $py) : abs($vx - $px)}]
        if {$nearest eq "" || $distance < [lindex $nearest 0]} { set nearest [list $distance $vx $vy] }
      }
      if {$nearest ne "" && [lindex $nearest 0] > $half} {
        lassign $nearest - vx vy
        lassign $box bx0 by0 bx1 by1
        set box [list [expr {min($bx0, $vx)}] [expr {min($by0, $vy)}] [expr {max($bx1, $vx)}] [expr {max($by1, $vy)}]]
        incr stretched
      }
      odb::dbBox_create $pin [$tech findLayer $layer] {*}$box
      incr placed
      break
    }
  }
  $pin setPlacementStatus FIRM
  return [list $placed $stretched]
}

# worst drop on one rail from psm's voltage file
proc worst_drop {net tag} {
  set path $::env(CHECKS_OUT)/ir_$::level.$tag.$net.csv
  file delete $path
  set_pdnsim_net_voltage -net $net -voltage [expr {$net eq "VDD" ? $::supply : 0.0}]
  if {[catch {analyze_power_grid -net $net -voltage_file $path} message]} {
    progress "analyze_power_grid -net $net failed: $message"
    return ""
  }
  set file [open $path]
  gets $file
  set worst ""
  while {[gets $file line] >= 0} {
    set fields [split $line ,]
    set voltage [lindex $fields end]
    set drop [expr {$net eq "VDD" ? $::supply - $voltage : $voltage}]
    if {$worst eq "" || $drop > $worst} { set worst $drop; set ::worst_at($tag,$net) [lrange $fields 2 4] }
  }
  close $file
  return $worst
}

# Total power of the level, with each macro and partition copy at its figure for the basis in place of its view's.
proc level_power {basis} {
  set power [sta::design_power [sta::cmd_scene]]
  set total [lindex $power 3]
  foreach cell [get_cells -hierarchical -filter "ref_name == fakeregfile_64x64 || ref_name == nse_partition"] {
    set total [expr {$total - [lindex [sta::instance_power $cell [sta::cmd_scene]] 3]}]
  }
  set total [expr {$total + [llength $::macros] * [macro_watts $basis]}]
  foreach name $::partitions {
    set total [expr {$total + [dict get $::partition_power $basis]}]
  }
  return $total
}

proc macro_watts {basis} { expr {$basis eq "counted" ? $::macro_power : $::liberty_macro} }

# feed each rail where the next level's straps cross this level's
set feeds {}
foreach net {VDD VSS} {
  set points [feed_points $net]
  lassign [feed_rail $net $points] placed stretched
  dict set feeds $net $placed
  progress "$net fed at $placed of [llength $points] points from $::env(TARGETS_POWER), $stretched stretched along their strap to a via"
}
set feed_text [format "fed at %d and %d points of VDD and VSS as in the sign-off configuration" \
  [dict get $feeds VDD] [dict get $feeds VSS]]

# Draw the partition's current at the top over tiles of its area. Each column holds one M5 strap of each rail, and each
# of the 28 rows one crossing of the top's M6 straps of each rail with them, in either orientation of a copy.
set tile_rows [expr {[info exists ::env(TARGETS_TILE_ROWS)] ? $::env(TARGETS_TILE_ROWS) : 28}]
set tiles_path $::env(CHECKS_OUT)/partition_tiles.txt

# index of the tile between two edges that holds a coordinate
proc edge_index {edges value} {
  set index 0
  while {$index < [llength $edges] - 2 && $value >= [lindex $edges [expr {$index + 1}]]} { incr index }
  return $index
}

if {$level eq "partition"} {
  # column edges halfway between the VDD straps, row edges evenly spaced, from the die's corner
  set die [$block getDieArea]
  set straps {}
  foreach swire [[$block findNet VDD] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M5" || [$box getDY] < [$die dy] / 2} continue
      lappend straps [expr {([$box xMin] + [$box xMax]) / 2 - [$die xMin]}]
    }
  }
  set straps [lsort -integer -unique $straps]
  set columns [list 0]
  foreach left [lrange $straps 0 end-1] right [lrange $straps 1 end] { lappend columns [expr {($left + $right) / 2}] }
  lappend columns [$die dx]
  set rows {}
  for {set row 0} {$row <= $tile_rows} {incr row} { lappend rows [expr {$row * [$die dy] / $tile_rows}] }
  set tiles_x [expr {[llength $columns] - 1}]
  set tiles_y $tile_rows

  # Bin the partition's power by tile, for the top.
  set bins {}
  foreach basis {counted liberty} {
    for {set index 0} {$index < $tiles_x * $tiles_y} {incr index} { dict set bins $basis $index 0.0 }
  }
  foreach cell [get_cells *] {
    set inst [sta::sta_to_db_inst $cell]
    set box [$inst getBBox]

    # spread a register file's power over the tiles under it, by area
    if {[[$inst getMaster] getName] eq "fakeregfile_64x64"} {
      set area [expr {double([$box getDX]) * [$box getDY]}]
      for {set row 0} {$row < $tiles_y} {incr row} {
        set y0 [expr {[$die yMin] + [lindex $rows $row]}]
        set y1 [expr {[$die yMin] + [lindex $rows [expr {$row + 1}]]}]
        set overlap_y [expr {min($y1, [$box yMax]) - max($y0, [$box yMin])}]
        if {$overlap_y <= 0} continue
        for {set column 0} {$column < $tiles_x} {incr column} {
          set x0 [expr {[$die xMin] + [lindex $columns $column]}]
          set x1 [expr {[$die xMin] + [lindex $columns [expr {$column + 1}]]}]
          set overlap_x [expr {min($x1, [$box xMax]) - max($x0, [$box xMin])}]
          if {$overlap_x <= 0} continue
          set share [expr {double($overlap_x) * $overlap_y / $area}]
          set tile [expr {$row * $tiles_x + $column}]
          foreach basis {counted liberty} {
            dict set bins $basis $tile [expr {[dict get $bins $basis $tile] + $share * [macro_watts $basis]}]
          }
        }
      }
      continue
    }

    set column [edge_index $columns [expr {([$box xMin] + [$box xMax]) / 2 - [$die xMin]}]]
    set row [edge_index $rows [expr {([$box yMin] + [$box yMax]) / 2 - [$die yMin]}]]
    set index [expr {$row * $tiles_x + $column}]
    set watts [lindex [sta::instance_power $cell [sta::cmd_scene]] 3]
    foreach basis {counted liberty} { dict set bins $basis $index [expr {[dict get $bins $basis $index] + $watts}] }
  }
  set file [open $tiles_path w]
  puts $file "columns $columns"
  puts $file "rows $rows"
  foreach basis {counted liberty} {
    for {set index 0} {$index < $tiles_x * $tiles_y} {incr index} {
      puts $file "$basis [expr {$index % $tiles_x}] [expr {$index / $tiles_x}] [dict get $bins $basis $index]"
    }
  }
  close $file
  progress "partition power binned over $tiles_x by $tiles_y tiles into $tiles_path"
}

# Replace each partition by a grid of tile blocks, each with the partition's M5 supply pins inside it and its share of the
# partition's power. analyze_power_grid draws an instance's whole current at one node, so a partition drawn as one
# instance puts 60 to 100 mW onto the few M5 strap segments beside its centre, where its own grid spreads it over every
# crossing of the top's M6 straps.
proc tile_partitions {tiles_path lef_path} {
  set dbu $::dbu
  set master [[$::block findInst [lindex $::partitions 0]] getMaster]
  set width [$master getWidth]
  set height [$master getHeight]

  # tile edges and each tile's share of the partition's power, by basis
  set shares {}
  set file [open $tiles_path]
  while {[gets $file line] >= 0} {
    switch [lindex $line 0] {
      columns { set columns [lrange $line 1 end] }
      rows { set rows [lrange $line 1 end] }
      default {
        lassign $line basis column row watts
        dict set shares $basis "$column $row" $watts
      }
    }
  }
  close $file
  if {[lindex $columns end] != $width || [lindex $rows end] != $height} {
    utl::error CHK 2 "$tiles_path spans [lindex $columns end] by [lindex $rows end], the partition $width by $height"
  }
  set tiles_x [expr {[llength $columns] - 1}]
  set tiles_y [expr {[llength $rows] - 1}]
  foreach basis [dict keys $shares] {
    set sum [tcl::mathop::+ {*}[dict values [dict get $shares $basis]]]
    dict for {key watts} [dict get $shares $basis] { dict set shares $basis $key [expr {$watts / $sum}] }
  }

  # supply pin shapes in the partition's own coordinates
  set shapes {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} continue
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        dict lappend shapes [$mterm getName] [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }

  # one block a tile, with the pin shapes clipped to it
  set lef [open $lef_path w]
  puts $lef "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;\nUNITS\n  DATABASE MICRONS $dbu ;\nEND UNITS"
  for {set row 0} {$row < $tiles_y} {incr row} {
    for {set column 0} {$column < $tiles_x} {incr column} {
      set x0 [lindex $columns $column]
      set y0 [lindex $rows $row]
      set tile_width [expr {[lindex $columns [expr {$column + 1}]] - $x0}]
      set tile_height [expr {[lindex $rows [expr {$row + 1}]] - $y0}]
      puts $lef "MACRO nse_partition_tile_${column}_$row\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;"
      puts $lef [format "  SIZE %.5f BY %.5f ;" [expr {double($tile_width) / $dbu}] [expr {double($tile_height) / $dbu}]]
      dict for {name boxes} $shapes {
        set use [expr {[[$master findMTerm $name] getSigType] eq "POWER" ? "POWER" : "GROUND"}]
        puts $lef "  PIN $name\n    DIRECTION INOUT ;\n    USE $use ;\n    PORT"
        foreach box $boxes {
          lassign $box layer bx0 by0 bx1 by1
          set cx0 [expr {max($bx0, $x0) - $x0}]
          set cy0 [expr {max($by0, $y0) - $y0}]
          set cx1 [expr {min($bx1, $x0 + $tile_width) - $x0}]
          set cy1 [expr {min($by1, $y0 + $tile_height) - $y0}]
          if {$cx1 <= $cx0 || $cy1 <= $cy0} continue
          puts $lef [format "      LAYER %s ;\n        RECT %.5f %.5f %.5f %.5f ;" $layer \
            [expr {double($cx0) / $dbu}] [expr {double($cy0) / $dbu}] [expr {double($cx1) / $dbu}] [expr {double($cy1) / $dbu}]]
        }
        puts $lef "    END\n  END $name"
      }
      puts $lef "END nse_partition_tile_${column}_$row"
    }
  }
  puts $lef "END LIBRARY"
  close $lef
  read_lef -library $lef_path

  # Place the tiles where their part of each copy lies, in the copy's orientation, and check the pins against the copy's.
  set tiles {}
  set mismatches 0
  foreach name $::partitions {
    set inst [$::block findInst $name]
    set orient [$inst getOrient]
    set box [$inst getBBox]
    set left [$box xMin]
    set bottom [$box yMin]
    for {set row 0} {$row < $tiles_y} {incr row} {
      for {set column 0} {$column < $tiles_x} {incr column} {
        set x0 [lindex $columns $column]
        set y0 [lindex $rows $row]
        set tile_width [expr {[lindex $columns [expr {$column + 1}]] - $x0}]
        set tile_height [expr {[lindex $rows [expr {$row + 1}]] - $y0}]
        switch $orient {
          R0 { set x [expr {$left + $x0}]; set y [expr {$bottom + $y0}] }
          MX { set x [expr {$left + $x0}]; set y [expr {$bottom + $height - $y0 - $tile_height}] }
          MY { set x [expr {$left + $width - $x0 - $tile_width}]; set y [expr {$bottom + $y0}] }
          R180 { set x [expr {$left + $width - $x0 - $tile_width}]; set y [expr {$bottom + $height - $y0 - $tile_height}] }
          default { utl::error CHK 1 "$name has orientation $orient" }
        }
        set tile_master [[ord::get_db] findMaster nse_partition_tile_${column}_$row]
        set tile [odb::dbInst_create $::block $tile_master ${name}_tile_${column}_$row]
        $tile setOrient $orient
        $tile setLocation $x $y
        $tile setPlacementStatus FIRM
        foreach mterm [$tile_master getMTerms] {
          set iterm [$tile findITerm [$mterm getName]]
          $iterm connect [$::block findNet [$mterm getName]]
          $iterm setSpecial
        }
        lappend tiles [list [$tile getName] "$column $row"]
      }
    }

    # the union of the tiles' pins must cover the copy's pins exactly
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} continue
      set whole [[$inst findITerm [$mterm getName]] getBBox]
      set xs {}; set ys {}; set xe {}; set ye {}
      for {set row 0} {$row < $tiles_y} {incr row} {
        for {set column 0} {$column < $tiles_x} {incr column} {
          set part [[[$::block findInst ${name}_tile_${column}_$row] findITerm [$mterm getName]] getBBox]
          lappend xs [$part xMin]; lappend ys [$part yMin]; lappend xe [$part xMax]; lappend ye [$part yMax]
        }
      }
      if {[tcl::mathfunc::min {*}$xs] != [$whole xMin] || [tcl::mathfunc::min {*}$ys] != [$whole yMin] ||
          [tcl::mathfunc::max {*}$xe] != [$whole xMax] || [tcl::mathfunc::max {*}$ye] != [$whole yMax]} {
        incr mismatches
        progress "$name [$mterm getName]: tile pins span ([tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys]\
          [tcl::mathfunc::max {*}$xe] [tcl::mathfunc::max {*}$ye]), the copy's ([$whole xMin] [$whole yMin] [$whole xMax] [$whole yMax])"
      }
    }
    odb::dbInst_destroy $inst
  }
  return [list $tiles $shares $mismatches $tiles_x $tiles_y]
}

set drops {}
if {$level eq "partition"} {
  foreach basis {liberty counted} {
    foreach name $macros { set_pdnsim_inst_power -inst $name -power [macro_watts $basis] }
    set total [level_power $basis]
    figure ${level}_power_$basis $total
    progress [format "%s power %.1f mW with %s macro power" $level [expr {1000 * $total}] $basis]
    foreach net {VDD VSS} { dict set drops $basis $net [worst_drop $net $basis] }
  }
  set load_text ""
} else {
  # each partition at one node, as sign-off takes it, for comparison
  foreach name $macros { set_pdnsim_inst_power -inst $name -power [macro_watts counted] }
  foreach name $partitions { set_pdnsim_inst_power -inst $name -power [dict get $partition_power counted] }
  foreach basis {liberty counted} {
    set total [level_power $basis]
    figure ${level}_power_$basis $total
    progress [format "%s power %.1f mW with %s macro power" $level [expr {1000 * $total}] $basis]
  }
  set node {}
  foreach net {VDD VSS} {
    dict set node $net [worst_drop $net node]
    progress [format "%s %.3f%% with each partition's current at one node" $net [expr {100.0 * [dict get $node $net] / $supply}]]
  }

  lassign [tile_partitions $tiles_path $::env(CHECKS_OUT)/partition_tiles.lef] tiles shares mismatches tiles_x tiles_y
  if {$mismatches} {
    foreach net {VDD VSS} { item MISS targets_ir_top_$net "$mismatches partition supply pins not covered exactly by their tiles" }
    exit 0
  }
  progress "[llength $partitions] partitions drawn over [llength $tiles] tiles of $tiles_x by $tiles_y"
  foreach basis {liberty counted} {
    foreach name $macros { set_pdnsim_inst_power -inst $name -power [macro_watts $basis] }
    foreach tile $tiles {
      lassign $tile name key
      set_pdnsim_inst_power -inst $name -power [expr {[dict get $partition_power $basis] * [dict get $shares $basis $key]}]
    }
    foreach net {VDD VSS} { dict set drops $basis $net [worst_drop $net $basis] }
  }
  set load_text [format "; each partition's current over %d by %d tiles as its cells draw it (%.3f%% on VDD and %.3f%% on VSS at one node a partition, as sign-off takes it)" \
    $tiles_x $tiles_y [expr {100.0 * [dict get $node VDD] / $supply}] [expr {100.0 * [dict get $node VSS] / $supply}]]
}

# judge each rail at the counted macro power and note the Liberty figure
foreach net {VDD VSS} {
  set counted [dict get $drops counted $net]
  set liberty [dict get $drops liberty $net]
  if {$counted eq "" || $liberty eq ""} {
    item MISS targets_ir_${level}_$net "analyze_power_grid gave no voltages"
    continue
  }
  set counted_pct [expr {100.0 * $counted / $supply}]
  set liberty_pct [expr {100.0 * $liberty / $supply}]
  figure ir_${level}_$net $counted_pct
  figure ir_${level}_${net}_liberty $liberty_pct
  lassign $::worst_at(counted,$net) layer x y
  at_most targets_ir_${level}_$net $counted_pct $ir_limit [format \
    "%.3f%% (%.2f mV) at 2 mW a register file, worst on %s at (%.1f, %.1f) um, limit %.1f%%; %.3f%% at their Liberty figure of %.2f mW (TT, vectorless, %s, %s%s)" \
    $counted_pct [expr {1000 * $counted}] $layer $x $y $ir_limit $liberty_pct [expr {1000 * $liberty_macro}] $parasitics $feed_text $load_text]
}
