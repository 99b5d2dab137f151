# Routed touch-up

# The first routed repair (eco_repair.tcl) repairs on extracted wires, but the buffers that it adds are sized on
# estimated ones, and the whole partition is routed again after it. Here the repair runs once more on the extracted
# wires of that route, as an ECO that keeps them: new and resized cells are legalized with the rest locked, and only
# the nets whose pins changed, and the signal nets of the cells beside a change, are routed again, over the other
# nets' wires. Routing the whole partition again from a new global route moved setup by 30 to 60 ps and hold by 20 to
# 40 ps from what the repair saw (runs partition-13 and partition-15), so a repair on the old wires could not hold.
# The parasitics come from a session of their own (eco_extract.tcl), because extraction drops the router's patches
# from the wires that it reads, and a detailed route over such wires began with 303,489 violations (run partition-14).

set platform $::env(FLOW_HOME)/platforms/asap7
set library $platform/lib/NLDM

# SS, TT and FF views
define_corners slow typical fast
foreach {corner tag} {slow SS typical TT fast FF} {
  foreach path [lsort [glob $library/asap7sc7p5t_*_LVT_${tag}_nldm_2*.lib* $library/asap7sc7p5t_*_SLVT_${tag}_nldm_2*.lib*]] {
    read_liberty -corner $corner $path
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
  puts "touchup: $label"
  report_check_types -max_slew -max_capacitance -violators
  foreach corner {slow typical fast} {
    puts "touchup: $label, $corner"
    report_checks -path_delay max -scenes $corner -format slack_only
    report_checks -path_delay min -scenes $corner -format slack_only
  }
}

# Split the loads of each signal net that is over the slew limit on its extracted wires. repair_design judges
# slew on estimated wires only, and misses nets that routing took round detours or on M2 (run partition-13).
proc split_slow_nets {round} {
  set block $::block
  with_output_to_variable text { report_check_types -max_slew -violators }
  set slow {}
  foreach line [split $text "\n"] {
    if {![regexp {^(\S+/\S+)\s+[-\d.]+\s+[-\d.]+\s+-[\d.]+ \(VIOLATED\)} $line -> pin]} continue
    # the database escapes the brackets in instance names, and timing reports do not
    set cut [string last / $pin]
    set inst [$block findInst [string map {[ \\[ ] \\]} [string range $pin 0 [expr {$cut - 1}]]]]
    if {$inst eq "NULL"} { utl::error FLW 981 "touchup: no instance for $pin" }
    set net [[$inst findITerm [string range $pin [expr {$cut + 1}] end]] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    dict lappend slow [$net getName] $pin
  }

  set count 0
  foreach name [dict keys $slow] {
    set net [$block findNet $name]
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      set box [[$iterm getInst] getBBox]
      set point [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      if {[$iterm isOutputSignal]} {
        set driver $point
      } elseif {[$iterm isInputSignal]} {
        lappend loads [list "[string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]" {*}$point]
      }
    }
    if {$driver eq "" || [llength $loads] == 0} continue

    # halve the groups along their longer side until each has at most 12 loads within 30 um
    set groups [list $loads]
    set done {}
    while {[llength $groups] > 0} {
      set group [lindex $groups 0]
      set groups [lrange $groups 1 end]
      set xs [lmap load $group { lindex $load 1 }]
      set ys [lmap load $group { lindex $load 2 }]
      set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
      set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
      if {[llength $group] == 1 || ([llength $group] <= 12 && $width + $height <= 30 * $::dbu)} {
        lappend done $group
        continue
      }
      set axis [expr {$width >= $height ? 1 : 2}]
      set group [lsort -integer -index $axis $group]
      set half [expr {[llength $group] / 2}]
      lappend groups [lrange $group 0 [expr {$half - 1}]] [lrange $group $half end]
    }

    # Drive each group through buffers on the line from the driver, one for every 50 um and at least one, so that
    # no stretch of wire is longer than the slew limit allows on M2 and M3. A group near the driver stays on it.
    foreach group $done {
      set x 0
      set y 0
      foreach load $group { set x [expr {$x + [lindex $load 1]}]; set y [expr {$y + [lindex $load 2]}] }
      set x [expr {double($x) / [llength $group]}]
      set y [expr {double($y) / [llength $group]}]
      lassign $driver x0 y0
      set length [expr {(abs($x - $x0) + abs($y - $y0)) / $::dbu}]
      if {$length < 15 && [llength $done] > 1} continue
      set stages [expr {max(1, int(ceil($length / 50.0)) - 1)}]
      set pins [get_pins [lmap load $group { lindex $load 0 }]]
      set net [get_nets [string map {\\ {}} $name]]
      for {set stage 1} {$stage <= $stages} {incr stage} {
        set fraction [expr {double($stage) / ($stages + 1)}]
        set location [list [expr {($x0 + $fraction * ($x - $x0)) / $::dbu}] [expr {($y0 + $fraction * ($y - $y0)) / $::dbu}]]
        insert_buffer -buffer_cell $::env(TOUCHUP_SLEW_BUFFER) -net $net -load_pins $pins -location $location \
          -buffer_name touchup${round}_slew$count -net_name touchup${round}_slew_net$count
        # the tool may number the new net's name, so find it from the loads
        set net [get_nets -of_objects [lindex $pins 0]]
        incr count
      }
    }
  }
  puts "touchup: round $round, [dict size $slow] nets over the slew limit split by $count buffers"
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

set ::eco_touched {}
if {[info exists ::env(ECO_PATCH_TCL)]} { source $::env(ECO_PATCH_TCL) }

# Split the nets over the slew limit while every net still has its extracted wires, then repair what is left.
split_slow_nets 1
repair_design -slew_margin $::env(TOUCHUP_SLEW_MARGIN)
repair_timing -setup -setup_margin $::env(TOUCHUP_SETUP_MARGIN)
# Hold with the delay cells allowed. The platform bars the HB cells with the weak cells, and with BUFx2 alone the repair
# put 639 buffers at the register files' write inputs, which need about 50 ps of hold each (run partition-14).
set delay_cells [get_lib_cells */HB*xp67_ASAP7_75t_*]
unset_dont_use $delay_cells
repair_timing -hold -hold_margin $::env(TOUCHUP_HOLD_MARGIN)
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
puts "touchup: $added cells added, [expr {[dict size $changed] - $added}] resized or moved ($moved moved), $removed removed"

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

# Take out the signal wires of the cells beside a change too, whose pin access the change can block (DRT-1231 on an
# untouched net otherwise). Clock nets keep their wires, so the tree stays as routed.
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
puts "touchup: $near cells at or beside a change, wires of [rip_wires [dict values $rip]] of [dict size $rip] nets taken out"

# Route the nets without wires over the others, and once more with a wider neighbourhood if a pin finds no access
set route_args [list -output_drc $::env(ECO_DRC) -save_guide_updates -verbose 1]
if {[catch { detailed_route {*}$route_args } message]} {
  puts "touchup: detailed route stopped: $message"
  if {![string match *DRT-1231* $message]} { error $message }
  set near [rip_neighbours $changed 3.0 0.6]
  puts "touchup: $near cells within 3 um of a change, wires of [rip_wires [dict values $rip]] more nets taken out"
  detailed_route {*}$route_args
}

# fill again and connect the new cells' supplies
filler_placement $fill_masters
global_connect
check_placement
write_db $::env(ECO_OUT)

# the partition as it leaves, extracted after the database is written
extract $::env(ECO_SPEF).after
eco_report "touched up"

set added 0
set changed 0
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[lsearch -exact $fill_masters [[$inst getMaster] getName]] >= 0} continue
  if {![dict exists $start_masters $name]} {
    incr added
  } elseif {[dict get $start_masters $name] ne [[$inst getMaster] getName]} {
    incr changed
  } elseif {[dict get $start_places $name] ne [$inst getLocation]} {
    incr moved
  }
}
set removed 0
foreach name [dict keys $start_masters] { if {[$block findInst $name] eq "NULL"} { incr removed } }
puts "touchup: in all, $added cells added, $changed resized, $moved moved, $removed removed"
