# Channel and band fences

set block [ord::get_db_block]

# find a register file by lane and bank
proc macro_box {block lane bank} {
  set inst [$block findInst "g_lane\\\[$lane\\\].u_bin_engine/u_bank_$bank/u_macro"]
  if {$inst eq "NULL"} {
    utl::error FLW 931 "regions: no register file for lane $lane bank $bank"
  }
  return [$inst getBBox]
}

# make a fence from the core edge to the first row boundary above the macros, and fill its group
proc make_fence {block name x0 x1 members} {
  set y0 [[$block getCoreArea] yMin]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set y1 [expr {$y0 + int(ceil(double([[macro_box $block 0 a] yMax] - $y0) / $row_height)) * $row_height}]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  set group [odb::dbGroup_create $region $name]
  foreach inst $members {
    $group addInst $inst
  }
  puts [format "regions: %s holds %d cells in %.2f..%.2f x %.2f..%.2f um" $name [llength $members] \
    [expr {$x0 / 1000.0}] [expr {$x1 / 1000.0}] [expr {$y0 / 1000.0}] [expr {$y1 / 1000.0}]]
}

# list the standard cells of a bin engine
proc lane_cells {block lane} {
  set prefix "g_lane\\\[$lane\\\].u_bin_engine/"
  set cells {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    if {[string equal -length [string length $prefix] $prefix [$inst getName]]} { lappend cells $inst }
  }
  return $cells
}

# Each channel takes the bin engines of the two lanes whose pins face it. The register files block M1 to M4 over their whole height, so a bin engine cell outside its channel reaches its pins only around the top of the macros.
make_fence $block channel_west [[macro_box $block 0 b] xMax] [[macro_box $block 1 b] xMin] \
  [concat [lane_cells $block 0] [lane_cells $block 1]]
make_fence $block channel_east [[macro_box $block 2 b] xMax] [[macro_box $block 3 b] xMin] \
  [concat [lane_cells $block 2] [lane_cells $block 3]]

# collect the logic in front of a flop's D pin, back to the previous registers
proc fanin_cone {inst} {
  set cone {}
  set queue [list [$inst findITerm D]]
  while {[llength $queue]} {
    set iterm [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} continue
      set cell [$driver getInst]
      set master [$cell getMaster]
      if {[$master isBlock] || [$master isSequential] || [dict exists $cone [$cell getName]]} continue
      dict set cone [$cell getName] $cell
      foreach input [$cell getITerms] {
        if {[$input isInputSignal]} { lappend queue $input }
      }
    }
  }
  return [dict values $cone]
}

# The band takes the lag accumulators and snapshots with the adders in front of them. They talk only to the strip side, which the band reaches on M3 and M5.
set members {}
foreach inst [$block getInsts] {
  if {![regexp {^u_lag_correlator/lag_(accumulator|snapshot)} [$inst getName]]} continue
  dict set members [$inst getName] $inst
  foreach cell [fanin_cone $inst] {
    dict set members [$cell getName] $cell
  }
}
make_fence $block band [[macro_box $block 1 b] xMax] [[macro_box $block 2 b] xMin] [dict values $members]
