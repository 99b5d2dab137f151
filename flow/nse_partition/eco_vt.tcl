# Hold by threshold-voltage swap on the routed partition

# Each swap puts a cell's RVT twin in place of its LVT or SLVT master. The twins have the same outline and the same pin
# shapes (checked below), so no wire, via or placement changes, the extraction stays valid and the database needs only
# a new GDS. The RVT cells are slower, which is what hold needs; a swap is kept only while the worst setup slack over
# SS, TT and FF stays at or above the floor.
#
# Slew comes first (drivers of nets over the limit take their SLVT twins), then two steps, each over the endpoints whose
# hold slack at any corner is under the target:
#  1. data path: from the endpoint back to the launching register, the first cell whose swap keeps setup is swapped;
#     the step repeats on the new timing until no endpoint is left or no swap is kept.
#  2. launch clock: for what is left, the clock cells that drive the launching register and not the capturing one
#     (the buffers and clock gate of its own branch), from the register back, so that it launches later. A swap is
#     kept only if it keeps setup and raises the worst hold slack of the whole partition, since every register of
#     that branch moves with it.
# The RVT views of XOR2, XNOR2 and HA are left out: their FF view has other arcs than the SS and TT ones (STA-1111),
# so a session with the three corners would not time them alike.

set platform $::env(FLOW_HOME)/platforms/asap7
set library $platform/lib/NLDM

define_corners slow typical fast
foreach {corner tag} {slow SS typical TT fast FF} {
  set paths {}
  foreach flavor {LVT SLVT RVT} {
    lappend paths {*}[glob $library/asap7sc7p5t_*_${flavor}_${tag}_nldm_2*.lib*]
  }
  foreach path [lsort $paths] {
    # the kit holds its RVT SIMPLE FF views twice, under the names 211120 and 250407; read the first, as sign-off does
    if {[string match *_250407.* $path]} continue
    read_liberty -corner $corner $path
  }
  read_liberty -corner $corner $library/fakeregfile_64x64.lib
}

read_db $::env(ECO_ODB)
source $platform/setRC.tcl
set block [ord::get_db_block]
set db [ord::get_db]

set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
foreach corner {slow typical fast} { read_spef -corner $corner $::env(ECO_SPEF) }

set target $::env(VT_HOLD_TARGET)
set floor $::env(VT_SETUP_FLOOR)

proc worst {kind} { return [expr {[sta::worst_slack_cmd $kind] * 1e12}] }
proc eco_report {label} {
  puts "vt: $label"
  report_check_types -max_slew -max_capacitance -violators
  foreach corner {slow typical fast} {
    puts "vt: $label, $corner"
    report_checks -path_delay max -scenes $corner -format slack_only
    report_checks -path_delay min -scenes $corner -format slack_only
  }
}

