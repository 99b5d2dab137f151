# Routed top repair

set platform $::env(FLOW_HOME)/platforms/asap7
set library $platform/lib/NLDM
set corners {slow SS typical TT fast FF}

# Read the SS, TT and FF cells, each corner with its own partition view
define_corners {*}[dict keys $corners]
dict for {corner tag} $corners {
  foreach path [lsort [glob $library/asap7sc7p5t_*_LVT_${tag}_nldm_2*.lib* $library/asap7sc7p5t_*_SLVT_${tag}_nldm_2*.lib*]] {
    read_liberty -corner $corner $path
  }
  read_liberty -corner $corner $::env(ECO_PARTITION_VIEWS)/nse_partition_$tag.lib
}

read_db $::env(ECO_ODB)
source $platform/setRC.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Time with the flow constraints, which free scan_en and test_mode so one repair serves both modes
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
dict for {corner tag} $corners { read_spef -corner $corner $::env(ECO_SPEF) }
set_dont_use $::env(ECO_DONT_USE)

# Print worst slack and failing endpoints at each corner
proc eco_report {label} {
  puts "eco: $label, [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations"
  foreach corner {slow typical fast} {
    set line "eco: $label, $corner"
    foreach {delay name} {max setup min hold} {
      set worst [get_property [lindex [find_timing_paths -path_delay $delay -scenes $corner -sort_by_slack] 0] slack]
      set failing [llength [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 100000 \
        -endpoint_path_count 1 -slack_max 0]]
      append line [format ", %s %.1f ps (%d endpoints under 0)" $name $worst $failing]
    }
    puts $line
  }
}
eco_report "routed"

# Take out filler and decap so that new cells find room
set fill_masters {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^(FILLER|DECAP)} $name] && [lsearch -exact $fill_masters $name] < 0} { lappend fill_masters $name }
}
remove_fillers

# Note every cell and the pins of every net as routed
set masters {}
set places {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
  dict set places [$inst getName] [$inst getLocation]
}
proc net_pins {net} {
  set pins [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]
  lappend pins {*}[lmap bterm [$net getBTerms] { $bterm getName }]
  return [lsort $pins]
}
set routed_pins {}
foreach net [$block getNets] {
  if {![$net isSpecial]} { dict set routed_pins [$net getName] [net_pins $net] }
}

# Let global route note every net whose pins change or move, with the route stage's layers and reserve
source [file join [file dirname [info script]] fastroute.tcl]
global_route -start_incremental

# Repair slew, then setup, then hold with the delay cells allowed
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -verbose
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -verbose
set delay_cells [get_lib_cells */HB*xp67_ASAP7_75t_*]
unset_dont_use $delay_cells
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
set_dont_use $delay_cells

# Remove buffers that repair left without a load
source [file join [file dirname [info script]] dead_cells.tcl]
puts "eco: [remove_dead_cells eco] buffers and inverters without a load removed"
eco_report "repaired, before placement"

# Move new cells that repair put over a partition to the nearest rows beside it. Long-wire repeaters land on the steiner
# tree over the partitions, out of the legalizer's reach (DPL-0036 in run top-09).
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend partitions [$inst getBBox] [string match u_part_x* [$inst getName]] }
}
set lifted 0
foreach inst [$block getInsts] {
  if {[dict exists $masters [$inst getName]]} continue
  set master [$inst getMaster]
  lassign [$inst getLocation] x y
  foreach {box south} $partitions {
    if {$x < [$box xMin] || $x >= [$box xMax] || $y < [$box yMin] || $y >= [$box yMax]} continue
    set strip_y [expr {$south ? [$box yMax] : [$box yMin] - [$master getHeight]}]
    set spots [list [list [expr {[$box xMin] - [$master getWidth]}] $y] [list [$box xMax] $y] [list $x $strip_y]]
    set spots [lsort -integer -index 0 [lmap spot $spots {
      lassign $spot spot_x spot_y
      list [expr {abs($spot_x - $x) + abs($spot_y - $y)}] $spot_x $spot_y
    }]]
    lassign [lindex $spots 0] distance spot_x spot_y
    $inst setLocation $spot_x $spot_y
    incr lifted
    break
  }
}
puts "eco: $lifted new cells moved off the partitions"

