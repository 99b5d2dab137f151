# Routed top: hold delay on the input paths and drive for the nets over the slew limit
#
# The threshold-voltage swaps (eco_vt.tcl) move no wire, and on run top-16 they left two classes of misses that only a
# new cell can mend:
# - Hold at the tap inputs, whose budget counts from the register nearest the mean clock arrival, with 0 ps in shift
#   mode. The tap leaves are clocked up to 76 ps after that register at SS, and the paths hold only the input's wire
#   repeater, so no swap gives enough delay; their setup slack is 230 ps or more. Each input path under the hold target
#   gets a hold buffer (HB1 to HB4, RVT) in front of its register, the smallest that lifts it to the target at SS, TT and
#   FF while its setup stays at the floor.
# - Slew at the loads of two high-fanout nets in the strip (72 and 65 loads on one buffer) and of three soft-bit nets
#   whose INVx2 drivers in the west bay drive a repeater 130 um away. A net with eight loads or more hands the half of
#   its loads farther from the driver to a new buffer of the driver's type beside them; a net with fewer has its driver
#   resized up its own family, as far as takes its loads under the limit.
# Every cell that was placed stays where it is (firm during legalization); the new and resized cells are legalized into
# the nearest free sites, and only the nets whose pins changed are routed again (eco_route.tcl).

set platform $::env(FLOW_HOME)/platforms/asap7
set library $platform/lib/NLDM
set corners {slow SS typical TT fast FF}

define_corners {*}[dict keys $corners]
dict for {corner tag} $corners {
  foreach flavor {LVT SLVT RVT} {
    foreach path [lsort [glob $library/asap7sc7p5t_*_${flavor}_${tag}_nldm_2*.lib*]] {
      if {![string match *_250407.* $path]} { read_liberty -corner $corner $path }
    }
  }
  read_liberty -corner $corner $::env(ECO_PARTITION_VIEWS)/nse_partition_$tag.lib
}

read_db $::env(ECO_ODB)
source $platform/setRC.tcl
set block [ord::get_db_block]

# Read the parasitics before the constraints, so that the input budgets' reference register (at_mean_arrival) is
# picked on extracted clock arrivals.
set ::clock_tree_built 1
dict for {corner tag} $corners { read_spef -corner $corner $::env(ECO_SPEF) }
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]

set target $::env(ECO_HOLD_TARGET)
set floor $::env(VT_SETUP_FLOOR)
# Worst slack in ps, from the worst path of each group: after the first replace_cell on this database,
# sta::worst_slack_cmd read -596 ps of setup where no path group held a path under +5.6 ps.
proc worst {kind} {
  return [get_property [lindex [find_timing_paths -path_delay $kind -sort_by_slack] 0] slack]
}

proc hold_report {label} {
  puts "eco hold: $label, [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations"
  foreach corner {slow typical fast} {
    set line "eco hold: $label, $corner"
    foreach {delay name} {max setup min hold} {
      set worst [get_property [lindex [find_timing_paths -path_delay $delay -scenes $corner -sort_by_slack] 0] slack]
      set failing [llength [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 100000 \
        -endpoint_path_count 1 -slack_max 0]]
      append line [format ", %s %.1f ps (%d endpoints under 0)" $name $worst $failing]
    }
    puts $line
  }
}
hold_report "routed"

# Take out filler so that the new cells find free rows, and note every net's pins before anything changes.
# The refill takes the filler and decap cells of every threshold voltage in the database, since the hold buffers are
# RVT and the placed filler of the routed top is LVT and SLVT only (run top-17: DPL-0050, no fillers for RVTN).
set fill_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set name [$master getName]
    if {[regexp {^(FILLER|DECAP)} $name] && [lsearch -exact $fill_masters $name] < 0} { lappend fill_masters $name }
  }
}
remove_fillers
source [file join [file dirname [info script]] eco_route.tcl]
eco_route_note
source [file join [file dirname [info script]] fastroute.tcl]
global_route -start_incremental

# Hold every placed cell firm, so that legalization moves only the cells that this step adds or resizes.
set placed {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus FIRM
    dict set placed [$inst getName] [$inst getLocation]
  }
}

