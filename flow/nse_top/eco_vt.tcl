# Top hold by threshold-voltage swap

# A swap puts a cell's RVT twin in place of its LVT or SLVT master. Outline and pin shapes are the same (checked below),
# so no wire or placement changes and the extraction of the routed top stays valid. Data cells go first, from each
# short path's endpoint back to its start, then the cells of the launching register's own clock branch. The stage runs
# twice: on the flow constraints, which free scan_en and test_mode as in the routed repair and so keep every path at the
# func setup floor, then on the shift constraints for what the first pass leaves in that mode. The shift pass takes only
# paths from the inputs, where the func constraints leave at least 454 ps of the period to the first register, because
# its own setup checks run at the tester's 10 ns.

set platform $::env(FLOW_HOME)/platforms/asap7
set library $platform/lib/NLDM
set corners {slow SS typical TT fast FF}

# Read the SS, TT and FF cells, each corner with its own partition view. The kit holds its RVT SIMPLE FF views twice,
# under the names 211120 and 250407, and the 211120 file is read, as by the partition flow and sign-off.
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
set db [ord::get_db]

set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
dict for {corner tag} $corners { read_spef -corner $corner $::env(ECO_SPEF) }

set target $::env(VT_HOLD_TARGET)
set floor $::env(VT_SETUP_FLOOR)

proc worst {kind} { return [expr {[sta::worst_slack_cmd $kind] * 1e12}] }

# Print worst slack and failing endpoints at each corner
proc vt_report {label} {
  puts "vt: $label, [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations"
  foreach corner {slow typical fast} {
    set line "vt: $label, $corner"
    foreach {delay name} {max setup min hold} {
      set worst [get_property [lindex [find_timing_paths -path_delay $delay -scenes $corner -sort_by_slack] 0] slack]
      set failing [llength [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 100000 \
        -endpoint_path_count 1 -slack_max 0]]
      append line [format ", %s %.1f ps (%d endpoints under 0)" $name $worst $failing]
    }
    puts $line
  }
}