# the RVT twin of a master, after a check that outline and pins are the same
set twin_checked {}
proc same_shapes {a b} {
  if {[$a getWidth] != [$b getWidth] || [$a getHeight] != [$b getHeight]} { return 0 }
  foreach mterm [$a getMTerms] {
    set other [$b findMTerm [$mterm getName]]
    if {$other eq "NULL"} { return 0 }
    set shapes_a {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes_a [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    set shapes_b {}
    foreach mpin [$other getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes_b [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    if {[lsort $shapes_a] ne [lsort $shapes_b]} { return 0 }
  }
  return 1
}
proc rvt_twin {cell} {
  if {[regexp {^(XOR|XNOR|HA)} $cell]} { return "" }
  if {![regexp {^(.*)_ASAP7_75t_(L|SL)$} $cell -> base]} { return "" }
  return [checked_twin $cell ${base}_ASAP7_75t_R]
}
proc slvt_twin {cell} {
  if {![regexp {^(.*)_ASAP7_75t_L$} $cell -> base]} { return "" }
  return [checked_twin $cell ${base}_ASAP7_75t_SL]
}
proc checked_twin {cell twin} {
  global db twin_checked
  if {![dict exists $twin_checked $twin]} {
    set a [$db findMaster $cell]
    set b [$db findMaster $twin]
    if {$a eq "NULL" || $b eq "NULL"} { error "vt: no master for $cell or $twin" }
    if {![same_shapes $a $b]} { error "vt: $twin differs from $cell in outline or pins" }
    dict set twin_checked $twin 1
  }
  return $twin
}

# instances of a path from the endpoint back: the data part, and the launching clock part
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
    if {$first} {
      # the endpoint's own cell is not swapped: its hold requirement would move with it
      set first 0
      continue
    }
    if {[[$inst cell] name] eq $top} continue
    if {!$in_clock && [string match */CLK [get_full_name $pin]]} {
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
  return [list $data $own]
}

# worst hold slack in ps at a cell's own timing checks (its data, scan and enable inputs), or none
proc own_hold {name} {
  if {![regexp {^(SDF|DFF|DHL|DLL|ICG)} [get_property [get_cells $name] ref_name]]} { return 1e9 }
  set ends [find_timing_paths -path_delay min -to [get_cells $name] -group_path_count 1 -endpoint_path_count 1]
  if {[llength $ends] == 0} { return 1e9 }
  return [expr {[[lindex $ends 0] slack] * 1e12}]
}

# endpoints under the target at any corner. The worst slack is read before the paths, because reading it searches
# again and frees the path objects.
proc short_paths {} {
  global target
  set ends [find_timing_paths -path_delay min -group_path_count 2000 -endpoint_path_count 1 -slack_max $target]
  set parts {}
  foreach path_end $ends { lappend parts [path_parts $path_end] }
  return $parts
}

set start_setup [worst max]
set setup_floor [expr {min($start_setup, $floor)}]
puts [format "vt: target %.1f ps hold, setup floor %.2f ps (start %.2f)" $target $setup_floor $start_setup]
eco_report "routed"

set swapped {}
proc swap {name new} {
  replace_cell [get_cells $name] $new
}

# Slew first: the driver of each net over the limit takes its SLVT twin, kept only if it lowers the count of pins over
# and keeps setup. A new load on a scan enable net near the limit needs this after an ECO (13 SE pins up to 333 ps
# at SS in the saturating revision's patch round). The hold steps below see any hold that the faster driver takes.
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
for {set pass 1} {$pass <= 5} {incr pass} {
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
    swap $name $twin
    if {[worst max] < $setup_floor || [sta::max_slew_violation_count] >= $before} {
      swap $name $cell
      continue
    }
    dict set swapped $name [list $cell $twin slew]
    incr kept
  }
  if {$kept == 0} break
}

# step 1: data paths
for {set pass 1} {$pass <= 30} {incr pass} {
  set hold [worst min]
  set parts [short_paths]
  puts [format "vt: data pass %d, %d endpoints under %.1f ps, worst hold %.2f ps" $pass [llength $parts] $target $hold]
  if {[llength $parts] == 0} break
  set kept 0
  foreach part $parts {
    foreach name [lindex $part 0] {
      if {[dict exists $swapped $name]} continue
      set cell [get_property [get_cells $name] ref_name]
      set twin [rvt_twin $cell]
      if {$twin eq ""} continue
      # a register's own hold requirement moves with its master
      set own_before [own_hold $name]
      swap $name $twin
      if {[worst max] < $setup_floor || [own_hold $name] < min($own_before, $target)} {
        swap $name $cell
        continue
      }
      dict set swapped $name [list $cell $twin data]
      incr kept
      break
    }
  }
  if {$kept == 0} break
}

# step 2: the launching register's own clock branch, unless the clock tree is frozen (VT_CLOCK_SWAPS = 0)
set clock_passes [expr {[info exists ::env(VT_CLOCK_SWAPS)] && !$::env(VT_CLOCK_SWAPS) ? 0 : 10}]
for {set pass 1} {$pass <= $clock_passes} {incr pass} {
  set hold [worst min]
  set parts [short_paths]
  puts [format "vt: clock pass %d, %d endpoints under %.1f ps, worst hold %.2f ps" $pass [llength $parts] $target $hold]
  if {[llength $parts] == 0} break
  set kept 0
  foreach part $parts {
    foreach name [lindex $part 1] {
      if {[dict exists $swapped $name]} continue
      set cell [get_property [get_cells $name] ref_name]
      set twin [rvt_twin $cell]
      if {$twin eq ""} continue
      set before [worst min]
      swap $name $twin
      if {[worst max] < $setup_floor || [worst min] <= $before} {
        swap $name $cell
        continue
      }
      dict set swapped $name [list $cell $twin clock]
      incr kept
    }
  }
  if {$kept == 0} break
}

# the swaps, for the record
set out [open $::env(ECO_SWAPS) w]
dict for {name swap} $swapped { puts $out "$name [join $swap { }]" }
close $out
set slew_swaps [llength [lsearch -all -index 2 [dict values $swapped] slew]]
set data_swaps [llength [lsearch -all -index 2 [dict values $swapped] data]]
set clock_swaps [llength [lsearch -all -index 2 [dict values $swapped] clock]]
puts "vt: $slew_swaps drivers swapped to SLVT, $data_swaps data cells and $clock_swaps clock cells to RVT"

write_db $::env(ECO_OUT)
eco_report "swapped"
set worst_hold [worst min]
puts [format "vt: worst hold slack after the swaps %.2f ps, worst setup slack %.2f ps" $worst_hold [worst max]]
set out [open $::env(ECO_OUT).slack w]
puts $out [format %.4f $worst_hold]
close $out