proc endpoint_slack {pin delay} {
  set ends [find_timing_paths -path_delay $delay -to $pin -group_path_count 1 -endpoint_path_count 1]
  if {[llength $ends] == 0} { return 1e9 }
  return [get_property [lindex $ends 0] slack]
}
# worst slack of the paths through a cell's outputs
proc through {name delay} {
  set slack 1e9
  set property [expr {$delay eq "max" ? "slack_max" : "slack_min"}]
  foreach pin [get_pins -quiet $name/*] {
    if {[get_property $pin direction] ne "output"} continue
    set value [get_property $pin $property]
    if {[string is double -strict $value]} { set slack [expr {min($slack, $value)}] }
  }
  return $slack
}
# The buffer that insert_buffer put in front of a load pin, and its output net: the command adds a number to the names
# that it is given.
proc inserted {pin} {
  set net [get_nets -of_objects $pin]
  set driver [get_pins -of_objects $net -filter "direction == output"]
  return [list [get_full_name [get_cells -of_objects $driver]] [get_full_name $net]]
}
proc um {dbu} { return [expr {$dbu / double([$::block getDbUnitsPerMicron])}] }

# --- slew ---
# the load pins over the slew limit, each with its net
proc slew_pins {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text \n] {
    if {![regexp {^(\S+)\s+[-0-9.e]+\s+[-0-9.e]+\s+[-0-9.e]+ \(VIOLATED\)} $line -> name]} continue
    set pin [get_pins -quiet $name]
    if {$pin eq ""} continue
    dict set pins $name [get_full_name [get_nets -of_objects $pin]]
  }
  return $pins
}
proc slew_nets {} { return [lsort -unique [dict values [slew_pins]]] }
# count of load pins of a net over the slew limit
proc over_limit {net} {
  set count 0
  dict for {pin other} [slew_pins] { if {$other eq $net} { incr count } }
  return $count
}
# masters of a buffer or inverter family with more drive than the given one, smallest first, in the same threshold voltage
proc stronger {master} {
  if {![regexp {^(BUF|INV)x(\d+)(f?)_ASAP7_75t_(\w+)$} $master -> kind size f vt]} { return {} }
  set found {}
  foreach cell [get_lib_cells -quiet */${kind}x*_ASAP7_75t_$vt] {
    set name [get_name $cell]
    if {![regexp "^${kind}x(\\d+)(f?)_ASAP7_75t_$vt\$" $name -> other]} continue
    if {$other > $size && [lsearch -exact -index 1 $found $name] < 0} { lappend found [list $other $name] }
  }
  return [lmap entry [lsort -integer -index 0 $found] { lindex $entry 1 }]
}

