# Saturating revision: patch round on the routed base partition

# The patch (eco_sat_apply.tcl) goes in on the extracted base wires. Its new cells are legalized with every base cell
# locked, slew, setup and hold are repaired with no margin, so that the repair mends only what the patch broke and
# adds no cell on a base path that already passes, and the nets that the patch or the repair changed, with the signal
# nets of the cells beside a change, are routed again over the base's other wires, as in the base flow's touch-up
# (eco_touchup.tcl). The base flow's threshold-voltage swaps follow if the result misses hold (eco_hold.sh).

set platform $::env(FLOW_HOME)/platforms/asap7
set library $platform/lib/NLDM

# SS, TT and FF views
define_corners slow typical fast
foreach {corner tag} {slow SS typical TT fast FF} {
  # RVT too, for the base's hold swaps (eco_vt.tcl); the kit holds its RVT SIMPLE FF views twice (211120, 250407)
  foreach path [lsort [glob $library/asap7sc7p5t_*_LVT_${tag}_nldm_2*.lib* $library/asap7sc7p5t_*_SLVT_${tag}_nldm_2*.lib* \
                         $library/asap7sc7p5t_*_RVT_${tag}_nldm_2*.lib*]] {
    if {![string match *_250407.* $path]} { read_liberty -corner $corner $path }
  }
  read_liberty -corner $corner $library/fakeregfile_64x64.lib
}

read_db $::env(ECO_ODB)
source $platform/setRC.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(ECO_DONT_USE)
define_process_corner -ext_model_index 0 X

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ECO_LAYER_ADJUSTMENT)

proc extract {spef} {
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $spef
  foreach corner {slow typical fast} { read_spef -corner $corner $spef }
}

proc eco_report {label} {
  puts "hold: $label"
  report_check_types -max_slew -max_capacitance -violators
  foreach corner {slow typical fast} {
    puts "hold: $label, $corner"
    report_checks -path_delay max -scenes $corner -format slack_only
    report_checks -path_delay min -scenes $corner -format slack_only
  }
}

# filler masters, to fill again after each round
set fill_masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER" || [string match DECAP* [$master getName]] \
        || [string match FILLER* [$master getName]]} {
    if {[lsearch -exact $fill_masters [$master getName]] < 0} { lappend fill_masters [$master getName] }
  }
}

# the partition as it came in, for the counts
set start_masters {}
set start_places {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $fill_masters [[$inst getMaster] getName]] >= 0} continue
  dict set start_masters [$inst getName] [[$inst getMaster] getName]
  dict set start_places [$inst getName] [$inst getLocation]
}

proc read_parasitics {spef} {
  foreach corner {slow typical fast} { read_spef -corner $corner $spef }
}
puts "hold: saturating revision patch round"
read_parasitics $::env(ECO_SPEF)
eco_report "routed"
remove_fillers

# note the cells and the pins of every net as routed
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

# Let global route note every net whose pins change or move. The parasitics are read again after it, as a global
# route replaces them.
global_route -start_incremental
read_parasitics $::env(ECO_SPEF)

# the patch, then slew, setup and hold with no margin, the HB delay cells allowed for hold
set ::eco_touched {}
source $::env(ECO_PATCH_TCL)
repair_design
repair_timing -setup
set delay_cells [get_lib_cells */HB*xp67_ASAP7_75t_*]
unset_dont_use $delay_cells
repair_timing -hold
set_dont_use $delay_cells
eco_report "repaired, before placement"

# Legalize only what repair added or resized; the rest stays locked so that its wires stay valid.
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

# what changed
set changed {}
set added 0
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} {
    incr added
    dict set changed $name $inst
  } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
    dict set changed $name $inst
  } elseif {[dict get $places $name] ne [$inst getLocation]} {
    incr moved
    dict set changed $name $inst
  }
}
set removed 0
foreach name [dict keys $masters] { if {[$block findInst $name] eq "NULL"} { incr removed } }

# Global route the nets whose pins changed or moved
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

# Take out the signal wires of the cells beside a change too, within 1.0 um (x) and 0.3 um (y). Routed over the old
# wires without them, the detailed route took up untouched nets wherever it repaired a violation, and 223 came out
# more than 0.5 fF longer (setup -116 ps at SS, slew to 462 ps, run partition-17); with them, the touch-up's route
# converged in nine passes and kept setup and slew (run partition-16). Clock nets keep their wires, so the tree stays.
proc rip_neighbours {changed reach_x reach_y} {
  upvar rip rip
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set bucket [expr {int(5.0 * $dbu)}]
  set buckets {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [[$inst getMaster] getType] eq "BLOCK"} continue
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
set ripped [rip_wires [dict values $rip]]
puts "hold: $added cells added, [expr {[dict size $changed] - $added}] resized or moved ($moved moved), $removed removed"
puts "hold: $near cells at or beside a change, wires of $ripped of [dict size $rip] nets taken out"

# Route the nets without wires over the others, and once more with a wider neighbourhood if a pin finds no access
set route_args [list -output_drc $::env(ECO_DRC) -save_guide_updates -verbose 1]
set reaches {{3.0 0.6}}
while {[catch { detailed_route {*}$route_args } message]} {
  puts "hold: detailed route stopped: $message"
  if {![string match *DRT-1231* $message] || [llength $reaches] == 0} { error $message }
  lassign [lindex $reaches 0] reach_x reach_y
  set reaches [lrange $reaches 1 end]
  set near [rip_neighbours $changed $reach_x $reach_y]
  puts "hold: $near cells within $reach_x um of a change, wires of [rip_wires [dict values $rip]] more nets taken out"
}

# keep the routed result before the fill
write_db $::env(ECO_OUT).routed

# Fill again and connect the new cells' supplies. The base's RVT cells need RVT fillers beside them (DPL-0050).
set db [ord::get_db]
foreach name $fill_masters {
  if {[regsub {_ASAP7_75t_(L|SL)$} $name {_ASAP7_75t_R} twin] && [$db findMaster $twin] ne "NULL" \
        && [lsearch -exact $fill_masters $twin] < 0} {
    lappend fill_masters $twin
  }
}
filler_placement $fill_masters
global_connect
check_placement
write_db $::env(ECO_OUT)

# the partition as it leaves, extracted after the database is written
extract $::env(ECO_SPEF).after
eco_report "hold repaired"

# the worst hold slack over the three corners after routing, for the decision on a hold round
set worst [sta::worst_slack_cmd min]
puts "hold: worst hold slack after routing [format %.2f [expr {$worst * 1e12}]] ps"
set out [open $::env(ECO_OUT).slack w]
puts $out [format %.4f [expr {$worst * 1e12}]]
close $out
