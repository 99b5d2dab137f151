# Routed top setup swaps

set platform $::env(FLOW_HOME)/platforms/asap7
set library $platform/lib/NLDM
set scratch $::env(ECO_SCRATCH)
set corner $::env(ECO_CORNER)

# one corner's views, register files and partition included
foreach pattern [list *_LVT_${corner}_nldm_* *_SLVT_${corner}_nldm_*] {
  foreach path [lsort [glob $library/$pattern]] { read_liberty $path }
}
read_liberty $library/fakeregfile_64x64.lib
read_liberty $::env(ECO_PARTITION_VIEW)

read_db $::env(ECO_ODB)
source $platform/setRC.tcl
set block [ord::get_db_block]

# extract the routed top once, and read the parasitics of an earlier session at the other corner
if {$::env(ECO_EXTRACT)} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $scratch/eco.spef
}
read_spef $scratch/eco.spef

set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]

# apply the swaps of an earlier session
set swapped {}
if {[file exists $scratch/swaps.txt]} {
  set swaps [open $scratch/swaps.txt]
  while {[gets $swaps line] >= 0} {
    lassign $line name master
    replace_cell [get_cells $name] $master
    lappend swapped $name
  }
  close $swaps
}
puts "eco: $corner, [llength $swapped] swaps of an earlier session applied"
report_worst_slack -max
report_tns
report_worst_slack -min

# Swap the LVT cells of each path under the setup margin for their SLVT twins, the launching and capturing registers included.
# The twins share the footprint and pins, so the wires stay as they are. A path's points start at its launching register, so the
# clock tree is left alone.
set margin $::env(ECO_SETUP_MARGIN)
if {$::env(ECO_SWAP)} {
  set swaps [open $scratch/swaps.txt a]
  for {set round 0} {$round < 4} {incr round} {
    set count 0
    foreach path [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max $margin] {
      set cells {}
      foreach ref [get_property $path points] {
        set pin [get_property $ref pin]
        if {[get_property $pin direction] eq "output"} { lappend cells [get_cells -of_objects $pin] }
      }
      lappend cells [get_cells -of_objects [get_property $path endpoint]]
      foreach cell $cells {
        set master [get_property $cell ref_name]
        if {![regsub {_ASAP7_75t_L$} $master {_ASAP7_75t_SL} twin] || [get_lib_cells -quiet */$twin] eq ""} continue
        if {[string match ICG* $master] || [string match DLL* $master]} continue
        replace_cell $cell $twin
        puts $swaps [list [[sta::sta_to_db_inst $cell] getName] $twin]
        incr count
      }
    }
    puts "eco: round $round, $count cells swapped to SLVT"
    if {!$count} break
  }
  close $swaps
}

puts "eco: $corner after the swaps"
report_worst_slack -max
report_tns
report_worst_slack -min
report_checks -path_delay max -fields {fanout cap slew} -digits 1
report_checks -path_delay min -fields {fanout cap slew} -digits 1
