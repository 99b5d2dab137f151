# Routed touch-up

# The first routed repair (eco_repair.tcl) repairs on extracted wires, but the buffers that it adds are sized on
# estimated ones, and the whole partition is routed again after it. Here the repair runs once more on the extracted
# wires of that route: new and resized cells are legalized with the rest locked, and global route on the same placement
# and adjustment gives again the guides that detailed route followed, away from the changes. Each round ends extracted,
# so that a next one repairs on real wires.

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

set rounds $::env(TOUCHUP_ROUNDS)
for {set round 1} {$round <= $rounds} {incr round} {
  extract $::env(ECO_SPEF).$round
  eco_report "round $round, routed"
  remove_fillers

  # note the cells as routed
  set masters {}
  set places {}
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
    dict set places [$inst getName] [$inst getLocation]
  }

  set ::eco_touched {}
  if {$round == 1 && [info exists ::env(ECO_PATCH_TCL)]} { source $::env(ECO_PATCH_TCL) }

  repair_design -slew_margin $::env(TOUCHUP_SLEW_MARGIN)
  split_slow_nets $round
  repair_timing -setup -setup_margin $::env(TOUCHUP_SETUP_MARGIN)
  # Hold with the delay cells allowed. The platform bars the HB cells with the weak cells, and with BUFx2 alone the repair
  # put 639 buffers at the register files' write inputs, which need about 50 ps of hold each, and global route kept 928
  # overflows there (run partition-14).
  set delay_cells [get_lib_cells */HB*xp67_ASAP7_75t_*]
  unset_dont_use $delay_cells
  repair_timing -hold -hold_margin $::env(TOUCHUP_HOLD_MARGIN)
  set_dont_use $delay_cells
  eco_report "round $round, repaired, before placement"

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

  # what changed in this round
  set changed {}
  set added 0
  set moved 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name]} {
      incr added
      lappend changed $inst
    } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
      lappend changed $inst
    } elseif {[dict get $places $name] ne [$inst getLocation]} {
      incr moved
      lappend changed $inst
    }
  }
  set removed 0
  foreach name [dict keys $masters] { if {[$block findInst $name] eq "NULL"} { incr removed } }
  puts "touchup: round $round, $added cells added, [expr {[llength $changed] - $added}] resized or moved ($moved moved),\
    $removed removed"

  # Global route the repaired partition in full. An incremental route of the changed nets in a fresh session is blind
  # to the other nets' demand, and after a full route of the routed placement it ran for over half an hour without
  # ending (run partition-14). Away from the changes the router gives again the guides that detailed route followed.
  set unrouted 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr unrouted
  }
  pin_access
  # A route that keeps more than TOUCHUP_MAX_OVERFLOW overflows stops the stage here, before detailed route: with 928
  # detailed route still had 180 violations after two hours (run partition-14). A few single-track overflows in the lag
  # correlator's own nets remain after 30 rounds with 300 cells added (11, run partition-15); detailed route settles those.
  file delete -force $::env(ECO_CONGESTION).$round
  global_route -congestion_iterations 30 -allow_congestion -congestion_report_file $::env(ECO_CONGESTION).$round -verbose
  set overflow 0
  if {[file exists $::env(ECO_CONGESTION).$round]} {
    set report [open $::env(ECO_CONGESTION).$round]
    foreach line [split [read $report] "\n"] {
      if {[regexp {overflow:(\d+)} $line -> count]} { incr overflow $count }
    }
    close $report
  }
  puts "touchup: round $round, $overflow global-route overflows left"
  if {$overflow > $::env(TOUCHUP_MAX_OVERFLOW)} {
    utl::error FLW 982 "touchup: $overflow global-route overflows, more than $::env(TOUCHUP_MAX_OVERFLOW); no detailed route"
  }

  # Detailed route every net on its guides. A detailed route over the untouched nets' old wires ran into 300,000
  # violations in its first pass, against 3,000 for a route from the guides alone.
  puts "touchup: round $round, $unrouted nets to route on their guides"

  detailed_route -output_drc $::env(ECO_DRC).$round -save_guide_updates -verbose 1

  # fill again and connect the new cells' supplies
  filler_placement $fill_masters
  global_connect
  check_placement
}

# the partition as it leaves
extract $::env(ECO_SPEF)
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

write_db $::env(ECO_OUT)