# check that two masters have the same outline and pin shapes
proc same_shapes {a b} {
  if {[$a getWidth] != [$b getWidth] || [$a getHeight] != [$b getHeight]} { return 0 }
  foreach mterm [$a getMTerms] {
    set other [$b findMTerm [$mterm getName]]
    if {$other eq "NULL"} { return 0 }
    foreach side [list $mterm $other] {
      set shapes($side) {}
      foreach mpin [$side getMPins] {
        foreach box [$mpin getGeometry] {
          lappend shapes($side) [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
    if {[lsort $shapes($mterm)] ne [lsort $shapes($other)]} { return 0 }
  }
  return 1
}

# The RVT views of XOR2, XNOR2 and HA are left out, because their FF view has other arcs than the SS and TT ones
# (STA-1111), so the three corners would not time them alike.
set twin_checked {}
proc rvt_twin {cell} {
  global db twin_checked
  if {[regexp {^(XOR|XNOR|HA)} $cell]} { return "" }
  if {![regexp {^(.*)_ASAP7_75t_(L|SL)$} $cell -> base]} { return "" }
  set twin ${base}_ASAP7_75t_R
  if {![dict exists $twin_checked $twin]} {
    set a [$db findMaster $cell]
    set b [$db findMaster $twin]
    if {$a eq "NULL" || $b eq "NULL"} { error "vt: no master for $cell or $twin" }
    if {![same_shapes $a $b]} { error "vt: $twin differs from $cell in outline or pins" }
    dict set twin_checked $twin 1
  }
  return $twin
}

# An LVT cell's SLVT twin, for the slew and setup steps
proc slvt_twin {cell} {
  global db twin_checked
  if {![regexp {^(.*)_ASAP7_75t_L$} $cell -> base]} { return "" }
  set twin ${base}_ASAP7_75t_SL
  if {![dict exists $twin_checked $twin]} {
    set a [$db findMaster $cell]
    set b [$db findMaster $twin]
    if {$a eq "NULL" || $b eq "NULL"} { return "" }
    if {![same_shapes $a $b]} { error "vt: $twin differs from $cell in outline or pins" }
    dict set twin_checked $twin 1
  }
  return $twin
}

# Split a path into its data cells and the launching clock cells that the capturing clock does not share. Pins come
# from the endpoint back, and the first clock pin (a flop's CLK or a partition's clk) ends the data part.
proc path_parts {path_end} {
  set top [[ord::get_db_block] getName]
  set data {}
  set clock {}
  set in_clock 0
  set first 1
  foreach pin [[$path_end path] pins] {
    set inst [$pin instance]
    if {$inst eq "NULL"} continue
    set name [get_full_name $inst]

    # skip the endpoint's own cell, whose hold requirement would move with it
    if {$first} {
      set first 0
      continue
    }
    if {[[$inst cell] name] eq $top} continue
    if {!$in_clock && [get_property $pin is_register_clock]} {
      set in_clock 1
      if {[lsearch -exact $data $name] < 0} { lappend data $name }
      continue
    }
    if {$in_clock} {
      if {[lsearch -exact $clock $name] < 0} { lappend clock $name }
    } elseif {[lsearch -exact $data $name] < 0} {
      lappend data $name
    }
  }
  set capture {}
  set target_path [$path_end target_clk_path]
  if {$target_path ne "NULL" && $target_path ne ""} {
    foreach pin [$target_path pins] {
      set inst [$pin instance]
      if {$inst ne "NULL"} { lappend capture [get_full_name $inst] }
    }
  }
  set own {}
  foreach name $clock { if {[lsearch -exact $capture $name] < 0} { lappend own $name } }
  return [list $data $own [get_property $path_end endpoint]]
}

# worst hold slack in ps at a register's own checks, or none
proc own_hold {name} {
  if {![regexp {^(SDF|DFF|DHL|DLL|ICG)} [get_property [get_cells $name] ref_name]]} { return 1e9 }
  set ends [find_timing_paths -path_delay min -to [get_cells $name] -group_path_count 1 -endpoint_path_count 1]
  if {[llength $ends] == 0} { return 1e9 }
  return [expr {[[lindex $ends 0] slack] * 1e12}]
}

# hold slack in ps at an endpoint
proc end_hold {endpoint} {
  set ends [find_timing_paths -path_delay min -to $endpoint -group_path_count 1 -endpoint_path_count 1]
  if {[llength $ends] == 0} { return 1e9 }
  return [expr {[[lindex $ends 0] slack] * 1e12}]
}

# worst setup slack in ps of the paths through a cell's outputs
proc through_setup {name} {
  set slack 1e9
  foreach pin [get_pins -quiet $name/*] {
    if {[get_property $pin direction] ne "output"} continue
    set value [get_property $pin slack_max]
    if {[string is double -strict $value]} { set slack [expr {min($slack, $value)}] }
  }
  return $slack
}

# Take the endpoints under the target at any corner. The worst slack is read before the paths, because reading it
# searches again and frees the path objects.
proc short_paths {} {
  global target
  set ends [find_timing_paths -path_delay min -group_path_count 5000 -endpoint_path_count 1 -slack_max $target]
  set parts {}
  foreach path_end $ends {
    if {$::env(VT_PORT_PATHS) && ![get_property [get_property $path_end startpoint] is_port]} continue
    lappend parts [path_parts $path_end]
  }
  return $parts
}

# A swap must keep the whole top at the setup floor, or at its start if that is lower, and every path through the cell
# at the floor or where it stood. The top starts with one endpoint far under the floor, so the worst slack alone would
# let other paths fall to it.
set start_setup [worst max]
set setup_floor [expr {min($start_setup, $floor)}]
puts [format "vt: target %.1f ps hold, setup floor %.2f ps (start %.2f)" $target $setup_floor $start_setup]
vt_report "routed"

proc keeps_setup {name before} {
  global setup_floor floor
  return [expr {[worst max] >= $setup_floor && [through_setup $name] >= min($before, $floor)}]
}

# Slew and setup first, where VT_FAST_STEPS is 1 (the flow pass): the driver of each net over the slew limit, and the
# data cells of each path under the setup floor, take their SLVT twins. A swap is kept only if it lowers the count of
# pins over the slew limit or raises the path's setup slack, without taking any hold endpoint through the cell under
# the hold target or under where it stood. The hold steps below see any hold that a faster cell takes.
proc through_hold {name} {
  set slack 1e9
  foreach pin [get_pins -quiet $name/*] {
    if {[get_property $pin direction] ne "output"} continue
    set value [get_property $pin slack_min]
    if {[string is double -strict $value]} { set slack [expr {min($slack, $value)}] }
  }
  return $slack
}
proc keeps_hold {name before} {
  global target
  return [expr {[through_hold $name] >= min($before, $target)}]
}
proc slew_drivers {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set drivers {}
  foreach line [split $text \n] {
    if {![regexp {^(\S+)\s+[-0-9.e]+\s+[-0-9.e]+\s+[-0-9.e]+ \(VIOLATED\)} $line -> name]} continue
    set pin [get_pins -quiet $name]
    if {$pin eq ""} continue
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      lappend drivers [get_full_name [get_cells -of_objects $driver]]
    }
  }
  return [lsort -unique $drivers]
}
set swapped {}
if {$::env(VT_FAST_STEPS)} {
  for {set pass 1} {$pass <= 3} {incr pass} {
    set over [sta::max_slew_violation_count]
    set drivers [slew_drivers]
    puts "vt: slew pass $pass, $over pins over the limit, [llength $drivers] drivers"
    if {$over == 0} break
    set kept 0
    foreach name $drivers {
      if {[dict exists $swapped $name]} continue
      set cell [get_property [get_cells $name] ref_name]
      set twin [slvt_twin $cell]
      if {$twin eq ""} continue
      set before [sta::max_slew_violation_count]
      set hold_before [through_hold $name]
      replace_cell [get_cells $name] $twin
      if {[worst max] < $setup_floor || [sta::max_slew_violation_count] >= $before || ![keeps_hold $name $hold_before]} {
        replace_cell [get_cells $name] $cell
        continue
      }
      dict set swapped $name [list $cell $twin slew]
      incr kept
    }
    puts "vt: slew pass $pass, $kept drivers kept"
    if {$kept == 0} break
  }

  for {set pass 1} {$pass <= 20} {incr pass} {
    # Read the worst slack before the paths, and take the paths apart before any other search frees them.
    set setup [worst max]
    set parts [lmap path_end [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 \
      -slack_max $floor] { path_parts $path_end }]
    puts [format "vt: setup pass %d, %d endpoints under %.1f ps, worst setup %.2f ps" $pass [llength $parts] $floor $setup]
    if {![llength $parts]} break
    set kept 0
    foreach part $parts {
      set endpoint [lindex $part 2]
      foreach name [lindex $part 0] {
        if {[dict exists $swapped $name]} continue
        set cell [get_property [get_cells $name] ref_name]
        set twin [slvt_twin $cell]
        if {$twin eq ""} continue
        set ends_before [find_timing_paths -path_delay max -to $endpoint -group_path_count 1 -endpoint_path_count 1]
        set end_before [get_property [lindex $ends_before 0] slack]
        set hold_before [through_hold $name]
        replace_cell [get_cells $name] $twin
        set ends_after [find_timing_paths -path_delay max -to $endpoint -group_path_count 1 -endpoint_path_count 1]
        if {[get_property [lindex $ends_after 0] slack] <= $end_before || ![keeps_hold $name $hold_before]} {
          replace_cell [get_cells $name] $cell
          continue
        }
        dict set swapped $name [list $cell $twin setup]
        incr kept
      }
    }
    puts "vt: setup pass $pass, $kept cells kept"
    if {$kept == 0} break
  }
  set setup_floor [expr {min([worst max], $floor)}]
  vt_report "after the slew and setup steps"
}

# swap data cells, one a path and pass
for {set pass 1} {$pass <= 30} {incr pass} {
  set hold [worst min]
  set parts [short_paths]
  puts [format "vt: data pass %d, %d endpoints under %.1f ps, worst hold %.2f ps" $pass [llength $parts] $target $hold]
  if {[llength $parts] == 0} break
  set kept 0
  set tried {}
  foreach part $parts {
    foreach name [lindex $part 0] {
      if {[dict exists $swapped $name] || [dict exists $tried $name]} continue
      dict set tried $name 1
      set cell [get_property [get_cells $name] ref_name]
      set twin [rvt_twin $cell]
      if {$twin eq ""} continue
      set own_before [own_hold $name]
      set setup_before [through_setup $name]
      replace_cell [get_cells $name] $twin
      if {![keeps_setup $name $setup_before] || [own_hold $name] < min($own_before, $target)} {
        replace_cell [get_cells $name] $cell
        continue
      }
      dict set swapped $name [list $cell $twin data]
      incr kept
      break
    }
  }
  if {$kept == 0} break
}

# Swap the launching register's own clock branch for what is left. Every register of the branch moves with it, so a
# swap is kept only if it raises the endpoint's hold slack without lowering the worst hold slack of the whole top.
for {set pass 1} {$pass <= 10} {incr pass} {
  set hold [worst min]
  set parts [short_paths]
  puts [format "vt: clock pass %d, %d endpoints under %.1f ps, worst hold %.2f ps" $pass [llength $parts] $target $hold]
  if {[llength $parts] == 0} break
  set kept 0
  set tried {}
  foreach part $parts {
    set endpoint [lindex $part 2]
    foreach name [lindex $part 1] {
      if {[dict exists $swapped $name] || [dict exists $tried $name]} continue
      dict set tried $name 1
      set cell [get_property [get_cells $name] ref_name]
      set twin [rvt_twin $cell]
      if {$twin eq ""} continue
      set before [worst min]
      set end_before [end_hold $endpoint]
      set setup_before [through_setup $name]
      replace_cell [get_cells $name] $twin
      if {![keeps_setup $name $setup_before] || [end_hold $endpoint] <= $end_before || [worst min] < $before} {
        replace_cell [get_cells $name] $cell
        continue
      }
      dict set swapped $name [list $cell $twin clock]
      incr kept
    }
  }
  puts "vt: clock pass $pass, [dict size $tried] cells tried, $kept kept"
  if {$kept == 0} break
}

# list the swaps and the endpoints left under the target
set out [open $::env(ECO_SWAPS) w]
dict for {name swap} $swapped { puts $out "$name [join $swap { }]" }
close $out
set slew_swaps [llength [lsearch -all -index 2 [dict values $swapped] slew]]
set setup_swaps [llength [lsearch -all -index 2 [dict values $swapped] setup]]
puts "vt: $slew_swaps slew drivers and $setup_swaps setup path cells swapped to SLVT"
set data_swaps [llength [lsearch -all -index 2 [dict values $swapped] data]]
set clock_swaps [llength [lsearch -all -index 2 [dict values $swapped] clock]]
puts "vt: $data_swaps data cells and $clock_swaps clock cells swapped to RVT"

write_db $::env(ECO_OUT)
vt_report "swapped"
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -slack_max $target -fields {slew cap fanout} \
  -digits 1 > $::env(ECO_SWAPS).left
puts [format "vt: worst hold %.2f ps, worst setup %.2f ps after the swaps" [worst min] [worst max]]
