# Hold at the saturating revision's new registers by a swap of the capturing register

# The hold round (eco_vt.tcl) swaps cells of a short path's data part and leaves the capturing register alone, and the
# revision keeps the base's clock tree, so a path with no cell between two registers stays short: in run partition-24's
# revision, the scan path from u_lag_correlator/lag_accumulator[1][9] (already RVT) straight into the SI pin of the
# new register g_lane[2].u_bin_engine/overflow_b2 read -0.53 ps at FF. Here the capturing register of each endpoint
# under VT_HOLD_TARGET takes its RVT twin, whose hold requirement is smaller, if it is a register that the revision adds
# (its name is in ECO_NEW_CELLS), has the same outline and pins, and the swap raises that endpoint's hold slack, keeps
# the worst setup slack at VT_SETUP_FLOOR or at what it was, if less, and lowers no other hold slack below the target.
# The saturating flow gives a floor that lets setup fall and runs the setup step (eco_sat_setup.tcl) after this: the
# RVT overflow_b2 took setup to -15.4 ps at SS, and two SLVT swaps behind it brought it back to +10.6 ps.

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
set db [ord::get_db]

set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
foreach corner {slow typical fast} { read_spef -corner $corner $::env(ECO_SPEF) }

set target $::env(VT_HOLD_TARGET)
proc worst {kind} { return [expr {[sta::worst_slack_cmd $kind] * 1e12}] }
set floor [expr {min([worst max], $::env(VT_SETUP_FLOOR))}]

# the registers that the patch adds, as its cell lines name them
set new_cells {}
set handle [open $::env(ECO_NEW_CELLS)]
foreach line [split [read $handle] \n] {
  if {[regexp {^cell (\S+) } $line -> name]} { dict set new_cells [string map {\\ {}} $name] 1 }
}
close $handle

proc shapes {master} {
  set shapes {}
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [$mterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return [list [$master getWidth] [$master getHeight] [lsort $shapes]]
}
proc rvt_twin {cell} {
  if {![regexp {^(SDF.*)_ASAP7_75t_(L|SL)$} $cell -> base]} { return "" }
  set a [$::db findMaster $cell]
  set b [$::db findMaster ${base}_ASAP7_75t_R]
  if {$a eq "NULL" || $b eq "NULL"} { return "" }
  if {[shapes $a] ne [shapes $b]} { error "capture: ${base}_ASAP7_75t_R differs from $cell in outline or pins" }
  return ${base}_ASAP7_75t_R
}
proc endpoint_hold {pin} {
  set ends [find_timing_paths -path_delay min -to [get_pins $pin] -group_path_count 1 -endpoint_path_count 1]
  return [expr {[llength $ends] ? [[lindex $ends 0] slack] * 1e12 : 1e9}]
}

puts [format "capture: target %.1f ps, setup floor %.2f ps, start hold %.2f ps" $target $floor [worst min]]
set ends [find_timing_paths -path_delay min -group_path_count 200 -endpoint_path_count 1 -slack_max [expr {$target * 1e-12}]]
set pins [lmap path_end $ends { get_full_name [$path_end pin] }]
puts "capture: [llength $pins] endpoints under $target ps"
set swapped {}
foreach pin $pins {
  set name [get_full_name [get_cells -of_objects [get_pins $pin]]]
  if {![dict exists $new_cells $name] || [dict exists $swapped $name]} continue
  set cell [get_property [get_cells $name] ref_name]
  set twin [rvt_twin $cell]
  if {$twin eq ""} continue
  set before [endpoint_hold $pin]
  set hold_before [worst min]
  replace_cell [get_cells $name] $twin
  set after [endpoint_hold $pin]
  set setup_after [worst max]
  set hold_after [worst min]
  if {$after <= $before || $setup_after < $floor || $hold_after < min($hold_before, $target)} {
    replace_cell [get_cells $name] $cell
    puts [format "capture: %s kept as %s (as %s: endpoint %.2f ps from %.2f, worst setup %.2f, worst hold %.2f)" \
      $name $cell $twin $after $before $setup_after $hold_after]
    continue
  }
  dict set swapped $name [list $cell $twin]
  puts [format "capture: %s to %s, %s from %.2f to %.2f ps" $name $twin $pin $before [endpoint_hold $pin]]
}

set out [open $::env(ECO_SWAPS) w]
dict for {name swap} $swapped { puts $out "$name [join $swap { }]" }
close $out
write_db $::env(ECO_OUT)
puts [format "capture: %d registers swapped to RVT, worst hold %.2f ps, worst setup %.2f ps" [dict size $swapped] \
  [worst min] [worst max]]
