# Setup by threshold-voltage swap on the saturating revision's routed patch round

# The patch round repairs the new paths on the base's extracted wires, and its route then moves them: in run
# partition-24's revision the route left setup at -4.0 ps at SS, on the lane 2 bank clock gate's enable behind the
# patch's hold-off logic. Here cells on the paths under VT_SETUP_TARGET take their SLVT twins, which have the same
# outline and pins, so no wire moves and the patch round's extraction stays valid. A swap is kept only if it speeds its
# endpoint, takes the worst setup slack below neither what it was nor the target, and leaves the worst hold slack at
# or above what it was (or the hold target). Registers and clock
# gates keep their masters, and so does every clock cell, because the revision keeps the base's clock tree. The hold
# round (eco_hold.sh) follows on the result.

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

set target $::env(VT_SETUP_TARGET)
set hold_target $::env(VT_HOLD_TARGET)

proc worst {kind} { return [expr {[sta::worst_slack_cmd $kind] * 1e12}] }

# the SLVT twin of an LVT master, after a check that outline and pin shapes are the same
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
proc slvt_twin {cell} {
  if {![regexp {^(.*)_ASAP7_75t_L$} $cell -> base]} { return "" }
  set a [$::db findMaster $cell]
  set b [$::db findMaster ${base}_ASAP7_75t_SL]
  if {$a eq "NULL" || $b eq "NULL"} { return "" }
  if {[shapes $a] ne [shapes $b]} { error "setup: ${base}_ASAP7_75t_SL differs from $cell in outline or pins" }
  return ${base}_ASAP7_75t_SL
}

# combinational data cells of a path, from the endpoint back to the launching register, which is left out
proc data_cells {path_end} {
  set top [[ord::get_db_block] getName]
  set cells {}
  foreach pin [[$path_end path] pins] {
    set inst [$pin instance]
    if {$inst eq "NULL" || [[$inst cell] name] eq $top} continue
    if {[string match */CLK [get_full_name $pin]]} break
    set name [get_full_name $inst]
    if {[regexp {^(SDF|DFF|DHL|DLL|ICG)} [get_property [get_cells $name] ref_name]]} continue
    if {[lsearch -exact $cells $name] < 0} { lappend cells $name }
  }
  return $cells
}

set start_setup [worst max]
set start_hold [worst min]
puts [format "setup: target %.1f ps, start setup %.2f ps, hold %.2f ps" $target $start_setup $start_hold]

proc endpoint_slack {pin} {
  set ends [find_timing_paths -path_delay max -to [get_pins $pin] -group_path_count 1 -endpoint_path_count 1]
  return [expr {[llength $ends] ? [[lindex $ends 0] slack] * 1e12 : 1e9}]
}

set swapped {}
for {set pass 1} {$pass <= 20} {incr pass} {
  set ends [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max [expr {$target * 1e-12}]]
  set lists [lmap path_end $ends { list [get_full_name [$path_end pin]] [data_cells $path_end] }]
  puts [format "setup: pass %d, %d endpoints under %.1f ps, worst setup %.2f ps" $pass [llength $lists] $target [worst max]]
  if {[llength $lists] == 0} break
  set kept 0
  foreach item $lists {
    lassign $item endpoint cells
    foreach name $cells {
      if {[dict exists $swapped $name]} continue
      set cell [get_property [get_cells $name] ref_name]
      set twin [slvt_twin $cell]
      if {$twin eq ""} continue
      set own_before [endpoint_slack $endpoint]
      if {$own_before >= $target} break
      set setup_before [worst max]
      set hold_before [worst min]
      replace_cell [get_cells $name] $twin
      # keep a swap that speeds its endpoint, lowers no worse endpoint and takes no hold below where it was
      if {[endpoint_slack $endpoint] <= $own_before || [worst max] < min($setup_before, $target)
          || [worst min] < min($hold_before, $hold_target)} {
        replace_cell [get_cells $name] $cell
        continue
      }
      dict set swapped $name [list $cell $twin]
      incr kept
    }
  }
  if {$kept == 0} break
}

set out [open $::env(ECO_SWAPS) w]
dict for {name swap} $swapped { puts $out "$name [join $swap { }]" }
close $out
write_db $::env(ECO_OUT)
puts [format "setup: %d cells swapped to SLVT, worst setup %.2f ps, worst hold %.2f ps" [dict size $swapped] \
  [worst max] [worst min]]