# Legalize only new and resized cells, with the rest locked so that its wires stay valid
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName] \
        && [$inst isPlaced] && ![$inst isFixed]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
}
check_placement

# Count what changed
set changed {}
set added 0
set resized 0
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} {
    incr added
    dict set changed $name $inst
  } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
    incr resized
    dict set changed $name $inst
  } elseif {[dict get $places $name] ne [$inst getLocation]} {
    incr moved
    dict set changed $name $inst
  }
}
set removed 0
foreach name [dict keys $masters] { if {[$block findInst $name] eq "NULL"} { incr removed } }
puts "eco: $added cells added, $resized resized, $moved moved, $removed removed"

# Route the nets whose pins changed or moved globally again
global_route -end_incremental -congestion_report_file $::env(ECO_CONGESTION)

# Take out the wires of the nets whose pins changed and of every net on a changed cell
set rip {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![dict exists $routed_pins $name] || [dict get $routed_pins $name] ne [net_pins $net]} { dict set rip $name $net }
}
dict for {name inst} $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set rip [$net getName] $net }
  }
}

# Take out the signal wires of the cells beside a change too, whose pin access the change can block (DRT-1231 on an
# untouched net otherwise). Clock nets of those cells keep their wires, so the tree stays as routed.
proc rip_neighbours {changed reach_x reach_y} {
  upvar rip rip
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set bucket [expr {int(5.0 * $dbu)}]
  set buckets {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    for {set bx [expr {[$box xMin] / $bucket}]} {$bx <= [$box xMax] / $bucket} {incr bx} {
      for {set by [expr {[$box yMin] / $bucket}]} {$by <= [$box yMax] / $bucket} {incr by} {
        dict lappend buckets "$bx,$by" $inst
      }
    }
  }
  set near {}
  dict for {name inst} $changed {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - int($reach_x * $dbu)}]
    set y0 [expr {[$box yMin] - int($reach_y * $dbu)}]
    set x1 [expr {[$box xMax] + int($reach_x * $dbu)}]
    set y1 [expr {[$box yMax] + int($reach_y * $dbu)}]
    for {set bx [expr {$x0 / $bucket}]} {$bx <= $x1 / $bucket} {incr bx} {
      for {set by [expr {$y0 / $bucket}]} {$by <= $y1 / $bucket} {incr by} {
        if {![dict exists $buckets "$bx,$by"]} continue
        foreach other [dict get $buckets "$bx,$by"] {
          set other_box [$other getBBox]
          if {[$other_box xMax] > $x0 && [$other_box xMin] < $x1 && [$other_box yMax] > $y0 && [$other_box yMin] < $y1} {
            dict set near [$other getName] $other
          }
        }
      }
    }
  }
  foreach inst [dict values $near] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} continue
      dict set rip [$net getName] $net
    }
  }
  return [dict size $near]
}

# Destroy the wires of the nets to rip and return how many had one
proc rip_wires {nets} {
  set count 0
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr count
    }
  }
  return $count
}

set near [rip_neighbours $changed 1.0 0.3]
puts "eco: $near cells at or beside a change, wires of [rip_wires [dict values $rip]] of [dict size $rip] nets taken out"

# Route the nets without wires, and once more with a wider neighbourhood if a pin finds no access
set route_args [list -output_drc $::env(ECO_DRC) -save_guide_updates -verbose 1]
if {[catch { detailed_route {*}$route_args } message]} {
  puts "eco: detailed route stopped: $message"
  if {![string match *DRT-1231* $message]} { error $message }
  set near [rip_neighbours $changed 3.0 0.6]
  puts "eco: $near cells within 3 um of a change, wires of [rip_wires [dict values $rip]] more nets taken out"
  detailed_route {*}$route_args
}

# Repair antennas on the new wires
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route {*}$route_args
}

# Fill again and connect the new cells' supplies
filler_placement $fill_masters
global_connect
check_placement
check_dead_cells eco
write_db $::env(ECO_OUT)

# Report the repaired top on its new wires, after the database is written
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(ECO_SPEF).after
dict for {corner tag} $corners { read_spef -corner $corner $::env(ECO_SPEF).after }
eco_report "routed again"
