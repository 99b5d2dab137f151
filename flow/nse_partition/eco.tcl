# Routed partition slew swaps

set platform $::env(FLOW_HOME)/platforms/asap7
set library $platform/lib/NLDM
set scratch $::env(ECO_SCRATCH)

# slow corner views, register files included
foreach pattern {*_LVT_SS_nldm_* *_SLVT_SS_nldm_*} {
  foreach path [lsort [glob $library/$pattern]] { read_liberty $path }
}
read_liberty $library/fakeregfile_64x64.lib

read_db $::env(ECO_ODB)
source $platform/setRC.tcl
set block [ord::get_db_block]

# extract the routed partition
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $scratch/eco.spef
read_spef $scratch/eco.spef

set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(ECO_DONT_USE)

# list the pins over their slew limit
proc slew_violators {path} {
  report_check_types -max_slew -violators > $path
  set pins {}
  set report [open $path]
  while {[gets $report line] >= 0} {
    if {[regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+ \(VIOLATED\)} $line -> pin]} { lappend pins $pin }
  }
  close $report
  return [lsort -unique $pins]
}

puts "eco: before the swaps"
report_check_types -max_slew -max_capacitance -violators
report_worst_slack -max
report_worst_slack -min

# Swap the LVT driver of each net that breaks the slew limit for its SLVT twin. The two share their footprint and pins, so the wires stay as they are.
set swaps [open $scratch/swaps.txt w]
set swapped 0
foreach pin [slew_violators $scratch/slew_before.rpt] {
  set driver [get_pins -of_objects [get_nets -of_objects [get_pins $pin]] -filter "direction==output"]
  if {![llength $driver]} continue
  set cell [get_cells -of_objects $driver]
  set master [get_property $cell ref_name]
  if {![regsub {_ASAP7_75t_L$} $master {_ASAP7_75t_SL} twin] || [get_lib_cells -quiet */$twin] eq ""} continue
  replace_cell $cell $twin
  puts $swaps [list [[sta::sta_to_db_inst $cell] getName] $twin]
  puts "eco: [get_full_name $cell] from $master to $twin"
  incr swapped
}
close $swaps
puts "eco: $swapped drivers swapped to SLVT"

# Report what the swaps leave. Those pins need new cells and new wires, which are left to a later pass, because detailed routing started from a fresh session here reported several hundred thousand violations.
set left [slew_violators $scratch/slew_swapped.rpt]
puts "eco: [llength $left] pins over their slew limit after the swaps[expr {[llength $left] ? ": [join $left {, }]" : ""}]"

# time the swapped partition
puts "eco: after the swaps"
report_check_types -max_slew -max_capacitance -violators
report_worst_slack -max
report_worst_slack -min