set split_nets 0
set resized 0
set added {}
foreach net [slew_nets] {
  set driver [get_pins -of_objects [get_nets $net] -filter "direction == output"]
  if {[llength $driver] != 1} {
    puts "eco hold: $net has [llength $driver] drivers, left alone"
    continue
  }
  set cell [get_cells -of_objects $driver]
  set name [get_full_name $cell]
  set master [get_property $cell ref_name]
  set loads [get_pins -of_objects [get_nets $net] -filter "direction == input"]
  set before [over_limit $net]
  set setup_before [expr {min([through $name max], $floor)}]
  if {[llength $loads] >= 8 && [regexp {^BUF} $master]} {
    # Split the loads at their median along the net's longer side, and give the half farther from the driver its own buffer.
    set box [[sta::sta_to_db_net [get_nets $net]] getTermBBox]
    set axis [expr {[$box dx] >= [$box dy] ? 0 : 1}]
    set origin [lindex [[sta::sta_to_db_inst $cell] getLocation] $axis]
    set ranked [lsort -integer -index 1 [lmap pin $loads {
      list $pin [lindex [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] $axis]
    }]]
    set half [expr {[llength $ranked] / 2}]
    set low [lrange $ranked 0 [expr {$half - 1}]]
    set high [lrange $ranked $half end]
    set mean_low [expr {[tcl::mathop::+ {*}[lmap entry $low { lindex $entry 1 }]] / double([llength $low])}]
    set mean_high [expr {[tcl::mathop::+ {*}[lmap entry $high { lindex $entry 1 }]] / double([llength $high])}]
    set far [expr {abs($mean_high - $origin) >= abs($mean_low - $origin) ? $high : $low}]
    set pins [lmap entry $far { lindex $entry 0 }]
    set xs [lmap pin $pins { lindex [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] 0 }]
    set ys [lmap pin $pins { lindex [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] 1 }]
    set x [um [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]]
    set y [um [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    set buffer eco_slew_buf_$split_nets
    set new_net eco_slew_net_$split_nets
    set worst_before [worst max]
    insert_buffer -buffer_cell $master -net [get_nets $net] -load_pins $pins -location [list $x $y] \
      -buffer_name $buffer -net_name $new_net
    lassign [inserted [lindex $pins 0]] buffer new_net
    set over [expr {[over_limit $net] + [over_limit $new_net]}]
    set worst_after [worst max]
    if {$over >= $before || $worst_after < min($worst_before, $floor) || [through $name max] < $setup_before} {
      report_checks -path_delay max -digits 1 -fields {slew cap}
      # undo: the loads go back to the driver's net
      foreach pin [get_pins -of_objects [get_nets $new_net] -filter "direction == input"] {
        set pin_name [get_full_name $pin]
        disconnect_pin [get_nets $new_net] $pin_name
        connect_pin [get_nets $net] $pin_name
      }
      delete_instance [get_cells $buffer]
      delete_net [get_nets $new_net]
      puts [format "eco hold: %s (%s, %d loads, %d over): a buffer for the far %d loads left %d over and setup at %.1f ps, undone" \
        $net $master [llength $loads] $before [llength $pins] $over $worst_after]
      continue
    }
    incr split_nets
    lappend added $buffer
    puts [format "eco hold: %s (%s, %d loads, %d over) hands %d loads to %s at (%.1f, %.1f) um, %d over after, setup %.1f ps" \
      $net $master [llength $loads] $before [llength $pins] $buffer $x $y $over $worst_after]
  } else {
    # Resize the driver up its family until its loads are under the limit, keeping the setup floor.
    set chosen ""
    foreach bigger [stronger $master] {
      replace_cell $cell $bigger
      if {[over_limit $net] == 0 && [through $name max] >= $setup_before} {
        set chosen $bigger
        break
      }
    }
    if {$chosen eq ""} {
      replace_cell $cell $master
      puts "eco hold: $net ($master, [llength $loads] loads, $before over): no larger driver takes it under the limit"
      continue
    }
    [sta::sta_to_db_inst $cell] setPlacementStatus PLACED
    lappend added $name
    incr resized
    puts "eco hold: $net, driver $name resized from $master to $chosen, $before loads over before, 0 after"
  }
}
puts "eco hold: $split_nets nets split and $resized drivers resized for slew, [sta::max_slew_violation_count] pins over the limit left"

# --- hold ---
# The input paths under the target at any corner, read before any other search frees the path objects.
set delay_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set short {}
foreach path_end [find_timing_paths -path_delay min -group_path_count 5000 -endpoint_path_count 1 -slack_max $target] {
  if {![get_property [get_property $path_end startpoint] is_port]} continue
  lappend short [list [get_full_name [get_property $path_end endpoint]] [get_property $path_end slack]]
}
puts [format "eco hold: %d input paths under %.1f ps, worst hold %.2f ps" [llength $short] $target [worst min]]
set insert_count 0
set sizes {}
set left {}
foreach entry $short {
  lassign $entry endpoint slack
  set pin [get_pins -quiet $endpoint]
  if {$pin eq ""} {
    lappend left [format "%s %.1f ps, an output port, left alone" $endpoint $slack]
    continue
  }
  set setup_before [expr {min([endpoint_slack $pin max], $floor)}]
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  if {[[$inst getMaster] isBlock]} {
    lappend left [format "%s %.1f ps, a partition pin, left alone" $endpoint $slack]
    continue
  }
  set location [$inst getLocation]
  set buffer eco_hold_buf_$insert_count
  set net_name eco_hold_net_$insert_count
  insert_buffer -buffer_cell [lindex $delay_cells 0] -net [get_nets -of_objects $pin] -load_pins [list $pin] \
    -location [list [um [lindex $location 0]] [um [lindex $location 1]]] -buffer_name $buffer -net_name $net_name
  lassign [inserted $pin] buffer net_name
  set chosen [lindex $delay_cells 0]
  foreach cell $delay_cells {
    if {$cell ne $chosen} {
      replace_cell [get_cells $buffer] $cell
    }
    set hold [endpoint_slack $pin min]
    set setup [endpoint_slack $pin max]
    if {$setup < $setup_before} {
      # one size too far: step back to the last that kept the setup floor
      set index [lsearch -exact $delay_cells $cell]
      if {$index > 0} {
        set chosen [lindex $delay_cells [expr {$index - 1}]]
        replace_cell [get_cells $buffer] $chosen
      }
      break
    }
    set chosen $cell
    if {$hold >= $target} break
  }
  incr insert_count
  lappend added $buffer
  dict incr sizes $chosen
  set hold [endpoint_slack $pin min]
  if {$hold < $target} { lappend left [format "%s %.1f ps with %s" $endpoint $hold $chosen] }
}
puts "eco hold: $insert_count hold buffers inserted: [join [lmap {cell count} $sizes { string cat $count " " $cell }] {, }]"
foreach line $left { puts "eco hold: under the target after insertion: $line" }
hold_report "inserted, new nets without wires"

# Legalize the new and resized cells into free sites beside them; no firm cell may move.
detailed_placement
set moved 0
dict for {name location} $placed {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "eco hold: cell $name is gone" }
  if {[$inst getPlacementStatus] eq "FIRM"} {
    if {[$inst getLocation] ne $location} { incr moved }
    $inst setPlacementStatus PLACED
  }
}
if {$moved} { error "eco hold: legalization moved $moved firm cells" }
check_placement

# Route the changed nets, refill, and write the database.
set changed [eco_route_changed "eco hold"]
filler_placement $fill_masters
global_connect
check_placement
source [file join [file dirname [info script]] dead_cells.tcl]
check_dead_cells "eco hold"
write_db $::env(ECO_OUT)
puts "eco hold: $changed nets routed again, wrote $::env(ECO_OUT)"
